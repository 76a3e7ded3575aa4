package msg_pkg;

  // sideband message header check, x^4 + x + 1 over one nibble, msb first
  function automatic logic [3:0] crc4_nibble(input logic [3:0] crc, input logic [3:0] nibble);
    logic [3:0] value;
    logic       feedback;
    value = crc;
    for (int i = 3; i >= 0; i--) begin
      feedback = value[3] ^ nibble[i];
      value    = {value[2:0], 1'b0} ^ (feedback ? 4'h3 : 4'h0);
    end
    return value;
  endfunction

  // sideband message body check, polynomial 8'hD5, msb first
  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int i = 0; i < 8; i++) value = value[7] ? ((value << 1) ^ 8'hD5) : (value << 1);
    return value;
  endfunction

endpackage
