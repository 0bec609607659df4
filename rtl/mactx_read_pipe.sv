// Read side of the slice: each slot request becomes one output word ten stages
// later, and the pipeline never waits.
//
// A slot reads its port's lane summaries (stage 1), gets its context and turns
// the summaries into window constants (2), and is decided (3). The lanes are
// planned (4) and placed (5 and 6), the CRC unit runs (7 to 9) and the word is
// assembled with the FCS (10). When one port owns two slots in a row, the
// second one's constants are worked out in stage 2 for each way the first can
// advance, and its decision starts from the first one's registered result: the
// only one-cycle loop here.
module mactx_read_pipe
  import mactx_pkg::*;
  import mactx_read_pkg::*;
#(
    parameter int CRC_SLICES = 16
) (
    input  logic                      clk_gated,
    input  logic                      rst_n,
    input  logic                      wake,

    input  logic                      slot_valid,
    input  logic [3:0]                slot_port,
    input  logic                      slot_closing,
    output logic                      closing_done,

    input  logic [63:0]               wr_ptr,

    output logic [3:0]                sum_rd_port,
    output logic [2:0]                sum_rd_word,
    input  logic [SUM_READ_WIDTH-1:0] sum_rd_data,

    output logic                      buf_rd_valid,
    output logic [3:0]                buf_rd_port,
    output logic [2:0]                buf_rd_word,
    output logic [3:0]                buf_rd_lane,
    input  logic [2047:0]             buf_rd_data,

    output logic                      rel_valid,
    output logic [3:0]                rel_port,
    output logic [1:0]                rel_count,
    output logic                      flush_valid,
    output logic [3:0]                flush_port,

    input  logic                      ctl_held,
    input  logic [3:0]                ctl_held_port,
    // bytes 60 to 63 of the store's bus are never sent
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [511:0]              ctl_frame,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic                      ctl_take,

    output logic                      rd_busy,
    output logic                      rd_pending,
    output logic [15:0]               port_unsettled,

    output logic [1:0]                ev_tx_frames,
    output logic [1:0]                ev_tx_errors,
    output logic                      ev_underruns,
    output logic                      ev_ctl_frames,

    output logic [1023:0]             pcs_data,
    output logic [127:0]              pcs_ctrl,

    output logic [1:0]                ts_valid,
    output logic [7:0]                ts_port,
    output logic [7:0]                ts_lane
);

  // The CRC unit takes three cycles, so it enters in stage 7 and its result
  // meets the output stage. An assertion at the end checks that.
  localparam int CRC_STAGE = 7;

  localparam int GROUPS = 4;

  // Slot pipeline: valid and port of the slot in each stage
  logic [12:1]      stage_valid;
  logic [12:1][3:0] stage_port;

  assign stage_valid[1] = slot_valid;
  assign stage_port[1]  = slot_port;

  always_ff @(posedge clk_gated) begin
    if (!rst_n || wake) begin
      stage_valid[12:2] <= '0;
    end else begin
      stage_valid[12:2] <= stage_valid[11:1];
    end
  end

  always_ff @(posedge clk_gated) begin
    stage_port[12:2] <= stage_port[11:1];
  end

  // Stage 1: what the slot may use is fixed by its request cycle, one cycle
  // before stage 1. A control frame whose last beat came in cycle t serves
  // requests from t+2 on, and ctl_held rises in t+1, so a slot takes ctl_held
  // as it was two cycles before its stage 1.
  logic [63:0]     write_count_at_request;
  logic [4:1]      control_held_past;
  logic [2:1][3:0] control_port_past;

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      control_held_past <= '0;
    end else begin
      control_held_past <= {control_held_past[3:1], ctl_held};
    end
  end

  always_ff @(posedge clk_gated) begin
    write_count_at_request <= wr_ptr;
    control_port_past      <= {control_port_past[1], ctl_held_port};
  end

  // A slot of the same port in stage 2 or 3 is not decided yet. Its window
  // starts at the port's pointer and this slot's 0, 1 or 2 words later, so
  // the summaries are always read from the pointer on, four words and a flag.
  logic [3:0] pointer_word;

  assign sum_rd_port = stage_port[1];
  assign sum_rd_word = pointer_word[2:0];

  logic       s2_closing;
  logic [3:0] s2_write_count;
  logic       s2_control;
  logic [3:0] s2_base;
  logic       s2_consecutive;
  logic       s2_after_gap;

  always_ff @(posedge clk_gated) begin
    s2_closing     <= slot_closing;
    s2_write_count <= write_count_at_request[4*slot_port +: 4];
    s2_control     <= control_held_past[2] && control_port_past[2] == slot_port;
    s2_base        <= pointer_word;
    s2_consecutive <= stage_valid[2] && stage_port[2] == stage_port[1];
    s2_after_gap   <= stage_valid[3] && stage_port[3] == stage_port[1];
  end

  // Stage 2: window constants, for a window that starts 0, 1 or 2 words after
  // the read. A slot with no undecided slot of its port before it takes the
  // first. After a gap the older slot has just been decided and its advance is
  // kept here. Right after it, the older slot's result goes straight into this
  // slot's stage 3 registers, so that the loop starts and ends in registers.
  lane_summary_t [3:0]  read_words;
  logic                 read_fifth;
  logic [4:2]           read_ends;
  logic [2:0]           decided_advance;
  logic [3:0]           decided_word;
  logic [2:0][3:0]      candidate_readable;
  window_t [2:0]        candidate_window;

  assign read_words = sum_rd_data[4*SUMW-1:0];
  assign read_fifth = sum_rd_data[4*SUMW];

  always_comb begin
    for (int w = 2; w < 4; w++) begin
      read_ends[w] = read_words[w].nend != 2'd0 || read_words[w].aborted;
    end
    read_ends[4] = read_fifth;
    for (int a = 0; a < 3; a++) begin
      candidate_readable[a] = s2_write_count - s2_base - 4'(a);
    end
  end

  for (genvar a = 0; a < 3; a++) begin : g_window
    mactx_align_window u_window (
        .word0      (read_words[a]),
        .word1      (read_words[a+1]),
        .third_ends (read_ends[a+2]),
        .readable   (candidate_readable[a]),
        .window     (candidate_window[a])
    );
  end

  port_context_t        context_merged;
  logic                 s3_closing;
  logic                 s3_control;
  logic [3:0]           s3_word;
  logic [2:0]           s3_advance;
  port_context_t        s3_context;
  logic [5:0]           s3_offset;
  window_t [2:0]        s3_window;
  port_context_t        decide_context;
  logic [5:0]           decide_offset;
  logic [3:0]           decide_word;
  logic [1:0]           decide_advance;
  logic                 control_busy;

  always_ff @(posedge clk_gated) begin
    s3_closing <= s2_closing;
    s3_control <= s2_control;
    s3_window  <= candidate_window;
    if (s2_consecutive) begin
      s3_context <= decide_context;
      s3_offset  <= decide_offset;
      s3_word    <= decide_word;
      s3_advance <= {decide_advance == 2'd2, decide_advance == 2'd1, decide_advance == 2'd0};
    end else begin
      s3_context <= context_merged;
      s3_offset  <= 6'(context_merged.lane) - 6'(context_merged.position);
      s3_word    <= s2_after_gap ? decided_word : s2_base;
      s3_advance <= s2_after_gap ? decided_advance : 3'b001;
    end
  end

  // Stage 3: the decision, once for each window, and the slot's advance picks
  // one last
  port_context_t [2:0] candidate_context;
  logic [2:0][5:0]     candidate_offset;
  logic [2:0][3:0]     candidate_word;
  logic [2:0][1:0]     candidate_advance;
  decision_t [2:0]     candidate_decision;
  logic [2:0]          candidate_take;
  logic [2:0][1:0]     candidate_frames;
  logic [2:0]          candidate_error;
  logic [2:0]          candidate_underrun;

  for (genvar a = 0; a < 3; a++) begin : g_decide
    mactx_align_arb u_align_arb (
        .context_in  (s3_context),
        .offset_in   (s3_offset),
        .window      (s3_window[a]),
        .word        (s3_word),
        .closing     (s3_closing),
        .control     (s3_control && !control_busy),
        .write_count (wr_ptr[4*stage_port[3] +: 4]),
        .context_out (candidate_context[a]),
        .offset_out  (candidate_offset[a]),
        .word_out    (candidate_word[a]),
        .advance     (candidate_advance[a]),
        .decision    (candidate_decision[a]),
        .take        (candidate_take[a]),
        .frames      (candidate_frames[a]),
        .error       (candidate_error[a]),
        .underrun    (candidate_underrun[a])
    );
  end

  decision_t     decision;
  window_t       decide_window;
  logic          decide_take;
  logic [1:0]    decide_frames;
  logic          decide_error;
  logic          decide_underrun;

  always_comb begin
    decide_context  = '0;
    decide_offset   = '0;
    decide_word     = '0;
    decide_advance  = '0;
    decision        = '0;
    decide_window   = '0;
    decide_take     = 1'b0;
    decide_frames   = '0;
    decide_error    = 1'b0;
    decide_underrun = 1'b0;
    for (int a = 0; a < 3; a++) begin
      if (s3_advance[a]) begin
        decide_context  = candidate_context[a];
        decide_offset   = candidate_offset[a];
        decide_word     = candidate_word[a];
        decide_advance  = candidate_advance[a];
        decision        = candidate_decision[a];
        decide_window   = s3_window[a];
        decide_take     = candidate_take[a];
        decide_frames   = candidate_frames[a];
        decide_error    = candidate_error[a];
        decide_underrun = candidate_underrun[a];
      end
    end
  end

  // The slot after a gap takes the result from here in its stage 2.
  always_ff @(posedge clk_gated) begin
    decided_word    <= decide_word;
    decided_advance <= {decide_advance == 2'd2, decide_advance == 2'd1, decide_advance == 2'd0};
  end

  // A control frame is taken in stage 3 and the store frees it at once, so
  // that ctl_ready rises in the slot's fourth cycle. A closing slot of its port
  // drops it. Slots that sampled ctl_held before it fell reach stage 3 up to
  // four cycles later.
  assign ctl_take = stage_valid[3] && decide_take;

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      control_busy <= 1'b0;
    end else if (stage_valid[3] && (decide_take || (s3_closing && ctl_held && ctl_held_port == stage_port[3]))) begin
      control_busy <= 1'b1;
    end else if (!control_held_past[4]) begin
      control_busy <= 1'b0;
    end
  end

  // Releases and events of the decision, and the closing slot's flush
  assign closing_done = stage_valid[3] && s3_closing;
  assign flush_valid  = stage_valid[3] && s3_closing;
  assign flush_port   = stage_port[3];

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      rel_valid     <= 1'b0;
      ev_tx_frames  <= '0;
      ev_tx_errors  <= '0;
      ev_underruns  <= 1'b0;
      ev_ctl_frames <= 1'b0;
    end else begin
      rel_valid     <= stage_valid[3] && decide_advance != 2'd0;
      ev_tx_frames  <= stage_valid[3] ? decide_frames : 2'd0;
      ev_tx_errors  <= {1'b0, stage_valid[3] && decide_error};
      ev_underruns  <= stage_valid[3] && decide_underrun;
      ev_ctl_frames <= stage_valid[3] && decide_take;
    end
  end

  always_ff @(posedge clk_gated) begin
    rel_port  <= stage_port[3];
    rel_count <= decide_advance;
  end

  // Stage 4: the lane plan, and the window read from the realignment buffer
  port_context_t s4_context;
  window_t       s4_window;
  decision_t     s4_decision;
  logic [2:0]    s4_word;

  always_ff @(posedge clk_gated) begin
    s4_context  <= s3_context;
    s4_window   <= decide_window;
    s4_decision <= decision;
    s4_word     <= s3_word[2:0];
  end

  assign buf_rd_valid = stage_valid[4] && s4_decision.kind == SLOT_DATA;
  assign buf_rd_port  = stage_port[4];
  assign buf_rd_word  = s4_word;
  assign buf_rd_lane  = s4_context.lane;

  lane_plan_t [15:0] plan;
  logic [15:0][3:0]  plan_shift;
  logic [1:0]        plan_stamp_valid;
  logic [1:0][3:0]   plan_stamp_lane;
  logic [1:0]        plan_control_first;
  logic [2:0][2:0]   plan_fcs_bytes;
  logic              plan_busy;

  mactx_align_plan u_align_plan (
      .context_in    (s4_context),
      .window        (s4_window),
      .decision      (s4_decision),
      .lane_plan     (plan),
      .lane_shift    (plan_shift),
      .stamp_valid   (plan_stamp_valid),
      .stamp_lane    (plan_stamp_lane),
      .control_first (plan_control_first),
      .fcs_bytes     (plan_fcs_bytes),
      .busy          (plan_busy)
  );

  // The store may take the first beat of its next frame in stage 4 of the
  // slot that placed the last one, so the frame is copied here for the
  // crossbar. The next take is at least ten cycles away.
  logic [479:0] control_copy;

  always_ff @(posedge clk_gated) begin
    if (stage_valid[4] && s4_decision.kind == SLOT_CONTROL) begin
      control_copy <= ctl_frame[479:0];
    end
  end

  // Context path
  logic [31:0] field_crc;
  logic        field_crc_valid;
  logic [31:0] field_spill;
  logic [31:0] write_field;
  port_context_t plan_context;

  mactx_context u_context (
      .clk_gated       (clk_gated),
      .rst_n           (rst_n),
      .stage_valid     (stage_valid),
      .stage_port      (stage_port),
      .pointer_word    (pointer_word),
      .context_merged  (context_merged),
      .decide_context  (decide_context),
      .decide_word     (decide_word),
      .decide_pending  (decide_context.state == FRAME_OPEN || decide_context.spill),
      .field_crc       (field_crc),
      .field_crc_valid (field_crc_valid),
      .field_spill     (field_spill),
      .plan_context    (plan_context),
      .write_field     (write_field),
      .pending_any     (rd_pending),
      .port_unsettled  (port_unsettled)
  );

  // Context write-back
  // A slot whose decision changes its port's context keeps the slice awake
  // until its write-back in stage 10, because a wake drops the slots in
  // flight, and the context macro would keep the old context while the word
  // pointer has moved on. From stage 4 the decided context is compared with
  // the one read. In stage 3 the decision is too late in the cycle for that,
  // so a context that any slot changes counts there: a position other than 1,
  // an FCS remainder or a frame with no data yet. Every other change comes
  // with a frame open, buffered words, a control frame or a closing slot,
  // which keep the slice awake by themselves.
  logic unsettled;
  logic slot_busy;

  assign unsettled = s3_context.position != 2'd1 || s3_context.spill || s3_context.no_data;
  assign slot_busy = plan_busy || plan_context != s4_context;

  // Stage 4 results
  lane_plan_t [15:0] s5_plan;
  logic [2:0][2:0]   s5_fcs_bytes;
  logic [15:0][3:0]  s5_shift;
  logic [3:0]        s5_offset;
  logic [1:0]        s5_control_first;
  logic [1:0]        s5_stamp_valid;
  logic [1:0][3:0]   s5_stamp_lane;
  logic              s5_busy;

  always_ff @(posedge clk_gated) begin
    s5_plan          <= plan;
    s5_fcs_bytes     <= plan_fcs_bytes;
    s5_shift         <= plan_shift;
    s5_offset        <= s4_context.lane;
    s5_control_first <= plan_control_first;
    s5_stamp_valid   <= plan_stamp_valid;
    s5_stamp_lane    <= plan_stamp_lane;
    s5_busy          <= slot_busy;
  end

  // Stage 5: crossbar selects, replicated for each lane group, and the lane
  // flags of the CRC unit
  logic [3:0][15:0]         expand;
  logic [2047:0]            s6_window;
  lane_plan_t [15:0]        s6_plan;
  logic [2:0][2:0]          s6_fcs_bytes;
  logic [GROUPS-1:0][3:0]   s6_offset;
  logic [3:0][15:0]         s6_expand;
  logic [15:0]              s6_control_lane;
  logic [1:0]               s6_control_first;
  logic [1:0]               s6_stamp_valid;
  logic [1:0][3:0]          s6_stamp_lane;
  logic                     s6_busy;

  mactx_expand_select u_expand_select (
      .shift  (s5_shift),
      .expand (expand)
  );

  always_ff @(posedge clk_gated) begin
    s6_window        <= buf_rd_data;
    s6_plan          <= s5_plan;
    s6_fcs_bytes     <= s5_fcs_bytes;
    s6_offset        <= {GROUPS{s5_offset}};
    s6_expand        <= expand;
    s6_control_first <= s5_control_first;
    s6_stamp_valid   <= s5_stamp_valid;
    s6_stamp_lane    <= s5_stamp_lane;
    s6_busy          <= s5_busy;
    for (int j = 0; j < 16; j++) begin
      s6_control_lane[j] <= s5_plan[j].control;
    end
  end

  // Stage 6: placement, and the lane flags of the CRC unit
  logic [1023:0]     placed;
  logic [1023:0]     s7_data;
  lane_plan_t [15:0] s7_plan;
  logic [2:0][2:0]   s7_fcs_bytes;
  logic [1:0]        s7_stamp_valid;
  logic [1:0][3:0]   s7_stamp_lane;
  logic              s7_busy;
  logic [15:0]       s7_data_lane;
  logic [15:0]       s7_first_lane;
  logic [15:0]       s7_last_lane;
  logic [47:0]       s7_last_bytes;
  logic              s7_cont;

  mactx_crossbar #(
      .GROUPS (GROUPS)
  ) u_crossbar (
      .window        (s6_window),
      .offset        (s6_offset),
      .expand        (s6_expand),
      .control_lane  (s6_control_lane),
      .control_first (s6_control_first),
      .control_frame ({32'd0, control_copy}),
      .placed        (placed)
  );

  always_ff @(posedge clk_gated) begin
    s7_data        <= placed;
    s7_plan        <= s6_plan;
    s7_fcs_bytes   <= s6_fcs_bytes;
    s7_stamp_valid <= s6_stamp_valid;
    s7_stamp_lane  <= s6_stamp_lane;
    s7_busy        <= s6_busy;
    for (int j = 0; j < 16; j++) begin
      s7_data_lane[j]         <= s6_plan[j].kind == LANE_DATA || s6_plan[j].kind == LANE_END;
      s7_first_lane[j]        <= s6_plan[j].first;
      s7_last_lane[j]         <= s6_plan[j].kind == LANE_END;
      s7_last_bytes[3*j +: 3] <= s6_plan[j].bytes;
    end
    s7_cont <= (s6_plan[0].kind == LANE_DATA || s6_plan[0].kind == LANE_END) && !s6_plan[0].first;
  end

  // Stages 7 to 9: CRC
  logic        crc_valid;
  logic [3:0]  crc_port;
  logic [1:0][31:0] crc_fcs;
  logic [31:0] crc_state;

  mactx_crc #(
      .CRC_SLICES (CRC_SLICES)
  ) u_crc (
      .clk_gated     (clk_gated),
      .rst_n         (rst_n && !wake),
      .in_valid      (stage_valid[CRC_STAGE]),
      .in_port       (stage_port[CRC_STAGE]),
      .in_data       (s7_data),
      .in_data_lane  (s7_data_lane),
      .in_first_lane (s7_first_lane),
      .in_last_lane  (s7_last_lane),
      .in_last_bytes (s7_last_bytes),
      .in_cont       (s7_cont),
      .in_crc_ctx    (field_crc),
      .in_ctx_valid  (field_crc_valid),
      .out_valid     (crc_valid),
      .out_port      (crc_port),
      .out_fcs       (crc_fcs),
      .out_crc_ctx   (crc_state)
  );

  logic [9:8][1023:0]        delayed_data;
  lane_plan_t [9:8][15:0]    delayed_plan;
  logic [9:8][2:0][2:0]      delayed_fcs_bytes;
  logic [9:8][1:0]           delayed_stamp_valid;
  logic [9:8][1:0][3:0]      delayed_stamp_lane;
  logic [9:8]                delayed_busy;
  logic [1023:0]             s10_data;
  lane_plan_t [15:0]         s10_plan;
  logic [2:0][2:0]           s10_fcs_bytes;
  logic [1:0]                s10_stamp_valid;
  logic [1:0][3:0]           s10_stamp_lane;
  logic                      s10_busy;

  always_ff @(posedge clk_gated) begin
    delayed_data[8]        <= s7_data;
    delayed_plan[8]        <= s7_plan;
    delayed_fcs_bytes[8]   <= s7_fcs_bytes;
    delayed_stamp_valid[8] <= s7_stamp_valid;
    delayed_stamp_lane[8]  <= s7_stamp_lane;
    delayed_busy[8]        <= s7_busy;
    delayed_data[9]        <= delayed_data[8];
    delayed_plan[9]        <= delayed_plan[8];
    delayed_fcs_bytes[9]   <= delayed_fcs_bytes[8];
    delayed_stamp_valid[9] <= delayed_stamp_valid[8];
    delayed_stamp_lane[9]  <= delayed_stamp_lane[8];
    delayed_busy[9]        <= delayed_busy[8];
    s10_data               <= delayed_data[9];
    s10_plan               <= delayed_plan[9];
    s10_fcs_bytes          <= delayed_fcs_bytes[9];
    s10_stamp_valid        <= delayed_stamp_valid[9];
    s10_stamp_lane         <= delayed_stamp_lane[9];
    s10_busy               <= delayed_busy[9];
  end

  // Stage 10: FCS insertion, write-back and the output register
  logic [1023:0] word_data;
  logic [127:0]  word_ctrl;

  mactx_fcs_insert u_fcs_insert (
      .placed    (s10_data),
      .lane_plan (s10_plan),
      .fcs_bytes (s10_fcs_bytes),
      .fcs       ({field_spill, crc_fcs}),
      .data      (word_data),
      .ctrl      (word_ctrl)
  );

  // An FCS that does not fit spills from the end lane in lane 15, and the port
  // keeps it instead of the running CRC.
  assign write_field = (s10_plan[15].kind == LANE_END && s10_plan[15].bytes >= 3'd3)
                       ? crc_fcs[s10_plan[15].fcs[0]] : crc_state;

  logic output_busy;

  always_ff @(posedge clk_gated) begin
    if (stage_valid[10]) begin
      pcs_data <= word_data;
      pcs_ctrl <= word_ctrl;
    end else begin
      pcs_data <= {128{8'h07}};
      pcs_ctrl <= '1;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      ts_valid    <= '0;
      output_busy <= 1'b0;
    end else begin
      ts_valid    <= stage_valid[10] ? s10_stamp_valid : 2'b00;
      output_busy <= stage_valid[10] && s10_busy;
    end
  end

  always_ff @(posedge clk_gated) begin
    ts_port <= {2{stage_port[10]}};
    ts_lane <= {s10_stamp_lane[1], s10_stamp_lane[0]};
  end

  // Stage 4 counts too: a slot decided in stage 3 has already cleared its
  // port's pending bit, so without it the slice could stop the clock on the
  // word that carries a frame's last lanes or its FCS remainder. A slot of an
  // unsettled port in stage 1 or 2 counts as well, since a wake drops it.
  assign rd_busy = (stage_valid[1] && port_unsettled[stage_port[1]])
                 || (stage_valid[2] && port_unsettled[stage_port[2]])
                 || (stage_valid[3] && unsettled)
                 || (stage_valid[4] && slot_busy) || (stage_valid[5] && s5_busy) || (stage_valid[6] && s6_busy)
                 || (stage_valid[7] && s7_busy) || (stage_valid[8] && delayed_busy[8])
                 || (stage_valid[9] && delayed_busy[9]) || (stage_valid[10] && s10_busy)
                 || output_busy;

  // Checks
  // They start once rst_n has been low for 16 cycles in a row. At power-up the
  // reset copies of both levels hold their power-up values for a few cycles, before the
  // top's reset reaches them, and a register can be reset while its inputs are not.
  /* verilator lint_off PROCASSINIT */
  logic [4:0] reset_cycles = '0;
  logic       reset_seen;
  assign reset_seen = reset_cycles[4];
  always_ff @(posedge clk_gated)
    if (!reset_seen) reset_cycles <= rst_n ? 5'd0 : reset_cycles + 5'd1;
  /* verilator lint_on PROCASSINIT */

  // The CRC unit keeps step with the slot pipeline, and a port never has three
  // slots in a row, which the window candidates of stage 2 rely on. At a wake
  // the stages hold the slots of the stopped clock, which that edge drops.
  always_ff @(posedge clk_gated) begin
    if (rst_n && reset_seen) begin
      assert (crc_valid == stage_valid[10]);
      assert (!crc_valid || crc_port == stage_port[10]);
      assert (wake || !(stage_valid[1] && stage_valid[2] && stage_valid[3]
                        && stage_port[1] == stage_port[2] && stage_port[2] == stage_port[3]));
    end
  end

endmodule
