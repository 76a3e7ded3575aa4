`timescale 1ps/1ps

module delay_line #(
  parameter int WIDTH = 1
) (
  input  longint           delay,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  longint           due [$];
  logic [WIDTH-1:0] value [$];
  event             changed;

  initial out = '0;

  // every change is queued and leaves exactly delay ps later. Verilator 5.046
  // takes the right-hand side of `y <= #d x` when the delay ends, so such a
  // line loses or swaps any pulse shorter than its delay.
  always @(in) begin
    due.push_back($time + delay);
    value.push_back(in);
    -> changed;
  end

  initial forever begin
    if (due.size() == 0) @(changed);
    else begin
      #(due[0] - $time);
      out = value.pop_front();
      void'(due.pop_front());
    end
  end

endmodule
