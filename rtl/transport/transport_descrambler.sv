module transport_descrambler (
  input  logic [15:0] state,
  input  logic [35:0] symbols,
  input  logic [3:0]  reset,
  output logic [35:0] plain,
  output logic [15:0] next_state
);

  localparam logic [15:0] SEED = 16'hFFFF;

  function automatic logic [15:0] advance(input logic [15:0] s);
    logic [15:0] t;
    t = s;
    for (int i = 0; i < 8; i++) t = {t[14:0], 1'b0} ^ (t[15] ? 16'h0039 : 16'h0000);
    return t;
  endfunction

  function automatic logic [7:0] key_of(input logic [15:0] s);
    logic [15:0] t;
    logic [7:0]  key;
    t = s;
    for (int i = 0; i < 8; i++) begin
      key[i] = t[15];
      t      = {t[14:0], 1'b0} ^ (t[15] ? 16'h0039 : 16'h0000);
    end
    return key;
  endfunction

  function automatic logic [15:0] seed_after(input int symbols_after);
    logic [15:0] t;
    t = SEED;
    for (int i = 0; i < symbols_after; i++) t = advance(t);
    return t;
  endfunction

  // state before each symbol if no SR came earlier in the word, kept as pure
  // xor networks so that the SR selection below stays one mux deep. The SR
  // flags are compared a stage earlier.
  logic [15:0] free_state [5];

  always_comb begin
    free_state[0] = state;
    for (int k = 1; k < 5; k++) free_state[k] = advance(free_state[k-1]);
  end

  // keys, the last SR before the symbol wins
  always_comb begin
    logic [7:0] key;
    for (int k = 0; k < 4; k++) begin
      key = key_of(free_state[k]);
      for (int j = 0; j < k; j++)
        if (reset[j]) key = key_of(seed_after(k - 1 - j));
      if (symbols[9*k + 8]) plain[9*k +: 9] = symbols[9*k +: 9];
      else                  plain[9*k +: 9] = {1'b0, symbols[9*k +: 8] ^ key};
    end

    next_state = free_state[4];
    for (int j = 0; j < 4; j++)
      if (reset[j]) next_state = seed_after(3 - j);
  end

endmodule
