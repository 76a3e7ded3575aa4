module sdram_io #(
  parameter bit CAPTURE_FALLING = 1'b1
) (
  input  logic        clk_sdram,
  input  logic        clk_sdram_shift,

  // command side, registered in the fabric
  input  logic        cke,
  input  logic [3:0]  command,
  input  logic [1:0]  bank,
  input  logic [12:0] address,
  input  logic [3:0]  mask,
  input  logic [31:0] dq_out,
  input  logic        dq_drive,
  output logic [31:0] dq_in,

  output logic [1:0]  sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // clock pins from the shifted clock
  for (genvar i = 0; i < 2; i++) begin : g_clock
    ODDRX1F u_oddr (.SCLK(clk_sdram_shift), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk[i]));
  end

  // command and address pins
  logic [23:0] control, control_pad;

  assign control = {cke, command, bank, address, mask};
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} = control_pad;

  for (genvar i = 0; i < 24; i++) begin : g_control
    ODDRX1F u_oddr (.SCLK(clk_sdram), .RST(1'b0), .D0(control[i]), .D1(control[i]), .Q(control_pad[i]));
  end

  // data pins
  // the output enable stays in the fabric because the ECP5 I/O logic has no
  // single data rate tristate register, and the controller widens its window
  // to cover the output register latency
  // one I/O logic cell takes one clock, so the input register runs on the
  // sdram clock too, and with the shifted clock at 180 degrees its falling
  // edge sample is taken on the edge that clocks the parts
  logic [31:0] dq_pad_out, rise_sample, fall_sample;

  for (genvar i = 0; i < 32; i++) begin : g_dq
    ODDRX1F u_oddr (.SCLK(clk_sdram), .RST(1'b0), .D0(dq_out[i]), .D1(dq_out[i]), .Q(dq_pad_out[i]));
    IDDRX1F u_iddr (.SCLK(clk_sdram), .RST(1'b0), .D(sdram_dq[i]), .Q0(rise_sample[i]), .Q1(fall_sample[i]));
    assign sdram_dq[i] = dq_drive ? dq_pad_out[i] : 1'bz;
  end

  // each sample passes a kept LUT on its way to the fabric register, so that
  // the register is packed with a LUT and placed by its connections; fed only
  // through its bypass input, the static placer left one across the die
  logic [31:0] sample, sample_through;

  assign sample = CAPTURE_FALLING ? fall_sample : rise_sample;

  for (genvar i = 0; i < 32; i++) begin : g_sample
    (* keep *)
    LUT4 #(.INIT(16'hAAAA)) u_through (.A(sample[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(sample_through[i]));
  end

  always_ff @(posedge clk_sdram) dq_in <= sample_through;

endmodule
