module cdc_staging #(
  parameter bit PLANT = 1'b0
) (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic [17:0] data_in,
  output logic [23:0] count_seen,
  output logic        reading_seen,

  input  logic        clk_sdram,
  input  logic        rst_sdram,
  output logic [17:0] data_out
);

  // buffers handed to the core side and records back
  logic       free_push, free_empty, free_full, desc_push, desc_pop, desc_empty, desc_full;
  logic [1:0] free_write, free_read, desc_read;
  logic [1:0] fill_buffer;
  logic       filling;
  logic [7:0] fill_index;

  async_fifo #(.WIDTH(2), .DEPTH_LOG2(2)) u_free (
    .wr_clk(clk_sdram), .wr_rst(rst_sdram), .wr_en(free_push), .wr_data(free_write),
    .wr_full(free_full), .wr_level(),
    .rd_clk(clk_core), .rd_rst(rst_core), .rd_en(!free_empty && !filling), .rd_data(free_read),
    .rd_empty(free_empty), .rd_level()
  );

  async_fifo #(.WIDTH(2), .DEPTH_LOG2(2)) u_desc (
    .wr_clk(clk_core), .wr_rst(rst_core), .wr_en(desc_push), .wr_data(fill_buffer),
    .wr_full(desc_full), .wr_level(),
    .rd_clk(clk_sdram), .rd_rst(rst_sdram), .rd_en(desc_pop), .rd_data(desc_read),
    .rd_empty(desc_empty), .rd_level()
  );

  (* no_rw_check *) logic [17:0] staging [1024];

  // core side fills one buffer at a time
  assign desc_push = filling && fill_index == 8'd255 && !desc_full;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      filling     <= 1'b0;
      fill_buffer <= '0;
      fill_index  <= '0;
    end else if (!filling) begin
      if (!free_empty) begin
        filling     <= 1'b1;
        fill_buffer <= free_read;
        fill_index  <= '0;
      end
    end else if (fill_index != 8'd255) begin
      fill_index <= fill_index + 8'd1;
    end else if (!desc_full) begin
      filling <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (filling) staging[{fill_buffer, fill_index}] <= data_in;
  end

  // sdram side seeds four buffers, then drains records
  logic [2:0]  seed;
  logic        reading;
  logic [1:0]  read_buffer, sweep;
  logic [7:0]  read_index;
  logic [23:0] count, pointer_hold;
  logic        pointer_toggle, ack_seen;

  assign desc_pop   = !reading && !desc_empty;
  assign free_push  = !free_full && (seed != 3'd4 || (reading && read_index == 8'd255));
  assign free_write = seed != 3'd4 ? seed[1:0] : read_buffer;

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      seed        <= '0;
      reading     <= 1'b0;
      read_buffer <= '0;
      read_index  <= '0;
      sweep       <= '0;
      count       <= '0;
    end else begin
      sweep <= sweep + 2'd1;
      if (seed != 3'd4 && !free_full) seed <= seed + 3'd1;
      if (desc_pop) begin
        reading     <= 1'b1;
        read_buffer <= desc_read;
        read_index  <= '0;
      end else if (reading) begin
        read_index <= read_index + 8'd1;
        count      <= count + 24'd1;
        if (read_index == 8'd255 && !free_full) reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_sdram) begin
    data_out <= staging[{PLANT ? sweep : read_buffer, read_index}];
  end

  // count toward the core side under a toggle
  logic pointer_ack, toggle_seen;

  sync_bits u_ack_sync (.clk(clk_sdram), .rst(rst_sdram), .d(pointer_ack), .q(ack_seen));

  always_ff @(posedge clk_sdram or posedge rst_sdram) begin
    if (rst_sdram) begin
      pointer_hold   <= '0;
      pointer_toggle <= 1'b0;
    end else begin
      if (ack_seen == pointer_toggle) pointer_toggle <= ~pointer_toggle;
      if (ack_seen == pointer_toggle || PLANT) pointer_hold <= count;
    end
  end

  // reading flag, taken directly by the plant
  logic reading_sync;

  sync_bits u_reading_sync (.clk(clk_core), .rst(rst_core), .d(reading), .q(reading_sync));

  always_ff @(posedge clk_core) reading_seen <= PLANT ? reading : reading_sync;

  sync_bits u_toggle_sync (.clk(clk_core), .rst(rst_core), .d(pointer_toggle), .q(toggle_seen));

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      pointer_ack <= 1'b0;
      count_seen  <= '0;
    end else if (toggle_seen != pointer_ack) begin
      pointer_ack <= toggle_seen;
      count_seen  <= pointer_hold;
    end
  end

endmodule

module cdc_good (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic [17:0] data_in,
  output logic [23:0] count_seen,
  output logic        reading_seen,
  input  logic        clk_sdram,
  input  logic        rst_sdram,
  output logic [17:0] data_out
);
  cdc_staging #(.PLANT(1'b0)) u_case (.*);
endmodule

// the sdram side reads the RAM at a free-running address and reloads the held count every cycle,
// and the core side takes the reading flag without a synchronizer
module cdc_planted (
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic [17:0] data_in,
  output logic [23:0] count_seen,
  output logic        reading_seen,
  input  logic        clk_sdram,
  input  logic        rst_sdram,
  output logic [17:0] data_out
);
  cdc_staging #(.PLANT(1'b1)) u_case (.*);
endmodule
