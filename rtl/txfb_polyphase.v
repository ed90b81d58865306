module txfb_polyphase #(
  parameter MAC_LANES = 4
) (
  input  wire        clk,
  input  wire        rst_n,

  // engine result port
  output wire        u_rd_en,
  output wire [6:0]  u_rd_index,
  input  wire [31:0] u_rd_data,

  // coefficient access
  input  wire        cf_valid,
  input  wire        cf_write,
  input  wire [8:0]  cf_addr,
  input  wire [15:0] cf_wdata,
  output wire        cf_done,
  output wire [15:0] cf_rdata,

  // passes, with u_peak (the fields of b_data, e_data and w_data hold n = r, 127-r,
  // 128+r and 255-r of pair r, lowest first)
  input  wire        pass_start,
  input  wire        pass_b,
  input  wire        out_buffer,
  output wire        pass_b_done,
  output wire [63:0] b_data,
  input  wire [63:0] e_data,
  output wire        w_valid,
  output wire [67:0] w_data,

  // drain, with u_peak (drain_data follows drain_rd_en by four cycles)
  input  wire        drain_rd_en,
  input  wire        drain_buffer,
  input  wire [6:0]  drain_index,
  output wire [15:0] drain_data
);

  // a step carries four products and the memories deliver at most one step a cycle,
  // so lanes beyond four would stay idle and are not built
  localparam LANES = (MAC_LANES < 4) ? 3 : 4;
  localparam PERIOD = (LANES == 3) ? 3 : 2;
  localparam STAGES = 12;

  // step kinds, pass A h*u and h*e, pass B quarters 0 and 3 (outer) and 1 and 2 (inner)
  localparam KIND_SEARCH = 2'd0;
  localparam KIND_WINDOW = 2'd1;
  localparam KIND_OUTER = 2'd2;
  localparam KIND_INNER = 2'd3;

  // boundary registers, u_peak and u_stream are placed far away
  reg        start_q;
  reg        pass_b_q;
  reg        out_buffer_q;
  reg        drain_rd_q;
  reg        drain_buffer_q;
  reg  [6:0] drain_index_q;
  reg        cf_valid_q;
  reg        cf_write_q;
  reg  [8:0] cf_addr_q;
  reg [15:0] cf_wdata_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      drain_rd_q <= 1'b0;
      drain_buffer_q <= 1'b0;
      drain_index_q <= 7'd0;
      cf_valid_q <= 1'b0;
      cf_write_q <= 1'b0;
      cf_addr_q <= 9'd0;
    end else begin
      start_q <= pass_start;
      drain_rd_q <= drain_rd_en;
      drain_buffer_q <= drain_buffer;
      drain_index_q <= drain_index;
      cf_valid_q <= cf_valid;
      cf_write_q <= cf_write;
      cf_addr_q <= cf_addr;
    end
  end

  always @(posedge clk) begin
    pass_b_q <= pass_b;
    out_buffer_q <= out_buffer;
    cf_wdata_q <= cf_wdata;
  end

  // step issue, one pair of steps a period
  reg        issuing;
  reg        pass_is_b;
  reg        buffer_sel;
  reg  [5:0] issue_pair;
  reg  [1:0] phase;

  always @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      pass_is_b <= 1'b0;
      buffer_sel <= 1'b0;
      issue_pair <= 6'd0;
      phase <= 2'd0;
    end else if (start_q) begin
      issuing <= 1'b1;
      pass_is_b <= pass_b_q;
      buffer_sel <= out_buffer_q;
      issue_pair <= 6'd0;
      phase <= 2'd1;
    end else if (issuing) begin
      if (phase == PERIOD - 1) begin
        phase <= 2'd0;
        issue_pair <= issue_pair + 6'd1;
        if (issue_pair == 6'd63) begin
          issuing <= 1'b0;
        end
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // step pipeline, stage k of a step runs k cycles after its coefficient read
  reg  [STAGES-1:0]   stage_valid;
  reg  [2*STAGES-1:0] stage_kind;
  reg  [6*STAGES-1:0] stage_pair;

  wire [1:0] kind0 = stage_kind[1:0];
  wire [1:0] kind1 = stage_kind[3:2];
  wire [1:0] kind2 = stage_kind[5:4];
  wire [1:0] kind3 = stage_kind[7:6];
  wire [1:0] kind4 = stage_kind[9:8];
  wire [1:0] kind5 = stage_kind[11:10];
  wire [1:0] kind6 = stage_kind[13:12];
  wire [1:0] kind8 = stage_kind[17:16];
  wire [5:0] pair0 = stage_pair[5:0];
  wire [5:0] pair1 = stage_pair[11:6];
  wire [5:0] pair2 = stage_pair[17:12];
  wire [5:0] pair4 = stage_pair[29:24];
  wire [5:0] pair6 = stage_pair[41:36];
  wire [5:0] pair8 = stage_pair[53:48];

  // The window step of a pair enters once its clip error is back from u_peak, which
  // takes four cycles after b_data. INJECT keeps the window step in phase 1 of a period.
  localparam INJECT = (LANES == 3) ? 9 : 8;
  localparam ERROR_STAGE = (LANES == 3) ? 11 : 9;
  wire       inject_window = stage_valid[INJECT] && (stage_kind[2*INJECT +: 2] == KIND_SEARCH);
  wire [5:0] inject_pair = stage_pair[6*INJECT +: 6];
  reg        next_valid;
  reg  [1:0] next_kind;
  reg  [5:0] next_pair;

  always @(*) begin
    next_valid = 1'b1;
    next_kind = KIND_SEARCH;
    next_pair = issue_pair;
    if (inject_window) begin
      next_kind = KIND_WINDOW;
      next_pair = inject_pair;
    end else if (issuing && (phase == 2'd0)) begin
      next_kind = pass_is_b ? KIND_OUTER : KIND_SEARCH;
    end else if (issuing && (phase == 2'd1) && pass_is_b) begin
      next_kind = KIND_INNER;
    end else if (start_q) begin
      next_kind = pass_b_q ? KIND_OUTER : KIND_SEARCH;
      next_pair = 6'd0;
    end else begin
      next_valid = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= {STAGES{1'b0}};
      stage_kind <= {2*STAGES{1'b0}};
      stage_pair <= {6*STAGES{1'b0}};
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], next_valid};
      stage_kind <= {stage_kind[2*STAGES-3:0], next_kind};
      stage_pair <= {stage_pair[6*STAGES-7:0], next_pair};
    end
  end

  assign u_rd_en = stage_valid[0] && ((kind0 == KIND_SEARCH) || (kind0 == KIND_OUTER));
  assign u_rd_index = {1'b0, pair0};

  // coefficient access, read-modify-write since the bit masks are tied high
  // the request stays up until cf_done has been seen, so the release state waits for it
  // to drop before another access can start
  localparam CF_IDLE = 3'd0;
  localparam CF_READ = 3'd1;
  localparam CF_HOLD = 3'd2;
  localparam CF_MERGE = 3'd3;
  localparam CF_RELEASE = 3'd4;

  reg  [2:0] cf_state;
  reg        cf_done_q;
  reg [15:0] cf_rdata_q;
  wire       loop_active = issuing || start_q || (|stage_valid);

  always @(posedge clk) begin
    if (!rst_n) begin
      cf_state <= CF_IDLE;
      cf_done_q <= 1'b0;
    end else begin
      cf_done_q <= (cf_state == CF_MERGE);
      case (cf_state)
        CF_IDLE: begin
          if (cf_valid_q && !loop_active) begin
            cf_state <= CF_READ;
          end
        end
        CF_READ: cf_state <= CF_HOLD;
        CF_HOLD: cf_state <= CF_MERGE;
        CF_MERGE: cf_state <= CF_RELEASE;
        default: begin
          if (!cf_valid_q) begin
            cf_state <= CF_IDLE;
          end
        end
      endcase
    end
  end

  assign cf_done = cf_done_q;
  assign cf_rdata = cf_rdata_q;

  // tap n is field n[7:6] of word n[5:0] in u_coef0 or u_coef1 (n[8]), with the word
  // number inverted when n[6] is set, so that word r holds every tap that pair r needs
  wire [5:0]  cf_word = cf_addr_q[6] ? ~cf_addr_q[5:0] : cf_addr_q[5:0];
  wire [1:0]  cf_slot = cf_addr_q[7:6];
  wire        cf_read_now = (cf_state == CF_READ);
  wire        cf_write_now = (cf_state == CF_MERGE) && cf_write_q;

  wire        coef0_loop = stage_valid[0] && (kind0 != KIND_INNER);
  wire        coef1_loop = stage_valid[0] && (kind0 == KIND_OUTER);
  wire        coef0_cf = (cf_read_now || cf_write_now) && !cf_addr_q[8];
  wire        coef1_cf = (cf_read_now || cf_write_now) && cf_addr_q[8];
  wire [5:0]  coef_addr = loop_active ? pair0 : cf_word;

  wire [63:0] coef0_dout;
  wire [63:0] coef1_dout;
  reg  [63:0] coef0_q;
  reg  [63:0] coef1_q;

  always @(posedge clk) begin
    coef0_q <= coef0_dout;
    coef1_q <= coef1_dout;
  end

  wire [63:0] cf_word_q = cf_addr_q[8] ? coef1_q : coef0_q;
  reg  [63:0] cf_merged;

  always @(*) begin
    cf_merged = cf_word_q;
    case (cf_slot)
      2'd0: cf_merged[15:0] = cf_wdata_q;
      2'd1: cf_merged[31:16] = cf_wdata_q;
      2'd2: cf_merged[47:32] = cf_wdata_q;
      default: cf_merged[63:48] = cf_wdata_q;
    endcase
  end

  always @(posedge clk) begin
    if (cf_state == CF_MERGE) begin
      cf_rdata_q <= cf_word_q[cf_slot*16 +: 16];
    end
  end

  txfb_sram_1p64x64 u_coef0 (
    .clk(clk),
    .men(coef0_loop || coef0_cf),
    .wen(cf_write_now && !cf_addr_q[8]),
    .ren(coef0_loop || (cf_read_now && !cf_addr_q[8])),
    .addr(coef_addr),
    .din(cf_merged),
    .dout(coef0_dout)
  );

  txfb_sram_1p64x64 u_coef1 (
    .clk(clk),
    .men(coef1_loop || coef1_cf),
    .wen(cf_write_now && cf_addr_q[8]),
    .ren(coef1_loop || (cf_read_now && cf_addr_q[8])),
    .addr(coef_addr),
    .din(cf_merged),
    .dout(coef1_dout)
  );

  // tail memories: u_tail0 holds T1 and T3, u_tail1 holds T2 and both output blocks
  reg  [2:0]  tail_valid;
  wire [31:0] tail0_dout;
  wire [31:0] tail1_dout;
  reg  [31:0] tail0_q;
  reg  [31:0] tail1_q;
  reg  [31:0] drain_q;
  reg  [15:0] drain_data_q;
  reg         t2_late;
  reg         t2_read_d;
  reg  [1:0]  drain_half;

  wire        tail0_rd = stage_valid[2] && (kind2 != KIND_WINDOW);
  wire [7:0]  tail0_rd_addr = {1'b0, kind2 == KIND_INNER, pair2};

  // T2 is read in stage 1, or in stage 2 when the drain holds port A, which it cannot
  // hold again then since drain reads are at least eight cycles apart
  wire        t2_wanted = stage_valid[1] && ((kind1 == KIND_SEARCH) || (kind1 == KIND_INNER));
  wire        t2_read = (t2_wanted && !drain_rd_q) || t2_late;
  wire [5:0]  t2_pair = t2_late ? pair2 : pair1;
  wire [5:0]  drain_word = drain_index_q[6] ? ~drain_index_q[5:0] : drain_index_q[5:0];
  wire [7:0]  tail1_rd_addr = drain_rd_q ? {drain_buffer_q, !drain_buffer_q, drain_word} : {2'b00, t2_pair};

  always @(posedge clk) begin
    if (!rst_n) begin
      t2_late <= 1'b0;
      t2_read_d <= 1'b0;
    end else begin
      t2_late <= t2_wanted && drain_rd_q;
      t2_read_d <= t2_read;
    end
  end

  always @(posedge clk) begin
    tail0_q <= tail0_dout;
    drain_q <= tail1_dout;
    drain_half <= {drain_half[0], drain_index_q[6]};
    drain_data_q <= drain_half[1] ? drain_q[31:16] : drain_q[15:0];
    if (t2_read_d) begin
      tail1_q <= tail1_dout;
    end
  end

  assign drain_data = drain_data_q;

  // pass B writes in place, so the tails need no rotation
  wire        tail0_wr_en;
  wire [7:0]  tail0_wr_addr;
  wire [31:0] tail0_wr_data;
  wire        tail1_wr_en;
  wire [7:0]  tail1_wr_addr;
  wire [31:0] tail1_wr_data;

  txfb_sram_2p256x32 u_tail0 (
    .clk(clk),
    .rd_en(tail0_rd),
    .rd_addr(tail0_rd_addr),
    .rd_data(tail0_dout),
    .wr_en(tail0_wr_en),
    .wr_addr(tail0_wr_addr),
    .wr_data(tail0_wr_data)
  );

  txfb_sram_2p256x32 u_tail1 (
    .clk(clk),
    .rd_en(drain_rd_q || t2_read),
    .rd_addr(tail1_rd_addr),
    .rd_data(tail1_dout),
    .wr_en(tail1_wr_en),
    .wr_addr(tail1_wr_addr),
    .wr_data(tail1_wr_data)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 3'b000;
    end else if (pass_b_done) begin
      tail_valid <= 3'b111;
    end
  end

  // tail addends formed in stage 4 and registered for the tail sums in stage 5, zero
  // until pass B has written a tail
  reg         a_from_t1;
  reg         a_from_t2;
  reg         b_from_t2;
  reg         b_from_t3;

  always @(posedge clk) begin
    if (!rst_n) begin
      a_from_t1 <= 1'b0;
      a_from_t2 <= 1'b0;
      b_from_t2 <= 1'b0;
      b_from_t3 <= 1'b0;
    end else begin
      a_from_t1 <= (kind3 != KIND_INNER) && tail_valid[0];
      a_from_t2 <= (kind3 == KIND_INNER) && tail_valid[1];
      b_from_t2 <= (kind3 == KIND_SEARCH) && tail_valid[1];
      b_from_t3 <= (kind3 == KIND_INNER) && tail_valid[2];
    end
  end

  wire [31:0] addend_a = ({32{a_from_t1}} & tail0_q) | ({32{a_from_t2}} & tail1_q);
  wire [31:0] addend_b = ({32{b_from_t3}} & tail0_q) | ({32{b_from_t2}} & tail1_q);

  // operands in stage 2, slots 0 and 1 from quarter_a and slots 2 and 3 from quarter_b
  reg  [31:0] u_hold;
  reg  [63:0] e_q;

  always @(posedge clk) begin
    u_hold <= u_rd_data;
    if (stage_valid[ERROR_STAGE] && (stage_kind[2*ERROR_STAGE +: 2] == KIND_SEARCH)) begin
      e_q <= e_data;
    end
  end

  // the operand selects are decoded in stage 1, since they fan out to every lane input
  reg         window2;
  reg         inner2;
  reg         outer2;

  always @(posedge clk) begin
    if (!rst_n) begin
      window2 <= 1'b0;
      inner2 <= 1'b0;
      outer2 <= 1'b0;
    end else begin
      window2 <= (kind1 == KIND_WINDOW);
      inner2 <= (kind1 == KIND_INNER);
      outer2 <= (kind1 == KIND_OUTER);
    end
  end

  wire [1:0]  quarter_a = inner2 ? 2'd1 : 2'd0;
  wire [1:0]  quarter_b = outer2 ? 2'd3 : (inner2 ? 2'd2 : 2'd1);
  wire [31:0] u_pair = inner2 ? u_hold : u_rd_data;
  wire [15:0] slot_tap [0:3];
  wire [15:0] slot_operand [0:3];
  wire        slot_negate [0:3];

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      localparam POSITION = slot % 2;
      wire [1:0]  quarter = (slot < 2) ? quarter_a : quarter_b;
      wire [63:0] taps = quarter[1] ? coef1_q : coef0_q;
      wire        mirror = (POSITION == 1) ^ quarter[0];
      wire [15:0] u_value = mirror ? u_pair[31:16] : u_pair[15:0];

      assign slot_tap[slot] = taps[(quarter[0]*2 + POSITION)*16 +: 16];
      assign slot_operand[slot] = window2 ? e_q[slot*16 +: 16] : u_value;
      assign slot_negate[slot] = !window2 && (quarter[0] ^ quarter[1]);
    end
  endgenerate

  // lanes
  wire [15:0] lane_tap [0:LANES-1];
  wire [15:0] lane_operand [0:LANES-1];
  wire        lane_negate [0:LANES-1];
  wire [15:0] lane_addend [0:LANES-1];
  wire [15:0] addend_next [0:LANES-1];
  wire [16:0] lane_rounded [0:LANES-1];
  wire [15:0] lane_sum [0:LANES-1];

  // the pass end and the window flag leave registers; the pass end is raised a cycle
  // early so that u_peak sees it with the last tail write
  reg         pass_b_done_q;
  reg         w_valid_q;

  assign pass_b_done = pass_b_done_q;
  assign w_valid = w_valid_q;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      reg  [15:0] addend_q;

      always @(posedge clk) begin
        addend_q <= addend_next[lane];
      end

      assign lane_addend[lane] = addend_q;

      txfb_mac_lane u_mac (
        .clk(clk),
        .tap(lane_tap[lane]),
        .operand(lane_operand[lane]),
        .negate(lane_negate[lane]),
        .addend(lane_addend[lane]),
        .rounded(lane_rounded[lane]),
        .sum(lane_sum[lane])
      );
    end
  endgenerate

  generate
    if (LANES == 4) begin : g_four

      // one lane a slot, outer steps write the output block and T3', inner steps T1' and T2'
      wire       write_step = stage_valid[6] && kind6[1];
      wire       write_b0 = (kind6 == KIND_OUTER);
      wire [31:0] word_a = {lane_sum[1], lane_sum[0]};
      wire [31:0] word_b = {lane_sum[3], lane_sum[2]};
      genvar k;

      for (k = 0; k < 4; k = k + 1) begin : g_map
        assign lane_tap[k] = slot_tap[k];
        assign lane_operand[k] = slot_operand[k];
        assign lane_negate[k] = slot_negate[k];
        assign addend_next[k] = (k < 2) ? addend_a[(k%2)*16 +: 16] : addend_b[(k%2)*16 +: 16];
      end

      assign tail0_wr_en = write_step;
      assign tail0_wr_addr = {1'b0, write_b0, pair6};
      assign tail0_wr_data = write_b0 ? word_b : word_a;
      assign tail1_wr_en = write_step;
      assign tail1_wr_addr = write_b0 ? {buffer_sel, !buffer_sel, pair6} : {2'b00, pair6};
      assign tail1_wr_data = write_b0 ? word_a : word_b;
      always @(posedge clk) begin
        if (!rst_n) begin
          pass_b_done_q <= 1'b0;
          w_valid_q <= 1'b0;
        end else begin
          pass_b_done_q <= stage_valid[4] && (kind4 == KIND_INNER) && (pair4 == 6'd63);
          w_valid_q <= stage_valid[4] && (kind4 == KIND_WINDOW);
        end
      end

      assign b_data = {lane_sum[3], lane_sum[2], lane_sum[1], lane_sum[0]};
      assign w_data = {lane_rounded[3], lane_rounded[2], lane_rounded[1], lane_rounded[0]};

    end else begin : g_three

      // Slots 0 to 2 of both steps run in the first two cycles of a period, and the
      // two slot-3 products share lanes 0 and 1 in the third. Word B of either step
      // is complete in stage 8 of the first step.
      reg  [32:0] late_first;
      reg  [32:0] late_second;
      reg  [15:0] late_addend_first;
      reg  [15:0] late_addend_second;
      reg  [2:0]  late_shift;
      reg  [15:0] slot2_first;
      reg  [15:0] slot2_second;
      reg  [31:0] slots01_first;
      reg  [50:0] w_hold;

      wire late_load = (stage_valid[4] && !kind4[0]) || (stage_valid[3] && kind3[0]);
      wire late_round = late_shift[1];
      wire first_done = stage_valid[6] && !kind6[0];
      wire second_done = stage_valid[6] && kind6[0];
      wire word_b_out = stage_valid[8] && (kind8 == KIND_OUTER);

      always @(posedge clk) begin
        if (!rst_n) begin
          late_shift <= 3'd0;
        end else begin
          late_shift <= {late_shift[1:0], late_load};
        end
      end

      always @(posedge clk) begin
        if (stage_valid[2] && !kind2[0]) begin
          late_first <= {slot_negate[3], slot_operand[3], slot_tap[3]};
        end
        if (stage_valid[2] && kind2[0]) begin
          late_second <= {slot_negate[3], slot_operand[3], slot_tap[3]};
        end
        if (stage_valid[4] && !kind4[0]) begin
          late_addend_first <= addend_b[31:16];
        end
        if (stage_valid[4] && kind4[0]) begin
          late_addend_second <= addend_b[31:16];
        end
        if (stage_valid[5] && (kind5 == KIND_WINDOW)) begin
          w_hold <= {lane_rounded[2], lane_rounded[1], lane_rounded[0]};
        end
        if (first_done) begin
          slot2_first <= lane_sum[2];
          slots01_first <= {lane_sum[1], lane_sum[0]};
        end
        if (second_done) begin
          slot2_second <= lane_sum[2];
        end
      end

      assign lane_tap[0] = late_load ? late_first[15:0] : slot_tap[0];
      assign lane_operand[0] = late_load ? late_first[31:16] : slot_operand[0];
      assign lane_negate[0] = late_load ? late_first[32] : slot_negate[0];
      assign addend_next[0] = late_round ? late_addend_first : addend_a[15:0];
      assign lane_tap[1] = late_load ? late_second[15:0] : slot_tap[1];
      assign lane_operand[1] = late_load ? late_second[31:16] : slot_operand[1];
      assign lane_negate[1] = late_load ? late_second[32] : slot_negate[1];
      assign addend_next[1] = late_round ? late_addend_second : addend_a[31:16];
      assign lane_tap[2] = slot_tap[2];
      assign lane_operand[2] = slot_operand[2];
      assign lane_negate[2] = slot_negate[2];
      assign addend_next[2] = addend_b[15:0];

      // the outer step writes the output block in stage 6 and T3' in stage 8, the
      // inner step T1' in stage 6 and T2' in stage 8 of the outer one
      assign tail0_wr_en = (second_done && kind6[1]) || word_b_out;
      assign tail0_wr_addr = word_b_out ? {2'b01, pair8} : {2'b00, pair6};
      assign tail0_wr_data = word_b_out ? {lane_sum[0], slot2_first} : {lane_sum[1], lane_sum[0]};
      assign tail1_wr_en = (first_done && kind6[1]) || word_b_out;
      assign tail1_wr_addr = word_b_out ? {2'b00, pair8} : {buffer_sel, !buffer_sel, pair6};
      assign tail1_wr_data = word_b_out ? {lane_sum[1], slot2_second} : {lane_sum[1], lane_sum[0]};
      always @(posedge clk) begin
        if (!rst_n) begin
          pass_b_done_q <= 1'b0;
          w_valid_q <= 1'b0;
        end else begin
          pass_b_done_q <= stage_valid[6] && (kind6 == KIND_OUTER) && (pair6 == 6'd63);
          w_valid_q <= stage_valid[5] && (kind5 == KIND_WINDOW);
        end
      end

      assign b_data = {lane_sum[0], slot2_first, slots01_first};
      assign w_data = {lane_rounded[1], w_hold};

    end
  endgenerate

endmodule
