// Self-checking testbench of mactx_slice
module mactx_slice_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mactx_tb_pkg::*;

  localparam bit [1023:0] IDLE_DATA = {128{8'h07}};
  localparam bit [127:0] IDLE_CTRL = '1;

  // Register offsets
  localparam int SLICE_INFO = 'h000;
  localparam int CAL_LAST = 'h001;
  localparam int CAL_APPLY = 'h002;
  localparam int SLICE_STATUS = 'h003;
  localparam int CAL_ENTRY = 'h020;
  localparam int CAL_ACTIVE = 'h040;
  localparam int CAL_ACTIVE_LAST = 'h060;
  localparam int TX_FRAMES = 'h100;
  localparam int TX_ERRORS = 'h101;
  localparam int FORMAT_ERRORS = 'h102;
  localparam int UNDERRUNS = 'h103;
  localparam int WORDS_DROPPED = 'h104;
  localparam int CTL_FRAMES = 'h105;
  localparam int CTL_DROPPED = 'h106;

  // Clock and the root gate
  real period_ns = 0.7407;
  logic clk = 0;
  logic clk_gated;
  logic gate_open;
  logic rst_n = 0;
  logic scan_en = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk = ~clk;
  end

  // DUT
  logic clk_req;
  logic [2:0] slice_id = 0;
  logic egr_valid = 0;
  logic egr_ready;
  logic [1023:0] egr_data = 0;
  logic [15:0] egr_sop = 0;
  logic [15:0] egr_eop = 0;
  logic [47:0] egr_bytes = 0;
  logic [15:0] egr_tsreq = 0;
  logic [3:0] egr_port = 0;
  logic [15:0] egr_space;
  logic pcs_ready = 0;
  logic pcs_valid;
  logic [3:0] pcs_port;
  logic [1023:0] pcs_data;
  logic [127:0] pcs_ctrl;
  logic ctl_valid = 0;
  logic ctl_ready;
  logic [3:0] ctl_port = 0;
  logic [63:0] ctl_data = 0;
  logic ctl_last = 0;
  logic [1:0] ts_valid;
  logic [7:0] ts_port;
  logic [7:0] ts_lane;
  logic ring_req_in_valid = 0;
  logic ring_req_in_write = 0;
  logic [15:0] ring_req_in_addr = 0;
  logic [31:0] ring_req_in_data = 0;
  logic ring_req_out_valid;
  logic ring_req_out_write;
  logic [15:0] ring_req_out_addr;
  logic [31:0] ring_req_out_data;
  logic ring_rsp_in_valid = 0;
  logic ring_rsp_in_error = 0;
  logic [31:0] ring_rsp_in_data = 0;
  logic ring_rsp_out_valid;
  logic ring_rsp_out_error;
  logic [31:0] ring_rsp_out_data;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  // Same latch gate as the top's: the enable is taken while clk is low.
  always_latch
    if (!clk)
      gate_open = clk_req | !rst_n | scan_en;

  assign clk_gated = clk & gate_open;

  mactx_slice dut (
    .clk(clk),
    .clk_gated(clk_gated),
    .rst_n(rst_n),
    .clk_req(clk_req),
    .slice_id(slice_id),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
    .egr_sop(egr_sop),
    .egr_eop(egr_eop),
    .egr_bytes(egr_bytes),
    .egr_tsreq(egr_tsreq),
    .egr_port(egr_port),
    .egr_space(egr_space),
    .pcs_ready(pcs_ready),
    .pcs_valid(pcs_valid),
    .pcs_port(pcs_port),
    .pcs_data(pcs_data),
    .pcs_ctrl(pcs_ctrl),
    .ctl_valid(ctl_valid),
    .ctl_ready(ctl_ready),
    .ctl_port(ctl_port),
    .ctl_data(ctl_data),
    .ctl_last(ctl_last),
    .ts_valid(ts_valid),
    .ts_port(ts_port),
    .ts_lane(ts_lane),
    .ring_req_in_valid(ring_req_in_valid),
    .ring_req_in_write(ring_req_in_write),
    .ring_req_in_addr(ring_req_in_addr),
    .ring_req_in_data(ring_req_in_data),
    .ring_req_out_valid(ring_req_out_valid),
    .ring_req_out_write(ring_req_out_write),
    .ring_req_out_addr(ring_req_out_addr),
    .ring_req_out_data(ring_req_out_data),
    .ring_rsp_in_valid(ring_rsp_in_valid),
    .ring_rsp_in_error(ring_rsp_in_error),
    .ring_rsp_in_data(ring_rsp_in_data),
    .ring_rsp_out_valid(ring_rsp_out_valid),
    .ring_rsp_out_error(ring_rsp_out_error),
    .ring_rsp_out_data(ring_rsp_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  egress_gen gen = new;
  pcs_checker scoreboard = new("slice");
  calendar_model calendar = new;
  event tick;
  longint cycle;
  longint max_cycles = 20000;
  string test_name = "workload";
  int unsigned seed = 1;
  bit reset_request = 1;
  bit reset_seen;
  longint reset_start = -100;
  bit ready_at[64];
  bit reset_at[64];
  bit clk_req_before;
  bit outputs_known;

  // PCS cadence: a phase accumulator
  int cadence_add = 125;
  int cadence_modulus = 216;
  int cadence_phase;
  bit cadence_on = 1;
  int single_requests;

  // A random legal cadence in place of the accumulator: never high three cycles in a row and
  // at most 125 requests in any 216 cycles. The window starts full, so that the first
  // requests come only once the accumulator's last 216 cycles have passed.
  bit random_cadence = 0;
  bit cadence_history[216] = '{default: 1'b1};
  int cadence_window = 216;
  int cadence_index = 0;
  int cadence_run = 0;

  // Egress driver
  tb_word held;
  tb_word manual_words[$];
  longint wake_accept_cycle = -1;

  // Control frame link
  tb_frame ctl_queue[$];
  bit ctl_drop_queue[$];
  tb_frame ctl_sending;
  bit ctl_sending_drop;
  int ctl_beat = -1;
  longint ctl_first_beat_cycle = -1;

  // Register ring
  bit ring_go;
  bit ring_go_write;
  bit [15:0] ring_go_addr;
  bit [31:0] ring_go_data;
  bit [15:0] ring_go_block;
  longint ring_sent_cycle;
  bit ring_expect_answer;
  bit ring_answered;
  bit ring_answer_error;
  bit [31:0] ring_answer_data;
  bit ring_prev_valid;
  bit ring_prev_write;
  bit [15:0] ring_prev_addr;
  bit [31:0] ring_prev_data;
  bit rsp_prev_valid;
  bit rsp_prev_error;
  bit [31:0] rsp_prev_data;
  int south_delay = -1;
  bit [31:0] south_data;
  bit south_error;

  // Expected counters that only the bench knows
  longint expected_format_errors;
  longint expected_underruns;
  longint expected_words_dropped;
  longint expected_ctl_dropped;

  // Start lane after sleep
  bit awake_at[1024];
  longint asleep_cycle = -1;
  bit idle_check;
  int idle_checks;
  longint end_word[16] = '{default: -1};
  longint end_request[16];
  longint idle_request[16] = '{default: -1};
  bit idle_awake[16];

  // Figures
  real line_rate_min = 1000.0;
  bit line_rate_printed;
  realtime window_start_ns;

  function automatic bit [15:0] slice_addr(int offset);
    return {1'b0, slice_id, 12'(offset)};
  endfunction

  // The egress side stops at the first edge of reset, the PCS side follows
  // once the words that left before the reset have been seen.
  function automatic void models_reset();
    gen.reset();
    held = null;
    manual_words.delete();
    ctl_sending = null;
    ctl_beat = -1;
    ctl_queue.delete();
    ctl_drop_queue.delete();
    ring_expect_answer = 0;
    expected_format_errors = 0;
    expected_underruns = 0;
    expected_words_dropped = 0;
    expected_ctl_dropped = 0;
    foreach (end_word[p]) begin
      end_word[p] = -1;
      idle_request[p] = -1;
    end
  endfunction

  // Whether the slice's logic was in reset at edge e: 0 surely not, 1 perhaps,
  // 2 surely. The slice may register rst_n once more, and a cycle of
  // tolerance is allowed either way.
  function automatic int in_reset_at(longint e);
    int low = 0;
    for (longint k = e - 2; k <= e; k++)
      if (k < 1 || reset_at[k % 64])
        low++;
    return low == 0 ? 0 : (low == 3 ? 2 : 1);
  endfunction

  // Last cycle with clk_req high before the first low one from `request` on, or -1
  function automatic longint last_awake_after(longint request);
    for (longint c = request; c <= cycle && c > cycle - 1024; c++)
      if (!awake_at[c % 1024])
        return c - 1;
    return -1;
  endfunction

  // A slot requested while clk_req is high moves its port on in full, even when the slice
  // sleeps before the word leaves. So once the port's first slot after a terminate word was
  // requested awake, a frame that starts in a later slot, after a sleep, starts in lane 0.
  function automatic void idle_slot_watch(int port, longint request, bit [1023:0] data, bit [127:0] ctrl);
    longint word = scoreboard.ports[port].words;
    if (end_word[port] >= 0 && word == end_word[port] + 1) begin
      idle_request[port] = request;
      idle_awake[port] = awake_at[request % 1024];
    end
    for (int lane = 0; lane < 16; lane++) begin
      bit [63:0] lane_data = data[64 * lane +: 64];
      bit [7:0] lane_ctrl = ctrl[8 * lane +: 8];
      if (lane_ctrl == 8'h01 && lane_data == 64'hD555_5555_5555_55FB) begin
        if (idle_check && end_word[port] >= 0 && word >= end_word[port] + 2 && idle_awake[port]
            && asleep_cycle > idle_request[port]) begin
          int id = scoreboard.ports[port].expect_data.size() > 0 ? scoreboard.ports[port].expect_data[0].id : -1;
          idle_checks++;
          if (lane != 0)
            fail($sformatf("port %0d frame %0d starts in lane %0d after a sleep, expected lane 0, since the port's first slot after the terminate word was requested in cycle %0d and clk_req was high until cycle %0d",
                           port, id, lane, idle_request[port], last_awake_after(idle_request[port])));
        end
        end_word[port] = -1;
      end else if (lane_ctrl == 8'hFF && lane_data == {8{8'hFE}}) begin
        end_word[port] = -1;
      end else begin
        for (int i = 0; i < 8; i++)
          if (lane_ctrl[i] && lane_data[8 * i +: 8] == 8'hFD) begin
            end_word[port] = word;
            end_request[port] = request;
            idle_request[port] = -1;
            idle_awake[port] = 0;
          end
      end
    end
  endfunction

  // Monitor: samples every output in the cycle that edge `cycle` ends
  always @(posedge clk) begin
    longint request;
    int answer;
    int want;

    cycle++;
    now_cycle = cycle;
    ready_at[cycle % 64] = pcs_ready;
    awake_at[cycle % 1024] = clk_req === 1'b1;
    if (clk_req !== 1'b1)
      asleep_cycle = cycle;
    reset_at[cycle % 64] = !rst_n;
    if (!rst_n && (!reset_seen || !reset_at[(cycle - 1) % 64])) begin
      reset_start = cycle;
      models_reset();
    end
    if (cycle == reset_start + 2) begin
      scoreboard.reset();
      calendar.reset();
    end
    if (!rst_n)
      reset_seen = 1;
    if (reset_seen && cycle > reset_start + 2)
      outputs_known = 1;

    // reset holds the ports shut
    if (in_reset_at(cycle - 1) == 2 && cycle > 3) begin
      if (egr_ready !== 1'b0 || egr_space !== 16'h0 || ctl_ready !== 1'b0)
        fail($sformatf("in reset: egr_ready %b egr_space %h ctl_ready %b", egr_ready, egr_space, ctl_ready));
      if (clk_req !== 1'b1)
        fail("clk_req low while the core reset is applied");
    end
    if (outputs_known && $isunknown({clk_req, egr_ready, egr_space, pcs_valid, ctl_ready, ts_valid,
                                     ring_req_out_valid, ring_rsp_out_valid}))
      fail("a control output is unknown");

    // slot answers; around a reset edge a word may or may not come, and is not judged
    request = cycle - 11;
    answer = 1;
    if (request >= 1 && outputs_known) begin
      answer = 2;
      for (longint e = request; e <= request + 10; e++)
        if (in_reset_at(e) == 2)
          answer = 0;
        else if (in_reset_at(e) == 1 && answer == 2)
          answer = 1;
    end
    if (answer != 1 && pcs_valid !== (answer == 2 && ready_at[request % 64]))
      fail($sformatf("pcs_valid %b, expected %b (slot request in cycle %0d %s)", pcs_valid,
                     answer == 2 && ready_at[request % 64], request,
                     ready_at[request % 64] ? "made" : "not made"));
    if (pcs_valid === 1'b1 && answer == 2) begin
      want = calendar.expected_port();
      if (!calendar.take(pcs_port, request))
        fail($sformatf("pcs_port %0d, expected %0d from the calendar", pcs_port, want));
      if (calendar.switched_now)
        gen.set_shares(calendar.active, calendar.active_last);
      if (calendar.switched_now)
        for (int p = 0; p < 16; p++) begin
          if (calendar.removed[p])
            scoreboard.port_removed(p);
          if (calendar.added[p])
            scoreboard.port_added(p);
        end
      for (int i = 0; i < 2; i++)
        if (ts_valid[i]) begin
          if (ts_port[4 * i +: 4] != pcs_port)
            fail($sformatf("ts_port[%0d] %0d for a word of port %0d", i, ts_port[4 * i +: 4], pcs_port));
          scoreboard.add_event(pcs_port, cycle, ts_lane[4 * i +: 4]);
        end
      if (ts_valid == 2'b10 || (ts_valid == 2'b11 && ts_lane[3:0] >= ts_lane[7:4]))
        fail($sformatf("timestamp events out of order: valid %b lanes %0d %0d", ts_valid, ts_lane[3:0],
                       ts_lane[7:4]));
      idle_slot_watch(pcs_port, request, pcs_data, pcs_ctrl);
      scoreboard.word(cycle, pcs_port, pcs_data, pcs_ctrl);
    end else if (outputs_known && pcs_valid !== 1'b1 && ts_valid !== 2'b00) begin
      fail("ts_valid without pcs_valid");
    end

    // sleep
    if (outputs_known && !clk_req_before && clk_req === 1'b0) begin
      if (pcs_data !== IDLE_DATA || pcs_ctrl !== IDLE_CTRL)
        fail("pcs_data is not the idle word while the slice sleeps");
      if (egr_ready !== 1'b0)
        fail("egr_ready high while the slice sleeps");
    end
    if (wake_accept_cycle == cycle) begin
      if (clk_req !== 1'b1)
        fail("clk_req not set one cycle after egr_valid or ctl_valid at a sleeping slice");
      if (egr_valid && egr_ready !== 1'b1)
        fail("a word presented to a sleeping slice was not accepted one cycle later");
    end
    if (rst_n && clk_req === 1'b0 && (egr_valid || ctl_valid))
      wake_accept_cycle = cycle + 1;

    // egress transfers
    if (egr_valid && egr_ready === 1'b1 && held != null) begin
      if (held.expect_drop) begin
        expected_words_dropped++;
      end else begin
        foreach (held.started[i])
          scoreboard.expect_frame(held.started[i]);
        foreach (held.readied[i])
          held.readied[i].ready_cycle = cycle + 2;
      end
      held = null;
    end

    // control frame link
    if (ctl_valid && ctl_sending != null) begin
      if (ctl_beat == 0 && ctl_ready !== 1'b1)
        fail("first control beat sent while ctl_ready is low");
      if (ctl_beat == 0)
        ctl_first_beat_cycle = cycle;
      if (ctl_last) begin
        ctl_sending.held_cycle = cycle;
        if (!ctl_sending_drop)
          scoreboard.expect_frame(ctl_sending);
        ctl_sending = null;
        ctl_beat = -1;
      end
    end
    if (ctl_first_beat_cycle == cycle - 1 && ctl_ready !== 1'b0)
      fail("ctl_ready still high in the cycle after a first beat");

    // register ring
    if (!outputs_known) begin
    end else if (ring_req_out_valid !== ring_prev_valid)
      fail($sformatf("ring_req_out_valid %b, the request came %0s", ring_req_out_valid,
                     ring_prev_valid ? "one cycle before" : "not"));
    else if (ring_prev_valid && {ring_req_out_write, ring_req_out_addr, ring_req_out_data}
             !== {ring_prev_write, ring_prev_addr, ring_prev_data})
      fail("ring request not passed south unchanged");
    if (!outputs_known) begin
    end else if (rsp_prev_valid) begin
      if (ring_rsp_out_valid !== 1'b1 || ring_rsp_out_error !== rsp_prev_error || ring_rsp_out_data !== rsp_prev_data)
        fail("response from the south not passed north one cycle later");
    end else if (ring_rsp_out_valid === 1'b1) begin
      if (!ring_expect_answer)
        fail($sformatf("ring response with no request for this slice (data %h)", ring_rsp_out_data));
      ring_expect_answer = 0;
      ring_answered = 1;
      ring_answer_error = ring_rsp_out_error;
      ring_answer_data = ring_rsp_out_data;
    end
    ring_prev_valid = ring_req_in_valid;
    ring_prev_write = ring_req_in_write;
    ring_prev_addr = ring_req_in_addr;
    ring_prev_data = ring_req_in_data;
    rsp_prev_valid = ring_rsp_in_valid;
    rsp_prev_error = ring_rsp_in_error;
    rsp_prev_data = ring_rsp_in_data;

    clk_req_before = clk_req === 1'b1 ? 1 : 0;
    if (!outputs_known)
      clk_req_before = 1;
    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
      finish_run();
    end
    ->tick;
  end

  // Driver: inputs change at the falling edge, after the outputs have settled
  always @(negedge clk) begin
    bit blocked_word;

    rst_n = !reset_request;

    // slot requests
    pcs_ready = 0;
    if (random_cadence) begin
      cadence_window -= cadence_history[cadence_index];
      pcs_ready = cadence_run < 2 && cadence_window < 125 && random_range(1, 100) <= 65;
      cadence_history[cadence_index] = pcs_ready;
      cadence_window += pcs_ready;
      cadence_index = (cadence_index + 1) % 216;
      cadence_run = pcs_ready ? cadence_run + 1 : 0;
    end else if (cadence_on) begin
      cadence_phase += cadence_add;
      if (cadence_phase >= cadence_modulus) begin
        cadence_phase -= cadence_modulus;
        pcs_ready = 1;
      end
    end else if (single_requests > 0) begin
      single_requests--;
      pcs_ready = 1;
    end

    // egress words
    if (held != null && held.take_back)
      held = null;
    if (reset_request) begin
      held = null;
    end else if (held == null) begin
      int port;
      if (manual_words.size() > 0) begin
        if (manual_words[0].ignore_space || egr_space[manual_words[0].port] === 1'b1)
          held = manual_words.pop_front();
      end else begin
        port = gen.pick(egr_space);
        if (port >= 0)
          held = gen.build(port);
      end
      if (held != null) begin
        foreach (held.started[i])
          if (held.started[i].present_cycle < 0)
            held.started[i].present_cycle = cycle + 1;
      end
    end
    egr_valid = held != null;
    if (held != null) begin
      egr_data = held.data;
      egr_sop = held.sop;
      egr_eop = held.eop;
      egr_bytes = held.bytes;
      egr_tsreq = held.tsreq;
      egr_port = 4'(held.port);
    end

    // control frames
    ctl_valid = 0;
    ctl_last = 0;
    if (!reset_request && ctl_sending == null && ctl_queue.size() > 0 && ctl_ready === 1'b1) begin
      ctl_sending = ctl_queue.pop_front();
      ctl_sending_drop = ctl_drop_queue.pop_front();
      ctl_beat = 0;
    end else if (ctl_sending != null) begin
      ctl_beat++;
    end
    if (ctl_sending != null) begin
      ctl_valid = 1;
      ctl_port = 4'(ctl_sending.port);
      ctl_last = ctl_beat == 7;
      ctl_data = 0;
      for (int i = 0; i < 8; i++)
        if (8 * ctl_beat + i < 60)
          ctl_data[8 * i +: 8] = ctl_sending.data[8 * ctl_beat + i];
    end

    // register requests, held back while a word of a port being removed is presented
    ring_req_in_valid = 0;
    blocked_word = 0;
    if (held != null)
      blocked_word = ring_go_block[held.port];
    if (ring_go && !blocked_word) begin
      ring_go = 0;
      ring_req_in_valid = 1;
      ring_req_in_write = ring_go_write;
      ring_req_in_addr = ring_go_addr;
      ring_req_in_data = ring_go_data;
      ring_sent_cycle = cycle + 1;
      if (ring_go_addr[15] == 0 && ring_go_addr[14:12] == slice_id)
        ring_expect_answer = 1;
      ring_answered = 0;
    end

    // responses from the south
    ring_rsp_in_valid = 0;
    if (south_delay == 0) begin
      ring_rsp_in_valid = 1;
      ring_rsp_in_error = south_error;
      ring_rsp_in_data = south_data;
    end
    if (south_delay >= 0)
      south_delay--;
  end

  // Register access
  task automatic reg_access(input bit write, input int offset, input bit [31:0] value,
                            output bit [31:0] data, output bit error, input bit [15:0] block = 0,
                            input bit [15:0] address = 16'hFFFF);
    int waited = 0;
    ring_go_write = write;
    ring_go_addr = address == 16'hFFFF ? slice_addr(offset) : address;
    ring_go_data = value;
    ring_go_block = block;
    ring_go = 1;
    @(tick);
    while (ring_go)
      @(tick);
    while (!ring_answered && waited < 64) begin
      @(tick);
      waited++;
    end
    if (!ring_answered) begin
      fail($sformatf("no ring response to the %s of %h", write ? "write" : "read", ring_go_addr));
      ring_expect_answer = 0;
    end
    data = ring_answer_data;
    error = ring_answer_error;
    ring_answered = 0;
  endtask

  task automatic reg_write(int offset, bit [31:0] value, bit [15:0] block = 0);
    bit [31:0] data;
    bit error;
    reg_access(1, offset, value, data, error, block);
    if (error)
      fail($sformatf("write of offset %h answered with an error", offset));
  endtask

  task automatic reg_read(int offset, output bit [31:0] data);
    bit error;
    reg_access(0, offset, 0, data, error);
    if (error)
      fail($sformatf("read of offset %h answered with an error", offset));
  endtask

  task automatic reg_expect(int offset, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(offset, data);
    if (data !== value)
      fail($sformatf("%s (offset %h) reads %0d (%h), expected %0d", what, offset, data, data, value));
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(tick);
  endtask

  // Calendar: writes the shadow, applies it and waits for the switch
  task automatic set_calendar(int entries[$], bit wait_switch = 1);
    bit [31:0] data;
    bit error;
    bit [15:0] removing;
    int waited;
    reg_write(CAL_LAST, entries.size() - 1);
    calendar.shadow_last = entries.size() - 1;
    foreach (entries[i]) begin
      reg_write(CAL_ENTRY + i, entries[i]);
      calendar.shadow[i] = entries[i];
    end
    removing = calendar.active_ports() & ~calendar.members(calendar.shadow, calendar.shadow_last);
    for (int p = 0; p < 16; p++)
      if (removing[p]) begin
        gen.blocked[p] = 1;
        scoreboard.ports[p].removing = 1;
      end
    reg_access(1, CAL_APPLY, 1, data, error, removing);
    if (error)
      fail("write of CAL_APPLY answered with an error");
    calendar.apply(ring_sent_cycle);
    for (int p = 0; p < 16; p++)
      if (removing[p])
        gen.flush(p);
    if (!wait_switch)
      return;
    waited = 0;
    while (calendar.pending && waited < 2000) begin
      @(tick);
      waited++;
    end
    if (calendar.pending)
      fail("the calendar apply did not take effect");
    gen.blocked = 0;
    wait_cycles(20);
    reg_expect(CAL_APPLY, 0, "CAL_APPLY after the switch");
  endtask

  // Traffic
  task automatic top_up(bit [15:0] ports, int depth, int shortest, int longest, int ts_one_in = 0,
                        int unit = 1);
    // The draws are made one by one, since simulators order the arguments of a call differently.
    for (int p = 0; p < 16; p++)
      if (ports[p])
        while (gen.queue[p].size() < depth) begin
          int length = unit * random_range(shortest, longest);
          bit tsreq = 0;
          if (ts_one_in > 0)
            tsreq = random_range(1, ts_one_in) == 1;
          gen.add(make_frame(p, length, tsreq));
        end
  endtask

  task automatic drain(int limit = 4000);
    int waited = 0;
    while ((!gen.idle() || held != null || manual_words.size() > 0 || ctl_queue.size() > 0
            || ctl_sending != null || scoreboard.pending_frames() > 0) && waited < limit) begin
      @(tick);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain: %0d frames still expected", scoreboard.pending_frames()));
  endtask

  task automatic expect_sleep(int limit = 200);
    int waited = 0;
    while (clk_req !== 1'b0 && waited < limit) begin
      @(tick);
      waited++;
    end
    if (clk_req !== 1'b0)
      fail($sformatf("clk_req still high %0d cycles after the traffic drained", limit));
  endtask

  // Line rate over a steady window, all ports of `ports` kept busy
  task automatic line_rate_window(bit [15:0] ports, int shortest, int longest, int warm, int window,
                                  output real percent, input int ts_one_in = 0, input int unit = 1);
    longint waste_start;
    longint slots_start;
    repeat (warm) begin
      top_up(ports, 3, shortest, longest, ts_one_in, unit);
      @(tick);
    end
    waste_start = scoreboard.waste_now();
    slots_start = scoreboard.slots;
    window_start_ns = $realtime;
    repeat (window) begin
      top_up(ports, 3, shortest, longest, ts_one_in, unit);
      @(tick);
    end
    percent = 100.0 * (1.0 - real'(scoreboard.waste_now() - waste_start)
                       / (128.0 * real'(scoreboard.slots - slots_start)));
    if (scoreboard.slots == slots_start)
      percent = 0.0;
    if (percent < line_rate_min)
      line_rate_min = percent;
  endtask

  task automatic check_counters();
    reg_expect(TX_FRAMES, 32'(scoreboard.tx_frames), "TX_FRAMES");
    reg_expect(TX_ERRORS, 32'(scoreboard.tx_errors), "TX_ERRORS");
    reg_expect(FORMAT_ERRORS, 32'(expected_format_errors), "FORMAT_ERRORS");
    reg_expect(UNDERRUNS, 32'(expected_underruns), "UNDERRUNS");
    reg_expect(WORDS_DROPPED, 32'(expected_words_dropped), "WORDS_DROPPED");
    reg_expect(CTL_FRAMES, 32'(scoreboard.ctl_frames), "CTL_FRAMES");
    reg_expect(CTL_DROPPED, 32'(expected_ctl_dropped), "CTL_DROPPED");
  endtask

  task automatic apply_reset(int length);
    reset_request = 1;
    wait_cycles(length);
    reset_request = 0;
  endtask

  // CRC self-check against frames whose FCS was computed elsewhere
  bit [31:0] fcs_words[0:32767];

  function automatic void check_crc();
    int count;
    int index = 1;
    int lengths[5] = '{60, 64, 65, 127, 200};
    bit [31:0] crcs[5] = '{32'h1ba80313, 32'h139409c2, 32'h814c0cd6, 32'h69df1814, 32'h80d70809};
    bit [7:0] digits[] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    if (fcs_of(digits) != 32'hCBF43926)
      fail("CRC-32 of 123456789 is wrong");
    foreach (lengths[k]) begin
      bit [7:0] data[] = new[lengths[k]];
      foreach (data[i])
        data[i] = 8'((i * 7 + 3 * lengths[k]) & 8'hFF);
      if (fcs_of(data) != crcs[k])
        fail($sformatf("CRC-32 of the %0d-byte case is %h, expected %h", lengths[k], fcs_of(data), crcs[k]));
    end

    // the reference model's cases: a count, then each frame's length, bytes and FCS
    $readmemh("tests/cases/fcs_cases.hex", fcs_words);
    count = fcs_words[0];
    if (count == 0 || count > 1000)
      fail($sformatf("tests/cases/fcs_cases.hex holds %0d frames", count));
    for (int k = 0; k < count && index < 32000; k++) begin
      bit [7:0] data[] = new[fcs_words[index]];
      index++;
      foreach (data[i])
        data[i] = fcs_words[index + i][7:0];
      index += data.size();
      if (fcs_of(data) != fcs_words[index])
        fail($sformatf("model case %0d (%0d bytes): FCS %h, the model gives %h", k, data.size(), fcs_of(data),
                       fcs_words[index]));
      index++;
    end
  endfunction

  function automatic void finish_run();
    scoreboard.final_check();
    if (line_rate_printed)
      $display("FIGURE line_rate_pct %0.3f", line_rate_min);
    if (scoreboard.latency_count > 0 && scoreboard.latency_mode != 0)
      $display("FIGURE latency_cycles %0d", scoreboard.latency_max);
    $display("cycles %0d, frames %0d, control frames %0d, errors %0d", cycle, scoreboard.tx_frames,
             scoreboard.ctl_frames, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Runs

  // Mixed lengths at 1x800G and on a breakout calendar, with an idle stretch in which the slice sleeps
  task automatic run_workload();
    real percent;
    int mixed[$] = '{0, 4, 0, 5, 0, 4, 0, 6};
    bit [15:0] busy = 16'h0071;
    max_cycles = 12000;
    line_rate_window(16'h0001, 60, 1518, 300, 2000, percent, 8);
    line_rate_printed = 1;
    $display("FIGURE load_start_ns %0.3f", window_start_ns);
    $display("FIGURE load_end_ns %0.3f", $realtime);
    $display("workload 1x800G line rate %0.3f%%", percent);
    drain();
    set_calendar(mixed);
    line_rate_window(busy, 60, 1518, 300, 2500, percent, 8);
    $display("workload mixed calendar line rate %0.3f%%", percent);
    drain();
    expect_sleep();
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    wait_cycles(1500);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    repeat (400) begin
      top_up(busy, 2, 60, 9000, 8);
      @(tick);
    end
    drain();
    expect_sleep();
    check_counters();
  endtask

  // Back-to-back 64-byte frames at every breakout mix
  task automatic run_packed();
    real percent;
    int one[$] = '{0};
    int two[$] = '{0, 1};
    int eight[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int sixteen[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    int mixed[$] = '{0, 4, 0, 5, 0, 4, 0, 6};
    tb_word late;
    tb_word words[$];
    int waited;
    max_cycles = 16000;
    line_rate_printed = 1;

    line_rate_window(16'h0001, 64, 64, 100, 1200, percent);
    $display("packed 1x800G line rate %0.3f%%", percent);
    drain();
    set_calendar(two);
    line_rate_window(16'h0003, 64, 64, 100, 1200, percent);
    $display("packed 2x400G line rate %0.3f%%", percent);
    drain();
    set_calendar(eight);
    line_rate_window(16'h00FF, 64, 64, 200, 1600, percent);
    $display("packed 8x100G line rate %0.3f%%", percent);
    drain();
    set_calendar(sixteen);
    line_rate_window(16'hFFFF, 64, 64, 300, 2400, percent);
    $display("packed 16x50G line rate %0.3f%%", percent);
    drain();

    // Sixteen ports of unequal frames, so that no two ports' words have the same lanes
    repeat (1200) begin
      top_up(16'hFFFF, 2, 60, 400);
      @(tick);
    end
    drain();

    // A word for a port that is being removed is dropped. Slot requests stop until it
    // has been presented, so that the removal is still pending.
    cadence_on = 0;
    set_calendar(mixed, 0);
    late = new_word(12);
    put_lanes(late, 0, 7, make_frame(12, 64), 0);
    late.expect_drop = 1;
    late.ignore_space = 1;
    words = '{late};
    send_words(words);
    cadence_on = 1;
    waited = 0;
    while (calendar.pending && waited < 2000) begin
      @(tick);
      waited++;
    end
    if (calendar.pending)
      fail("the calendar apply did not take effect");
    gen.blocked = 0;
    wait_cycles(20);
    reg_expect(CAL_APPLY, 0, "CAL_APPLY after the switch");
    line_rate_window(16'h0071, 64, 64, 200, 1600, percent);
    $display("packed mixed line rate %0.3f%%", percent);
    drain();
    check_counters();
  endtask

  // Word building for hand-made egress words
  function automatic tb_word new_word(int port);
    tb_word word = new;
    word.port = port;
    return word;
  endfunction

  // Puts bytes of `frame` from `offset` into `lane`; sets the start and end tags
  function automatic void put_lane(tb_word word, int lane, tb_frame frame, int offset);
    int count = frame.data.size() - offset;
    if (count > 8)
      count = 8;
    for (int i = 0; i < count; i++)
      word.data[64 * lane + 8 * i +: 8] = frame.data[offset + i];
    if (offset == 0) begin
      word.sop[lane] = 1;
      word.tsreq[lane] = frame.tsreq;
    end
    if (offset + count == frame.data.size()) begin
      word.eop[lane] = 1;
      word.bytes[3 * lane +: 3] = 3'(count - 1);
    end
  endfunction

  function automatic void put_lanes(tb_word word, int first, int last, tb_frame frame, int offset);
    for (int lane = first; lane <= last; lane++)
      put_lane(word, lane, frame, offset + 8 * (lane - first));
  endfunction

  task automatic send_words(tb_word words[$]);
    foreach (words[i])
      manual_words.push_back(words[i]);
    while (manual_words.size() > 0 || held != null)
      @(tick);
  endtask

  function automatic tb_frame send_control(int port, bit dropped = 0);
    tb_frame frame = make_control(port);
    ctl_queue.push_back(frame);
    ctl_drop_queue.push_back(dropped);
    if (dropped)
      expected_ctl_dropped++;
    return frame;
  endfunction

  task automatic wait_control_sent();
    int waited = 0;
    while ((ctl_queue.size() > 0 || ctl_sending != null) && waited < 1000) begin
      @(tick);
      waited++;
    end
    if (waited >= 1000)
      fail("control frame link stuck: ctl_ready stayed low");
  endtask

  task automatic wait_frames_out(int limit = 3000);
    int waited = 0;
    while ((scoreboard.pending_frames() > 0 || held != null || manual_words.size() > 0 || !gen.idle())
           && waited < limit) begin
      @(tick);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("frames not sent within %0d cycles", limit));
  endtask

  // Jumbo frames at every read offset, then all 16 ports in step
  task automatic run_jumbo();
    real percent;
    int sixteen[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    int lengths[$];
    int next_frame[16];
    int waited;
    max_cycles = 18000;
    line_rate_printed = 1;

    // Lengths in whole lanes move the read offset by three lanes a frame
    // started on time, so sixteen frames in a row meet every offset.
    line_rate_window(16'h0001, 1125, 1137, 200, 1800, percent, 0, 8);
    $display("jumbo 1x800G line rate %0.3f%%", percent);
    waited = 0;
    while (scoreboard.offsets_seen != 16'hFFFF && waited < 6000) begin
      top_up(16'h0001, 3, 1125, 1137, 0, 8);
      @(tick);
      waited++;
    end
    $display("jumbo read offsets reached %h", scoreboard.offsets_seen);
    if (scoreboard.offsets_seen != 16'hFFFF)
      fail($sformatf("only read offsets %h reached", scoreboard.offsets_seen));
    drain(3000);

    // identical frames on every port, so that all ports run in step
    set_calendar(sixteen);
    repeat (8)
      lengths.push_back(random_range(9000, 9100));
    for (int k = 0; k < 3; k++)
      for (int p = 0; p < 16; p++) begin
        gen.add(make_frame(p, lengths[k]));
        next_frame[p]++;
      end
    wait_cycles(600);
    begin
      longint waste_start = scoreboard.waste_now();
      longint slots_start = scoreboard.slots;
      repeat (3200) begin
        for (int p = 0; p < 16; p++)
          if (gen.queue[p].size() < 2 && next_frame[p] < lengths.size()) begin
            gen.add(make_frame(p, lengths[next_frame[p]]));
            next_frame[p]++;
          end
        @(tick);
      end
      percent = 100.0 * (1.0 - real'(scoreboard.waste_now() - waste_start)
                         / (128.0 * real'(scoreboard.slots - slots_start)));
    end
    if (percent < line_rate_min)
      line_rate_min = percent;
    $display("jumbo 16x50G in step line rate %0.3f%%", percent);
    for (int p = 0; p < 16; p++)
      gen.drop_queued(p);
    drain(3000);
    check_counters();
  endtask

  // One frame at a time, from the gated state, awake, and at each breakout mix
  task automatic run_latency();
    int lengths[6] = '{64, 128, 200, 600, 1500, 9000};
    int two[$] = '{0, 1};
    int eight[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int sixteen[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    int mixed[$] = '{0, 4, 0, 5, 0, 4, 0, 6};
    max_cycles = 16000;

    // 1x800G from sleep
    scoreboard.latency_mode = 1;
    foreach (lengths[k]) begin
      expect_sleep();
      wait_cycles(random_range(0, 7));
      gen.add(make_frame(0, lengths[k], k % 2));
      wait_frames_out();
    end
    $display("latency 1x800G from sleep: largest %0d cycles", scoreboard.latency_max);

    // 1x800G awake: the next frame comes as the last one leaves
    foreach (lengths[k]) begin
      gen.add(make_frame(0, lengths[k]));
      wait_frames_out();
      if (clk_req !== 1'b1)
        $display("note: the slice slept before frame %0d of the awake series", k);
    end
    $display("latency 1x800G awake: largest %0d cycles", scoreboard.latency_max);
    expect_sleep();

    // breakout mixes count from the port's first slot after the frame is ready
    scoreboard.latency_mode = 2;
    for (int mix = 0; mix < 4; mix++) begin
      int entries[$];
      case (mix)
        0: entries = two;
        1: entries = eight;
        2: entries = sixteen;
        default: entries = mixed;
      endcase
      set_calendar(entries);
      for (int k = 0; k < 5; k++) begin
        int port = entries[random_range(0, entries.size() - 1)];
        if (k == 0)
          expect_sleep();
        wait_cycles(random_range(0, 30));
        gen.add(make_frame(port, lengths[random_range(0, 4)]));
        wait_frames_out();
      end
      $display("latency after mix %0d: largest %0d cycles", mix, scoreboard.latency_max);
    end
    if (scoreboard.latency_max > 16)
      $display("note: latency %0d cycles is above the 16 of the specification", scoreboard.latency_max);
    check_counters();
  endtask

  // Format errors of every kind, an underrun and dropped words, on the default 1x800G calendar
  task automatic run_errors();
    tb_word words[$];
    tb_word word;
    tb_frame f1, f2, f3, f4, f5, f6, f7, f8, f9, f10, f11, f12, f13, f14, lead, good;
    max_cycles = 8000;

    // start while a frame is open: F1 is cut after its 152nd byte
    f1 = make_frame(0, 200);
    f2 = make_frame(0, 100);
    f1.keep_bytes = 152;
    word = new_word(0);
    put_lanes(word, 0, 15, f1, 0);
    word.started.push_back(f1);
    words.push_back(word);
    word = new_word(0);
    put_lanes(word, 0, 2, f1, 128);
    put_lanes(word, 3, 15, f2, 0);
    words.push_back(word);

    // a word that does not start in lane 0 while no frame is open
    word = new_word(0);
    put_lanes(word, 0, 3, f2, 8);
    words.push_back(word);

    // a start after an empty lane
    f3 = make_frame(0, 32);
    f4 = make_frame(0, 80);
    word = new_word(0);
    put_lanes(word, 0, 3, f3, 0);
    put_lanes(word, 5, 14, f4, 0);
    word.started.push_back(f3);
    words.push_back(word);

    // lane 0 empty while no frame is open
    f5 = make_frame(0, 40);
    word = new_word(0);
    put_lanes(word, 2, 6, f5, 0);
    words.push_back(word);

    // an end with no frame open
    f6 = make_frame(0, 24);
    word = new_word(0);
    put_lanes(word, 0, 2, f6, 0);
    put_lanes(word, 3, 3, f5, 32);
    word.started.push_back(f6);
    words.push_back(word);

    // a third start
    f7 = make_frame(0, 16);
    f8 = make_frame(0, 16);
    f9 = make_frame(0, 16);
    word = new_word(0);
    put_lanes(word, 0, 1, f7, 0);
    put_lanes(word, 2, 3, f8, 0);
    put_lanes(word, 4, 5, f9, 0);
    word.started.push_back(f7);
    word.started.push_back(f8);
    words.push_back(word);

    // a third end: F12 has started and is cut after its first lane
    lead = make_frame(0, 24);
    f10 = make_frame(0, 150);
    f11 = make_frame(0, 16);
    f12 = make_frame(0, 16);
    f12.keep_bytes = 8;
    word = new_word(0);
    put_lanes(word, 0, 2, lead, 0);
    put_lanes(word, 3, 15, f10, 0);
    word.started.push_back(lead);
    word.started.push_back(f10);
    words.push_back(word);
    word = new_word(0);
    put_lanes(word, 0, 5, f10, 104);
    put_lanes(word, 6, 7, f11, 0);
    put_lanes(word, 8, 9, f12, 0);
    word.started.push_back(f11);
    word.started.push_back(f12);
    words.push_back(word);

    // a start in lane 0 while a frame is open: the whole word goes, F13 ends after its first word
    f13 = make_frame(0, 200);
    f14 = make_frame(0, 40);
    f13.keep_bytes = 128;
    word = new_word(0);
    put_lanes(word, 0, 15, f13, 0);
    word.started.push_back(f13);
    words.push_back(word);
    word = new_word(0);
    put_lanes(word, 0, 4, f14, 0);
    words.push_back(word);

    // recovery
    good = make_frame(0, 300);
    word = new_word(0);
    put_lanes(word, 0, 15, good, 0);
    word.started.push_back(good);
    words.push_back(word);
    word = new_word(0);
    put_lanes(word, 0, 15, good, 128);
    words.push_back(word);
    word = new_word(0);
    put_lanes(word, 0, 5, good, 256);
    words.push_back(word);

    send_words(words);
    expected_format_errors += 8;
    wait_frames_out();

    // A frame of one lane, with its start and end in that lane, is no format error. It is
    // sent at every lane, after an end in the same word and after an end in the word before.
    for (int lane = 0; lane < 16; lane++) begin
      if (lane > 0)
        gen.add(make_frame(0, 8 * lane));
      gen.add(make_frame(0, random_range(1, 8)));
      wait_frames_out();
      if (lane > 0) begin
        gen.add(make_frame(0, 128 + 8 * lane));
        gen.add(make_frame(0, random_range(1, 8)));
        wait_frames_out();
      end
    end

    // underrun: two words, then a long pause
    begin
      tb_frame starved = make_frame(0, 3000);
      tb_word parts[$];
      starved.may_truncate = 1;
      starved.truncate_unit = 128;
      gen.add(starved);
      while (!gen.idle())
        parts.push_back(gen.build(0));
      manual_words.push_back(parts.pop_front());
      manual_words.push_back(parts.pop_front());
      wait_cycles(150);
      foreach (parts[i])
        parts[i].started.delete();
      send_words(parts);
      expected_underruns++;
      wait_frames_out();
      if (scoreboard.tx_errors != 4)
        fail($sformatf("%0d error lanes seen, expected 4", scoreboard.tx_errors));
    end
    gen.add(make_frame(0, 500));
    wait_frames_out();

    // a word for a port outside the calendar
    word = new_word(3);
    put_lanes(word, 0, 7, make_frame(3, 64), 0);
    word.expect_drop = 1;
    word.ignore_space = 1;
    words = '{word};
    send_words(words);

    // with no slot requests, egr_space admits seven words, and a port that holds eight drops the rest
    cadence_on = 0;
    wait_cycles(30);
    begin
      int admitted = 0;
      for (int k = 0; k < 8; k++) begin
        tb_frame short_frame = make_frame(0, 100);
        wait_cycles(8);
        if (egr_space[0] !== 1'b1)
          break;
        word = new_word(0);
        put_lanes(word, 0, 12, short_frame, 0);
        word.started.push_back(short_frame);
        words = '{word};
        send_words(words);
        admitted++;
      end
      if (admitted != 7)
        fail($sformatf("egr_space admitted %0d words to an empty port with no slot requests, expected 7", admitted));
      words.delete();
      for (int k = admitted; k < 10; k++) begin
        tb_frame short_frame = make_frame(0, 100);
        word = new_word(0);
        put_lanes(word, 0, 12, short_frame, 0);
        word.ignore_space = 1;
        if (k < 8)
          word.started.push_back(short_frame);
        else
          word.expect_drop = 1;
        words.push_back(word);
      end
    end
    send_words(words);
    wait_cycles(20);
    if (egr_space[0] !== 1'b0)
      fail("egr_space[0] high while port 0 holds eight words");
    cadence_on = 1;
    wait_frames_out();
    gen.add(make_frame(0, 200));
    drain();
    expect_sleep();
    check_counters();
  endtask

  // Control frames on the ctl link
  task automatic run_control();
    int one[$] = '{0};
    int eight[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int four[$] = '{0, 1, 2, 3};
    int waited;
    max_cycles = 14000;

    // at frame boundaries of line-rate traffic, where a data frame always waits
    for (int k = 0; k < 12; k++) begin
      repeat (random_range(60, 220)) begin
        top_up(16'h0001, 3, 60, 1518);
        @(tick);
      end
      void'(send_control(0));
    end
    repeat (400) begin
      top_up(16'h0001, 3, 60, 1518);
      @(tick);
    end
    drain();
    $display("control frames sent ahead of a waiting data frame: %0d", scoreboard.control_ahead);
    if (scoreboard.control_ahead == 0)
      fail("no control frame met a waiting data frame");

    // a port outside the calendar
    void'(send_control(9, 1));
    wait_control_sent();
    void'(send_control(0));
    wait_control_sent();
    drain();

    // calendar change in mid-traffic, with a control frame held for a removed port
    set_calendar(eight);
    repeat (800) begin
      top_up(16'h00FF, 2, 3000, 9000);
      @(tick);
    end
    waited = 0;
    while (!(scoreboard.ports[6].open && scoreboard.ports[6].frame != null
             && scoreboard.ports[6].got.size() + 1500 < scoreboard.ports[6].frame.data.size()) && waited < 3000) begin
      top_up(16'h00FF, 2, 3000, 9000);
      @(tick);
      waited++;
    end
    if (waited >= 3000)
      fail("port 6 never had a long frame open");
    void'(send_control(6));
    wait_control_sent();
    set_calendar(four, 0);
    begin
      tb_word late = new_word(6);
      put_lanes(late, 0, 7, make_frame(6, 64), 0);
      late.expect_drop = 1;
      late.ignore_space = 1;
      manual_words.push_back(late);
    end
    void'(send_control(5, 1));
    waited = 0;
    while (calendar.pending && waited < 2000) begin
      top_up(16'h000F, 2, 3000, 9000);
      @(tick);
      waited++;
    end
    if (calendar.pending)
      fail("the calendar apply did not take effect");
    gen.blocked = 0;
    expected_ctl_dropped += scoreboard.removed_controls;
    $display("removed ports: %0d frames closed by an error lane, %0d held control frames dropped",
             scoreboard.removed_errors, scoreboard.removed_controls);
    if (scoreboard.removed_errors == 0)
      fail("no removed port had a frame open at its closing slot");
    if (scoreboard.removed_controls != 1)
      fail("the control frame for port 6 was not held until the port left the calendar");
    repeat (300) begin
      top_up(16'h000F, 2, 60, 1518);
      @(tick);
    end
    for (int p = 0; p < 4; p++)
      void'(send_control(p));
    drain(6000);

    // A frame that starts late in one word and ends early in the next, with the port's queue
    // empty after it. One slot request places the frame before it and its start, the next slot
    // takes the rest of both words, and the slot after that reads from two words on and begins
    // with no frame open. A control frame held by then goes out in that slot, ahead of the long
    // frame that is ready there. Without a control frame the long frame starts in that slot.
    set_calendar(one);
    for (int round = 0; round < 14; round++) begin
      int lanes = 2 + round % 7;
      int tail = random_range(0, 4);
      tb_frame leading = make_frame(0, 8 * lanes);
      tb_frame late = make_frame(0, 8 * (16 - lanes) + 8 * tail + random_range(1, 8));
      tb_frame long_frame = make_frame(0, random_range(136, 250));
      tb_frame control = null;
      tb_word words[$];
      tb_word word;
      longint expected_word;
      cadence_on = 0;
      wait_cycles(16);
      word = new_word(0);
      put_lanes(word, 0, lanes - 1, leading, 0);
      put_lanes(word, lanes, 15, late, 0);
      word.started.push_back(leading);
      word.started.push_back(late);
      words.push_back(word);
      word = new_word(0);
      put_lanes(word, 0, tail, late, 8 * (16 - lanes));
      words.push_back(word);
      word = new_word(0);
      put_lanes(word, 0, 15, long_frame, 0);
      word.started.push_back(long_frame);
      words.push_back(word);
      word = new_word(0);
      put_lanes(word, 0, (long_frame.data.size() - 129) / 8, long_frame, 128);
      words.push_back(word);
      send_words(words);
      wait_cycles(3);
      single_requests = 1;
      wait_cycles(3);
      if (round >= 7) begin
        control = send_control(0);
        wait_control_sent();
      end
      wait_cycles(random_range(0, 3));
      cadence_on = 1;
      drain();
      expected_word = late.sent_word + 2;
      if (control != null && control.sent_word == expected_word)
        expected_word++;
      if (late.sent_word != leading.sent_word)
        fail($sformatf("a frame ready at its earliest start went out in port word %0d, after the frame before it in %0d",
                       late.sent_word, leading.sent_word));
      if (long_frame.sent_word != expected_word)
        fail($sformatf("a ready frame started in port word %0d, expected %0d", long_frame.sent_word, expected_word));
    end

    // nothing may keep the slice awake now
    expect_sleep(400);
    check_counters();
  endtask

  // Slot requests of `port` in the coming cycles, from the cadence and the calendar pointer
  function automatic void plan_requests(int port, int count, ref longint requests[$]);
    int pointer = calendar.hyp_pointer[0];
    int phase = cadence_phase;
    for (longint c = cycle - 10; c <= cycle; c++)
      if (ready_at[c % 64])
        pointer = pointer == calendar.active_last ? 0 : pointer + 1;
    for (longint c = cycle + 1; requests.size() < count; c++) begin
      phase += cadence_add;
      if (phase >= cadence_modulus) begin
        phase -= cadence_modulus;
        if (calendar.active[pointer] == port)
          requests.push_back(c);
        pointer = pointer == calendar.active_last ? 0 : pointer + 1;
      end
    end
  endfunction

  function automatic bit no_request_in(longint requests[$], longint first, longint last);
    if (requests.size() == 0 || requests[$] <= last)
      return 0;
    foreach (requests[i])
      if (requests[i] >= first && requests[i] <= last)
        return 0;
    return 1;
  endfunction

  // Idle slots near the fall of clk_req
  int sleep_rounds;
  int sleep_rounds_awake;
  int sleep_near[3];

  // A frame of port 0 that ends in lane 15, sent to a sleeping slice so that its slot comes
  // `lead` cycles after the word and the port's next slot `spacing` cycles later. After the
  // slice sleeps, `second` follows, `second_at` cycles after the first word or at random.
  // The second word is presented so that it is readable in the port's first slot after the
  // wake, since an idle slot requested awake before it would move the port on by itself.
  task automatic sleep_round(int spacing, int lead, tb_frame second, int second_at = -1);
    tb_frame first = make_frame(0, random_range(113, 115));
    tb_word word = new_word(0);
    longint requests[$];
    longint present = -1;
    longint second_present;
    longint request;
    longint last_awake;
    bit awake;
    int waited = 0;

    put_lanes(word, 0, 14, first, 0);
    word.started.push_back(first);
    expect_sleep();
    plan_requests(0, 64, requests);
    for (int i = 1; i + 1 < requests.size() && present < 0; i++) begin
      longint at = requests[i] - lead;
      // the word must miss the slot before
      if (at < requests[i - 1] - 2)
        at = requests[i - 1] - 2;
      if (requests[i + 1] - requests[i] == spacing && at > cycle
          && (second_at < 0 || no_request_in(requests, at + second_at + 1, at + second_at + 2)))
        present = at;
    end
    if (present < 0) begin
      $display("note: no slots of port 0 %0d cycles apart in the next %0d cycles", spacing, requests[$] - cycle);
      present = cycle + 1;
    end
    while (cycle < present - 1)
      @(tick);
    manual_words.push_back(word);
    wait_frames_out(400);
    while (idle_request[0] < 0 && waited < 400) begin
      @(tick);
      waited++;
    end
    request = idle_request[0];
    awake = idle_awake[0];
    if (second_at >= 0 && (first.present_cycle != present || end_request[0] != present + lead
                           || request != present + lead + spacing))
      fail($sformatf("bench: frame %0d presented in cycle %0d, its slot in %0d and the next in %0d, planned for %0d, %0d and %0d",
                     first.id, first.present_cycle, end_request[0], request, present, present + lead,
                     present + lead + spacing));
    expect_sleep();
    last_awake = last_awake_after(request);

    word = new_word(0);
    put_lanes(word, 0, (second.data.size() - 1) / 8, second, 0);
    word.started.push_back(second);
    if (second_at >= 0) begin
      second_present = present + second_at;
      if (cycle >= second_present)
        fail($sformatf("bench: the slice slept only after cycle %0d", second_present));
    end else begin
      wait_cycles(random_range(0, 7));
      requests.delete();
      plan_requests(0, 8, requests);
      second_present = cycle + 1;
      while (!no_request_in(requests, second_present + 1, second_present + 2))
        second_present++;
    end
    while (cycle < second_present - 1)
      @(tick);
    manual_words.push_back(word);
    wait_frames_out(400);

    if (first.sent_lane != 0) begin
      $display("note: frame %0d, which should end in lane 15, starts in lane %0d, so its round is not counted",
               first.id, first.sent_lane);
      return;
    end
    sleep_rounds++;
    if (awake) begin
      sleep_rounds_awake++;
      if (last_awake - request inside {[0:2]})
        sleep_near[last_awake - request]++;
    end
  endtask

  // Sleep and wake
  task automatic run_sleep();
    bit [31:0] data;
    max_cycles = 8000;
    scoreboard.latency_mode = 1;
    expect_sleep();
    reg_read(SLICE_STATUS, data);
    if (data[0] !== 1'b0 || clk_req !== 1'b0)
      fail("SLICE_STATUS shows the slice awake, or a register read woke it");
    for (int k = 0; k < 12; k++) begin
      expect_sleep();
      wait_cycles(random_range(1, 12));
      case (k % 4)
        0: gen.add(make_frame(0, random_range(60, 120), 1));
        1: gen.add(make_frame(0, random_range(129, 250)));
        2: void'(send_control(0));
        default: begin
          // the two frames meet, so this latency is not counted
          scoreboard.latency_mode = 0;
          gen.add(make_frame(0, 64));
          wait_cycles(1);
          void'(send_control(0));
        end
      endcase
      wait_frames_out();
      wait_control_sent();
      drain();
      scoreboard.latency_mode = 1;
    end

    // Idle slots around the fall of clk_req, on calendars of 2 to 9 ports with only port 0
    // sending. Each calendar gets both spacings of the port's slots that the cadence makes.
    // A frame of 60 to 88 bytes that starts in lane 0, 1 or 2 leaves the next start at lane 0
    // of the next word or earlier, so the lone first frame and the second frame of each round
    // are that short, and every round begins in lane 0.
    scoreboard.latency_mode = 0;
    idle_check = 1;
    foreach (end_word[p])
      end_word[p] = -1;
    for (int entries = 2; entries <= 9; entries++) begin
      int ports[$];
      int spacing = entries * cadence_modulus / cadence_add;
      for (int p = 0; p < entries; p++)
        ports.push_back(p);
      set_calendar(ports);
      if (entries == 2) begin
        gen.add(make_frame(0, random_range(60, 88)));
        wait_frames_out();
      end
      for (int k = 0; k < 2; k++)
        sleep_round(spacing + k, random_range(3, 10), make_frame(0, random_range(60, 88)));
    end

    // Six ports, with the word in cycle 0, its slot in cycle 10, the port's next slot in cycle 20
    // and the second word in cycle 108
    begin
      int six[$] = '{0, 1, 2, 3, 4, 5};
      set_calendar(six);
      sleep_round(10, 10, make_frame(0, random_range(105, 107)), 108);
    end
    idle_check = 0;
    scoreboard.latency_mode = 1;
    $display("idle slot after a frame: %0d rounds, %0d requested while clk_req was high, %0d, %0d and %0d of them 0, 1 and 2 cycles before its last high cycle, %0d starts checked",
             sleep_rounds, sleep_rounds_awake, sleep_near[0], sleep_near[1], sleep_near[2], idle_checks);
    if (sleep_rounds_awake == 0)
      fail("no idle slot after a frame was requested while clk_req was high");

    expect_sleep();
    $display("largest latency from sleep %0d cycles", scoreboard.latency_max);
    check_counters();
  endtask

  // Core resets in mid-traffic, in mid-frame and from random states, then while the slice sleeps,
  // each at the minimum length
  task automatic run_resets();
    int eight[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    bit [31:0] data;
    max_cycles = 12000;

    for (int round = 0; round < 4; round++) begin
      tb_word first;
      tb_frame fresh;
      bit error;
      if (round == 1 || round == 3)
        set_calendar(eight);
      repeat (random_range(300, 700)) begin
        if (round == 1 || round == 3)
          top_up(16'h00FF, 2, 60, 9000);
        else
          top_up(16'h0001, 2, 3000, 9000);
        if (round == 3 && ctl_queue.size() == 0)
          if (random_range(1, 60) == 1)
            void'(send_control(random_range(0, 7)));
        @(tick);
      end
      if (round == 2) begin
        void'(send_control(0));
        while (ctl_sending == null)
          @(tick);
        wait_cycles(random_range(0, 6));
      end
      for (int p = 0; p < 16; p++)
        gen.flush(p);

      // 32 cycles of reset, then a word and a register read in the first cycle after it
      reset_request = 1;
      wait_cycles(32);
      fresh = make_frame(0, 100);
      first = new_word(0);
      put_lanes(first, 0, 12, fresh, 0);
      first.started.push_back(fresh);
      first.ignore_space = 1;
      manual_words.push_back(first);
      ring_go_write = 0;
      ring_go_addr = slice_addr(SLICE_INFO);
      ring_go_block = 0;
      ring_go = 1;
      reset_request = 0;
      @(tick);
      if (rst_n !== 1'b1 || ring_req_in_valid !== 1'b1 || egr_valid !== 1'b1)
        fail("bench: the access after reset was not in the first cycle");
      else if (egr_space[0] !== 1'b1)
        $display("note: egr_space[0] was low in the first cycle after reset");
      begin
        int waited = 0;
        while (!ring_answered && waited < 64) begin
          @(tick);
          waited++;
        end
        if (!ring_answered || ring_answer_error || ring_answer_data !== {29'h0, slice_id})
          fail("register read in the first cycle after reset not answered with SLICE_INFO");
        ring_answered = 0;
      end
      wait_frames_out();

      // back to the reset state
      reg_expect(CAL_ACTIVE_LAST, 0, "active last index after reset");
      reg_expect(CAL_ACTIVE + 1, 0, "active entry 1 after reset");
      reg_expect(CAL_LAST, 0, "CAL_LAST after reset");
      reg_read(SLICE_STATUS, data);
      if (data[31:16] !== 16'h0001)
        fail($sformatf("ports in the active calendar after reset %h", data[31:16]));
      if (egr_space !== 16'h0001)
        fail($sformatf("egr_space %h after reset", egr_space));
      gen.add(make_frame(0, 1000));
      drain();
      check_counters();
    end
    expect_sleep();
    resets_asleep();
  endtask

  // Core resets that come while the slice sleeps, each at the minimum length, on the reset
  // calendar {0} and a random legal cadence (the last part of the resets run). The root
  // gate opens in the cycle in which rst_n falls, and its edges only reset the datapath:
  // the design's own assertions hold, and the slice then sends a frame and counts it from
  // zero. Most resets fall in the cycle after a slot request, so that the first gated edge
  // meets a live request in read stage 1 behind the slots that stopped with the clock.
  task automatic resets_asleep();
    int after_request = 0;
    max_cycles = cycle + 20000;
    random_cadence = 1;

    for (int round = 0; round < 40; round++) begin
      tb_frame fresh;
      gen.add(make_frame(0, random_range(60, 1600)));
      wait_frames_out();
      expect_sleep();
      wait_cycles(random_range(0, 40));
      if (round % 5 != 4) begin
        while (ready_at[cycle % 64] !== 1'b1)
          @(tick);
        after_request++;
      end
      if (clk_req !== 1'b0)
        fail("bench: the slice woke before the reset");
      apply_reset(32);
      wait_cycles(2);
      fresh = make_frame(0, random_range(60, 300));
      gen.add(fresh);
      wait_frames_out();
      if (fresh.sent_lane != 0)
        fail($sformatf("port 0 frame %0d, the first after a reset, starts in lane %0d", fresh.id, fresh.sent_lane));
      check_counters();
    end
    $display("resets while asleep: %0d, %0d of them in the cycle after a slot request", 40, after_request);
    expect_sleep();
  endtask

  // Every slice register, undecoded offsets, other slices' addresses and access while asleep
  task automatic run_regs();
    bit [31:0] data;
    bit error;
    int undecoded[$] = '{'h004, 'h010, 'h01F, 'h061, 'h07F, 'h0FF, 'h107, 'h200, 'hFFF};
    int eight[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    max_cycles = 8000;

    // reset values
    reg_expect(SLICE_INFO, {29'h0, slice_id}, "SLICE_INFO");
    reg_expect(CAL_LAST, 0, "CAL_LAST");
    reg_expect(CAL_APPLY, 0, "CAL_APPLY");
    for (int n = 0; n < 32; n++) begin
      reg_expect(CAL_ENTRY + n, 0, "CAL_ENTRY");
      reg_expect(CAL_ACTIVE + n, 0, "CAL_ACTIVE");
    end
    reg_expect(CAL_ACTIVE_LAST, 0, "active last index");
    for (int offset = TX_FRAMES; offset <= CTL_DROPPED; offset++)
      reg_expect(offset, 0, "counter");

    // fields and reserved bits
    reg_write(CAL_LAST, 32'hFFFF_FFFF);
    reg_expect(CAL_LAST, 32'h1F, "CAL_LAST after writing all ones");
    for (int n = 0; n < 32; n++)
      reg_write(CAL_ENTRY + n, 32'hFFFF_FFF0 | n);
    for (int n = 0; n < 32; n++)
      reg_expect(CAL_ENTRY + n, n % 16, "CAL_ENTRY after write");
    reg_write(CAL_APPLY, 32'hFFFF_FFFE);
    reg_expect(CAL_APPLY, 0, "CAL_APPLY after writing 0 to bit 0");
    reg_expect(CAL_ACTIVE_LAST, 0, "active last index after a shadow write");

    // read-only registers ignore writes
    reg_write(SLICE_INFO, 32'hFFFF_FFFF);
    reg_expect(SLICE_INFO, {29'h0, slice_id}, "SLICE_INFO after a write");
    reg_write(CAL_ACTIVE + 3, 32'h5);
    reg_expect(CAL_ACTIVE + 3, 0, "CAL_ACTIVE after a write");
    reg_write(CAL_ACTIVE_LAST, 32'h5);
    reg_expect(CAL_ACTIVE_LAST, 0, "active last index after a write");
    for (int offset = TX_FRAMES; offset <= CTL_DROPPED; offset++) begin
      reg_write(offset, 32'h1234);
      reg_expect(offset, 0, "counter after a write");
    end

    // an apply is pending until the slots reach it, and the shadow is frozen meanwhile
    calendar.shadow_last = 7;
    foreach (eight[i])
      calendar.shadow[i] = eight[i];
    reg_write(CAL_LAST, 7);
    foreach (eight[i])
      reg_write(CAL_ENTRY + i, eight[i]);
    cadence_on = 0;
    wait_cycles(16);
    reg_write(CAL_APPLY, 1);
    calendar.apply(ring_sent_cycle);
    reg_expect(CAL_APPLY, 1, "CAL_APPLY while pending");
    reg_write(CAL_LAST, 3);
    reg_write(CAL_ENTRY + 2, 9);
    reg_write(CAL_APPLY, 1);
    reg_expect(CAL_LAST, 7, "CAL_LAST written while an apply is pending");
    reg_expect(CAL_ENTRY + 2, 2, "CAL_ENTRY written while an apply is pending");
    reg_read(SLICE_STATUS, data);
    if (data[31:16] !== 16'h0001)
      fail($sformatf("SLICE_STATUS ports %h while the apply is pending", data[31:16]));
    cadence_on = 1;
    while (calendar.pending)
      @(tick);
    wait_cycles(16);
    reg_expect(CAL_APPLY, 0, "CAL_APPLY after the switch");
    reg_expect(CAL_ACTIVE_LAST, 7, "active last index after the switch");
    foreach (eight[i])
      reg_expect(CAL_ACTIVE + i, eight[i], "CAL_ACTIVE after the switch");
    reg_read(SLICE_STATUS, data);
    if (data[31:16] !== 16'h00FF)
      fail($sformatf("SLICE_STATUS ports %h, expected 00ff", data[31:16]));

    // undecoded offsets
    foreach (undecoded[i]) begin
      reg_access(0, undecoded[i], 0, data, error);
      if (!error)
        fail($sformatf("read of undecoded offset %h answered without an error", undecoded[i]));
      reg_access(1, undecoded[i], 32'hFFFF_FFFF, data, error);
      if (!error)
        fail($sformatf("write of undecoded offset %h answered without an error", undecoded[i]));
    end

    // other targets: passed south, never answered here; responses from the south pass north
    for (int k = 0; k < 6; k++) begin
      bit [15:0] address = k < 4 ? {1'b0, 3'(slice_id + 1 + k), 12'(random32())} : {1'b1, 15'(random32())};
      ring_go_write = k % 2;
      ring_go_addr = address;
      ring_go_data = random32();
      ring_go_block = 0;
      ring_go = 1;
      south_delay = 2 + k;
      south_data = random32();
      south_error = k % 2;
      wait_cycles(30);
    end

    // counters move with traffic and hold their values while the slice sleeps
    repeat (400) begin
      top_up(16'h00FF, 2, 60, 1518);
      @(tick);
    end
    void'(send_control(9, 1));
    drain();
    expect_sleep();
    check_counters();
    reg_write(CAL_LAST, 1);
    reg_write(CAL_ENTRY + 0, 3);
    reg_write(CAL_ENTRY + 1, 4);
    reg_expect(CAL_ENTRY + 1, 4, "CAL_ENTRY written while asleep");
    reg_expect(SLICE_INFO, {29'h0, slice_id}, "SLICE_INFO while asleep");
    reg_read(SLICE_STATUS, data);
    if (data[0] !== 1'b0)
      fail("SLICE_STATUS shows the slice awake while it sleeps");
    if (clk_req !== 1'b0)
      fail("a register access woke the slice");
    calendar.shadow_last = 1;
    calendar.shadow[0] = 3;
    calendar.shadow[1] = 4;
  endtask

  // Sleep after discarded words and dropped control frames
  task automatic run_discard_sleep();
    max_cycles = 8000;

    // Underrun frames of four to six words, whose last byte is in lane 15. Their rest is
    // discarded, the slice sleeps, and the next two frames of the port must both leave.
    for (int words = 4; words <= 6; words++) begin
      tb_frame starved = make_frame(0, 128 * words - random_range(0, 7));
      tb_word parts[$];
      tb_word head[$];
      int waited = 0;
      starved.may_truncate = 1;
      starved.truncate_unit = 128;
      gen.add(starved);
      while (!gen.idle())
        parts.push_back(gen.build(0));
      head.push_back(parts.pop_front());
      head.push_back(parts.pop_front());
      send_words(head);
      wait_cycles(20);
      foreach (parts[i])
        parts[i].started.delete();
      send_words(parts);
      expected_underruns++;
      wait_frames_out();
      expect_sleep();
      wait_cycles(random_range(0, 20));

      gen.add(make_frame(0, 191));
      gen.add(make_frame(0, 62));
      while ((scoreboard.pending_frames() > 0 || !gen.idle() || held != null) && waited < 600) begin
        @(tick);
        waited++;
      end
      if (scoreboard.ports[0].expect_data.size() > 0) begin
        fail($sformatf("%0d of the two frames sent after the %0d-word underrun frame never left (first id %0d)",
                       scoreboard.ports[0].expect_data.size(), words, scoreboard.ports[0].expect_data[0].id));
        scoreboard.ports[0].expect_data.delete();
      end
      drain();
    end

    // A control frame for a port outside the calendar wakes the slice and is dropped. Once
    // the slice sleeps, a frame, a control frame, a word taken back or a second dropped
    // control frame wakes it again, 1 to 12 cycles later.
    for (int round = 0; round < 48; round++) begin
      expect_sleep();
      wait_cycles(random_range(1, 12));
      void'(send_control(5, 1));
      wait_control_sent();
      expect_sleep();
      wait_cycles(1 + round / 4);
      case (round % 4)
        0: gen.add(make_frame(0, random_range(60, 300)));
        1: void'(send_control(0));
        2: begin
          tb_frame frame = make_frame(0, 40);
          tb_word word = new_word(0);
          tb_word words[$];
          put_lanes(word, 0, 4, frame, 0);
          word.started.push_back(frame);
          word.take_back = 1;
          words.push_back(word);
          send_words(words);
        end
        default: void'(send_control(9, 1));
      endcase
      wait_control_sent();
      drain();
    end
    expect_sleep();
    check_counters();
  endtask

  // Shadow writes and an apply as set_calendar makes them, with `word` presented `offset`
  // cycles after the cycle in which the CAL_APPLY request enters the slice
  task automatic apply_with_word(int entries[$], tb_word word, int offset);
    bit [15:0] removing;
    int waited = 0;
    reg_write(CAL_LAST, entries.size() - 1);
    calendar.shadow_last = entries.size() - 1;
    foreach (entries[i]) begin
      reg_write(CAL_ENTRY + i, entries[i]);
      calendar.shadow[i] = entries[i];
    end
    removing = calendar.active_ports() & ~calendar.members(calendar.shadow, calendar.shadow_last);
    for (int p = 0; p < 16; p++)
      if (removing[p]) begin
        gen.flush(p);
        gen.blocked[p] = 1;
        scoreboard.ports[p].removing = 1;
      end

    ring_go_write = 1;
    ring_go_addr = slice_addr(CAL_APPLY);
    ring_go_data = 1;
    ring_go_block = 0;
    ring_go = 1;
    while (ring_go)
      @(tick);
    calendar.apply(ring_sent_cycle);
    while (cycle < ring_sent_cycle + offset - 1)
      @(tick);
    manual_words.push_back(word);
    while ((!ring_answered || manual_words.size() > 0 || held != null) && waited < 64) begin
      @(tick);
      waited++;
    end
    if (!ring_answered || ring_answer_error)
      fail("write of CAL_APPLY not answered, or answered with an error");
    ring_answered = 0;
    if (word.started[0].present_cycle != ring_sent_cycle + offset)
      fail($sformatf("bench: the word was presented in cycle %0d, %0d cycles after the CAL_APPLY write",
                     word.started[0].present_cycle, word.started[0].present_cycle - ring_sent_cycle));
  endtask

  // A port removed while the slice sleeps, with a word for port 0 presented in each cycle
  // from 3 to 14 after the CAL_APPLY write, once as a frame and once taken back
  task automatic run_close_wake();
    int two[$] = '{0, 1};
    int one[$] = '{0};
    bit [31:0] data;
    // Once the frame has left and the new calendar has answered its first slot, the datapath
    // is empty: the frame's word was released within 4 cycles of its slot request, 11 cycles
    // before the answer, and no apply is pending. We allow two passes of the read pipeline
    // and a release, and the awake register's own cycle.
    int sleep_bound = 2 * (11 + 4 + 1);
    max_cycles = 12000;
    for (int round = 0; round < 24; round++) begin
      int offset = 3 + round / 2;
      tb_frame frame = make_frame(0, 40);
      tb_word word = new_word(0);
      string what = "a frame";
      int waited = 0;
      put_lanes(word, 0, 4, frame, 0);
      word.started.push_back(frame);
      word.take_back = round % 2;
      if (word.take_back)
        what = "a word taken back";
      what = $sformatf("%s %0d cycles after CAL_APPLY", what, offset);
      set_calendar(two);
      expect_sleep();
      wait_cycles(random_range(0, 7));
      apply_with_word(one, word, offset);

      while ((calendar.pending || scoreboard.pending_frames() > 0) && waited < 2000) begin
        @(tick);
        waited++;
      end
      if (calendar.pending)
        fail($sformatf("%s: the calendar apply did not take effect", what));
      gen.blocked = 0;
      waited = 0;
      while (clk_req !== 1'b0 && waited < sleep_bound) begin
        @(tick);
        waited++;
      end
      if (clk_req !== 1'b0)
        fail($sformatf("%s: clk_req still high %0d cycles after the slice was empty", what, sleep_bound));
      reg_read(SLICE_STATUS, data);
      if (data[0] !== 1'b0)
        fail($sformatf("%s: SLICE_STATUS[0] reads 1 after the slice was empty", what));
      reg_expect(CAL_APPLY, 0, "CAL_APPLY after the switch");
    end
    check_counters();
  endtask

  // Ports removed and added again while the slice sleeps. A port that rejoins starts with no
  // frame open, and its first frame starts in lane 0.
  task automatic run_remove_asleep();
    int two[$] = '{0, 1};
    int one[$] = '{0};
    int sparse[$] = '{0, 0, 0, 0, 0, 0, 0, 1};
    int lengths[4] = '{100, 150, 200, 250};
    tb_frame starved;
    tb_frame frames[4];
    tb_word parts[$];
    tb_word head[$];
    int waited = 0;
    max_cycles = 10000;

    // A frame that ends in lane 15 leaves its port's next start in lane 1 or 2 of the port's
    // next slot. Port 1 takes one slot in eight, so that the slice is asleep before that slot
    // comes, and the start is still pending when the port leaves and rejoins.
    for (int round = 0; round < 6; round++) begin
      tb_frame joined = make_frame(1, 113 + round % 3);
      tb_frame rejoined = make_frame(1, 200);
      set_calendar(sparse);
      wait_cycles(random_range(0, 7));
      gen.add(joined);
      wait_frames_out();
      expect_sleep();
      set_calendar(one);
      set_calendar(sparse);
      gen.add(rejoined);
      wait_frames_out();
      if (joined.sent_lane != 0)
        fail($sformatf("port 1 frame %0d, the first after it joined, starts in lane %0d", joined.id, joined.sent_lane));
      if (rejoined.sent_lane != 0)
        fail($sformatf("port 1 frame %0d, the first after it rejoined, starts in lane %0d", rejoined.id,
                       rejoined.sent_lane));
      set_calendar(one);
    end

    // A frame runs dry and its rest never comes. The slice sleeps with the rest owed, and
    // the port leaves and rejoins.
    set_calendar(two);
    starved = make_frame(1, 640);
    starved.may_truncate = 1;
    starved.truncate_unit = 128;
    gen.add(starved);
    while (!gen.idle())
      parts.push_back(gen.build(1));
    head.push_back(parts.pop_front());
    head.push_back(parts.pop_front());
    send_words(head);
    expected_underruns++;
    wait_frames_out();
    while (clk_req !== 1'b0 && waited < 300) begin
      @(tick);
      waited++;
    end
    if (clk_req !== 1'b0)
      $display("note: the slice stayed awake with the rest of an underrun frame owed");
    set_calendar(one);
    set_calendar(two);
    foreach (lengths[k]) begin
      frames[k] = make_frame(1, lengths[k]);
      gen.add(frames[k]);
      while (gen.has_work(1) || held != null)
        @(tick);
    end
    wait_frames_out(1000);
    if (frames[0].sent_lane > 0)
      fail($sformatf("port 1 frame %0d, the first after it rejoined, starts in lane %0d", frames[0].id,
                     frames[0].sent_lane));
    expect_sleep();
    check_counters();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    slice_id = 3'(random32() % 8);
    check_crc();
    calendar.reset();
    reset_request = 1;
    wait_cycles(40);
    reset_request = 0;
    wait_cycles(4);
    case (test_name)
      "workload": run_workload();
      "packed": run_packed();
      "jumbo": run_jumbo();
      "latency": run_latency();
      "errors": run_errors();
      "control": run_control();
      "sleep": run_sleep();
      "resets": run_resets();
      "regs": run_regs();
      "discard_sleep": run_discard_sleep();
      "close_wake": run_close_wake();
      "remove_asleep": run_remove_asleep();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
