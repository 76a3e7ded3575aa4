module stream_compact #(
  parameter int WIDTH      = 9,
  parameter bit ZERO_EMPTY = 1'b0
) (
  input  logic                clk,
  input  logic                enable,
  input  logic [16*WIDTH-1:0] in_data,
  input  logic [15:0]         in_keep,
  output logic [16*WIDTH-1:0] out_data,
  output logic [15:0]         out_valid,
  output logic [4:0]          out_count
);

  // kept elements move towards index 0 by the number of dropped ones before
  // them, one power of two per level, lowest first, so no two ever collide
  typedef logic [WIDTH-1:0] element_t;

  // dropped elements before each position, with adders written as gates so
  // that they map to shallow lookup tables rather than short carry chains
  function automatic logic [4:0] add(input logic [4:0] a, input logic [4:0] b);
    logic [4:0] sum;
    logic       carry;
    carry = 1'b0;
    for (int i = 0; i < 5; i++) begin
      sum[i] = a[i] ^ b[i] ^ carry;
      carry  = (a[i] & b[i]) | (carry & (a[i] ^ b[i]));
    end
    return sum;
  endfunction

  logic [16*WIDTH-1:0] data_i;
  logic [15:0]         keep_i;

  always_ff @(posedge clk) begin
    if (enable) begin
      data_i <= in_data;
      keep_i <= in_keep;
    end
  end

  logic [15:0] drop;
  logic [4:0]  group_drops [4];
  logic [4:0]  group_base [4];
  logic [3:0]  distance_in [16];

  always_comb begin
    drop = ~keep_i;
    for (int g = 0; g < 4; g++)
      group_drops[g] = add(add(5'(drop[4*g]), 5'(drop[4*g+1])), add(5'(drop[4*g+2]), 5'(drop[4*g+3])));
    group_base[0] = 5'd0;
    group_base[1] = group_drops[0];
    group_base[2] = add(group_drops[0], group_drops[1]);
    group_base[3] = add(group_base[2], group_drops[2]);
    for (int g = 0; g < 4; g++) begin
      distance_in[4*g]     = group_base[g][3:0];
      distance_in[4*g + 1] = 4'(add(group_base[g], 5'(drop[4*g])));
      distance_in[4*g + 2] = 4'(add(group_base[g], add(5'(drop[4*g]), 5'(drop[4*g+1]))));
      distance_in[4*g + 3] = 4'(add(group_base[g], add(add(5'(drop[4*g]), 5'(drop[4*g+1])), 5'(drop[4*g+2]))));
    end
  end

  logic [16*WIDTH-1:0] data_p;
  logic [15:0]         keep_p;
  logic [3:0]          distance_p [16];

  always_ff @(posedge clk) begin
    if (enable) begin
      data_p     <= data_i;
      keep_p     <= keep_i;
      distance_p <= distance_in;
    end
  end

  // levels 0 and 1
  element_t    data_0 [16], data_1 [16], data_2 [16];
  logic [3:0]  distance_0 [16], distance_1 [16], distance_2 [16];
  logic [15:0] valid_0, valid_1, valid_2;

  always_comb begin
    for (int p = 0; p < 16; p++) data_0[p] = data_p[WIDTH*p +: WIDTH];
    distance_0 = distance_p;
    valid_0    = keep_p;
    for (int i = 0; i < 16; i++) begin
      logic move_in;
      move_in       = i + 1 < 16 && valid_0[(i+1)%16] && distance_0[(i+1)%16][0];
      data_1[i]     = move_in ? data_0[(i+1)%16] : data_0[i];
      distance_1[i] = move_in ? distance_0[(i+1)%16] : distance_0[i];
      valid_1[i]    = move_in || (valid_0[i] && !distance_0[i][0]);
    end
    for (int i = 0; i < 16; i++) begin
      logic move_in;
      move_in       = i + 2 < 16 && valid_1[(i+2)%16] && distance_1[(i+2)%16][1];
      data_2[i]     = move_in ? data_1[(i+2)%16] : data_1[i];
      distance_2[i] = move_in ? distance_1[(i+2)%16] : distance_1[i];
      valid_2[i]    = move_in || (valid_1[i] && !distance_1[i][1]);
    end
  end

  element_t    data_a [16];
  logic [3:0]  distance_a [16];
  logic [15:0] valid_a;
  logic [4:0]  count_a;

  always_ff @(posedge clk) begin
    if (enable) begin
      data_a     <= data_2;
      distance_a <= distance_2;
      valid_a    <= valid_2;
      count_a    <= add(~add(5'(distance_p[15]), 5'(!keep_p[15])), 5'd17);
    end
  end

  // levels 2 and 3
  element_t    data_3 [16], data_4 [16];
  logic [3:0]  distance_3 [16];
  logic [15:0] valid_3, valid_4;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic move_in;
      move_in       = i + 4 < 16 && valid_a[(i+4)%16] && distance_a[(i+4)%16][2];
      data_3[i]     = move_in ? data_a[(i+4)%16] : data_a[i];
      distance_3[i] = move_in ? distance_a[(i+4)%16] : distance_a[i];
      valid_3[i]    = move_in || (valid_a[i] && !distance_a[i][2]);
    end
    for (int i = 0; i < 16; i++) begin
      logic move_in;
      move_in    = i + 8 < 16 && valid_3[(i+8)%16] && distance_3[(i+8)%16][3];
      data_4[i]  = move_in ? data_3[(i+8)%16] : data_3[i];
      valid_4[i] = move_in || (valid_3[i] && !distance_3[i][3]);
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int p = 0; p < 16; p++)
        out_data[WIDTH*p +: WIDTH] <= (ZERO_EMPTY && !valid_4[p]) ? '0 : data_4[p];
      out_valid <= valid_4;
      out_count <= count_a;
    end
  end

endmodule
