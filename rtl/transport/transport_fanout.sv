module transport_fanout #(
  parameter int STAGES = 2,
  parameter int WIDTH  = 208,
  parameter int UNITS  = 16
) (
  input  logic                   clk,
  input  logic [WIDTH-1:0]       bundle,
  output logic [UNITS*WIDTH-1:0] unit_bundle
);

  // smallest branching that reaches every unit in STAGES levels
  function automatic int branching();
    int b, reach;
    for (b = 1; b < UNITS; b++) begin
      reach = 1;
      for (int l = 0; l < STAGES; l++) reach = reach * b;
      if (reach >= UNITS) return b;
    end
    return UNITS;
  endfunction

  function automatic int copies(input int level);
    int count;
    count = 1;
    for (int l = 0; l < level; l++) count = count * branching();
    return count < UNITS ? count : UNITS;
  endfunction

  // every copy is its own register, kept apart from its siblings so that
  // synthesis does not merge the tree back into one register
  for (genvar level = 1; level <= STAGES; level++) begin : tree
    for (genvar c = 0; c < copies(level); c++) begin : copy
      logic [WIDTH-1:0] q;

      if (level == 1) begin : root
        (* keep *) always_ff @(posedge clk) q <= bundle;
      end else begin : branch
        (* keep *) always_ff @(posedge clk) q <= tree[level-1].copy[c * copies(level - 1) / copies(level)].q;
      end
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : outputs
    assign unit_bundle[u*WIDTH +: WIDTH] = tree[STAGES].copy[u].q;
  end

endmodule
