// the decode is built from device LUTs, two deep for up to 16 bits. Left to
// synthesis, a decode behind a synchronizer was mapped as a chain of up to
// ten LUTs, and the placer can put the synchronizer's last stage far from it.
module gray_decode #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] binary
);

  localparam int GROUPS = (WIDTH + 3) / 4;

  function automatic logic [15:0] parity_init(input int inputs);
    logic [15:0] init;
    for (int index = 0; index < 16; index++) init[index] = ^(4'(index) & 4'((1 << inputs) - 1));
    return init;
  endfunction

  if (WIDTH > 16) begin : g_width
    $error("gray_decode covers at most 16 bits");
  end

  // parity of each bit up to the top of its group of four
  logic [WIDTH-1:0]    suffix;
  logic [GROUPS+2:0]   group_parity;

  for (genvar i = 0; i < WIDTH; i++) begin : g_suffix
    localparam int TOP = (i / 4 * 4 + 3 < WIDTH) ? i / 4 * 4 + 3 : WIDTH - 1;
    logic [3:0] bits;

    assign bits = 4'(gray[TOP:i]);

    (* keep *)
    LUT4 #(.INIT(parity_init(TOP - i + 1))) u_lut (.A(bits[0]), .B(bits[1]), .C(bits[2]), .D(bits[3]),
                                                  .Z(suffix[i]));
  end

  for (genvar k = 0; k < GROUPS + 3; k++) begin : g_group
    if (k < GROUPS) begin : g_used
      assign group_parity[k] = suffix[4 * k];
    end else begin : g_pad
      assign group_parity[k] = 1'b0;
    end
  end

  logic unused;

  assign unused = ^group_parity;

  // the parities of the groups above
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    localparam int ABOVE = GROUPS - 1 - i / 4;

    if (ABOVE == 0) begin : g_top
      assign binary[i] = suffix[i];
    end else begin : g_lower
      (* keep *)
      LUT4 #(.INIT(parity_init(ABOVE + 1))) u_lut (.A(suffix[i]), .B(group_parity[i / 4 + 1]),
                                                   .C(group_parity[i / 4 + 2]), .D(group_parity[i / 4 + 3]),
                                                   .Z(binary[i]));
    end
  end

endmodule
