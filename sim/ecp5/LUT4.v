// synthesis reads this file as a library, where the blackbox attribute keeps
// an instantiated LUT4 as the device's own cell; simulators ignore it
(* blackbox *)
module LUT4 #(
  parameter [15:0] INIT = 16'h0000
) (
  input  A,
  input  B,
  input  C,
  input  D,
  output Z
);

  assign Z = INIT[{D, C, B, A}];

endmodule
