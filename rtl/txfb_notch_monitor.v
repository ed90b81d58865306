module txfb_notch_monitor (
  input  wire        clk,
  input  wire        rst_n,

  // drained samples and the symbols that enter the loop
  input  wire        sample_valid,
  input  wire [11:0] sample,
  input  wire        symbol_take,
  input  wire        symbol_flush,

  // settings
  input  wire [3:0]  band_enable,
  input  wire [7:0]  window_symbols,
  input  wire [27:0] band_subband,
  input  wire [63:0] band_threshold,

  // results
  output wire        busy,
  output reg         fail_valid,
  output reg  [1:0]  fail_band,
  output reg         flag_valid,
  output reg  [3:0]  flag_bands
);

  localparam [2:0] EVAL_IDLE    = 3'd0;
  localparam [2:0] EVAL_SQUARES = 3'd1;
  localparam [2:0] EVAL_PRODUCT = 3'd2;
  localparam [2:0] EVAL_SCALE   = 3'd3;
  localparam [2:0] EVAL_COMPARE = 3'd4;
  localparam [2:0] EVAL_REPORT  = 3'd5;

  // burst ends, marked on the third flush symbol of each burst
  reg  [1:0] flush_run;
  reg  [3:0] end_queue;
  reg  [1:0] queue_write;
  reg  [1:0] queue_read;

  wire last_flush = symbol_flush && flush_run == 2'd2;

  always @(posedge clk) begin
    if (!rst_n) begin
      flush_run <= 2'd0;
      end_queue <= 4'd0;
      queue_write <= 2'd0;
    end else if (symbol_take) begin
      flush_run <= (symbol_flush && !last_flush) ? flush_run + 2'd1 : 2'd0;
      end_queue[queue_write] <= last_flush;
      queue_write <= queue_write + 2'd1;
    end
  end

  // window position, at the write of each sample
  reg  [6:0]  sample_index;
  reg         window_open;
  reg  [7:0]  window_left;
  reg  [3:0]  enable_window;
  reg  [3:0]  enable_eval;
  reg  [27:0] subband_window;
  reg  [63:0] threshold_window;
  reg  [63:0] threshold_eval;

  wire symbol_end = sample_index == 7'd127;
  wire burst_end = symbol_end && end_queue[queue_read];
  wire window_end = symbol_end && window_left == 8'd0;
  wire window_first = !window_open;
  wire window_complete = window_end && enable_window != 4'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      sample_index <= 7'd0;
      queue_read <= 2'd0;
      window_open <= 1'b0;
    end else if (sample_valid) begin
      sample_index <= sample_index + 7'd1;
      if (symbol_end) begin
        queue_read <= queue_read + 2'd1;
      end
      window_open <= !(window_end || burst_end);
    end
  end

  always @(posedge clk) begin
    if (sample_valid) begin
      if (window_first) begin
        window_left <= (band_enable != 4'd0) ? window_symbols - 8'd1 : 8'd0;
      end else if (symbol_end) begin
        window_left <= window_left - 8'd1;
      end
    end
  end

  // settings of the window, with its first sample
  always @(posedge clk) begin
    if (sample_valid && window_first) begin
      enable_window <= band_enable;
      subband_window <= band_subband;
      threshold_window <= band_threshold;
    end
  end

  // the evaluation copy is taken with the last sample, before the next window
  // can replace the settings
  always @(posedge clk) begin
    if (sample_valid && window_complete) begin
      enable_eval <= enable_window;
      threshold_eval <= threshold_window;
    end
  end

  // hand-over to the slots
  reg        arrived;
  reg        arrived_first;
  reg        arrived_complete;
  reg        running;
  reg  [2:0] slot;
  reg        run_first;
  reg        run_complete;
  reg        power_keep;

  wire run_next = arrived && (!running || slot == 3'd7);

  always @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      running <= 1'b0;
      slot <= 3'd0;
    end else begin
      if (sample_valid) begin
        arrived <= 1'b1;
      end else if (run_next) begin
        arrived <= 1'b0;
      end
      if (run_next) begin
        running <= 1'b1;
        slot <= 3'd0;
      end else if (running) begin
        running <= slot != 3'd7;
        slot <= slot + 3'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (sample_valid) begin
      arrived_first <= window_first;
      arrived_complete <= window_complete;
    end
    if (run_next) begin
      run_first <= arrived_first;
      run_complete <= arrived_complete;
      power_keep <= !arrived_first;
    end
  end

  // One multiplier takes eight slots a sample. Writes come seven cycles apart
  // only after one that waited for room in the FIFO, and that one came at least
  // eight after its own predecessor, so a sample waits at most a cycle. The
  // drain holds its sample register for six cycles after the write, which
  // covers the load in slot 0.
  reg  [11:0] sample_hold;

  always @(posedge clk) begin
    if (running && slot == 3'd0) begin
      sample_hold <= sample;
    end
  end

  // band at the ring heads, sine half
  reg  [2:0] rotation;

  always @(posedge clk) begin
    if (!rst_n) begin
      rotation <= 3'd0;
    end else begin
      rotation <= rotation + 3'd1;
    end
  end

  // each band passes the head of the phase ring twice in a sample's eight slots
  // and the second pass steps it, the first sample of a window reads zero
  reg  [8:0] phase [0:3];

  wire [8:0] phase_head = run_first ? 9'd0 : phase[0];
  wire [6:0] subband_head = subband_window[rotation[1:0] * 7 +: 7];
  wire       phase_step = running && slot[2];

  always @(posedge clk) begin
    phase[0] <= phase[1];
    phase[1] <= phase[2];
    phase[2] <= phase[3];
    phase[3] <= phase_step ? phase_head + {1'b0, subband_head, 1'b1} : phase[0];
  end

  // quarter-wave lookup
  wire       sine_slot = rotation[2];
  wire [1:0] quadrant = phase_head[8:7];
  wire [7:0] offset = {1'b0, phase_head[6:0]};
  wire [7:0] table_index = (quadrant[0] ^ !sine_slot) ? 8'd128 - offset : offset;
  wire       table_negative = sine_slot ? quadrant[1] : quadrant[1] ^ quadrant[0];
  wire [14:0] magnitude;

  txfb_notch_table u_table (
    .index(table_index),
    .magnitude(magnitude)
  );

  reg  [14:0] magnitude_q;
  reg         negative_q;
  reg         multiply_valid;
  reg         multiply_first;
  reg         product_valid;
  reg         product_first;

  // a zero magnitude passes the sums through between samples
  always @(posedge clk) begin
    magnitude_q <= running ? magnitude : 15'd0;
    negative_q <= table_negative;
    multiply_first <= run_first;
    product_first <= multiply_first;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      multiply_valid <= running;
      product_valid <= multiply_valid;
    end
  end

  wire [16:0] high_sum;
  wire [16:0] high_carry;
  wire [1:0]  low_carry;
  wire [14:0] low_head;

  txfb_notch_multiplier u_multiplier (
    .clk(clk),
    .multiplier(sample_hold),
    .multiplicand(magnitude_q),
    .negate(negative_q),
    .accumulator(low_head),
    .high_sum(high_sum),
    .high_carry(high_carry),
    .low_carry(low_carry)
  );

  // The cosine and sine sums of the four bands share one ring of eight and the
  // multiplier's adder. The low half of the sum that a product belongs to enters
  // the multiplier with it from place 1, so place 0 is the multiplier's output
  // register. The high half takes its step of -1, 0 or +1 a cycle later, from
  // place 7 to 6, so that no carry runs through more than 17 bits.
  reg  [14:0] low_ring [1:7];
  reg  [14:0] high_ring [0:7];
  reg  [1:0]  high_step;
  reg         high_clear;

  wire [16:0] sum_next = high_sum + high_carry + {15'd0, low_carry};
  wire [14:0] high_base = high_clear ? 15'd0 : high_ring[7];

  assign low_head = (multiply_valid && multiply_first) ? 15'd0 : low_ring[1];

  integer position;

  always @(posedge clk) begin
    for (position = 1; position < 7; position = position + 1) begin
      low_ring[position] <= low_ring[position + 1];
    end
    low_ring[7] <= sum_next[14:0];
    for (position = 0; position < 6; position = position + 1) begin
      high_ring[position] <= high_ring[position + 1];
    end
    high_ring[6] <= high_base + {{13{high_step[1]}}, high_step};
    high_ring[7] <= high_ring[0];
    high_step <= sum_next[16:15];
    high_clear <= product_valid && product_first;
  end

  // power, a radix-4 square in slots 1 to 6 added in slot 7 and the cycle after
  reg  [22:0] square;
  reg  [2:0]  square_bits;
  reg  [22:0] power_low;
  reg  [13:0] power_high;
  reg  [36:0] power_window;
  reg         power_carry;
  reg         power_high_step;
  reg         power_high_clear;
  reg         power_high_window;

  wire [12:0] square_recoded = {sample_hold, 1'b0};
  wire        square_one = square_bits[1] ^ square_bits[0];
  wire        square_two = (square_bits == 3'b100) || (square_bits == 3'b011);
  wire [13:0] square_multiple = square_one ? {{2{sample_hold[11]}}, sample_hold}
                              : (square_two ? {sample_hold[11], sample_hold, 1'b0} : 14'd0);
  wire [13:0] square_flipped = square_multiple ^ {14{square_bits[2]}};
  wire [22:0] square_addend = {{9{square_flipped[13]}}, square_flipped};
  wire [22:0] square_base = (slot == 3'd1) ? 23'd0 : {square[20:0], 2'b00};
  wire [23:0] power_low_next = {1'b0, power_low & {23{power_keep}}} + {1'b0, square};
  wire [13:0] power_high_next = (power_high_clear ? 14'd0 : power_high) + {13'd0, power_carry};

  // booth digit of the next slot, the first from the drain's register
  always @(posedge clk) begin
    case (slot)
      3'd0: square_bits <= sample[11:9];
      3'd1: square_bits <= square_recoded[10:8];
      3'd2: square_bits <= square_recoded[8:6];
      3'd3: square_bits <= square_recoded[6:4];
      3'd4: square_bits <= square_recoded[4:2];
      default: square_bits <= square_recoded[2:0];
    endcase
  end

  always @(posedge clk) begin
    if (running && slot != 3'd0 && slot != 3'd7) begin
      square <= square_base + square_addend + {22'd0, square_bits[2]};
    end
    if (running && slot == 3'd7) begin
      power_low <= power_low_next[22:0];
      power_carry <= power_low_next[23];
      power_high_clear <= !power_keep;
      power_high_window <= run_complete;
    end
    if (running && slot == 3'd7 && run_complete) begin
      power_window[22:0] <= power_low_next[22:0];
    end
    if (power_high_step) begin
      power_high <= power_high_next;
    end
    if (power_high_step && power_high_window) begin
      power_window[36:23] <= power_high_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      power_high_step <= 1'b0;
    end else begin
      power_high_step <= running && slot == 3'd7;
    end
  end

  // At a window end the four pairs of sums pass place 1 in the four cycles after
  // the last product has landed, each band's cosine and sine four places apart,
  // and are normalized into the copy ring before the next window's products
  // reach them. The shift is found a cycle ahead, at place 2.
  reg  [2:0]  extract_step;
  reg  [1:0]  eval_band;
  reg  [1:0]  eval_count;
  reg  [26:0] copy [0:3];
  reg  [4:0]  shift;

  wire        extracting = extract_step >= 3'd2 && extract_step <= 3'd5;

  always @(posedge clk) begin
    if (!rst_n) begin
      extract_step <= 3'd0;
    end else if (running && slot == 3'd7 && run_complete) begin
      extract_step <= 3'd1;
    end else if (extract_step != 3'd0) begin
      extract_step <= extract_step + 3'd1;
    end
  end

  wire [29:0] next_first = {high_ring[2], low_ring[2]};
  wire [29:0] next_second = {high_ring[6], low_ring[6]};
  wire [18:0] spread = (next_first[28:10] ^ {19{next_first[29]}}) | (next_second[28:10] ^ {19{next_second[29]}});

  integer bit_index;

  // bits e+10 to e of a sum that fits in 11+e bits, so no sign is shifted in,
  // and a shift by 16 excludes 8 and 4 since e is at most 19
  function [10:0] normalize;
    input [29:0] value;
    input [4:0]  amount;
    reg   [25:0] by16;
    reg   [17:0] by8;
    reg   [13:0] by4;
    reg   [11:0] by2;
    begin
      by16 = {value[25:14], amount[4] ? value[29:16] : value[13:0]};
      by8 = amount[3] ? by16[25:8] : by16[17:0];
      by4 = amount[2] ? by8[17:4] : by8[13:0];
      by2 = amount[1] ? by4[13:2] : by4[11:0];
      normalize = amount[0] ? by2[11:1] : by2[10:0];
    end
  endfunction

  reg  [4:0]  shift_next;

  always @(*) begin
    shift_next = 5'd0;
    for (bit_index = 0; bit_index < 19; bit_index = bit_index + 1) begin
      if (spread[bit_index]) begin
        shift_next = bit_index[4:0] + 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    shift <= shift_next;
  end

  wire [29:0] first_sum = {high_ring[1], low_ring[1]};
  wire [29:0] second_sum = {high_ring[5], low_ring[5]};
  wire [10:0] first_shifted = normalize(first_sum, shift);
  wire [10:0] second_shifted = normalize(second_sum, shift);
  wire [10:0] first_magnitude = first_shifted[10] ? 11'd0 - first_shifted : first_shifted;
  wire [10:0] second_magnitude = second_shifted[10] ? 11'd0 - second_shifted : second_shifted;

  // Evaluation, a band at a time from the head of the copy ring. Q and then t Q
  // are formed by shift and add from the least significant bit, Q into the
  // head's magnitudes and t Q into the product, whose low half first holds t.
  // Shifting the product back up by 2e then gives t Q 4^e.
  reg  [2:0]  eval_state;
  reg  [4:0]  step;
  reg  [26:0] product_high;
  reg  [15:0] product_low;
  reg         overflow;

  wire [4:0]  head_shift = copy[0][26:22];
  wire [21:0] head_value = copy[0][21:0];
  wire [10:0] head_first = head_value[21:11];
  wire [10:0] head_second = head_value[10:0];
  wire [15:0] threshold_head = threshold_eval[eval_band * 16 +: 16];
  wire        squares = eval_state == EVAL_SQUARES;
  wire        square_done = squares && step == 5'd10;
  wire        band_done = eval_state == EVAL_COMPARE;
  reg         first_digit;
  reg         second_digit;
  reg         product_digit;

  // multiplier bits of the next step, zero outside their phase, are registered
  // to keep the state decode off the adder, and the next band's come from place
  // 1, which moves up as a band ends
  always @(posedge clk) begin
    if (eval_state == EVAL_COMPARE) begin
      first_digit <= copy[1][11];
      second_digit <= copy[1][0];
    end else if (eval_state == EVAL_IDLE) begin
      first_digit <= head_first[0];
      second_digit <= head_second[0];
    end else if (squares && !square_done) begin
      first_digit <= head_first[step[3:0] + 4'd1];
      second_digit <= head_second[step[3:0] + 4'd1];
    end else begin
      first_digit <= 1'b0;
      second_digit <= 1'b0;
    end
    if (square_done) begin
      product_digit <= threshold_head[0];
    end else if (eval_state == EVAL_PRODUCT && step != 5'd15) begin
      product_digit <= product_low[1];
    end else begin
      product_digit <= 1'b0;
    end
  end

  wire [21:0] addend_first = ({22{first_digit}} & {11'd0, head_first}) | ({22{product_digit}} & head_value);
  wire [10:0] addend_second = {11{second_digit}} & head_second;
  wire [22:0] product_sum = product_high[22:0] + {1'b0, addend_first} + {12'd0, addend_second};
  wire        band_fails = enable_eval[eval_band] && (overflow || {product_high, product_low} > {power_window, 6'd0});

  always @(posedge clk) begin
    if (extracting || band_done) begin
      copy[0] <= copy[1];
      copy[1] <= copy[2];
      copy[2] <= copy[3];
      copy[3] <= {shift, first_magnitude, second_magnitude};
    end else if (square_done) begin
      copy[0][21:0] <= {product_sum[11:0], product_low[15:6]};
    end
  end

  always @(posedge clk) begin
    if (extract_step == 3'd2) begin
      eval_band <= rotation[1:0] + 2'd3;
      eval_count <= 2'd0;
    end else if (band_done) begin
      eval_band <= eval_band + 2'd1;
      eval_count <= eval_count + 2'd1;
    end
  end

  always @(posedge clk) begin
    case (eval_state)
      EVAL_SQUARES: begin
        if (square_done) begin
          product_high <= 27'd0;
          product_low <= threshold_head;
          step <= 5'd0;
        end else begin
          product_high <= {5'd0, product_sum[22:1]};
          product_low <= {product_sum[0], product_low[15:1]};
          step <= step + 5'd1;
        end
        overflow <= 1'b0;
      end
      EVAL_PRODUCT: begin
        product_high <= {5'd0, product_sum[22:1]};
        product_low <= {product_sum[0], product_low[15:1]};
        step <= (step == 5'd15) ? 5'd0 : step + 5'd1;
      end
      EVAL_SCALE: begin
        if (step != head_shift) begin
          product_high <= {product_high[24:0], product_low[15:14]};
          product_low <= {product_low[13:0], 2'b00};
          overflow <= overflow || product_high[26:25] != 2'b00;
          step <= step + 5'd1;
        end
      end
      default: begin
        product_high <= 27'd0;
        step <= 5'd0;
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      eval_state <= EVAL_IDLE;
      fail_valid <= 1'b0;
      fail_band <= 2'd0;
      flag_valid <= 1'b0;
      flag_bands <= 4'd0;
    end else begin
      fail_valid <= 1'b0;
      flag_valid <= 1'b0;
      case (eval_state)
        EVAL_IDLE: begin
          if (extract_step == 3'd6) begin
            flag_bands <= 4'd0;
            eval_state <= EVAL_SQUARES;
          end
        end
        EVAL_SQUARES: begin
          if (square_done) begin
            eval_state <= EVAL_PRODUCT;
          end
        end
        EVAL_PRODUCT: begin
          if (step == 5'd15) begin
            eval_state <= EVAL_SCALE;
          end
        end
        EVAL_SCALE: begin
          if (step == head_shift) begin
            eval_state <= EVAL_COMPARE;
          end
        end
        EVAL_COMPARE: begin
          fail_valid <= band_fails;
          fail_band <= eval_band;
          flag_bands[eval_band] <= band_fails;
          eval_state <= (eval_count == 2'd3) ? EVAL_REPORT : EVAL_SQUARES;
        end
        EVAL_REPORT: begin
          flag_valid <= flag_bands != 4'd0;
          eval_state <= EVAL_IDLE;
        end
        default: begin
          eval_state <= EVAL_IDLE;
        end
      endcase
    end
  end

  assign busy = arrived || running || multiply_valid || product_valid || extract_step != 3'd0
             || eval_state != EVAL_IDLE || fail_valid || flag_valid;

endmodule
