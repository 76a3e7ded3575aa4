module msg_topology (
  input  logic        clk,

  input  logic        a_valid,
  input  logic        a_write,
  input  logic [10:0] a_word,
  input  logic [3:0]  a_byte_enable,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  input  logic [10:0] b_word,
  output logic [31:0] b_rdata
);

  // one block RAM column per byte lane, so byte writes need no read-modify-write.
  // A port B read of the word that port A writes in the same cycle is
  // undefined (no_rw_check), which removes the address compare and bypass in
  // front of b_rdata. Such a read is a race between the host and a request in
  // any case.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    (* no_rw_check *) logic [7:0] memory [2048];

    always_ff @(posedge clk) begin
      if (a_valid) begin
        if (a_write && a_byte_enable[lane]) memory[a_word] <= a_wdata[8*lane +: 8];
        a_rdata[8*lane +: 8] <= memory[a_word];
      end
    end

    always_ff @(posedge clk) b_rdata[8*lane +: 8] <= memory[b_word];
  end

endmodule
