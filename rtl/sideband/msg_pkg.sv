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

  // request executor states, also named by the testbench monitors
  typedef enum logic [5:0] {
    E_IDLE, E_WAIT, E_WAIT_MORE, E_SHORT, E_COPY, E_ID,
    E_HOP_KIND, E_HOP_PORTS, E_HOP_PORT, E_HOP_CHILD, E_END_KIND, E_ROUTED,
    E_PORT_A, E_PORT_B, E_PORT_C,
    E_ENUM_A, E_ENUM_B, E_ENUM_C, E_ENUM_D, E_ENUM_E,
    E_ALLOC_A, E_ALLOC_B, E_ALLOC_C, E_ALLOC_D, E_ALLOC_E, E_ALLOC_F,
    E_QUERY, E_QUERY_B, E_DPCD_A, E_DPCD_B, E_DPCD_C, E_DPCD_COPY,
    E_I2C_W0, E_I2C_W1, E_I2C_W2, E_I2C_W3, E_I2C_R0, E_I2C_R1, E_I2C_R2, E_I2C_COPY,
    E_LA_GUID, E_LA_PLACE, E_LA_N, E_LA_PORTS, E_LA_P, E_LA_INFO, E_LA_CHILD,
    E_LA_REV, E_LA_PEER_GUID, E_LA_SDP, E_LA_ZERO, E_LA_NEXT, E_LA_COUNT,
    E_NAK, E_NAK_GUID, E_NAK_END, E_DONE
  } execute_state_t;

endpackage
