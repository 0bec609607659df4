// Self-checking testbench of mactx_top
module mactx_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mactx_tb_pkg::*;

  localparam int SLICES = 8;

  // Slice register offsets
  localparam int SLICE_INFO = 'h000;
  localparam int CAL_LAST = 'h001;
  localparam int CAL_APPLY = 'h002;
  localparam int SLICE_STATUS = 'h003;
  localparam int CAL_ENTRY = 'h020;
  localparam int CAL_ACTIVE = 'h040;
  localparam int TX_FRAMES = 'h100;
  localparam int TX_ERRORS = 'h101;
  localparam int FORMAT_ERRORS = 'h102;
  localparam int UNDERRUNS = 'h103;
  localparam int WORDS_DROPPED = 'h104;
  localparam int CTL_FRAMES = 'h105;
  localparam int CTL_DROPPED = 'h106;

  // Top register addresses
  localparam int TOP_INFO = 'h8000;
  localparam int PFC_MODE = 'h8001;
  localparam int PFC_QUANTA = 'h8002;
  localparam int PFC_REFRESH = 'h8003;
  localparam int MAC_SA_HI = 'h8004;
  localparam int MAC_SA_LO = 'h8005;
  localparam int PFC_SENT = 'h8006;
  localparam int TS_INCR = 'h8010;
  localparam int TS_COMP = 'h8011;
  localparam int TS_LANE = 'h8012;
  localparam int TS_STATUS = 'h8013;
  localparam int TS_HEAD0 = 'h8014;
  localparam int TS_HEAD1 = 'h8015;
  localparam int TS_HEAD2 = 'h8016;

  // Clocks
  real period_ns = 0.7407;
  real tod_period_ns = 3.2;
  logic clk = 0;
  logic tod_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk = ~clk;
  end

  initial begin
    #(0.77);
    forever #(tod_period_ns / 2) tod_clk = ~tod_clk;
  end

  // DUT
  logic rst_n = 0;
  logic tod_rst_n = 0;
  logic [63:0] tod_time = 0;
  logic [7:0] egr_valid = 0;
  logic [7:0] egr_ready;
  logic [8191:0] egr_data = 0;
  logic [127:0] egr_sop = 0;
  logic [127:0] egr_eop = 0;
  logic [383:0] egr_bytes = 0;
  logic [127:0] egr_tsreq = 0;
  logic [31:0] egr_port = 0;
  logic [127:0] egr_space;
  logic egr_pfc_valid = 0;
  logic egr_pfc_ready;
  logic [6:0] egr_pfc_port = 0;
  logic [7:0] egr_pfc_class = 0;
  logic [7:0] egr_pfc_xoff = 0;
  logic [7:0] pcs_ready = 0;
  logic [7:0] pcs_valid;
  logic [31:0] pcs_port;
  logic [8191:0] pcs_data;
  logic [1023:0] pcs_ctrl;
  logic cfg_in_valid = 0;
  logic cfg_in_ready;
  logic [31:0] cfg_in_data = 0;
  logic cfg_in_last = 0;
  logic cfg_out_valid;
  logic cfg_out_ready = 1;
  logic [31:0] cfg_out_data;
  logic cfg_out_last;
  logic scan_en = 0;
  logic [135:0] scan_in = 0;
  logic [135:0] scan_out;

  mactx_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .tod_clk(tod_clk),
    .tod_rst_n(tod_rst_n),
    .tod_time(tod_time),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
    .egr_sop(egr_sop),
    .egr_eop(egr_eop),
    .egr_bytes(egr_bytes),
    .egr_tsreq(egr_tsreq),
    .egr_port(egr_port),
    .egr_space(egr_space),
    .egr_pfc_valid(egr_pfc_valid),
    .egr_pfc_ready(egr_pfc_ready),
    .egr_pfc_port(egr_pfc_port),
    .egr_pfc_class(egr_pfc_class),
    .egr_pfc_xoff(egr_pfc_xoff),
    .pcs_ready(pcs_ready),
    .pcs_valid(pcs_valid),
    .pcs_port(pcs_port),
    .pcs_data(pcs_data),
    .pcs_ctrl(pcs_ctrl),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_in_last(cfg_in_last),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_last(cfg_out_last),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  egress_gen gen[SLICES];
  pcs_checker scoreboard[SLICES];
  calendar_model calendar[SLICES];
  pfc_model pfc = new;
  tb_word held[SLICES];
  tb_word manual_words[SLICES][$];
  event tick;
  longint cycle;
  longint max_cycles = 8000;
  string test_name = "workload";
  int unsigned seed = 1;
  bit reset_request = 1;
  bit tod_reset_request = 1;
  bit reset_low_at[64];
  bit ready_at[SLICES][64];
  longint reset_start = -100;
  longint reset_end = -100;
  longint tod_reset_end_ns = -1000;
  real tod_release_ns = -1000.0;
  bit outputs_known;
  int expected_format_errors[SLICES];
  int expected_underruns[SLICES];
  int expected_words_dropped[SLICES];
  int accepted_words[SLICES];

  // PFC_QUANTA writes, each with the cycles between which it took effect
  bit quanta_watch;
  bit [15:0] quanta_value[$];
  longint quanta_from[$];
  longint quanta_until[$];
  int quanta_frames;

  // PCS cadence per slice
  int cadence_add = 125;
  int cadence_modulus = 216;
  int cadence_phase[SLICES];
  bit [7:0] cadence_on = 8'hFF;

  // Configuration stream
  bit [31:0] cfg_send_data[$];
  bit cfg_send_last[$];
  bit [31:0] cfg_got_data[$];
  bit cfg_got_last[$];
  bit cfg_busy;
  int cfg_ready_percent = 100;
  bit cfg_out_held;
  bit [32:0] cfg_out_before;
  int cfg_tag;

  // Pause requests
  int pfc_port_queue[$];
  bit [7:0] pfc_class_queue[$];
  bit [7:0] pfc_xoff_queue[$];

  // Time of day: samples taken by tod_clk, so that stamps can be matched to a snapshot
  longint unsigned tod_value[$];
  real tod_sample_ns[$];
  int tod_step;

  // Timestamp settings that the bench mirrors
  longint unsigned ts_incr = 48545;
  longint unsigned ts_comp = 291271;
  longint unsigned ts_lane_step = 5243;

  // Figures
  real line_rate_min = 1000.0;
  bit line_rate_printed;
  int latency_max = -1;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      gen[s] = new;
      scoreboard[s] = new($sformatf("slice %0d", s));
      scoreboard[s].slice_number = s;
      scoreboard[s].check_events = 0;
      scoreboard[s].pfc = pfc;
      calendar[s] = new;
      cadence_phase[s] = 27 * s;
    end
  end

  // Time of day
  always @(posedge tod_clk) begin
    tod_value.push_back(tod_time);
    tod_sample_ns.push_back($realtime);
    if (tod_value.size() > 400) begin
      void'(tod_value.pop_front());
      void'(tod_sample_ns.pop_front());
    end
  end

  always @(negedge tod_clk) begin
    if (!tod_rst_n && !tod_reset_request)
      tod_release_ns = $realtime;
    tod_rst_n = !tod_reset_request;
    tod_step = (tod_step + 1) % 5;
    tod_time = tod_time + (tod_step == 0 ? 64'd209716 : 64'd209715);
  end

  function automatic void models_reset_egress();
    for (int s = 0; s < SLICES; s++) begin
      gen[s].reset();
      held[s] = null;
      manual_words[s].delete();
    end
    pfc.reset();
    pfc_port_queue.delete();
    pfc_class_queue.delete();
    pfc_xoff_queue.delete();
    cfg_send_data.delete();
    cfg_send_last.delete();
    cfg_got_data.delete();
    cfg_got_last.delete();
    cfg_busy = 0;
    ts_incr = 48545;
    ts_comp = 291271;
    ts_lane_step = 5243;
  endfunction

  function automatic void models_reset_slices();
    for (int s = 0; s < SLICES; s++) begin
      scoreboard[s].reset();
      scoreboard[s].ts_cycle.delete();
      scoreboard[s].ts_port.delete();
      scoreboard[s].ts_lane.delete();
      calendar[s].reset();
      expected_format_errors[s] = 0;
      expected_underruns[s] = 0;
      expected_words_dropped[s] = 0;
    end
  endfunction

  // Whether the slices' logic was in reset at edge e: 0 surely not, 1 perhaps,
  // 2 surely. The reset reaches the slice pins six cycles after rst_n, and a
  // slice may register it once or twice more.
  function automatic int slice_reset_at(longint e);
    int low = 0;
    for (longint k = e - 9; k <= e - 5; k++)
      if (k < 1 || reset_low_at[k % 64])
        low++;
    return low == 0 ? 0 : (low == 5 ? 2 : 1);
  endfunction

  // Monitor
  always @(posedge clk) begin
    longint request;
    int answer;
    bit made;
    int port;
    int want;

    cycle++;
    now_cycle = cycle;
    reset_low_at[cycle % 64] = !rst_n;
    for (int s = 0; s < SLICES; s++)
      ready_at[s][cycle % 64] = pcs_ready[s];
    if (!rst_n && !reset_low_at[(cycle - 1) % 64]) begin
      reset_start = cycle;
      models_reset_egress();
    end
    if (!rst_n)
      reset_end = cycle;
    if (cycle == reset_start + 10)
      models_reset_slices();
    if (rst_n && cycle > reset_end + 10)
      outputs_known = 1;

    // ports held shut in reset
    if (cycle > 11 && slice_reset_at(cycle - 1) == 2 && reset_low_at[(cycle - 1) % 64]) begin
      if (egr_ready !== 8'h0 || egr_space !== 128'h0 || egr_pfc_ready !== 1'b0 || cfg_in_ready !== 1'b0)
        fail($sformatf("in reset: egr_ready %h egr_space %h egr_pfc_ready %b cfg_in_ready %b", egr_ready,
                       egr_space, egr_pfc_ready, cfg_in_ready));
    end
    if (outputs_known && $isunknown({egr_ready, egr_space, pcs_valid, egr_pfc_ready, cfg_in_ready, cfg_out_valid}))
      fail("a control output is unknown");

    // slot answers
    request = cycle - 11;
    answer = 0;
    if (request >= 1) begin
      answer = 2;
      for (longint e = request; e <= request + 10; e++) begin
        if (slice_reset_at(e) == 2)
          answer = 0;
        else if (slice_reset_at(e) == 1 && answer == 2)
          answer = 1;
      end
    end
    // nothing is judged before the power-up reset has gone through the synchronizer
    if (cycle < 12)
      answer = 1;
    for (int s = 0; s < SLICES; s++) begin
      made = request >= 1 && ready_at[s][request % 64];
      if (answer != 1 && pcs_valid[s] !== (made && answer == 2))
        fail($sformatf("slice %0d pcs_valid %b, expected %b (slot request in cycle %0d %s)", s, pcs_valid[s],
                       made && answer == 2, request, made ? "made" : "not made"));
      if (pcs_valid[s] === 1'b1 && answer == 2) begin
        port = pcs_port[4 * s +: 4];
        want = calendar[s].expected_port();
        if (!calendar[s].take(port, request))
          fail($sformatf("slice %0d pcs_port %0d, expected %0d from the calendar", s, port, want));
        if (calendar[s].switched_now)
          gen[s].set_shares(calendar[s].active, calendar[s].active_last);
        if (calendar[s].switched_now)
          for (int p = 0; p < 16; p++) begin
            if (calendar[s].removed[p])
              scoreboard[s].port_removed(p);
            if (calendar[s].added[p])
              scoreboard[s].port_added(p);
          end
        if (quanta_watch)
          check_quanta(s, port, pcs_data[1024 * s +: 1024], pcs_ctrl[128 * s +: 128]);
        scoreboard[s].word(cycle, port, pcs_data[1024 * s +: 1024], pcs_ctrl[128 * s +: 128]);
      end
    end

    // egress transfers
    for (int s = 0; s < SLICES; s++)
      if (egr_valid[s] && egr_ready[s] === 1'b1 && held[s] != null) begin
        accepted_words[s]++;
        if (!held[s].expect_drop) begin
          foreach (held[s].started[i])
            scoreboard[s].expect_frame(held[s].started[i]);
          foreach (held[s].readied[i])
            held[s].readied[i].ready_cycle = cycle + 2;
        end
        held[s] = null;
      end

    // pause requests
    if (egr_pfc_valid && egr_pfc_ready === 1'b1) begin
      pfc.request(egr_pfc_port, egr_pfc_class, egr_pfc_xoff);
      void'(pfc_port_queue.pop_front());
      void'(pfc_class_queue.pop_front());
      void'(pfc_xoff_queue.pop_front());
    end
    if (outputs_known && cycle > reset_end + 8 && egr_pfc_ready !== 1'b1)
      fail("egr_pfc_ready low out of reset");

    // configuration stream
    if (cfg_busy && cfg_in_ready === 1'b1)
      fail("cfg_in_ready high while a request waits for its response");
    // Before the first reset reaches the decoder, its output holds its power-up state
    if (outputs_known && cfg_out_held && {cfg_out_valid, cfg_out_last, cfg_out_data} !== {1'b1, cfg_out_before})
      fail("a response word changed before cfg_out_ready took it");
    cfg_out_held = cfg_out_valid === 1'b1 && !cfg_out_ready;
    cfg_out_before = {cfg_out_last, cfg_out_data};
    if (cfg_in_valid && cfg_in_ready === 1'b1) begin
      if (cfg_in_last)
        cfg_busy = 1;
      void'(cfg_send_data.pop_front());
      void'(cfg_send_last.pop_front());
    end
    if (outputs_known && cfg_out_valid === 1'b1 && cfg_out_ready) begin
      cfg_got_data.push_back(cfg_out_data);
      cfg_got_last.push_back(cfg_out_last);
      if (cfg_out_last)
        cfg_busy = 0;
    end

    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
      finish_run();
    end
    ->tick;
  end

  // Driver
  always @(negedge clk) begin
    int port;

    rst_n = !reset_request;

    for (int s = 0; s < SLICES; s++) begin
      pcs_ready[s] = 0;
      cadence_phase[s] += cadence_add;
      if (cadence_phase[s] >= cadence_modulus) begin
        cadence_phase[s] -= cadence_modulus;
        pcs_ready[s] = cadence_on[s];
      end

      if (reset_request) begin
        held[s] = null;
      end else if (held[s] == null) begin
        if (manual_words[s].size() > 0) begin
          if (manual_words[s][0].ignore_space || egr_space[16 * s + manual_words[s][0].port] === 1'b1)
            held[s] = manual_words[s].pop_front();
        end else begin
          port = gen[s].pick(egr_space[16 * s +: 16]);
          if (port >= 0)
            held[s] = gen[s].build(port);
        end
        if (held[s] != null)
          foreach (held[s].started[i])
            if (held[s].started[i].present_cycle < 0)
              held[s].started[i].present_cycle = cycle + 1;
      end
      egr_valid[s] = held[s] != null;
      if (held[s] != null) begin
        egr_data[1024 * s +: 1024] = held[s].data;
        egr_sop[16 * s +: 16] = held[s].sop;
        egr_eop[16 * s +: 16] = held[s].eop;
        egr_bytes[48 * s +: 48] = held[s].bytes;
        egr_tsreq[16 * s +: 16] = held[s].tsreq;
        egr_port[4 * s +: 4] = 4'(held[s].port);
      end
    end

    egr_pfc_valid = !reset_request && pfc_port_queue.size() > 0;
    if (egr_pfc_valid) begin
      egr_pfc_port = 7'(pfc_port_queue[0]);
      egr_pfc_class = pfc_class_queue[0];
      egr_pfc_xoff = pfc_xoff_queue[0];
    end

    cfg_in_valid = !reset_request && cfg_send_data.size() > 0;
    if (cfg_in_valid) begin
      cfg_in_data = cfg_send_data[0];
      cfg_in_last = cfg_send_last[0];
    end
    cfg_out_ready = random_range(1, 100) <= cfg_ready_percent;
  end

  task automatic wait_cycles(int count);
    repeat (count)
      @(tick);
  endtask

  // One configuration packet and its response
  task automatic cfg_packet(bit [31:0] words[$], output bit [31:0] response[$], input int limit = 400);
    int waited = 0;
    foreach (words[i]) begin
      cfg_send_data.push_back(words[i]);
      cfg_send_last.push_back(i == words.size() - 1);
    end
    response.delete();
    while (waited < limit) begin
      @(tick);
      waited++;
      while (cfg_got_data.size() > 0) begin
        response.push_back(cfg_got_data.pop_front());
        if (cfg_got_last.pop_front())
          return;
      end
    end
    fail($sformatf("no configuration response to header %h within %0d cycles", words[0], limit));
  endtask

  function automatic bit [31:0] header(int op, int address);
    cfg_tag = (cfg_tag + 37) % 256;
    return {4'(op), 4'h0, 8'(cfg_tag), 16'(address)};
  endfunction

  task automatic cfg_access(bit write, int address, bit [31:0] value, output bit [31:0] data,
                            output int status);
    bit [31:0] words[$];
    bit [31:0] response[$];
    bit [31:0] request = header(write ? 2 : 1, address);
    words.push_back(request);
    if (write)
      words.push_back(value);
    cfg_packet(words, response);
    status = -1;
    data = 0;
    if (response.size() == 0)
      return;
    status = response[0][31:28];
    if (response[0][27:0] !== request[27:0])
      fail($sformatf("response header %h does not repeat the tag and address of %h", response[0], request));
    if (response.size() != ((status == 0 && !write) ? 2 : 1))
      fail($sformatf("response to %h has %0d words with status %0d", request, response.size(), status));
    if (response.size() > 1)
      data = response[1];
  endtask

  task automatic reg_write(int address, bit [31:0] value);
    bit [31:0] data;
    int status;
    cfg_access(1, address, value, data, status);
    if (status != 0)
      fail($sformatf("write of %h answered with status %0d", address, status));
  endtask

  task automatic reg_read(int address, output bit [31:0] data);
    int status;
    cfg_access(0, address, 0, data, status);
    if (status != 0)
      fail($sformatf("read of %h answered with status %0d", address, status));
  endtask

  task automatic reg_expect(int address, bit [31:0] value, string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s (%h) reads %0d (%h), expected %0d", what, address, data, data, value));
  endtask

  function automatic int slice_reg(int s, int offset);
    return (s << 12) | offset;
  endfunction

  // Calendar of one slice, set before traffic
  task automatic set_calendar(int s, int entries[$]);
    int waited = 0;
    reg_write(slice_reg(s, CAL_LAST), entries.size() - 1);
    calendar[s].shadow_last = entries.size() - 1;
    foreach (entries[i]) begin
      reg_write(slice_reg(s, CAL_ENTRY + i), entries[i]);
      calendar[s].shadow[i] = entries[i];
    end
    reg_write(slice_reg(s, CAL_APPLY), 1);
    calendar[s].apply(cycle - 40);
    while (calendar[s].pending && waited < 1000) begin
      @(tick);
      waited++;
    end
    if (calendar[s].pending)
      fail($sformatf("slice %0d: the calendar apply did not take effect", s));
  endtask

  // Shadow calendars of several slices, applied together
  task automatic write_shadow(int s, int entries[$]);
    reg_write(slice_reg(s, CAL_LAST), entries.size() - 1);
    calendar[s].shadow_last = entries.size() - 1;
    foreach (entries[i]) begin
      reg_write(slice_reg(s, CAL_ENTRY + i), entries[i]);
      calendar[s].shadow[i] = entries[i];
    end
  endtask

  task automatic apply_shadows(bit [SLICES-1:0] slices);
    int waited = 0;
    bit pending = 1;
    for (int s = 0; s < SLICES; s++)
      if (slices[s]) begin
        reg_write(slice_reg(s, CAL_APPLY), 1);
        calendar[s].apply(cycle - 40);
        gen[s].blocked = ~calendar[s].members(calendar[s].shadow, calendar[s].shadow_last);
      end
    while (pending && waited < 2000) begin
      @(tick);
      waited++;
      pending = 0;
      for (int s = 0; s < SLICES; s++)
        pending |= slices[s] && calendar[s].pending;
    end
    for (int s = 0; s < SLICES; s++)
      if (slices[s]) begin
        gen[s].blocked = 0;
        if (calendar[s].pending)
          fail($sformatf("slice %0d: the calendar apply did not take effect", s));
      end
  endtask

  // Hand-made egress words
  function automatic tb_word new_word(int port);
    tb_word word = new;
    word.port = port;
    return word;
  endfunction

  // Bytes of `frame` from `offset` on in `lane`, with the start and end tags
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

  task automatic wait_words_taken();
    bit busy = 1;
    while (busy) begin
      @(tick);
      busy = 0;
      for (int s = 0; s < SLICES; s++)
        busy |= manual_words[s].size() > 0 || held[s] != null;
    end
  endtask

  task automatic top_up(int s, bit [15:0] ports, int depth, int shortest, int longest, int ts_one_in = 0);
    // The draws are made one by one, since simulators order the arguments of a call differently.
    for (int p = 0; p < 16; p++)
      if (ports[p])
        while (gen[s].queue[p].size() < depth) begin
          int length = random_range(shortest, longest);
          bit tsreq = 0;
          if (ts_one_in > 0)
            tsreq = random_range(1, ts_one_in) == 1;
          gen[s].add(make_frame(p, length, tsreq));
        end
  endtask

  function automatic bit traffic_idle();
    for (int s = 0; s < SLICES; s++)
      if (!gen[s].idle() || held[s] != null || manual_words[s].size() > 0 || scoreboard[s].pending_frames() > 0)
        return 0;
    return 1;
  endfunction

  task automatic drain(int limit = 3000);
    int waited = 0;
    while (!traffic_idle() && waited < limit) begin
      @(tick);
      waited++;
    end
    if (waited >= limit)
      for (int s = 0; s < SLICES; s++)
        if (scoreboard[s].pending_frames() > 0)
          fail($sformatf("slice %0d: %0d frames not sent", s, scoreboard[s].pending_frames()));
  endtask

  task automatic pfc_request(int port, bit [7:0] classes, bit [7:0] xoff);
    pfc_port_queue.push_back(port);
    pfc_class_queue.push_back(classes);
    pfc_xoff_queue.push_back(xoff);
  endtask

  task automatic check_slice_counters(int s, bit [31:0] ctl_dropped = 0);
    reg_expect(slice_reg(s, TX_FRAMES), 32'(scoreboard[s].tx_frames), $sformatf("slice %0d TX_FRAMES", s));
    reg_expect(slice_reg(s, TX_ERRORS), 32'(scoreboard[s].tx_errors), $sformatf("slice %0d TX_ERRORS", s));
    reg_expect(slice_reg(s, FORMAT_ERRORS), 32'(expected_format_errors[s]), $sformatf("slice %0d FORMAT_ERRORS", s));
    reg_expect(slice_reg(s, UNDERRUNS), 32'(expected_underruns[s]), $sformatf("slice %0d UNDERRUNS", s));
    reg_expect(slice_reg(s, WORDS_DROPPED), 32'(expected_words_dropped[s]), $sformatf("slice %0d WORDS_DROPPED", s));
    reg_expect(slice_reg(s, CTL_FRAMES), 32'(scoreboard[s].ctl_frames), $sformatf("slice %0d CTL_FRAMES", s));
    reg_expect(slice_reg(s, CTL_DROPPED), ctl_dropped, $sformatf("slice %0d CTL_DROPPED", s));
  endtask

  task automatic apply_reset(int length);
    reset_request = 1;
    wait_cycles(length);
    reset_request = 0;
  endtask

  // Timestamps
  // A stamp is right when some recent snapshot, plus the transfer time and
  // whole cycles of TS_INCR, gives it, and that snapshot was taken before
  // the cycle in which it took effect.
  function automatic bit stamp_matches(longint unsigned stamp, real event_ns, int lane, real fresh_after_ns,
                                       output real taken_ns);
    longint unsigned base = stamp - ts_lane_step * lane - ts_comp;
    taken_ns = 0;
    for (int k = tod_value.size() - 1; k >= 0; k--) begin
      longint unsigned diff = base - tod_value[k];
      longint unsigned steps;
      if (tod_sample_ns[k] > event_ns)
        continue;
      if (tod_sample_ns[k] < event_ns - 400.0)
        break;
      if (diff >= 64'h8000_0000_0000_0000 || diff % ts_incr != 0)
        continue;
      steps = diff / ts_incr;
      if (steps > 200 || event_ns - real'(steps) * period_ns < tod_sample_ns[k] + period_ns)
        continue;
      if (tod_sample_ns[k] < fresh_after_ns)
        continue;
      taken_ns = tod_sample_ns[k];
      return 1;
    end
    return 0;
  endfunction

  typedef struct {
    longint cycle;
    real time_ns;
    int slice;
    int port;
    int lane;
  } ts_event_t;

  ts_event_t events[$];
  int records_valid;
  int records_invalid;

  // Gathers the starts with a timestamp request that the scoreboards saw, in FIFO order
  function automatic void collect_events();
    ts_event_t found[$];
    for (int s = 0; s < SLICES; s++)
      while (scoreboard[s].ts_cycle.size() > 0) begin
        ts_event_t item;
        item.cycle = scoreboard[s].ts_cycle.pop_front();
        item.port = scoreboard[s].ts_port.pop_front();
        item.lane = scoreboard[s].ts_lane.pop_front();
        item.slice = s;
        item.time_ns = $realtime - real'(cycle - item.cycle) * period_ns;
        found.push_back(item);
      end
    found.sort() with (item.cycle * 1024 + item.slice * 16 + item.lane);
    foreach (found[i])
      events.push_back(found[i]);
  endfunction

  // Reads every record and checks it against the events; returns the number read
  task automatic read_records(int expect_lost, real fresh_after_ns, output int count);
    bit [31:0] head0;
    bit [31:0] head1;
    bit [31:0] head2;
    bit [31:0] status;

    // records reach the FIFO some cycles after their words leave
    wait_cycles(30);
    collect_events();
    count = 0;
    reg_read(TS_STATUS, status);
    if (status[31:16] != expect_lost)
      fail($sformatf("TS_STATUS shows %0d records lost, expected %0d", status[31:16], expect_lost));
    if (status[4:0] != (events.size() > 16 ? 16 : events.size()))
      fail($sformatf("TS_STATUS shows %0d records, expected %0d", status[4:0], events.size() > 16 ? 16 : events.size()));
    forever begin
      ts_event_t item;
      longint unsigned stamp;
      real taken_ns;
      reg_read(TS_HEAD0, head0);
      if (!head0[31])
        break;
      reg_read(TS_HEAD1, head1);
      reg_read(TS_HEAD2, head2);
      stamp = {head1, head2};
      count++;
      if (events.size() == 0) begin
        fail($sformatf("timestamp record of slice %0d port %0d with no event", head0[6:4], head0[3:0]));
        continue;
      end
      item = events.pop_front();
      if (head0[30])
        records_valid++;
      else
        records_invalid++;
      if (head0[6:4] != item.slice || head0[3:0] != item.port)
        fail($sformatf("record %0d is of slice %0d port %0d, expected slice %0d port %0d (event in cycle %0d)",
                       count, head0[6:4], head0[3:0], item.slice, item.port, item.cycle));
      else if (head0[30] && !stamp_matches(stamp, item.time_ns, item.lane, fresh_after_ns, taken_ns)) begin
        if (stamp_matches(stamp, item.time_ns, item.lane, 0.0, taken_ns))
          fail($sformatf("record %0d (slice %0d port %0d, cycle %0d) is marked valid but comes from a snapshot taken %0.1f ns before the first that can be fresh",
                         count, item.slice, item.port, item.cycle, fresh_after_ns - taken_ns));
        else
          fail($sformatf("record %0d (slice %0d port %0d lane %0d, cycle %0d): stamp %h fits no snapshot",
                         count, item.slice, item.port, item.lane, item.cycle, stamp));
      end
      else if (!head0[30] && item.time_ns > fresh_after_ns + 150.0)
        fail($sformatf("record %0d stamped %0.1f ns after the last reset still has time-valid 0", count,
                       item.time_ns - fresh_after_ns));
      if (count > 20)
        break;
    end
    if (events.size() > expect_lost)
      fail($sformatf("%0d timestamp events without a record", events.size() - expect_lost));
    events.delete();
  endtask

  function automatic void finish_run();
    for (int s = 0; s < SLICES; s++)
      scoreboard[s].final_check();
    if (line_rate_printed)
      $display("FIGURE line_rate_pct %0.3f", line_rate_min);
    if (latency_max >= 0)
      $display("FIGURE latency_cycles %0d", latency_max);
    $display("cycles %0d, timestamp records %0d valid and %0d not, errors %0d", cycle, records_valid,
             records_invalid, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Runs

  // Traffic through all eight slices at different mixes, an idle stretch, and latency from sleep
  task automatic run_workload();
    int two[$] = '{0, 1};
    int eight[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    int sixteen[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    int mixed[$] = '{0, 4, 0, 5, 0, 4, 0, 6};
    bit [15:0] busy[SLICES];
    longint waste_start[SLICES];
    longint slots_start[SLICES];
    bit [31:0] data;
    max_cycles = 7000;
    set_calendar(1, two);
    set_calendar(2, eight);
    set_calendar(3, sixteen);
    set_calendar(4, mixed);
    set_calendar(6, two);
    foreach (busy[s])
      busy[s] = calendar[s].active_ports();

    repeat (200) begin
      for (int s = 0; s < SLICES; s++)
        top_up(s, busy[s], 2, 60, 1518, 16);
      @(tick);
    end
    for (int s = 0; s < SLICES; s++) begin
      waste_start[s] = scoreboard[s].waste_now();
      slots_start[s] = scoreboard[s].slots;
    end
    repeat (1500) begin
      for (int s = 0; s < SLICES; s++)
        top_up(s, busy[s], 2, 60, 1518, 16);
      @(tick);
    end
    for (int s = 0; s < SLICES; s++) begin
      real percent = 100.0 * (1.0 - real'(scoreboard[s].waste_now() - waste_start[s])
                              / (128.0 * real'(scoreboard[s].slots - slots_start[s])));
      $display("slice %0d line rate %0.3f%%", s, percent);
      if (percent < line_rate_min)
        line_rate_min = percent;
    end
    line_rate_printed = 1;
    drain();

    // idle stretch: every slice asleep
    wait_cycles(60);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    for (int s = 0; s < SLICES; s++) begin
      reg_read(slice_reg(s, SLICE_STATUS), data);
      if (data[0] !== 1'b0)
        fail($sformatf("slice %0d still awake with no traffic", s));
    end
    wait_cycles(300);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    // latency from sleep, one frame a slice on the 1x800G slices
    for (int s = 0; s < SLICES; s++)
      scoreboard[s].latency_mode = 1;
    for (int s = 0; s < SLICES; s++)
      if (calendar[s].active_last == 0) begin
        gen[s].add(make_frame(0, random_range(64, 300)));
        wait_cycles(random_range(5, 20));
      end
    drain();
    for (int s = 0; s < SLICES; s++)
      if (scoreboard[s].latency_count > 0 && scoreboard[s].latency_max > latency_max)
        latency_max = scoreboard[s].latency_max;
    for (int s = 0; s < SLICES; s++)
      check_slice_counters(s);
  endtask

  // Pause and PFC requests, refresh, and both frame formats
  task automatic run_pfc();
    int sixteen[$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    bit [31:0] data;
    int dropped_slice3;
    longint sent_before;
    max_cycles = 8000;
    set_calendar(0, sixteen);
    set_calendar(1, sixteen);
    reg_write(MAC_SA_HI, 32'h0000_0211);
    reg_write(MAC_SA_LO, 32'h2233_44F0);
    reg_write(PFC_QUANTA, 32'h0000_1234);
    reg_write(PFC_REFRESH, 1);
    pfc.sa_high = 16'h0211;
    pfc.sa_low = 32'h2233_44F0;
    pfc.quanta = 16'h1234;
    pfc.refresh = 1;

    // requests with data traffic on some of the same ports
    pfc_request(3, 8'h05, 8'h05);
    pfc_request(16 + 7, 8'h80, 8'h80);
    pfc_request(32, 8'h0F, 8'h03);
    pfc_request(5, 8'h30, 8'h00);
    pfc_request(48 + 4, 8'h01, 8'h00);
    pfc.interval_checked[16 + 7] = 1;
    pfc.interval_checked[32] = 1;
    repeat (600) begin
      top_up(0, 16'h0028, 1, 60, 1518);
      @(tick);
    end

    // a held frame waits for a word of its port that begins between frames
    drain();
    wait_cycles(100);
    pfc.dropped(48 + 4);
    dropped_slice3 = 1;
    if (pfc.unsent() != 0)
      fail($sformatf("%0d ports still wait for their pause frame", pfc.unsent()));
    $display("pause frames seen %0d, refresh frames %0d", pfc.seen_total, pfc.refresh_frames);
    if (pfc.refresh_frames < 4)
      fail("too few refresh frames");

    // resume everything; refresh then stops
    pfc_request(3, 8'h05, 8'h00);
    pfc_request(16 + 7, 8'h80, 8'h00);
    pfc_request(32, 8'h03, 8'h00);
    wait_cycles(700);
    if (pfc.unsent() != 0)
      fail($sformatf("%0d ports still wait for their pause frame", pfc.unsent()));

    // PAUSE format, then refresh switched off
    reg_write(PFC_MODE, 0);
    pfc.mode = 0;
    pfc_request(16 + 2, 8'h02, 8'h02);
    pfc_request(16 + 9, 8'h02, 8'h00);
    wait_cycles(300);
    reg_write(PFC_REFRESH, 0);
    wait_cycles(40);
    pfc.refresh = 0;
    wait_cycles(700);
    if (pfc.unsent() != 0)
      fail($sformatf("%0d ports still wait for their pause frame", pfc.unsent()));

    // requests in consecutive cycles for eight ports of slice 1
    reg_write(PFC_MODE, 1);
    pfc.mode = 1;
    for (int p = 8; p < 16; p++)
      pfc_request(16 + p, 8'(1 << (p - 8)), 8'h00);
    wait_cycles(500);
    if (pfc.unsent() != 0)
      fail($sformatf("%0d ports still wait for their pause frame", pfc.unsent()));
    drain();

    reg_expect(PFC_SENT, 32'(pfc.seen_total + dropped_slice3), "PFC_SENT");
    check_slice_counters(0);
    check_slice_counters(1);
    check_slice_counters(2);
    check_slice_counters(3, dropped_slice3);

    // Every port of every slice, with refresh off: pause one class, resume it, pause the
    // next class, then set all eight classes. A frame then carries exactly the classes of
    // its own requests.
    max_cycles = cycle + 20000;
    for (int s = 2; s < 8; s++)
      set_calendar(s, sixteen);
    for (int pass = 0; pass < 4; pass++) begin
      int waited = 0;
      for (int port = 0; port < 128; port++) begin
        bit [7:0] class_bit = 8'(1 << ((port + (pass == 2 ? 1 : 0)) % 8));
        if (pass == 3)
          pfc_request(port, 8'hFF, 8'(port * 37) | 8'h01);
        else
          pfc_request(port, class_bit, pass == 1 ? 8'h00 : class_bit);
      end
      while ((pfc_port_queue.size() > 0 || pfc.unsent() != 0) && waited < 3000) begin
        @(tick);
        waited++;
      end
      if (pfc.unsent() != 0)
        fail($sformatf("pass %0d over all ports: %0d ports still wait for their pause frame", pass, pfc.unsent()));
    end

    // Every port now has class 0 paused. With refresh on again, each port must be
    // refreshed at least twice, which takes its countdown from the full interval to zero.
    reg_write(PFC_REFRESH, 4);
    pfc.refresh = 4;
    foreach (pfc.refreshes[p]) begin
      pfc.refreshes[p] = 0;
      pfc.interval_checked[p] = 0;
    end
    wait_cycles(3200);
    foreach (pfc.refreshes[p])
      if (pfc.refreshes[p] < 2)
        fail($sformatf("port %0d has a paused class but was refreshed %0d times in 3,200 cycles at an interval of 1,024",
                       p, pfc.refreshes[p]));

    // Ports already marked pending still get their frame after refresh stops.
    reg_write(PFC_REFRESH, 0);
    begin
      longint seen_before = -1;
      int waited = 0;
      while (seen_before != pfc.seen_total && waited < 3000) begin
        seen_before = pfc.seen_total;
        wait_cycles(150);
        waited += 150;
      end
    end
    pfc.refresh = 0;

    drain();
    reg_expect(PFC_SENT, 32'(pfc.seen_total + dropped_slice3), "PFC_SENT after all ports");
    for (int s = 0; s < 8; s++)
      check_slice_counters(s, s == 3 ? dropped_slice3 : 0);
  endtask

  // Whether `value` may have been PFC_QUANTA in some cycle from `first` to `last`
  function automatic bit quanta_in_force(bit [15:0] value, longint first, longint last);
    foreach (quanta_value[k])
      if (quanta_value[k] == value && quanta_from[k] <= last
          && (k == quanta_value.size() - 1 || quanta_until[k + 1] >= first))
        return 1;
    return 0;
  endfunction

  // A PFC frame carries one PFC_QUANTA value in its paused classes, the one in force when its
  // first beat left the generator. That beat is at least 20 cycles before the frame's word
  // (eight beats, two cycles to the slot request and 11 to the PCS). The link stages and the
  // wait for the slot add a few cycles, and 40 are allowed. The scoreboard then checks the
  // frame against that value.
  function automatic void check_quanta(int s, int port, bit [1023:0] data, bit [127:0] ctrl);
    bit [7:0] paused = pfc.paused[16 * s + port];
    for (int lane = 0; lane < 11; lane++) begin
      bit [7:0] frame_bytes[34];
      bit [15:0] quanta[8];
      bit [15:0] value;
      bit found = 0;
      bit mixed = 0;
      if (ctrl[8 * lane +: 8] != 8'h01 || data[64 * lane +: 64] != 64'hD555_5555_5555_55FB)
        continue;
      foreach (frame_bytes[i])
        frame_bytes[i] = data[64 * (lane + 1) + 8 * i +: 8];
      if (frame_bytes[0] != 8'h01 || frame_bytes[14] != 8'h01 || frame_bytes[15] != 8'h01 || paused == 0)
        continue;
      quanta_frames++;
      foreach (quanta[c]) begin
        quanta[c] = {frame_bytes[18 + 2 * c], frame_bytes[19 + 2 * c]};
        if (paused[c] && found && quanta[c] != value)
          mixed = 1;
        if (paused[c] && !found) begin
          value = quanta[c];
          found = 1;
        end
      end
      if (mixed)
        fail($sformatf("slice %0d port %0d: PFC frame with quanta %h %h %h %h %h %h %h %h in classes 0 to 7", s,
                       port, quanta[0], quanta[1], quanta[2], quanta[3], quanta[4], quanta[5], quanta[6], quanta[7]));
      else if (!quanta_in_force(value, cycle - 40, cycle - 20))
        fail($sformatf("slice %0d port %0d: PFC frame with quanta %h, not PFC_QUANTA in cycles %0d to %0d", s,
                       port, value, cycle - 40, cycle - 20));
      pfc.quanta = value;
    end
  endfunction

  // PFC frames of port 0 of every slice, all classes paused, refreshed every 256 cycles while
  // PFC_QUANTA changes every few cycles
  task automatic run_pfc_quanta();
    longint stop;
    max_cycles = 8000;
    quanta_value = '{16'hFFFF};
    quanta_from = '{0};
    quanta_until = '{0};
    quanta_watch = 1;
    reg_write(PFC_REFRESH, 1);
    pfc.refresh = 1;
    for (int s = 0; s < SLICES; s++)
      pfc_request(16 * s, 8'hFF, 8'hFF);

    stop = cycle + 3000;
    while (cycle < stop) begin
      bit [15:0] value = 16'(random32());
      longint start = cycle;
      reg_write(PFC_QUANTA, value);
      quanta_value.push_back(value);
      quanta_from.push_back(start);
      quanta_until.push_back(cycle);
      wait_cycles(random_range(1, 16));
    end

    // Refresh off; frames already pending still come.
    reg_write(PFC_REFRESH, 0);
    begin
      longint seen_before = -1;
      int waited = 0;
      while (seen_before != pfc.seen_total && waited < 3000) begin
        seen_before = pfc.seen_total;
        wait_cycles(300);
        waited += 300;
      end
    end
    pfc.refresh = 0;
    drain();
    quanta_watch = 0;
    $display("PFC frames checked %0d, PFC_QUANTA writes %0d", quanta_frames, quanta_value.size() - 1);
    if (quanta_frames < 8 * 10)
      fail($sformatf("only %0d PFC frames in 3,000 cycles of refresh at 256 cycles on eight ports", quanta_frames));
    reg_expect(PFC_SENT, 32'(pfc.seen_total), "PFC_SENT");
    for (int s = 0; s < SLICES; s++)
      check_slice_counters(s);
  endtask

  // Stamps against the time model, two events in a cycle and FIFO overflow
  task automatic run_timestamps();
    int count;
    bit [31:0] data;
    real fresh_after_ns = 0.0;
    max_cycles = 8000;
    wait_cycles(100);
    reg_read(TS_STATUS, data);
    if (data[8] !== 1'b1)
      fail("time not valid 100 cycles after reset");

    // packed 60-byte frames at 1x800G give words with two starts; slices 0 and 1 run in step
    cadence_phase[1] = cadence_phase[0];
    for (int k = 0; k < 6; k++) begin
      gen[0].add(make_frame(0, 60, 1));
      gen[1].add(make_frame(0, 60, 1));
    end
    drain();
    read_records(0, fresh_after_ns, count);
    if (count != 12)
      fail($sformatf("%0d records read, expected 12", count));

    // other settings of the time model
    reg_write(TS_INCR, 48000);
    reg_write(TS_LANE, 7000);
    ts_incr = 48000;
    ts_lane_step = 7000;
    for (int s = 2; s < 6; s++)
      gen[s].add(make_frame(0, random_range(60, 500), 1));
    drain();
    read_records(0, fresh_after_ns, count);
    if (count != 4)
      fail($sformatf("%0d records read, expected 4", count));

    // 20 events with no reads: four are lost
    for (int k = 0; k < 10; k++) begin
      gen[6].add(make_frame(0, 60, 1));
      gen[7].add(make_frame(0, 60, 1));
    end
    drain();
    read_records(4, fresh_after_ns, count);
    if (count != 16)
      fail($sformatf("%0d records read after an overflow, expected 16", count));
  endtask

  // Configuration stream: accesses, bad packets, unmapped addresses and back-pressure
  task automatic run_config();
    bit [31:0] data;
    bit [31:0] response[$];
    bit [31:0] words[$];
    int status;
    max_cycles = 9000;

    // reset values of the top registers
    reg_expect(TOP_INFO, 32'h4D54_0008, "TOP_INFO");
    reg_expect(PFC_MODE, 1, "PFC_MODE");
    reg_expect(PFC_QUANTA, 32'hFFFF, "PFC_QUANTA");
    reg_expect(PFC_REFRESH, 32'h40, "PFC_REFRESH");
    reg_expect(MAC_SA_HI, 0, "MAC_SA_HI");
    reg_expect(MAC_SA_LO, 0, "MAC_SA_LO");
    reg_expect(PFC_SENT, 0, "PFC_SENT");
    reg_expect(TS_INCR, 48545, "TS_INCR");
    reg_expect(TS_COMP, 291271, "TS_COMP");
    reg_expect(TS_LANE, 5243, "TS_LANE");
    reg_expect(TS_HEAD0, 0, "TS_HEAD0 with no record");

    // writes, with the reserved bits reading as zero
    reg_write(PFC_MODE, 32'hFFFF_FFFE);
    reg_expect(PFC_MODE, 0, "PFC_MODE");
    reg_write(PFC_QUANTA, 32'hFFFF_ABCD);
    reg_expect(PFC_QUANTA, 32'hABCD, "PFC_QUANTA");
    reg_write(PFC_REFRESH, 32'hFFFF_FF12);
    reg_expect(PFC_REFRESH, 32'h12, "PFC_REFRESH");
    reg_write(MAC_SA_HI, 32'hFFFF_0A0B);
    reg_expect(MAC_SA_HI, 32'h0A0B, "MAC_SA_HI");
    reg_write(MAC_SA_LO, 32'hDEAD_BEEF);
    reg_expect(MAC_SA_LO, 32'hDEAD_BEEF, "MAC_SA_LO");
    reg_write(TOP_INFO, 0);
    reg_expect(TOP_INFO, 32'h4D54_0008, "TOP_INFO after a write");
    reg_write(PFC_SENT, 5);
    reg_expect(PFC_SENT, 0, "PFC_SENT after a write");

    // every slice answers for its own block
    for (int s = 0; s < SLICES; s++) begin
      reg_expect(slice_reg(s, SLICE_INFO), s, "SLICE_INFO");
      reg_write(slice_reg(s, CAL_ENTRY + s), 15 - s);
    end
    for (int s = 0; s < SLICES; s++)
      reg_expect(slice_reg(s, CAL_ENTRY + s), 15 - s, "CAL_ENTRY");

    // addresses that nobody decodes
    for (int target = 9; target < 16; target++) begin
      cfg_access(0, (target << 12) | 1, 0, data, status);
      if (status != 1)
        fail($sformatf("read of target %0d answered with status %0d, expected 1", target, status));
    end
    cfg_access(0, slice_reg(5, 'h0FF), 0, data, status);
    if (status != 1)
      fail($sformatf("read of an undecoded slice offset answered with status %0d", status));
    cfg_access(1, 'h8020, 1, data, status);
    if (status != 1)
      fail($sformatf("write of an undecoded top offset answered with status %0d", status));

    // bad packets: no access is made
    words = '{header(3, PFC_QUANTA), 32'h1111};
    cfg_packet(words, response);
    if (response.size() != 1 || response[0][31:28] != 2)
      fail("unknown op not answered with status 2");
    words = '{header(1, PFC_QUANTA), 32'h0};
    cfg_packet(words, response);
    if (response.size() != 1 || response[0][31:28] != 2)
      fail("read request of two words not answered with status 2");
    words = '{header(2, PFC_QUANTA)};
    cfg_packet(words, response);
    if (response.size() != 1 || response[0][31:28] != 2)
      fail("write request of one word not answered with status 2");
    words = '{header(2, PFC_QUANTA), 32'h2222, 32'h3333};
    cfg_packet(words, response);
    if (response.size() != 1 || response[0][31:28] != 2)
      fail("write request of three words not answered with status 2");
    words = '{header(0, PFC_QUANTA)};
    cfg_packet(words, response);
    if (response.size() != 1 || response[0][31:28] != 2)
      fail("op 0 not answered with status 2");
    reg_expect(PFC_QUANTA, 32'hABCD, "PFC_QUANTA after bad packets");

    // back-pressure on the responses, with requests queued back to back
    cfg_ready_percent = 30;
    for (int k = 0; k < 40; k++) begin
      int s = random_range(0, 8);
      if (s == 8) begin
        bit [31:0] value = random32() & 32'hFFFF;
        reg_write(PFC_QUANTA, value);
        reg_expect(PFC_QUANTA, value, "PFC_QUANTA under back-pressure");
      end else begin
        bit [31:0] value = random32() & 32'hF;
        reg_write(slice_reg(s, CAL_ENTRY + 31), value);
        reg_expect(slice_reg(s, CAL_ENTRY + 31), value, "CAL_ENTRY under back-pressure");
      end
    end
    cfg_ready_percent = 100;
  endtask

  // Eight words that each break one format rule, and a good frame after them
  function automatic void queue_format_errors(int s);
    tb_word word;
    tb_frame first_cut = make_frame(0, 200);
    tb_frame second = make_frame(0, 100);
    tb_frame gap_before = make_frame(0, 32);
    tb_frame gap_after = make_frame(0, 80);
    tb_frame empty_lane = make_frame(0, 40);
    tb_frame stray_end = make_frame(0, 24);
    tb_frame start_a = make_frame(0, 16);
    tb_frame start_b = make_frame(0, 16);
    tb_frame start_c = make_frame(0, 16);
    tb_frame lead = make_frame(0, 24);
    tb_frame long_frame = make_frame(0, 150);
    tb_frame end_a = make_frame(0, 16);
    tb_frame end_b = make_frame(0, 16);
    tb_frame open_cut = make_frame(0, 200);
    tb_frame lane_zero = make_frame(0, 40);
    tb_frame good = make_frame(0, 300);

    // start while a frame is open
    first_cut.keep_bytes = 152;
    word = new_word(0);
    put_lanes(word, 0, 15, first_cut, 0);
    word.started.push_back(first_cut);
    manual_words[s].push_back(word);
    word = new_word(0);
    put_lanes(word, 0, 2, first_cut, 128);
    put_lanes(word, 3, 15, second, 0);
    manual_words[s].push_back(word);

    // no start in lane 0 while no frame is open
    word = new_word(0);
    put_lanes(word, 0, 3, second, 8);
    manual_words[s].push_back(word);

    // start after an empty lane
    word = new_word(0);
    put_lanes(word, 0, 3, gap_before, 0);
    put_lanes(word, 5, 14, gap_after, 0);
    word.started.push_back(gap_before);
    manual_words[s].push_back(word);

    // lane 0 empty while no frame is open
    word = new_word(0);
    put_lanes(word, 2, 6, empty_lane, 0);
    manual_words[s].push_back(word);

    // end while no frame is open
    word = new_word(0);
    put_lanes(word, 0, 2, stray_end, 0);
    put_lanes(word, 3, 3, empty_lane, 32);
    word.started.push_back(stray_end);
    manual_words[s].push_back(word);

    // third start
    word = new_word(0);
    put_lanes(word, 0, 1, start_a, 0);
    put_lanes(word, 2, 3, start_b, 0);
    put_lanes(word, 4, 5, start_c, 0);
    word.started.push_back(start_a);
    word.started.push_back(start_b);
    manual_words[s].push_back(word);

    // third end, which cuts a frame after its first lane
    end_b.keep_bytes = 8;
    word = new_word(0);
    put_lanes(word, 0, 2, lead, 0);
    put_lanes(word, 3, 15, long_frame, 0);
    word.started.push_back(lead);
    word.started.push_back(long_frame);
    manual_words[s].push_back(word);
    word = new_word(0);
    put_lanes(word, 0, 5, long_frame, 104);
    put_lanes(word, 6, 7, end_a, 0);
    put_lanes(word, 8, 9, end_b, 0);
    word.started.push_back(end_a);
    word.started.push_back(end_b);
    manual_words[s].push_back(word);

    // start in lane 0 while a frame is open
    open_cut.keep_bytes = 128;
    word = new_word(0);
    put_lanes(word, 0, 15, open_cut, 0);
    word.started.push_back(open_cut);
    manual_words[s].push_back(word);
    word = new_word(0);
    put_lanes(word, 0, 4, lane_zero, 0);
    manual_words[s].push_back(word);

    // third start in every lane, after a one-lane frame and a frame up to it; the
    // third frame runs past the word, so no third end is in the word
    for (int lane = 2; lane < 16; lane++) begin
      tb_frame one_lane = make_frame(0, random_range(1, 8));
      tb_frame middle = make_frame(0, 8 * (lane - 1));
      word = new_word(0);
      put_lanes(word, 0, 0, one_lane, 0);
      put_lanes(word, 1, lane - 1, middle, 0);
      put_lanes(word, lane, 15, make_frame(0, 8 * (17 - lane)), 0);
      word.started.push_back(one_lane);
      word.started.push_back(middle);
      manual_words[s].push_back(word);
      expected_format_errors[s]++;
    end

    // start in lane 0 while a frame that began late in the word before, or two words
    // before, is open: the word keeps no lane
    for (int first = 2; first < 16; first += 6) begin
      tb_frame lead_in = make_frame(0, 8 * first);
      tb_frame cut = make_frame(0, 400);
      cut.keep_bytes = 8 * (16 - first);
      word = new_word(0);
      put_lanes(word, 0, first - 1, lead_in, 0);
      put_lanes(word, first, 15, cut, 0);
      word.started.push_back(lead_in);
      word.started.push_back(cut);
      manual_words[s].push_back(word);
      if (first == 14) begin
        cut.keep_bytes += 128;
        word = new_word(0);
        put_lanes(word, 0, 15, cut, 16);
        manual_words[s].push_back(word);
      end
      word = new_word(0);
      put_lanes(word, 0, 3, make_frame(0, 32), 0);
      manual_words[s].push_back(word);
      expected_format_errors[s]++;
    end

    // recovery
    word = new_word(0);
    put_lanes(word, 0, 15, good, 0);
    word.started.push_back(good);
    manual_words[s].push_back(word);
    word = new_word(0);
    put_lanes(word, 0, 15, good, 128);
    manual_words[s].push_back(word);
    word = new_word(0);
    put_lanes(word, 0, 5, good, 256);
    manual_words[s].push_back(word);
    expected_format_errors[s] += 8;
  endfunction

  // Format errors, underrun, dropped words and egress space on all slices at once
  task automatic run_errors();
    tb_word parts[SLICES][$];
    max_cycles = 6000;

    for (int s = 0; s < SLICES; s++)
      queue_format_errors(s);
    wait_words_taken();
    drain();
    for (int s = 0; s < SLICES; s++)
      if (scoreboard[s].tx_errors != 6)
        fail($sformatf("slice %0d: %0d error lanes seen after the format errors, expected 6", s,
                       scoreboard[s].tx_errors));

    // underrun: two words, then a long pause
    for (int s = 0; s < SLICES; s++) begin
      tb_frame starved = make_frame(0, 3000);
      starved.may_truncate = 1;
      starved.truncate_unit = 128;
      gen[s].add(starved);
      while (!gen[s].idle())
        parts[s].push_back(gen[s].build(0));
      manual_words[s].push_back(parts[s].pop_front());
      manual_words[s].push_back(parts[s].pop_front());
      expected_underruns[s]++;
    end
    wait_cycles(150);
    for (int s = 0; s < SLICES; s++) begin
      foreach (parts[s][i])
        parts[s][i].started.delete();
      while (parts[s].size() > 0)
        manual_words[s].push_back(parts[s].pop_front());
    end
    wait_words_taken();
    drain();
    for (int s = 0; s < SLICES; s++)
      if (scoreboard[s].tx_errors != 7)
        fail($sformatf("slice %0d: %0d error lanes seen after the underrun, expected 7", s, scoreboard[s].tx_errors));

    // The discarded words leave the buffer only as slots read past them, so a
    // frame is sent after them before the buffer is expected empty.
    for (int s = 0; s < SLICES; s++)
      gen[s].add(make_frame(0, 500));
    drain();

    // a word for a port outside the calendar
    for (int s = 0; s < SLICES; s++) begin
      tb_word word = new_word(3);
      put_lanes(word, 0, 7, make_frame(3, 64), 0);
      word.expect_drop = 1;
      word.ignore_space = 1;
      manual_words[s].push_back(word);
      expected_words_dropped[s]++;
    end
    wait_words_taken();

    // With no slot requests, a sender that presents a word in every cycle in which
    // egr_space is high gets exactly seven words in.
    cadence_on = 0;
    wait_cycles(30);
    for (int s = 0; s < SLICES; s++) begin
      accepted_words[s] = 0;
      gen[s].add(make_frame(0, 2000));
    end
    wait_cycles(40);
    for (int s = 0; s < SLICES; s++) begin
      if (accepted_words[s] != 7)
        fail($sformatf("slice %0d: egr_space let in %0d words in a row with no slot requests, expected 7", s,
                       accepted_words[s]));
      if (egr_space[16 * s] !== 1'b0)
        fail($sformatf("slice %0d: egr_space[0] high while port 0 holds seven words", s));
    end
    cadence_on = 8'hFF;
    drain();
    wait_cycles(20);
    for (int s = 0; s < SLICES; s++)
      check_slice_counters(s);
  endtask

  // Every slice on a 32-entry calendar of short frames, then packed minimum frames, deep queues of
  // frames down to one byte, and removals
  task automatic run_packed();
    int breadth[SLICES] = '{1, 2, 3, 3, 4, 5, 8, 16};
    int one[$] = '{0};
    int mixed[$] = '{0, 4, 0, 5, 0, 4, 0, 6};
    max_cycles = 16000;

    for (int s = 0; s < SLICES; s++) begin
      int spread[$];
      for (int i = 0; i < 32; i++)
        spread.push_back((7 * i + 3 * s) % 16);
      write_shadow(s, spread);
    end
    apply_shadows(8'hFF);
    repeat (1200) begin
      for (int s = 0; s < SLICES; s++)
        top_up(s, 16'hFFFF, 2, 60, 400, 16);
      @(tick);
    end
    drain();

    // back to 1x800G: fifteen ports leave each calendar
    for (int s = 0; s < SLICES; s++)
      write_shadow(s, one);
    apply_shadows(8'hFF);
    repeat (500) begin
      for (int s = 0; s < SLICES; s++)
        top_up(s, 16'h0001, 2, 60, 64);
      @(tick);
    end
    drain();

    // Deep queues of frames of 1 to 130 bytes. The egress outruns the slots, so
    // each buffer stays at seven words, and words hold two ends in any lanes.
    // Each slice serves its own number of ports, so the slots of a port come
    // at a different spacing in each. Slice 0 keeps its calendar, since the
    // bench cannot tell when an unchanged calendar has switched.
    for (int s = 1; s < SLICES; s++) begin
      int first[$];
      for (int p = 0; p < breadth[s]; p++)
        first.push_back(p);
      write_shadow(s, first);
    end
    apply_shadows(8'hFE);
    repeat (800) begin
      for (int s = 0; s < SLICES; s++)
        top_up(s, 16'((1 << breadth[s]) - 1), 24, 1, 130);
      @(tick);
    end
    drain();
    for (int s = 1; s < SLICES; s++)
      write_shadow(s, one);
    apply_shadows(8'hFE);

    // three ports join, then leave while port 0 is busy
    for (int s = 0; s < SLICES; s++)
      write_shadow(s, mixed);
    apply_shadows(8'hFF);
    repeat (300) begin
      for (int s = 0; s < SLICES; s++)
        top_up(s, 16'h0071, 2, 60, 300);
      @(tick);
    end
    while (!traffic_quiet(16'h0070)) begin
      for (int s = 0; s < SLICES; s++)
        top_up(s, 16'h0001, 2, 60, 300);
      @(tick);
    end
    for (int s = 0; s < SLICES; s++)
      write_shadow(s, one);
    fork
      apply_shadows(8'hFF);
      repeat (200) begin
        for (int s = 0; s < SLICES; s++)
          top_up(s, 16'h0001, 2, 60, 300);
        @(tick);
      end
    join
    drain();
    wait_cycles(20);
    for (int s = 0; s < SLICES; s++)
      check_slice_counters(s);
  endtask

  // No frame of these ports is queued, presented or still on its way out
  function automatic bit traffic_quiet(bit [15:0] ports);
    for (int s = 0; s < SLICES; s++) begin
      if (held[s] != null && ports[held[s].port])
        return 0;
      for (int p = 0; p < 16; p++)
        if (ports[p] && (gen[s].has_work(p) || scoreboard[s].ports[p].expect_data.size() > 0
                         || scoreboard[s].ports[p].open))
          return 0;
    end
    return 1;
  endfunction

  // Core reset alone, ToD reset alone, both together, each at its minimum length
  task automatic run_resets();
    bit [31:0] data;
    int count;
    int two[$] = '{0, 1};
    max_cycles = 9000;
    set_calendar(2, two);

    for (int round = 0; round < 3; round++) begin
      repeat (random_range(300, 500)) begin
        for (int s = 0; s < SLICES; s++)
          top_up(s, calendar[s].active_ports(), 2, 60, 3000, 8);
        @(tick);
      end

      if (round == 0 || round == 2) begin
        // core reset, with a read and a frame presented in the first cycle after it
        bit [31:0] response[$];
        tb_frame fresh = make_frame(0, 100, 1);
        tb_word first;
        real fresh_after_ns;
        for (int s = 0; s < SLICES; s++)
          gen[s].reset();
        if (round == 2)
          fork
            begin
              @(negedge tod_clk);
              tod_reset_request = 1;
              repeat (8)
                @(negedge tod_clk);
              tod_reset_request = 0;
              tod_reset_end_ns = $realtime;
            end
          join_none
        reset_request = 1;
        wait_cycles(32);
        first = new;
        first.port = 0;
        for (int lane = 0; lane < 13; lane++)
          for (int i = 0; i < 8; i++)
            if (8 * lane + i < 100)
              first.data[64 * lane + 8 * i +: 8] = fresh.data[8 * lane + i];
        first.sop[0] = 1;
        first.tsreq[0] = 1;
        first.eop[12] = 1;
        first.bytes[36 +: 3] = 3'd3;
        first.started.push_back(fresh);
        first.ignore_space = 1;
        manual_words[0].push_back(first);
        cfg_send_data.push_back(header(1, TOP_INFO));
        cfg_send_last.push_back(1);
        reset_request = 0;
        @(tick);
        fresh_after_ns = $realtime - period_ns;
        if (cfg_in_valid !== 1'b1 || egr_valid[0] !== 1'b1 || rst_n !== 1'b1)
          fail("bench: the accesses after reset were not in the first cycle");
        cfg_packet('{}, response);
        if (response.size() != 2 || response[0][31:28] != 0 || response[1] !== 32'h4D54_0008)
          fail("read of TOP_INFO in the first cycle after reset not answered right");
        drain();
        if (round == 2) begin
          wait_cycles(40);
          if (tod_reset_end_ns > fresh_after_ns)
            fresh_after_ns = tod_reset_end_ns;
        end
        read_records(0, fresh_after_ns, count);
        reg_expect(slice_reg(2, CAL_ACTIVE + 1), 0, "slice 2 active entry 1 after reset");
        reg_expect(PFC_QUANTA, 32'hFFFF, "PFC_QUANTA after reset");
        for (int s = 0; s < SLICES; s++)
          check_slice_counters(s);
      end else begin
        // ToD reset alone: traffic and registers carry on, time-valid falls until a fresh snapshot
        bit saw_invalid = 0;
        reg_write(PFC_QUANTA, 32'h0777);
        @(negedge tod_clk);
        tod_reset_request = 1;
        repeat (8)
          @(negedge tod_clk);
        tod_reset_request = 0;
        tod_reset_end_ns = $realtime;
        @(tick);
        reg_read(TS_STATUS, data);
        saw_invalid = !data[8];
        repeat (400) begin
          for (int s = 0; s < SLICES; s++)
            top_up(s, calendar[s].active_ports(), 2, 60, 3000, 8);
          @(tick);
        end
        if (!saw_invalid)
          $display("note: time-valid was already set again at the first read after the ToD reset");
        reg_read(TS_STATUS, data);
        if (data[8] !== 1'b1)
          fail("time-valid not set again after the ToD reset");
        reg_expect(PFC_QUANTA, 32'h0777, "PFC_QUANTA after a ToD reset");
        drain();
        collect_events();
        events.delete();
        reg_read(TS_STATUS, data);
        while (data[4:0] != 0) begin
          reg_read(TS_HEAD2, data);
          reg_read(TS_STATUS, data);
        end
      end
    end
  endtask

  // A core reset alone in each cycle of the ToD handshake with a stamped frame after it, then ToD
  // resets alone in stamped traffic
  task automatic run_tod_handshake();
    bit [31:0] data;
    int count;
    longint previous_end = cycle;
    int valid_before;
    max_cycles = 9000;
    for (int offset = 0; offset < 24; offset++) begin
      tb_frame fresh;
      tb_word first;
      real reset_end_ns;

      // The handshake restarts with the clk side at the end of each reset, so a
      // reset that starts one cycle later each time meets it one cycle further on.
      while (cycle < previous_end + 200 + offset)
        @(tick);
      reset_request = 1;
      wait_cycles(32);
      fresh = make_frame(0, 64, 1);
      first = new;
      first.port = 0;
      for (int i = 0; i < 64; i++)
        first.data[8 * i +: 8] = fresh.data[i];
      first.sop[0] = 1;
      first.tsreq[0] = 1;
      first.eop[7] = 1;
      first.bytes[21 +: 3] = 3'd7;
      first.started.push_back(fresh);
      first.ignore_space = 1;
      manual_words[0].push_back(first);
      reset_request = 0;
      @(tick);
      previous_end = cycle;
      reset_end_ns = $realtime - period_ns;
      drain();

      // a fresh snapshot has come by now, so this record must be valid
      while (cycle < previous_end + 90)
        @(tick);
      valid_before = records_valid;
      gen[0].add(make_frame(0, 64, 1));
      drain();
      read_records(0, reset_end_ns, count);
      if (count != 2)
        fail($sformatf("%0d records after the reset at offset %0d, expected 2", count, offset));
      if (records_valid != valid_before + 1)
        fail($sformatf("the record of a frame sent 90 cycles after the reset at offset %0d is not valid", offset));
    end

    // A ToD reset alone, each time at another phase of the handshake, while
    // slice 0 sends stamped frames across its end. The ToD side comes out of
    // reset through a synchronizer of two tod_clk registers, so no valid stamp
    // may rest on a snapshot taken at the first two tod_clk edges after
    // tod_rst_n rises.
    max_cycles = cycle + 8 * 1500;
    for (int round = 0; round < 8; round++) begin
      wait_cycles(40 + 3 * round);
      tod_reset_request = 1;
      wait_cycles(12);
      for (int k = 0; k < 60; k++)
        gen[0].add(make_frame(0, 60, k % 6 == 0));
      repeat (8)
        @(negedge tod_clk);
      tod_reset_request = 0;
      drain();
      wait_cycles(40);
      read_records(0, tod_release_ns + 2.0 * tod_period_ns, count);
      if (count != 10)
        fail($sformatf("%0d records after the ToD reset of round %0d, expected 10", count, round));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    tod_time = {32'h0001_2345, random32()};
    reset_request = 1;
    tod_reset_request = 1;
    wait_cycles(40);
    tod_reset_request = 0;
    reset_request = 0;
    wait_cycles(12);
    case (test_name)
      "workload": run_workload();
      "errors": run_errors();
      "packed": run_packed();
      "pfc": run_pfc();
      "timestamps": run_timestamps();
      "config": run_config();
      "resets": run_resets();
      "tod_handshake": run_tod_handshake();
      "pfc_quanta": run_pfc_quanta();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
