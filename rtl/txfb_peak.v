module txfb_peak (
  input  wire         clk,
  input  wire         rst_n,

  // symbol descriptor
  input  wire         sym_valid,
  output reg          sym_take,
  input  wire         sym_flush,
  input  wire [127:0] sym_mask,

  // engine commands and fold write
  output reg          tf_start,
  output reg  [1:0]   tf_op,
  output reg  [127:0] tf_mask,
  input  wire         tf_done,
  output reg          f_wr_en,
  output reg  [5:0]   f_wr_index,
  output reg  [31:0]  f_wr_data,
  input  wire [14:0]  clip_level,

  // dac fifo
  output wire         fifo_wr_en,
  output wire [11:0]  fifo_wr_data,
  input  wire         fifo_full,

  // status
  output reg          loop_busy,
  output reg          drain_busy,
  output reg  [15:0]  symbol_cycles,
  output reg  [31:0]  symbol_count,

  // passes and drain, with u_polyphase
  output reg          pass_start,
  output reg          pass_b,
  output wire         out_buffer,
  input  wire         pass_b_done,
  input  wire [63:0]  b_data,
  output reg  [63:0]  e_data,
  input  wire         w_valid,
  input  wire [67:0]  w_data,
  output reg          drain_rd_en,
  output wire         drain_buffer,
  output reg  [6:0]   drain_index,
  input  wire [15:0]  drain_data
);

  localparam LOOP_IDLE = 3'd0;
  localparam LOOP_TRANSFORM = 3'd1;
  localparam LOOP_PASS_A = 3'd2;
  localparam LOOP_CORRECT = 3'd3;
  localparam LOOP_RETRANSFORM = 3'd4;
  localparam LOOP_PASS_B = 3'd5;

  // boundary registers, u_stream and u_polyphase are placed far away
  reg         sym_valid_q;
  reg         pass_b_done_q;
  reg  [14:0] clip_q;
  reg  [63:0] b_q;
  reg  [67:0] w_q;
  reg         w_valid_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      sym_valid_q <= 1'b0;
      pass_b_done_q <= 1'b0;
      w_valid_q <= 1'b0;
    end else begin
      sym_valid_q <= sym_valid;
      pass_b_done_q <= pass_b_done;
      w_valid_q <= w_valid;
    end
  end

  // clip_level is static during a burst
  always @(posedge clk) begin
    clip_q <= clip_level;
    b_q <= b_data;
    w_q <= w_data;
  end

  reg  [2:0]  loop_state;
  reg  [15:0] cycle_count;
  reg  [1:0]  buffer_full;
  reg         write_block;
  reg         drain_block;

  wire        fold_last = f_wr_en && (f_wr_index == 6'd63);
  wire        take = (loop_state == LOOP_IDLE) && sym_valid_q && !buffer_full[write_block];

  assign out_buffer = write_block;
  assign drain_buffer = drain_block;

  // sequencer
  always @(posedge clk) begin
    if (!rst_n) begin
      loop_state <= LOOP_IDLE;
      sym_take <= 1'b0;
      tf_start <= 1'b0;
      tf_op <= 2'd0;
      pass_start <= 1'b0;
      pass_b <= 1'b0;
      loop_busy <= 1'b0;
    end else begin
      sym_take <= 1'b0;
      tf_start <= 1'b0;
      pass_start <= 1'b0;
      case (loop_state)
        LOOP_IDLE: begin
          if (take) begin
            sym_take <= 1'b1;
            tf_start <= 1'b1;
            tf_op <= 2'd0;
            loop_busy <= 1'b1;
            loop_state <= LOOP_TRANSFORM;
          end
        end
        LOOP_TRANSFORM: begin
          if (tf_done) begin
            pass_start <= 1'b1;
            pass_b <= 1'b0;
            loop_state <= LOOP_PASS_A;
          end
        end
        LOOP_PASS_A: begin
          if (fold_last) begin
            tf_start <= 1'b1;
            tf_op <= 2'd1;
            loop_state <= LOOP_CORRECT;
          end
        end
        LOOP_CORRECT: begin
          if (tf_done) begin
            tf_start <= 1'b1;
            tf_op <= 2'd2;
            loop_state <= LOOP_RETRANSFORM;
          end
        end
        LOOP_RETRANSFORM: begin
          if (tf_done) begin
            pass_start <= 1'b1;
            pass_b <= 1'b1;
            loop_state <= LOOP_PASS_B;
          end
        end
        default: begin
          if (pass_b_done_q) begin
            loop_busy <= 1'b0;
            loop_state <= LOOP_IDLE;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (take) begin
      tf_mask <= sym_mask;
    end
  end

  // cycle counter and symbol count
  // the upper half of the symbol count steps with the lower one when a registered
  // all-ones flag says the lower half wraps, which keeps the increment at 16 bits
  wire        symbol_done = pass_b_done_q && loop_busy;
  reg         count_low_full;

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
      symbol_cycles <= 16'd0;
      symbol_count <= 32'd0;
      count_low_full <= 1'b0;
    end else begin
      if (take) begin
        cycle_count <= 16'd1;
      end else if (loop_busy) begin
        cycle_count <= cycle_count + 16'd1;
      end
      if (symbol_done) begin
        symbol_count[15:0] <= symbol_count[15:0] + 16'd1;
        count_low_full <= (symbol_count[15:0] == 16'hfffe);
        if (count_low_full) begin
          symbol_count[31:16] <= symbol_count[31:16] + 16'd1;
        end
        if (cycle_count > symbol_cycles) begin
          symbol_cycles <= cycle_count;
        end
      end
    end
  end

  // clip error, differences first and the selection a cycle later
  wire [16:0] clip = {2'b00, clip_q};
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_clip
      wire [16:0] value = {b_q[slot*16+15], b_q[slot*16 +: 16]};
      wire [16:0] above = value - clip;
      wire [16:0] below = value + clip;
      reg  [15:0] above_q;
      reg  [15:0] below_q;
      reg         over_q;
      reg         under_q;

      always @(posedge clk) begin
        above_q <= above[15:0];
        below_q <= below[15:0];
        over_q <= !above[16] && (above != 17'd0);
        under_q <= below[16];
      end

      always @(posedge clk) begin
        if (over_q) begin
          e_data[slot*16 +: 16] <= above_q;
        end else if (under_q) begin
          e_data[slot*16 +: 16] <= below_q;
        end else begin
          e_data[slot*16 +: 16] <= 16'd0;
        end
      end
    end
  endgenerate

  // fold, f[r] from slots 0 and 3 and f[127-r] from slots 1 and 2
  reg  [17:0] fold_low;
  reg  [17:0] fold_high;
  reg         fold_valid;

  always @(posedge clk) begin
    fold_low <= {w_q[16], w_q[16:0]} - {w_q[67], w_q[67:51]};
    fold_high <= {w_q[33], w_q[33:17]} - {w_q[50], w_q[50:34]};
  end

  function [15:0] fold_sat;
    input [17:0] value;
    begin
      if (!value[17] && (value[16:11] != 6'd0)) begin
        fold_sat = 16'h7fff;
      end else if (value[17] && (value[16:11] != 6'h3f)) begin
        fold_sat = 16'h8000;
      end else begin
        fold_sat = {value[11:0], 4'd0};
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      f_wr_en <= 1'b0;
      f_wr_index <= 6'd0;
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= w_valid_q;
      f_wr_en <= fold_valid;
      if (f_wr_en) begin
        f_wr_index <= f_wr_index + 6'd1;
      end
    end
  end

  always @(posedge clk) begin
    f_wr_data <= {fold_sat(fold_high), fold_sat(fold_low)};
  end

  // drain, one output block read at most every eight cycles, data four cycles later
  reg  [2:0]  drain_gap;
  reg  [3:0]  drain_flight;
  reg         sample_valid;
  reg         sample_last;
  reg  [11:0] sample;

  wire        sample_sent = sample_valid && !fifo_full;
  wire        block_sent = sample_sent && sample_last;
  wire        drain_issue = buffer_full[drain_block] && !fifo_full && (drain_gap == 3'd0)
                            && !sample_valid && (drain_flight == 4'd0) && !drain_rd_en;
  wire        block_written = symbol_done;
  reg  [1:0]  buffer_full_next;

  always @(*) begin
    buffer_full_next = buffer_full;
    if (block_sent) begin
      buffer_full_next[drain_block] = 1'b0;
    end
    if (block_written) begin
      buffer_full_next[write_block] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
      drain_busy <= 1'b0;
      write_block <= 1'b0;
      drain_block <= 1'b0;
      drain_rd_en <= 1'b0;
      drain_index <= 7'd0;
      drain_gap <= 3'd0;
      drain_flight <= 4'd0;
      sample_valid <= 1'b0;
    end else begin
      buffer_full <= buffer_full_next;
      drain_busy <= |buffer_full_next;
      if (block_written) begin
        write_block <= !write_block;
      end
      if (block_sent) begin
        drain_block <= !drain_block;
      end
      drain_rd_en <= drain_issue;
      if (drain_rd_en) begin
        drain_index <= drain_index + 7'd1;
      end
      if (drain_issue) begin
        drain_gap <= 3'd7;
      end else if (drain_gap != 3'd0) begin
        drain_gap <= drain_gap - 3'd1;
      end
      drain_flight <= {drain_flight[2:0], drain_rd_en};
      if (drain_flight[3]) begin
        sample_valid <= 1'b1;
      end else if (sample_sent) begin
        sample_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (drain_flight[3]) begin
      sample <= drain_data[15:4];
      sample_last <= (drain_index == 7'd0);
    end
  end

  assign fifo_wr_en = sample_sent;
  assign fifo_wr_data = sample;

endmodule
