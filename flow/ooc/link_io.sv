// Stand-in for the link receiver timed alone: DELAYF and IDDRX2F cannot be
// packed without pads, so each pad input is shifted into its four bits in the
// link clock, and the delay controls are folded into the data to keep their
// logic loaded.
module link_io (
  input  logic        fe_clk_pad,
  input  logic [19:0] fe_data_pad,

  input  logic        eclk_stop,
  input  logic        io_reset,
  output logic        clk_link,

  input  logic        delay_loadn,
  input  logic [19:0] delay_move,
  input  logic        delay_direction,
  output logic [79:0] pair_bits
);

  assign clk_link = fe_clk_pad;

  logic control;

  always_ff @(posedge clk_link) control <= eclk_stop ^ io_reset ^ delay_loadn ^ delay_direction;

  for (genvar i = 0; i < 20; i++) begin : g_pair
    always_ff @(posedge clk_link)
      pair_bits[4*i +: 4] <= {pair_bits[4*i +: 3], fe_data_pad[i] ^ delay_move[i] ^ control};
  end

endmodule
