module transport_audit (
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0]       audit_unit,
  input  logic             audit_reach,
  input  logic [15:0][5:0] unit_id,
  input  logic [15:0][5:0] unit_count,
  input  logic [15:0]      hold,

  output logic [5:0]       audit_payload_id,
  output logic [5:0]       audit_slot_count,
  output logic             audit_held,
  output logic             hold_changed
);

  // the unit number comes from the message engine across the die, so it is
  // registered here and the selection leaves from a register too. The reach
  // strobe masks it, so that the flop has a LUT in front and is placed with
  // the selection rather than wherever the legaliser finds room.
  logic [3:0]  unit_q;
  logic [15:0] hold_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      unit_q           <= '0;
      hold_q           <= '0;
      audit_payload_id <= '0;
      audit_slot_count <= '0;
      audit_held       <= 1'b0;
      hold_changed     <= 1'b0;
    end else begin
      unit_q           <= audit_reach ? audit_unit : 4'd0;
      audit_payload_id <= unit_id[unit_q];
      audit_slot_count <= unit_count[unit_q];
      audit_held       <= hold[unit_q];
      hold_q           <= hold;
      hold_changed     <= hold != hold_q;
    end
  end

endmodule
