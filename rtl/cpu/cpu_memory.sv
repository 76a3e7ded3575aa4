module cpu_memory #(
  parameter int    WORDS = 4096,
  parameter string INIT  = ""
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic [3:0]               write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [31:0]              wdata,
  output logic [31:0]              rdata
);

  // one port only, because yosys maps a true dual-port memory with two
  // writers to flip-flops. The owners take turns in front of it.
  logic [31:0] words [WORDS];

  initial if (INIT != "") $readmemh(INIT, words);

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int i = 0; i < 4; i++) if (write[i]) words[address][8*i +: 8] <= wdata[8*i +: 8];
      rdata <= words[address];
    end
  end

endmodule
