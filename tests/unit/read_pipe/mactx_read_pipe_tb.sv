// Unit bench of the read pipeline: slots checked against a lane-by-lane reference
module mactx_read_pipe_tb;
  import mactx_pkg::*;

  parameter int SEED       = 1;
  parameter int SCENARIO   = 0;
  parameter int CYCLES     = 6000;
  parameter int CRC_SLICES = 16;

  localparam int LATENCY = 11;
  localparam int RING    = 16;
  localparam int QUEUE   = 32;

  // Scenarios
  localparam int LINE_RATE_800G = 0;
  localparam int SHORT_800G     = 1;
  localparam int BREAKOUT_2     = 2;
  localparam int BREAKOUT_16    = 3;
  localparam int MIXED_ERRORS   = 4;
  localparam int SLOW_EGRESS    = 5;
  localparam int CONTROL        = 6;
  localparam int CLOSING        = 7;
  localparam int RESETS         = 8;

  logic          clk_gated;
  logic          rst_n;
  logic          slot_valid;
  logic [3:0]    slot_port;
  logic          slot_closing;
  logic          closing_done;
  logic [63:0]   wr_ptr;
  logic [3:0]    sum_rd_port;
  logic [2:0]    sum_rd_word;
  logic [SUM_READ_WIDTH-1:0] sum_rd_data;
  logic          buf_rd_valid;
  logic [3:0]    buf_rd_port;
  logic [2:0]    buf_rd_word;
  logic [3:0]    buf_rd_lane;
  logic [2047:0] buf_rd_data;
  logic          rel_valid;
  logic [3:0]    rel_port;
  logic [1:0]    rel_count;
  logic          flush_valid;
  logic [3:0]    flush_port;
  logic          ctl_held;
  logic [3:0]    ctl_held_port;
  logic [511:0]  ctl_frame;
  logic          ctl_take;
  logic          rd_busy;
  logic          rd_pending;
  logic [1:0]    ev_tx_frames;
  logic [1:0]    ev_tx_errors;
  logic          ev_underruns;
  logic          ev_ctl_frames;
  logic [1023:0] pcs_data;
  logic [127:0]  pcs_ctrl;
  logic [1:0]    ts_valid;
  logic [7:0]    ts_port;
  logic [7:0]    ts_lane;

  mactx_read_pipe #(
      .CRC_SLICES (CRC_SLICES)
  ) u_dut (
      .clk_gated     (clk_gated),
      .rst_n         (rst_n),
      .wake          (1'b0),
      .slot_valid    (slot_valid),
      .slot_port     (slot_port),
      .slot_closing  (slot_closing),
      .closing_done  (closing_done),
      .wr_ptr        (wr_ptr),
      .sum_rd_port   (sum_rd_port),
      .sum_rd_word   (sum_rd_word),
      .sum_rd_data   (sum_rd_data),
      .buf_rd_valid  (buf_rd_valid),
      .buf_rd_port   (buf_rd_port),
      .buf_rd_word   (buf_rd_word),
      .buf_rd_lane   (buf_rd_lane),
      .buf_rd_data   (buf_rd_data),
      .rel_valid     (rel_valid),
      .rel_port      (rel_port),
      .rel_count     (rel_count),
      .flush_valid   (flush_valid),
      .flush_port    (flush_port),
      .ctl_held      (ctl_held),
      .ctl_held_port (ctl_held_port),
      .ctl_frame     (ctl_frame),
      .ctl_take      (ctl_take),
      .rd_busy       (rd_busy),
      .rd_pending    (rd_pending),
      .ev_tx_frames  (ev_tx_frames),
      .ev_tx_errors  (ev_tx_errors),
      .ev_underruns  (ev_underruns),
      .ev_ctl_frames (ev_ctl_frames),
      .pcs_data      (pcs_data),
      .pcs_ctrl      (pcs_ctrl),
      .ts_valid      (ts_valid),
      .ts_port       (ts_port),
      .ts_lane       (ts_lane)
  );

  initial begin
    clk_gated = 1'b0;
    forever #5 clk_gated = ~clk_gated;
  end

  // Egress words as classification leaves them
  logic [1023:0] word_data   [16][RING];
  logic [15:0]   word_sop    [16][RING];
  logic [15:0]   word_eop    [16][RING];
  logic [2:0]    word_bytes  [16][RING][16];
  logic          word_gap    [16][RING][16];
  logic [15:0]   word_tsreq  [16][RING];
  int            word_nvalid [16][RING];
  logic          word_abort  [16][RING];
  logic          word_open   [16][RING];
  int            word_commit [16][RING];
  int            written  [16];
  int            released [16];

  // Egress generator of each port, with the deficit idle count that
  // classification keeps
  logic       gen_open      [16];
  int         gen_deficit   [16];
  int         gen_remaining [16];
  logic       gen_stopped   [16];

  // Reference state of each port
  typedef enum int {REF_IDLE, REF_OPEN, REF_DISCARD} ref_state_t;

  ref_state_t  ref_state     [16];
  int          ref_word      [16];
  int          ref_lane      [16];
  int          ref_start_min [16];
  logic        ref_early     [16];
  logic        ref_spill     [16];
  int          ref_spill_b   [16];
  logic [31:0] ref_spill_fcs [16];
  logic [31:0] ref_crc       [16];

  // Control frame store
  logic         store_held;
  int           store_port;
  int           store_ready;
  logic [479:0] store_frame;
  logic         store_taken;
  int           store_free_cycle;
  int           control_stale_from;

  // Expectations by cycle
  logic          exp_word_valid [QUEUE];
  logic [1023:0] exp_data       [QUEUE];
  logic [127:0]  exp_ctrl       [QUEUE];
  logic [1:0]    exp_ts_valid   [QUEUE];
  logic [7:0]    exp_ts_port    [QUEUE];
  logic [7:0]    exp_ts_lane    [QUEUE];
  logic          exp_event      [QUEUE];
  int            exp_frames     [QUEUE];
  int            exp_errors     [QUEUE];
  int            exp_underrun   [QUEUE];
  int            exp_control    [QUEUE];
  int            exp_release    [QUEUE];
  int            exp_port       [QUEUE];
  logic          exp_flush      [QUEUE];
  logic          exp_closing    [QUEUE];
  logic          exp_take       [QUEUE];
  logic          exp_busy       [QUEUE];
  logic          exp_changed    [QUEUE];
  logic          exp_unsettled  [QUEUE];
  logic          exp_pending    [QUEUE];
  logic          ref_pending    [16];

  // Calendar
  int calendar [$];
  int calendar_index;
  logic closing_next [16];

  int cycle;
  int errors_seen;
  int slots_seen;
  int words_seen;
  int frames_seen;
  int starts_seen;
  int underruns_seen;
  int cuts_seen;
  int controls_seen;
  int closings_seen;
  int spills_seen;
  int stamps_seen;
  int resets_seen;
  int reset_end;

  // Traffic settings of the scenario
  int min_length;
  int max_length;
  int push_percent;
  int empty_percent;
  int abort_per_mille;
  int control_percent;

  // CRC-32 of the reference, reflected, one byte at a time
  function automatic logic [31:0] crc_byte(logic [31:0] state, logic [7:0] value);
    logic [31:0] next;
    next = state ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    end
    return next;
  endfunction

  function automatic logic [7:0] tail_byte(logic [31:0] fcs, int m);
    if (m < 4) begin
      return fcs[8*m +: 8];
    end
    return (m == 4) ? 8'hFD : 8'h07;
  endfunction

  // Readability and lane facts of stored words
  function automatic logic readable(int port, int word, int request);
    return word < written[port] && word_commit[port][word % RING] <= request;
  endfunction

  function automatic logic is_end(int port, int word, int lane);
    return word_eop[port][word % RING][lane];
  endfunction

  // Egress word generation for one port
  task automatic push_word(int port, int now);
    int          slot;
    int          starts;
    int          ends;
    logic        cut_done;
    slot     = written[port] % RING;
    starts   = 0;
    ends     = 0;
    cut_done = 1'b0;
    word_sop[port][slot]    = '0;
    word_eop[port][slot]    = '0;
    word_tsreq[port][slot]  = '0;
    word_abort[port][slot]  = 1'b0;
    word_open[port][slot]   = gen_open[port];
    word_nvalid[port][slot] = 0;
    for (int l = 0; l < 16; l++) begin
      word_bytes[port][slot][l] = 3'($urandom);
      word_data[port][slot][64*l +: 64] = {$urandom, $urandom};
    end
    for (int l = 0; l < 16 && !cut_done; l++) begin
      if (gen_open[port] && $urandom % 1000 < abort_per_mille) begin
        word_abort[port][slot] = 1'b1;
        gen_open[port]         = 1'b0;
        cut_done               = 1'b1;
        cuts_seen++;
      end else begin
        if (!gen_open[port]) begin
          if (starts == 2 || ends == 2 || (l > 0 && $urandom % 100 < empty_percent)) begin
            cut_done = 1'b1;
          end else begin
            gen_open[port]       = 1'b1;
            gen_remaining[port]  = min_length + $urandom % (max_length - min_length + 1);
            word_sop[port][slot][l]   = 1'b1;
            word_tsreq[port][slot][l] = ($urandom % 4) == 0;
            starts++;
          end
        end
        if (!cut_done) begin
          if (gen_remaining[port] <= 8) begin
            word_eop[port][slot][l]   = 1'b1;
            word_bytes[port][slot][l] = 3'(gen_remaining[port] - 1);
            if (gen_remaining[port] < 8 && gen_deficit[port] + gen_remaining[port] <= 7) begin
              word_gap[port][slot][l] = 1'b0;
              gen_deficit[port]       = gen_deficit[port] + gen_remaining[port];
            end else begin
              word_gap[port][slot][l] = 1'b1;
              if (gen_remaining[port] < 8) begin
                gen_deficit[port] = gen_deficit[port] - (8 - gen_remaining[port]);
              end
            end
            gen_open[port]            = 1'b0;
            ends++;
          end else begin
            gen_remaining[port] -= 8;
          end
          word_nvalid[port][slot] = l + 1;
        end
      end
    end
    word_commit[port][slot] = now + 2;
    written[port]++;
    words_seen++;
  endtask

  function automatic logic [SUMW-1:0] summary_of(int port, int word, int now);
    lane_summary_t summary;
    int            slot;
    int            count;
    slot = word % RING;
    summary = lane_summary_t'({$urandom, $urandom});
    if (!readable(port, word, now)) begin
      return SUMW'(summary);
    end
    summary         = '0;
    summary.nvalid  = 5'(word_nvalid[port][slot]);
    summary.open_in = word_open[port][slot];
    summary.aborted = word_abort[port][slot];
    count = 0;
    for (int l = 0; l < 16; l++) begin
      if (word_sop[port][slot][l]) begin
        if (count == 0) begin
          summary.start0_lane = 4'(l);
          summary.tsreq0      = word_tsreq[port][slot][l];
        end else begin
          summary.start1_lane = 4'(l);
          summary.tsreq1      = word_tsreq[port][slot][l];
        end
        count++;
      end
    end
    summary.nstart = 2'(count);
    count = 0;
    for (int l = 0; l < 16; l++) begin
      if (word_eop[port][slot][l]) begin
        if (count == 0) begin
          summary.end0_lane  = 4'(l);
          summary.end0_bytes = word_bytes[port][slot][l];
          summary.end0_gap   = word_gap[port][slot][l];
        end else begin
          summary.end1_lane  = 4'(l);
          summary.end1_bytes = word_bytes[port][slot][l];
          summary.end1_gap   = word_gap[port][slot][l];
        end
        count++;
      end
    end
    summary.nend = 2'(count);
    return SUMW'(summary);
  endfunction

  // The word of index k (mod 8) that the port holds, or -1. A word released in
  // this cycle still reads, as its buffer place is written again only later.
  int held_from [16];

  function automatic int held_word(int port, int index);
    for (int word = held_from[port]; word < written[port]; word++) begin
      if (word % 8 == index) begin
        return word;
      end
    end
    return -1;
  endfunction

  // Output lanes of the reference
  logic [15:0][63:0] out_data;
  logic [15:0][7:0]  out_ctrl;

  task automatic put_idle_word();
    for (int j = 0; j < 16; j++) begin
      out_data[j] = {8{8'h07}};
      out_ctrl[j] = 8'hFF;
    end
  endtask

  task automatic put_end(int position, logic [63:0] lane_data, int b, logic [31:0] fcs, output logic spill_owed);
    logic [63:0] value;
    logic [7:0]  control;
    value   = lane_data;
    control = '0;
    for (int i = b + 1; i < 8; i++) begin
      value[8*i +: 8] = tail_byte(fcs, i - b - 1);
      control[i]      = (i - b - 1) >= 4;
    end
    out_data[position] = value;
    out_ctrl[position] = control;
    spill_owed = 1'b0;
    if (b >= 3) begin
      if (position < 15) begin
        put_spill(position + 1, b, fcs);
      end else begin
        spill_owed = 1'b1;
      end
    end
  endtask

  task automatic put_spill(int position, int b, logic [31:0] fcs);
    for (int i = 0; i < 8; i++) begin
      out_data[position][8*i +: 8] = tail_byte(fcs, i + 7 - b);
      out_ctrl[position][i]        = (i + 7 - b) >= 4;
    end
  endtask

  task automatic put_lane(int position, logic [63:0] value, logic [7:0] control);
    out_data[position] = value;
    out_ctrl[position] = control;
  endtask

  // Reference decision of one slot, in the cycle of its request
  task automatic decide(int port, logic closing, int request);
    int        position;
    int        q;
    int        frames;
    int        errors;
    int        underrun;
    int        control;
    int        advance;
    logic      flush;
    logic [1:0] stamp_valid;
    logic [7:0] stamp_lane;
    int        start_word;
    ref_state_t before_state;
    int        before_lane;
    int        before_start_min;
    logic      before_early;
    logic      before_spill;
    q           = (request + LATENCY) % QUEUE;
    position    = 0;
    frames      = 0;
    errors      = 0;
    underrun    = 0;
    control     = 0;
    flush       = 1'b0;
    stamp_valid = '0;
    stamp_lane  = '0;
    start_word  = ref_word[port];
    before_state     = ref_state[port];
    before_lane      = ref_lane[port];
    before_start_min = ref_start_min[port];
    before_early     = ref_early[port];
    before_spill     = ref_spill[port];
    put_idle_word();

    if (ref_spill[port]) begin
      put_spill(0, ref_spill_b[port], ref_spill_fcs[port]);
      ref_spill[port] = 1'b0;
      position = 1;
      spills_seen++;
    end

    if (closing) begin
      if (ref_state[port] == REF_OPEN) begin
        put_lane(position, {8{8'hFE}}, 8'hFF);
        errors = 1;
      end
      ref_state[port]     = REF_IDLE;
      ref_lane[port]      = 0;
      ref_word[port]      = written[port];
      ref_start_min[port] = 0;
      ref_early[port]     = 1'b0;
      flush               = 1'b1;
      if (store_held && !store_taken && store_port == port) begin
        store_taken = 1'b1;
      end
      closings_seen++;
    end else if (ref_state[port] != REF_OPEN && store_held && !store_taken && store_port == port
                 && store_ready <= request) begin
      int start;
      logic [31:0] crc;
      logic spill_owed;
      start = ref_start_min[port] > position ? ref_start_min[port] : position;
      put_lane(start, 64'hD5555555555555FB, 8'h01);
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < 60; i++) begin
        crc = crc_byte(crc, store_frame[8*i +: 8]);
      end
      for (int i = 0; i < 7; i++) begin
        put_lane(start + 1 + i, store_frame[64*i +: 64], 8'h00);
      end
      put_end(start + 8, {32'd0, store_frame[479:448]}, 3, ~crc, spill_owed);
      ref_start_min[port] = 0;
      ref_early[port]     = 1'b0;
      store_taken         = 1'b1;
      control             = 1;
      controls_seen++;
    end else if (ref_state[port] == REF_DISCARD) begin
      // Discard up to the frame's end in words k and k+1, and send nothing else
      int k;
      int lane;
      int found;
      k     = ref_word[port];
      lane  = ref_lane[port];
      found = -1;
      if (readable(port, k, request)) begin
        for (int l = lane; l < word_nvalid[port][k % RING] && found < 0; l++) begin
          if (is_end(port, k, l)) begin
            found = l;
          end
        end
        if (found >= 0) begin
          ref_state[port] = REF_IDLE;
          lane = found + 1;
          if (lane >= word_nvalid[port][k % RING]) begin
            k++;
            lane = 0;
          end
        end else if (word_nvalid[port][k % RING] != 16) begin
          ref_state[port] = REF_IDLE;
          k++;
          lane = 0;
        end else if (!readable(port, k + 1, request)) begin
          k++;
          lane = 0;
        end else begin
          k++;
          for (int l = 0; l < word_nvalid[port][k % RING] && found < 0; l++) begin
            if (is_end(port, k, l)) begin
              found = l;
            end
          end
          if (found >= 0) begin
            ref_state[port] = REF_IDLE;
            lane = found + 1;
            if (lane >= word_nvalid[port][k % RING]) begin
              k++;
              lane = 0;
            end
          end else begin
            if (word_nvalid[port][k % RING] != 16) begin
              ref_state[port] = REF_IDLE;
            end
            k++;
            lane = 0;
          end
        end
      end
      ref_word[port]      = k;
      ref_lane[port]      = lane;
      ref_start_min[port] = 0;
      ref_early[port]     = 1'b0;
    end else begin
      int   k;
      int   offset;
      int   readable_words;
      int   earliest;
      int   starts;
      int   ends;
      int   fcs_ends;
      int   i;
      logic open;
      logic stop;
      k      = ref_word[port];
      offset = ref_lane[port];
      readable_words = 0;
      while (readable(port, k + readable_words, request)) begin
        readable_words++;
      end
      open             = ref_state[port] == REF_OPEN;
      earliest         = ref_start_min[port] > position ? ref_start_min[port] : position;
      starts           = 0;
      ends             = 0;
      fcs_ends         = 0;
      i                = 0;
      stop             = 1'b0;
      while (!stop) begin
        int   a;
        int   wn;
        int   ln;
        int   why;
        logic present;
        a  = offset + i;
        wn = k + a / 16;
        ln = a % 16;
        present = 1'b1;
        why     = 0;
        if (i >= 16) begin
          present = 1'b0;
          why     = 0;
        end else if (!readable(port, wn, request)) begin
          present = 1'b0;
          why     = 1;
        end else if (ln >= word_nvalid[port][wn % RING]) begin
          present = 1'b0;
          why     = word_abort[port][wn % RING] ? 2 : 3;
        end else if (wn > k && word_nvalid[port][k % RING] != 16) begin
          present = 1'b0;
          why     = 3;
        end
        if (open) begin
          if (position > 15) begin
            stop = 1'b1;
          end else if (!present) begin
            stop = 1'b1;
            if (why == 1 || why == 2) begin
              put_lane(position, {8{8'hFE}}, 8'hFF);
              errors   = 1;
              underrun = why == 1;
              ref_state[port]  = why == 1 ? REF_DISCARD : REF_IDLE;
              open             = 1'b0;
              earliest         = position + 2;
              position++;
              if (why == 1) begin
                underruns_seen++;
              end
            end
          end else begin
            logic [63:0] lane_data;
            lane_data = word_data[port][wn % RING][64*ln +: 64];
            if (is_end(port, wn, ln)) begin
              int   b;
              logic spill_owed;
              logic [31:0] crc;
              b   = word_bytes[port][wn % RING][ln];
              crc = ref_crc[port];
              for (int j = 0; j <= b; j++) begin
                crc = crc_byte(crc, lane_data[8*j +: 8]);
              end
              put_end(position, lane_data, b, ~crc, spill_owed);
              if (spill_owed) begin
                ref_spill[port]     = 1'b1;
                ref_spill_b[port]   = b;
                ref_spill_fcs[port] = ~crc;
              end
              ends++;
              fcs_ends++;
              frames_seen++;
              earliest         = position + 2 + word_gap[port][wn % RING][ln];
              open             = 1'b0;
              ref_state[port]  = REF_IDLE;
              position        += (b >= 3) ? 2 : 1;
              i++;
            end else begin
              put_lane(position, lane_data, 8'h00);
              for (int j = 0; j < 8; j++) begin
                ref_crc[port] = crc_byte(ref_crc[port], lane_data[8*j +: 8]);
              end
              position++;
              i++;
            end
          end
        end else begin
          int   s;
          logic ready;
          logic visible;
          int   final_lane;
          s = earliest;
          if (!present || s > 15 || starts >= 2) begin
            stop = 1'b1;
          end else begin
            // The frame's end or cut, if it is readable, in whatever word
            visible    = 1'b0;
            final_lane = 99;
            for (int x = a; x < 16 * readable_words && !visible; x++) begin
              int xw;
              int xl;
              xw = k + x / 16;
              xl = x % 16;
              if (!readable(port, xw, request)) begin
                break;
              end
              if (xl < word_nvalid[port][xw % RING] && is_end(port, xw, xl)) begin
                visible    = 1'b1;
                final_lane = s + 1 + (x - a);
              end else if (xl == word_nvalid[port][xw % RING] && word_abort[port][xw % RING]) begin
                visible    = 1'b1;
                final_lane = s + 1 + (x - a);
              end else if (xl >= word_nvalid[port][xw % RING]) begin
                break;
              end
            end
            ready = visible || a + 30 < 16 * readable_words;
            if (!ready || (ends >= 2 && visible && final_lane <= 15)) begin
              stop = 1'b1;
            end else begin
              put_lane(s, 64'hD5555555555555FB, 8'h01);
              if (word_tsreq[port][wn % RING][ln]) begin
                stamp_lane  = {stamp_lane[3:0], 4'(s)};
                stamp_valid = {stamp_valid[0], 1'b1};
                stamps_seen++;
              end
              frames++;
              starts++;
              starts_seen++;
              open            = 1'b1;
              ref_state[port] = REF_OPEN;
              ref_crc[port]   = 32'hFFFFFFFF;
              position        = s + 1;
            end
          end
        end
      end

      // Next read offset; lanes after a word's last kept lane are skipped
      begin
        int a;
        a = offset + i;
        k += a / 16;
        a = a % 16;
        if (!open && readable(port, k, request) && a >= word_nvalid[port][k % RING]) begin
          k++;
          a = 0;
        end
        ref_word[port] = k;
        ref_lane[port] = a;
      end
      if (open) begin
        ref_start_min[port] = 0;
        ref_early[port]     = 1'b0;
      end else if (earliest >= 16) begin
        ref_start_min[port] = earliest - 16;
        ref_early[port]     = 1'b1;
      end else begin
        ref_start_min[port] = 0;
        ref_early[port]     = 1'b0;
      end
    end

    // A lone stamp goes into entry 0.
    if (stamp_valid == 2'b01) begin
      stamp_lane = {4'd0, stamp_lane[3:0]};
    end else if (stamp_valid == 2'b11) begin
      stamp_lane = {stamp_lane[3:0], stamp_lane[7:4]};
    end

    advance = ref_word[port] - start_word;
    ref_pending[port] = ref_state[port] == REF_OPEN || ref_spill[port];
    // A slot that changes its port's state keeps the slice awake until its
    // write-back in stage 10. One whose port is not at rest may do so from
    // stage 3, before its decision is known.
    exp_changed[request % QUEUE]   = ref_state[port] != before_state || ref_lane[port] != before_lane
                                     || ref_start_min[port] != before_start_min || ref_early[port] != before_early
                                     || ref_spill[port] != before_spill;
    exp_unsettled[request % QUEUE] = before_state == REF_OPEN || before_early || before_spill;
    exp_busy[request % QUEUE] = 1'b0;
    for (int j = 0; j < 16; j++) begin
      if (out_data[j] !== {8{8'h07}} || out_ctrl[j] !== 8'hFF) begin
        exp_busy[request % QUEUE] = 1'b1;
      end
    end
    exp_word_valid[q] = 1'b1;
    exp_data[q]       = out_data;
    exp_ctrl[q]       = out_ctrl;
    exp_ts_valid[q]   = stamp_valid;
    exp_ts_port[q]    = {2{4'(port)}};
    exp_ts_lane[q]    = stamp_lane;
    q = (request + 4) % QUEUE;
    exp_event[q]    = 1'b1;
    exp_frames[q]   = frames;
    exp_errors[q]   = errors;
    exp_underrun[q] = underrun;
    exp_control[q]  = control;
    exp_release[q]  = flush ? 0 : advance;
    exp_port[q]     = port;
    exp_flush[q]    = flush;
    exp_closing[(request + 3) % QUEUE] = flush;
    exp_take[(request + 3) % QUEUE]    = control != 0;
    slots_seen++;
  endtask

  // Scenario settings
  task automatic setup(int scenario);
    calendar.delete();
    min_length      = 60;
    max_length      = 1600;
    push_percent    = 100;
    empty_percent   = 5;
    abort_per_mille = 0;
    control_percent = 0;
    case (scenario)
      LINE_RATE_800G: begin
        calendar.push_back(0);
      end
      SHORT_800G: begin
        calendar.push_back(0);
        min_length = 1;
        max_length = 130;
      end
      BREAKOUT_2: begin
        calendar.push_back(0);
        calendar.push_back(1);
        min_length = 20;
        max_length = 400;
      end
      BREAKOUT_16: begin
        for (int p = 0; p < 16; p++) begin
          calendar.push_back(p);
        end
        min_length = 40;
        max_length = 300;
      end
      MIXED_ERRORS: begin
        calendar = '{0, 0, 3, 7, 0, 3};
        min_length      = 1;
        max_length      = 500;
        abort_per_mille = 20;
        empty_percent   = 20;
        push_percent    = 60;
      end
      SLOW_EGRESS: begin
        calendar = '{5, 5, 9};
        min_length    = 30;
        max_length    = 900;
        push_percent  = 30;
        empty_percent = 30;
      end
      CONTROL: begin
        calendar = '{2, 2, 11};
        min_length      = 60;
        max_length      = 300;
        push_percent    = 70;
        empty_percent   = 30;
        control_percent = 5;
      end
      RESETS: begin
        calendar = '{3, 3, 8};
        min_length      = 20;
        max_length      = 900;
        push_percent    = 50;
        empty_percent   = 20;
        control_percent = 5;
      end
      CLOSING: begin
        calendar = '{1, 4, 4, 6};
        min_length      = 20;
        max_length      = 400;
        push_percent    = 70;
        empty_percent   = 10;
        control_percent = 5;
      end
      default: begin
        calendar.push_back(0);
      end
    endcase
  endtask

  // The PCS's cadence: a phase accumulator of 125 in 216
  int phase_accumulator;

  // Everything the bench models starts again with a reset; the context macro
  // keeps its old entries.
  task automatic clear_models();
    for (int p = 0; p < 16; p++) begin
      written[p]       = 0;
      released[p]      = 0;
      gen_open[p]      = 1'b0;
      gen_remaining[p] = 0;
      gen_deficit[p]   = 0;
      gen_stopped[p]   = 1'b0;
      ref_state[p]     = REF_IDLE;
      ref_word[p]      = 0;
      ref_lane[p]      = 0;
      ref_start_min[p] = 0;
      ref_early[p]     = 1'b0;
      ref_spill[p]     = 1'b0;
      ref_crc[p]       = 32'hFFFFFFFF;
      ref_pending[p]   = 1'b0;
      closing_next[p]  = 1'b0;
    end
    for (int q = 0; q < QUEUE; q++) begin
      exp_word_valid[q] = 1'b0;
      exp_event[q]      = 1'b0;
      exp_take[q]       = 1'b0;
      exp_closing[q]    = 1'b0;
      exp_busy[q]       = 1'b0;
      exp_changed[q]    = 1'b0;
      exp_unsettled[q]  = 1'b0;
      exp_pending[q]    = 1'b0;
    end
    store_held       = 1'b0;
    store_taken      = 1'b0;
    store_free_cycle   = 0;
    control_stale_from = 0;
    calendar_index   = 0;
  endtask

  initial begin
    void'($urandom(SEED));
    setup(SCENARIO);
    clear_models();
    phase_accumulator = 0;
    errors_seen       = 0;
    slots_seen        = 0;
    words_seen        = 0;
    frames_seen       = 0;
    starts_seen       = 0;
    underruns_seen    = 0;
    cuts_seen         = 0;
    controls_seen     = 0;
    closings_seen     = 0;
    spills_seen       = 0;
    stamps_seen       = 0;
    resets_seen       = 0;
    reset_end         = 0;
    cycle             = 0;
    rst_n         = 1'b0;
    slot_valid    = 1'b0;
    slot_port     = '0;
    slot_closing  = 1'b0;
    wr_ptr        = '0;
    sum_rd_data   = '0;
    buf_rd_data   = '0;
    ctl_held      = 1'b0;
    ctl_held_port = '0;
    ctl_frame     = '0;
    repeat (20) @(posedge clk_gated);
    rst_n <= 1'b1;
  end

  function automatic void check(logic condition, string what);
    if (!condition) begin
      errors_seen++;
      if (errors_seen <= 10) begin
        $display("cycle %0d: %s", cycle, what);
      end
    end
  endfunction

  // Every edge: check the outputs of the cycle that ends, then drive the next one.
  always @(posedge clk_gated) begin
    int q;
    held_from = released;
    if (rst_n) begin
      // Outputs of this cycle
      q = cycle % QUEUE;
      if (exp_word_valid[q]) begin
        for (int j = 0; j < 16; j++) begin
          if (pcs_data[64*j +: 64] !== exp_data[q][64*j +: 64] || pcs_ctrl[8*j +: 8] !== exp_ctrl[q][8*j +: 8]) begin
            check(1'b0, $sformatf("lane %0d is %h/%h, expected %h/%h", j, pcs_data[64*j +: 64],
                                  pcs_ctrl[8*j +: 8], exp_data[q][64*j +: 64], exp_ctrl[q][8*j +: 8]));
          end
        end
        check(ts_valid === exp_ts_valid[q], $sformatf("ts_valid %b, expected %b", ts_valid, exp_ts_valid[q]));
        if (ts_valid[0]) begin
          check(ts_port[3:0] === exp_ts_port[q][3:0] && ts_lane[3:0] === exp_ts_lane[q][3:0],
                $sformatf("stamp 0 at %0d:%0d, expected %0d:%0d", ts_port[3:0], ts_lane[3:0],
                          exp_ts_port[q][3:0], exp_ts_lane[q][3:0]));
        end
        if (ts_valid[1]) begin
          check(ts_port[7:4] === exp_ts_port[q][7:4] && ts_lane[7:4] === exp_ts_lane[q][7:4],
                "stamp 1 differs");
        end
        exp_word_valid[q] = 1'b0;
      end else if (cycle > 40) begin
        check(pcs_data === {128{8'h07}} && pcs_ctrl === '1, "output not idle without a slot");
        check(ts_valid === 2'b00, "stamp without a slot");
      end
      if (exp_event[q]) begin
        check(ev_tx_frames === 2'(exp_frames[q]), $sformatf("ev_tx_frames %0d, expected %0d", ev_tx_frames, exp_frames[q]));
        check(ev_tx_errors === 2'(exp_errors[q]), $sformatf("ev_tx_errors %0d, expected %0d", ev_tx_errors, exp_errors[q]));
        check(ev_underruns === 1'(exp_underrun[q]), "ev_underruns differs");
        check(ev_ctl_frames === 1'(exp_control[q]), "ev_ctl_frames differs");
        check(rel_valid === (exp_release[q] != 0), $sformatf("rel_valid %b, expected %0d words", rel_valid, exp_release[q]));
        if (rel_valid) begin
          check(rel_port === 4'(exp_port[q]) && rel_count === 2'(exp_release[q]),
                $sformatf("release %0d of port %0d, expected %0d", rel_count, rel_port, exp_release[q]));
        end
        exp_event[q] = 1'b0;
      end else if (cycle > 40) begin
        check(ev_tx_frames === 2'd0 && ev_tx_errors === 2'd0 && !ev_underruns && !ev_ctl_frames
              && !rel_valid, "event without a slot");
      end
      check(flush_valid === exp_closing[q], "flush differs");
      check(closing_done === exp_closing[q], "closing_done differs");
      exp_closing[q] = 1'b0;
      check(ctl_take === exp_take[q], $sformatf("ctl_take %b, expected %b", ctl_take, exp_take[q]));
      exp_take[q] = 1'b0;

      // A decided slot shows in rd_pending from four cycles after its request,
      // and its word keeps rd_busy high from that same cycle until it leaves the
      // output register, so that the two never leave a cycle uncovered. rd_busy
      // may also be high for a slot that changes its port's state, until it
      // leaves the output register, and for a slot in stage 3 whose port is not
      // at rest, or in stage 1 or 2 while its port is not at rest, as far as
      // the slots decided before it show. The bench's state is not the
      // context's encoding, so that part is an upper bound only: the slice
      // bench checks that no such slot is cut off by a sleep.
      if (cycle > 40) begin
        logic busy;
        logic allowed;
        busy    = 1'b0;
        allowed = exp_unsettled[(cycle - 1) % QUEUE] | exp_unsettled[(cycle - 2) % QUEUE]
                  | exp_unsettled[(cycle - 3) % QUEUE] | exp_changed[(cycle - 3) % QUEUE];
        for (int n = 4; n <= 11; n++) begin
          busy    = busy | exp_busy[(cycle - n) % QUEUE];
          allowed = allowed | exp_changed[(cycle - n) % QUEUE];
        end
        check(rd_busy === busy || (rd_busy === 1'b1 && allowed),
              $sformatf("rd_busy %b, expected %b", rd_busy, busy));
        check(rd_pending === exp_pending[(cycle - 4) % QUEUE],
              $sformatf("rd_pending %b, expected %b", rd_pending, exp_pending[(cycle - 4) % QUEUE]));
      end

      // Releases and the control store
      if (rel_valid) begin
        released[rel_port] += rel_count;
      end
      if (flush_valid) begin
        released[flush_port] = written[flush_port];
      end
      if (ctl_take || (closing_done && store_held && store_taken && 4'(store_port) == flush_port)) begin
        store_held         = 1'b0;
        store_free_cycle   = cycle + 8;
        control_stale_from = cycle + 1;
      end

      // Write side: one egress word a cycle, accepted in this cycle
      if ($urandom % 100 < push_percent) begin
        int port;
        port = calendar[$urandom % calendar.size()];
        if (!gen_stopped[port] && !closing_next[port] && written[port] - released[port] < 6) begin
          push_word(port, cycle);
        end
      end

      // Control frames, last beat in this cycle
      if (!store_held && cycle >= store_free_cycle && $urandom % 100 < control_percent) begin
        int port;
        port = calendar[$urandom % calendar.size()];
        if (!gen_stopped[port] && !closing_next[port]) begin
          store_held  = 1'b1;
          store_taken = 1'b0;
          store_port  = port;
          store_ready = cycle + 2;
          for (int i = 0; i < 15; i++) begin
            store_frame[32*i +: 32] = $urandom;
          end
        end
      end

      // Port removal: stop the port's words, then every slot of the port is a
      // closing slot, as while the calendar removes it, until it joins again
      if (SCENARIO == CLOSING && cycle % 1500 == 700) begin
        gen_stopped[4] = 1'b1;
      end
      if (SCENARIO == CLOSING && cycle % 1500 == 720) begin
        closing_next[4] = 1'b1;
      end
      if (SCENARIO == CLOSING && cycle % 1500 == 990) begin
        closing_next[4] = 1'b0;
      end
      if (SCENARIO == CLOSING && cycle % 1500 == 1000) begin
        gen_stopped[4] = 1'b0;
        gen_open[4]    = 1'b0;
      end

      // Slot request in this cycle
      phase_accumulator += 125;
      slot_valid <= 1'b0;
      exp_busy[cycle % QUEUE]      = 1'b0;
      exp_changed[cycle % QUEUE]   = 1'b0;
      exp_unsettled[cycle % QUEUE] = 1'b0;
      if (phase_accumulator >= 216) begin
        int   port;
        logic closing;
        phase_accumulator -= 216;
        port    = calendar[calendar_index];
        closing = closing_next[port];
        calendar_index = (calendar_index + 1) % calendar.size();
        decide(port, closing, cycle);
        slot_valid   <= 1'b1;
        slot_port    <= 4'(port);
        slot_closing <= closing;
      end
      exp_pending[cycle % QUEUE] = 1'b0;
      for (int p = 0; p < 16; p++) begin
        exp_pending[cycle % QUEUE] = exp_pending[cycle % QUEUE] | ref_pending[p];
      end
    end

    // Core reset in mid-traffic, at the specification's minimum length
    if (SCENARIO == RESETS && rst_n && cycle % 2000 == 1500) begin
      rst_n <= 1'b0;
      slot_valid <= 1'b0;
      clear_models();
      reset_end = cycle + 32;
    end else if (!rst_n && reset_end != 0 && cycle == reset_end) begin
      rst_n <= 1'b1;
      resets_seen++;
    end

    // Read side interfaces, as the write side and the store answer them.
    // Words that the port does not hold read as noise.
    begin
      lane_summary_t fifth;
      sum_rd_data <= {5{$urandom}};
      for (int part = 0; part < 4; part++) begin
        int word;
        word = held_word(sum_rd_port, (sum_rd_word + part) % 8);
        if (word >= 0) begin
          sum_rd_data[SUMW*part +: SUMW] <= summary_of(sum_rd_port, word, cycle);
        end
      end
      if (held_word(sum_rd_port, (sum_rd_word + 4) % 8) >= 0) begin
        fifth = lane_summary_t'(summary_of(sum_rd_port, held_word(sum_rd_port, (sum_rd_word + 4) % 8), cycle));
        sum_rd_data[4*SUMW] <= fifth.nend != 2'd0 || fifth.aborted;
      end
    end
    if (buf_rd_valid) begin
      logic [2047:0] value;
      int first;
      int second;
      for (int i = 0; i < 64; i++) begin
        value[32*i +: 32] = $urandom;
      end
      first  = held_word(buf_rd_port, buf_rd_word);
      second = held_word(buf_rd_port, (buf_rd_word + 1) % 8);
      for (int l = 0; l < 16; l++) begin
        if (first >= 0 && readable(buf_rd_port, first, cycle) && l >= 4 * (buf_rd_lane / 4)) begin
          value[64*l +: 64] = word_data[buf_rd_port][first % RING][64*l +: 64];
        end
        if (second >= 0 && readable(buf_rd_port, second, cycle) && l < 4 * ((buf_rd_lane + 3) / 4)) begin
          value[1024 + 64*l +: 64] = word_data[buf_rd_port][second % RING][64*l +: 64];
        end
      end
      buf_rd_data <= value;
    end else begin
      buf_rd_data <= {64{$urandom}};
    end
    for (int p = 0; p < 16; p++) begin
      int count;
      count = 0;
      for (int word = released[p]; word < written[p]; word++) begin
        if (word_commit[p][word % RING] <= cycle + 1) begin
          count = word + 1;
        end
      end
      if (count == 0) begin
        count = released[p];
      end
      wr_ptr[4*p +: 4] <= 4'(count);
    end
    ctl_held      <= store_held;
    ctl_held_port <= 4'(store_port);
    // The store takes the next frame's first beat from the cycle after
    // ctl_ready rises, so its bytes are noise from then until it is held.
    if (store_held || cycle < control_stale_from) begin
      ctl_frame <= {32'd0, store_frame};
    end else begin
      ctl_frame <= {16{$urandom}};
    end
    cycle++;
    if (cycle == CYCLES) begin
      $display("slots %0d words %0d starts %0d ends %0d stamps %0d spills %0d underruns %0d cuts %0d controls %0d closings %0d resets %0d",
               slots_seen, words_seen, starts_seen, frames_seen, stamps_seen, spills_seen, underruns_seen,
               cuts_seen, controls_seen, closings_seen, resets_seen);
      if (errors_seen == 0) begin
        $display("PASS scenario %0d seed %0d", SCENARIO, SEED);
      end else begin
        $error("FAIL scenario %0d seed %0d: %0d mismatches", SCENARIO, SEED, errors_seen);
      end
      $finish;
    end
  end

endmodule
