module stream_prefix (
  input  logic [15:0] bits,
  output logic [15:0] any_upto,
  output logic [15:0] first
);

  // the group terms are kept so that synthesis cannot fold the prefix into a
  // ripple of sixteen lookup tables, which it prefers for area
  (* keep *) logic [2:0] group;
  (* keep *) logic [3:0] below;

  always_comb begin
    for (int g = 0; g < 3; g++) group[g] = bits[4*g +: 4] != 4'd0;
    below = {group[2:0] != 3'd0, group[1:0] != 2'd0, group[0], 1'b0};
    for (int p = 0; p < 16; p++)
      any_upto[p] = below[p/4] || (bits[4*(p/4) +: 4] & 4'((1 << (p % 4 + 1)) - 1)) != 4'd0;
    first = bits & ~(any_upto << 1);
  end

endmodule
