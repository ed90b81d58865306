module txfb_transform (
  input  wire         clk,
  input  wire         rst_n,

  output reg          xl_ready,
  input  wire         xl_valid,
  input  wire [6:0]   xl_index,
  input  wire [15:0]  xl_data,

  input  wire         tf_start,
  input  wire [1:0]   tf_op,
  input  wire [127:0] tf_mask,
  output reg          tf_done,

  input  wire         u_rd_en,
  input  wire [6:0]   u_rd_index,
  output wire [31:0]  u_rd_data,

  input  wire         f_wr_en,
  input  wire [5:0]   f_wr_index,
  input  wire [31:0]  f_wr_data
);

  // bank map
  //   fft work area     addresses 0-15 of every bank, two banks a pass
  //   x                 bank 0, addresses 32-63
  //   x'                bank 1, addresses 32-63
  //   f                 banks 0 and 1, addresses 0-31, one pair a word
  //   u and u'          bank 3, addresses 32-63
  //   load low pairs    banks 1 and 2, addresses 16-31
  // x, x', f and u are kept as pair words: word w holds pairs k = 2w and 2w+1,
  // pair k being {v[127-2k], v[2k]}, which is exactly the pre-twiddle input

  localparam PASS_PRE  = 4'd0;
  localparam PASS_POST = 4'd7;
  localparam PASS_TAIL = 4'd8;

  localparam SELECT_PAIR    = 2'd0;
  localparam SELECT_BF0     = 2'd1;
  localparam SELECT_COMBINE = 2'd2;
  localparam SELECT_LOAD    = 2'd3;

  integer bank;
  integer lane;

  // sequencer
  reg       busy;
  reg [1:0] op;
  reg [3:0] pass;
  reg [5:0] count;

  wire is_pre   = pass == PASS_PRE;
  wire is_stage = pass != PASS_PRE && pass < PASS_POST;
  wire is_post  = pass == PASS_POST;
  wire combine  = is_post && op == 2'd1;
  wire [2:0] stage = pass[2:0] - 3'd1;

  wire [5:0] elements = is_stage ? 6'd16 : 6'd32;
  localparam LATENCY = 6'd7;
  wire [5:0] last_count = elements + LATENCY - 6'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      op <= 2'd0;
      pass <= PASS_PRE;
      count <= 6'd0;
      tf_done <= 1'b0;
    end else begin
      tf_done <= 1'b0;
      if (!busy) begin
        if (tf_start) begin
          busy <= 1'b1;
          op <= tf_op;
          pass <= PASS_PRE;
          count <= 6'd0;
        end
      end else if (pass == PASS_TAIL) begin
        busy <= 1'b0;
      end else if (count == last_count) begin
        count <= 6'd0;
        pass <= pass + 4'd1;
        if (is_post)
          tf_done <= 1'b1;
      end else begin
        count <= count + 6'd1;
      end
    end
  end

  // bank pairs, pair a is written by the pre-twiddle and read by the post-twiddle
  reg [1:0] pair_a0;
  reg [1:0] pair_a1;
  reg [1:0] pair_b0;
  reg [1:0] pair_b1;

  always @(*) begin
    case (op)
      2'd1: begin
        pair_a0 = 2'd2;
        pair_a1 = 2'd3;
        pair_b0 = 2'd0;
        pair_b1 = 2'd1;
      end
      2'd2: begin
        pair_a0 = 2'd0;
        pair_a1 = 2'd2;
        pair_b0 = 2'd1;
        pair_b1 = 2'd3;
      end
      default: begin
        pair_a0 = 2'd1;
        pair_a1 = 2'd2;
        pair_b0 = 2'd0;
        pair_b1 = 2'd3;
      end
    endcase
  end

  wire [1:0] in0  = stage[0] ? pair_b0 : pair_a0;
  wire [1:0] in1  = stage[0] ? pair_b1 : pair_a1;
  wire [1:0] out0 = stage[0] ? pair_a0 : pair_b0;
  wire [1:0] out1 = stage[0] ? pair_a1 : pair_b1;

  // element indices of the pipeline steps
  wire [5:0] read_element = count;
  wire [1:0] select_element = count[1:0] - 2'd2;
  wire [5:0] x_element = count - 6'd5;
  wire [4:0] twiddle_element = count[4:0] - 5'd2;
  wire [5:0] write_element = count - LATENCY;

  wire read_valid = busy && read_element < elements && !(is_post && read_element[0]) && pass != PASS_TAIL;
  wire x_valid = busy && combine && x_element < 6'd32;
  wire write_valid = busy && write_element < elements && pass != PASS_TAIL;

  wire [4:0] post_word = {write_element[0], write_element[1], write_element[2], write_element[3], write_element[4]};
  wire [4:0] x_word = {x_element[0], x_element[1], x_element[2], x_element[3], x_element[4]};

  // operand selects; each names one of the eight 32-bit slots {bank, slot}
  // of the registered bank outputs
  reg [2:0] pick0_a;
  reg [2:0] pick0_b;
  reg [2:0] pick1_a;
  reg [2:0] pick1_b;
  reg       use0_b;
  reg       use1_b;
  reg [6:0] twiddle_index;

  wire [1:0] stage_a = select_element[0] ? in1 : in0;
  wire [1:0] stage_b = select_element[0] ? in0 : in1;
  wire [1:0] post_a = select_element[1] ? pair_a1 : pair_a0;
  wire [1:0] post_b = select_element[1] ? pair_a0 : pair_a1;

  always @(posedge clk) begin
    use0_b <= is_stage;
    use1_b <= is_stage;
    if (is_pre) begin
      pick0_a <= {op == 2'd2 ? 2'd1 : 2'd0, 1'b0};
      pick1_a <= {op == 2'd0 ? 2'd0 : 2'd1, 1'b1};
    end else if (is_stage) begin
      pick0_a <= {stage_a, 1'b0};
      pick1_a <= {stage_a, 1'b1};
    end else begin
      pick0_a <= {post_a, select_element[0]};
      pick1_a <= {post_b, select_element[0]};
    end
    pick0_b <= {stage_b, 1'b0};
    pick1_b <= {stage_b, 1'b1};
  end

  // twiddle index, two cycles ahead of the operands; the table output is registered
  wire [3:0] stage_mask = 4'b1111 << (stage - 3'd1);
  wire [4:0] post_twiddle_word = {twiddle_element[0], twiddle_element[1], twiddle_element[2], twiddle_element[3], twiddle_element[4]};

  always @(posedge clk) begin
    if (is_pre)
      twiddle_index <= {2'b00, twiddle_element};
    else if (is_stage && stage == 3'd0)
      twiddle_index <= {3'b100, twiddle_element[3:0]};
    else if (is_stage)
      twiddle_index <= {3'b101, twiddle_element[3:0] & stage_mask};
    else
      twiddle_index <= {2'b01, post_twiddle_word};
  end

  // banks
  reg  [3:0]   bank_men;
  reg  [3:0]   bank_wen;
  reg  [3:0]   bank_ren;
  reg  [23:0]  bank_addr;
  reg  [1:0]   word_select;
  reg  [3:0]   bank_second;
  wire [255:0] bank_din;
  wire [255:0] bank_dout;
  reg  [255:0] bank_q;

  reg  [3:0]   next_men;
  reg  [3:0]   next_wen;
  reg  [3:0]   next_ren;
  reg  [23:0]  next_addr;
  reg  [1:0]   next_word_select;
  reg  [3:0]   next_second;

  wire       port_men = busy ? bank_men[3] : u_rd_en;
  wire       port_wen = busy ? bank_wen[3] : 1'b0;
  wire       port_ren = busy ? bank_ren[3] : u_rd_en;
  wire [5:0] port_word = u_rd_index[0] ? ~u_rd_index[6:1] : u_rd_index[6:1];
  wire [5:0] port_addr = busy ? bank_addr[23:18] : {1'b1, port_word[5:1]};

  txfb_sram_1p64x64 u_bank0 (
    .clk(clk),
    .men(bank_men[0]),
    .wen(bank_wen[0]),
    .ren(bank_ren[0]),
    .addr(bank_addr[5:0]),
    .din(bank_din[63:0]),
    .dout(bank_dout[63:0])
  );

  txfb_sram_1p64x64 u_bank1 (
    .clk(clk),
    .men(bank_men[1]),
    .wen(bank_wen[1]),
    .ren(bank_ren[1]),
    .addr(bank_addr[11:6]),
    .din(bank_din[127:64]),
    .dout(bank_dout[127:64])
  );

  txfb_sram_1p64x64 u_bank2 (
    .clk(clk),
    .men(bank_men[2]),
    .wen(bank_wen[2]),
    .ren(bank_ren[2]),
    .addr(bank_addr[17:12]),
    .din(bank_din[191:128]),
    .dout(bank_dout[191:128])
  );

  txfb_sram_1p64x64 u_bank3 (
    .clk(clk),
    .men(port_men),
    .wen(port_wen),
    .ren(port_ren),
    .addr(port_addr),
    .din(bank_din[255:192]),
    .dout(bank_dout[255:192])
  );

  always @(posedge clk) begin
    bank_q <= bank_dout;
  end

  // butterfly operands
  reg [31:0] bf0_a;
  reg [31:0] bf0_b;
  reg [31:0] bf1_a;
  reg [31:0] bf1_b;

  always @(posedge clk) begin
    bf0_a <= bank_q[32 * pick0_a +: 32];
    bf0_b <= use0_b ? bank_q[32 * pick0_b +: 32] : 32'd0;
    bf1_a <= bank_q[32 * pick1_a +: 32];
    bf1_b <= use1_b ? bank_q[32 * pick1_b +: 32] : 32'd0;
  end

  wire [31:0] twiddle0;
  wire [31:0] twiddle1;
  wire [31:0] product0;
  wire [31:0] product1;
  wire [31:0] sum0;
  wire [31:0] sum1;

  // the pass changes right after its last accumulate, so the saturate step
  // of that element must still see the old mode
  reg post_add;
  reg post_saturate;

  always @(posedge clk) begin
    post_add <= is_post;
    post_saturate <= post_add;
  end

  wire [63:0] twiddle_entry;
  reg  [63:0] twiddle_word;

  txfb_twiddle_rom u_twiddle (
    .index(twiddle_index),
    .twiddle(twiddle_entry)
  );

  always @(posedge clk) begin
    twiddle_word <= twiddle_entry;
  end

  assign twiddle0 = twiddle_word[31:0];
  assign twiddle1 = twiddle_word[63:32];

  txfb_transform_butterfly u_butterfly0 (
    .clk(clk),
    .post_add(post_add),
    .post_saturate(post_saturate),
    .a(bf0_a),
    .b(bf0_b),
    .twiddle(twiddle0),
    .product(product0),
    .sum(sum0)
  );

  txfb_transform_butterfly u_butterfly1 (
    .clk(clk),
    .post_add(post_add),
    .post_saturate(post_saturate),
    .a(bf1_a),
    .b(bf1_b),
    .twiddle(twiddle1),
    .product(product1),
    .sum(sum1)
  );

  // correction x' = sat16(x - sat16(a << 2)) unless masked
  // the mask lanes are picked by the x' word address held in bank 1's address register
  wire [63:0] analysed = {product1, product0};
  reg  [63:0] corrected;
  reg  [31:0] mask_lane0;
  reg  [31:0] mask_lane1;
  reg  [31:0] mask_lane2;
  reg  [31:0] mask_lane3;
  reg  [3:0]  lane_masked;
  reg  [17:0] scaled;
  reg  [15:0] correction;
  reg  [16:0] difference;
  reg  [15:0] sample;

  always @(*) begin
    for (lane = 0; lane < 32; lane = lane + 1) begin
      mask_lane0[lane] = tf_mask[4 * lane];
      mask_lane1[lane] = tf_mask[127 - 4 * lane];
      mask_lane2[lane] = tf_mask[4 * lane + 2];
      mask_lane3[lane] = tf_mask[125 - 4 * lane];
    end
    lane_masked[0] = mask_lane0[bank_addr[10:6]];
    lane_masked[1] = mask_lane1[bank_addr[10:6]];
    lane_masked[2] = mask_lane2[bank_addr[10:6]];
    lane_masked[3] = mask_lane3[bank_addr[10:6]];
    for (lane = 0; lane < 4; lane = lane + 1) begin
      scaled = {analysed[16 * lane +: 16], 2'b00};
      if (scaled[17:15] == {3{scaled[17]}})
        correction = scaled[15:0];
      else
        correction = {scaled[17], {15{~scaled[17]}}};
      difference = {bank_q[16 * lane + 15], bank_q[16 * lane +: 16]} - {correction[15], correction};
      if (lane_masked[lane])
        sample = bank_q[16 * lane +: 16];
      else if (difference[16] != difference[15])
        sample = {difference[16], {15{~difference[16]}}};
      else
        sample = difference[15:0];
      corrected[16 * lane +: 16] = sample;
    end
  end

  // symbol load: low pairs go to banks 1 and 2, and each high pair is merged
  // with its prefetched low pair into the final word in bank 0
  reg  [15:0] hold0;
  reg  [15:0] hold1;
  reg  [63:0] load_word;

  wire        take = xl_valid && xl_ready;
  wire        take_parity = xl_index[0];
  wire        take_second = xl_index[1];
  wire        take_high = xl_index[6];
  wire [4:0]  take_word = take_parity ? ~xl_index[6:2] : xl_index[6:2];
  wire [15:0] take_hold = take_parity ? hold1 : hold0;

  // word 16 is prefetched while its low pair is still being written, so it
  // is taken from load_word instead
  wire [31:0] low_pair = take_parity ? bank_q[95:64] : (xl_index == 7'd66 ? load_word[31:0] : bank_q[159:128]);
  wire [63:0] merged = take_parity ? {take_hold, low_pair[31:16], xl_data, low_pair[15:0]}
                                   : {low_pair[15:0], xl_data, low_pair[31:16], take_hold};

  wire        load_low = take && !take_high && take_second;
  wire        load_final = take && take_high && take_second;
  wire        prefetch_even = take && take_high && xl_index[1:0] == 2'b11 && xl_index != 7'd127;
  wire        prefetch_odd = take && take_high && xl_index[1:0] == 2'b00;
  wire [3:0]  prefetch_even_word = xl_index[5:2] + 4'd1;

  // fold port: pair m is pair k = m / 2 or (127 - m) / 2, stored alone in bank k[0]
  wire [5:0]  fold_pair = f_wr_index[0] ? {1'b1, ~f_wr_index[5:1]} : {1'b0, f_wr_index[5:1]};
  wire [1:0]  fold_bank = {1'b0, fold_pair[0]};
  wire [1:0]  load_bank = take_parity ? 2'd2 : 2'd1;
  wire [31:0] fold_data = f_wr_index[0] ? {f_wr_data[15:0], f_wr_data[31:16]} : f_wr_data;

  always @(posedge clk) begin
    if (take && !take_second) begin
      if (take_parity)
        hold1 <= xl_data;
      else
        hold0 <= xl_data;
    end
    if (load_low)
      load_word <= {xl_data, take_hold, xl_data, take_hold};
    else if (load_final)
      load_word <= merged;
    else if (f_wr_en)
      load_word <= {fold_data, fold_data};
  end

  always @(posedge clk) begin
    if (!rst_n)
      xl_ready <= 1'b1;
    else if (take && xl_index == 7'd127)
      xl_ready <= 1'b0;
    else if (busy && is_post && count == last_count && op == 2'd2)
      xl_ready <= 1'b1;
  end

  // pass accesses
  reg [3:0] read_banks;
  reg [5:0] read_addr;
  reg [1:0] write_a_bank;
  reg [5:0] write_a_addr;
  reg [1:0] write_a_select;
  reg [1:0] write_b_bank;

  always @(*) begin
    read_banks = 4'd0;
    read_addr = {2'b00, read_element[3:0]};
    write_a_bank = 2'd3;
    write_a_addr = {1'b1, post_word};
    write_a_select = SELECT_PAIR;
    write_b_bank = write_element[3] ? out0 : out1;
    if (is_pre) begin
      read_banks = {2'b00, op != 2'd0, op != 2'd2};
      read_addr = {op != 2'd1, read_element[4:0]};
      write_a_bank = (write_element[4] ^ write_element[0]) ? pair_a1 : pair_a0;
      write_a_addr = {2'b00, write_element[3:0]};
    end else if (is_stage) begin
      read_banks = (4'd1 << in0) | (4'd1 << in1);
      write_a_bank = write_element[3] ? out1 : out0;
      write_a_addr = {2'b00, write_element[2:0], 1'b0};
      write_a_select = SELECT_BF0;
    end else if (is_post) begin
      read_banks = (4'd1 << pair_a0) | (4'd1 << pair_a1);
      read_addr = {2'b00, read_element[4:1]};
      if (combine) begin
        write_a_bank = 2'd1;
        write_a_select = SELECT_COMBINE;
      end
    end
  end

  wire [3:0] read_enable = read_valid ? read_banks : 4'd0;
  wire [3:0] write_a_enable = write_valid ? 4'd1 << write_a_bank : 4'd0;
  wire [3:0] write_b_enable = write_valid && is_stage ? 4'd1 << write_b_bank : 4'd0;

  // bank controls for the next cycle
  always @(*) begin
    next_wen = 4'd0;
    next_ren = 4'd0;
    next_addr = bank_addr;
    next_word_select = write_valid ? write_a_select : SELECT_LOAD;
    next_second = 4'd0;
    for (bank = 0; bank < 4; bank = bank + 1) begin
      if (read_enable[bank]) begin
        next_ren[bank] = 1'b1;
        next_addr[6 * bank +: 6] = read_addr;
      end
      if (write_a_enable[bank]) begin
        next_wen[bank] = 1'b1;
        next_addr[6 * bank +: 6] = write_a_addr;
      end
      if (write_b_enable[bank]) begin
        next_wen[bank] = 1'b1;
        next_addr[6 * bank +: 6] = {2'b00, write_element[2:0], 1'b1};
        next_second[bank] = 1'b1;
      end
    end
    if (x_valid) begin
      next_ren[0] = 1'b1;
      next_addr[5:0] = {1'b1, x_word};
    end

    // fold writes and symbol loads never overlap a transform
    for (bank = 0; bank < 4; bank = bank + 1) begin
      if (f_wr_en && fold_bank == bank) begin
        next_wen[bank] = 1'b1;
        next_addr[6 * bank +: 6] = {1'b0, fold_pair[5:1]};
      end
      if (load_low && load_bank == bank) begin
        next_wen[bank] = 1'b1;
        next_addr[6 * bank +: 6] = {2'b01, take_word[3:0]};
      end
    end
    if (load_final) begin
      next_wen[0] = 1'b1;
      next_addr[5:0] = {1'b1, take_word};
    end
    if (prefetch_even) begin
      next_ren[2] = 1'b1;
      next_addr[17:12] = {2'b01, prefetch_even_word};
    end
    if (prefetch_odd) begin
      next_ren[1] = 1'b1;
      next_addr[11:6] = {2'b01, ~xl_index[5:2]};
    end
    next_men = next_wen | next_ren;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_men <= 4'd0;
      bank_wen <= 4'd0;
      bank_ren <= 4'd0;
      bank_addr <= 24'd0;
    end else begin
      bank_men <= next_men;
      bank_wen <= next_wen;
      bank_ren <= next_ren;
      bank_addr <= next_addr;
    end
  end

  always @(posedge clk) begin
    word_select <= next_word_select;
    bank_second <= next_second;
  end

  // write data, a stage writes one word of each butterfly and every other pass one word
  reg [63:0] write_word;

  always @(*) begin
    case (word_select)
      SELECT_BF0:  write_word = {product0, sum0};
      SELECT_LOAD: write_word = load_word;
      default:     write_word = {product1, product0};
    endcase
  end

  // the corrected x' only ever goes to bank 1, so it is kept off the other
  // banks' data inputs to shorten the combine path
  wire [63:0] bank1_word = word_select == SELECT_COMBINE ? corrected : write_word;

  genvar din_bank;
  generate
    for (din_bank = 0; din_bank < 4; din_bank = din_bank + 1) begin : g_din
      if (din_bank == 1) begin : g_combine
        assign bank_din[127:64] = bank_second[1] ? {product1, sum1} : bank1_word;
      end else begin : g_pass
        assign bank_din[64 * din_bank +: 64] = bank_second[din_bank] ? {product1, sum1} : write_word;
      end
    end
  endgenerate

  // result read port
  reg [1:0] port_slot;
  reg [1:0] port_swap;

  always @(posedge clk) begin
    port_slot <= {port_slot[0], port_word[0]};
    port_swap <= {port_swap[0], u_rd_index[0]};
  end

  wire [31:0] port_pair = port_slot[1] ? bank_q[255:224] : bank_q[223:192];

  assign u_rd_data = port_swap[1] ? {port_pair[15:0], port_pair[31:16]} : port_pair;

endmodule
