module txfb_dac_fifo (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        wr_en,
  input  wire [11:0] wr_data,
  output wire        full,
  input  wire        dac_clk,
  input  wire        dac_rst_n,
  output reg  [11:0] dac_sample,
  output reg         dac_sample_valid
);

  reg  [11:0] storage [0:15];

  reg  [4:0]  write_binary;
  reg  [4:0]  write_gray;
  reg         write_run;
  reg         flush_ack;
  wire [4:0]  read_gray_sync;
  wire        flush_request_sync;

  reg  [4:0]  read_binary;
  reg  [4:0]  read_gray;
  reg         flush_request;
  wire [4:0]  write_gray_sync;
  wire        flush_ack_sync;
  wire        core_running;

  // write side
  txfb_sync #(
    .WIDTH(5)
  ) u_read_pointer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(read_gray),
    .sync_out(read_gray_sync)
  );

  txfb_sync #(
    .WIDTH(1)
  ) u_flush_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(flush_request),
    .sync_out(flush_request_sync)
  );

  wire [4:0] write_binary_next = write_binary + 5'd1;
  wire       pointers_full = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};
  wire       write_accept = wr_en && !full;

  assign full = !write_run || pointers_full;

  always @(posedge clk) begin
    if (write_accept) begin
      storage[write_binary[3:0]] <= wr_data;
    end
  end

  // the acknowledge rises a cycle after the pointer clears, so the read side
  // can never see the acknowledge ahead of the cleared pointer
  always @(posedge clk) begin
    if (!rst_n) begin
      write_binary <= 5'd0;
      write_gray <= 5'd0;
      write_run <= 1'b0;
      flush_ack <= 1'b0;
    end else begin
      flush_ack <= flush_request_sync && !write_run;
      if (flush_request_sync) begin
        write_run <= 1'b0;
      end else if (flush_ack) begin
        write_run <= 1'b1;
      end
      if (flush_request_sync) begin
        write_binary <= 5'd0;
        write_gray <= 5'd0;
      end else if (write_accept) begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ {1'b0, write_binary_next[4:1]};
      end
    end
  end

  // read side
  txfb_sync #(
    .WIDTH(5)
  ) u_write_pointer_sync (
    .clk(dac_clk),
    .rst_n(dac_rst_n),
    .async_in(write_gray),
    .sync_out(write_gray_sync)
  );

  txfb_sync #(
    .WIDTH(1)
  ) u_flush_ack_sync (
    .clk(dac_clk),
    .rst_n(dac_rst_n),
    .async_in(flush_ack),
    .sync_out(flush_ack_sync)
  );

  // core reset into the DAC domain, cleared at once and released after two stages
  txfb_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(dac_clk),
    .rst_n(rst_n),
    .async_in(1'b1),
    .sync_out(core_running)
  );

  wire       read_flush = !dac_rst_n || !core_running;
  wire       empty = read_gray == write_gray_sync;
  wire [4:0] read_binary_next = read_binary + 5'd1;

  always @(posedge dac_clk) begin
    if (read_flush) begin
      flush_request <= 1'b1;
      read_binary <= 5'd0;
      read_gray <= 5'd0;
      dac_sample <= 12'd0;
      dac_sample_valid <= 1'b0;
    end else begin
      if (flush_ack_sync) begin
        flush_request <= 1'b0;
      end
      if (!flush_request && !empty) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ {1'b0, read_binary_next[4:1]};
        dac_sample <= storage[read_binary[3:0]];
        dac_sample_valid <= 1'b1;
      end else begin
        dac_sample <= 12'd0;
        dac_sample_valid <= 1'b0;
      end
    end
  end

endmodule
