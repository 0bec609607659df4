// Bench models shared by the slice and top testbenches
package mactx_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Run log
  int unsigned error_count;
  longint now_cycle;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 12)
      $display("MISMATCH cycle %0d: %s", now_cycle, text);
    else if (error_count == 13)
      $display("MISMATCH further mismatches not shown");
  endfunction

  // Random numbers
  // The bench keeps its own generator so that a seed gives the same run in
  // every simulator and the netlist runs' reseeding of $urandom changes nothing.
  int unsigned random_state = 32'h1234_5678;

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // Ethernet CRC-32
  function automatic bit [31:0] crc32_byte(bit [31:0] crc, bit [7:0] value);
    crc ^= {24'h0, value};
    for (int k = 0; k < 8; k++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit [31:0] fcs_of(bit [7:0] data[]);
    bit [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i])
      crc = crc32_byte(crc, data[i]);
    return ~crc;
  endfunction

  // Frames
  class tb_frame;
    int id;
    int port;
    bit control;
    bit tsreq;
    bit [7:0] data[];
    bit [31:0] fcs;
    longint present_cycle = -1;
    longint ready_cycle = -1;
    longint held_cycle = -1;
    longint sent_word = -1;
    int sent_lane = -1;
    int keep_bytes = -1;
    bit may_truncate;
    int input_lane = -1;
    int truncate_unit = 8;

    function void finish();
      fcs = fcs_of(data);
    endfunction

    function bit [7:0] wire_byte(int index);
      if (index < data.size())
        return data[index];
      return fcs[8 * (index - data.size()) +: 8];
    endfunction
  endclass

  int frame_serial;

  // Data frames never begin with 01, so the checker tells them from PAUSE and PFC frames.
  function automatic tb_frame make_frame(int port, int length, bit tsreq = 0);
    tb_frame frame = new;
    frame.id = frame_serial++;
    frame.port = port;
    frame.tsreq = tsreq;
    frame.data = new[length];
    foreach (frame.data[i])
      frame.data[i] = random32() >> 7;
    frame.data[0] = {frame.data[0][7:2], 2'b10};
    frame.finish();
    return frame;
  endfunction

  // A PAUSE or PFC frame as the top sends it: only its first six bytes are fixed here.
  function automatic tb_frame make_control(int port);
    tb_frame frame = new;
    bit [7:0] header[6] = '{8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01};
    frame.id = frame_serial++;
    frame.port = port;
    frame.control = 1;
    frame.data = new[60];
    foreach (frame.data[i])
      frame.data[i] = 8'(random32() >> 9);
    foreach (header[i])
      frame.data[i] = header[i];
    frame.finish();
    return frame;
  endfunction

  // Egress words
  class tb_word;
    int port;
    bit [1023:0] data;
    bit [15:0] sop;
    bit [15:0] eop;
    bit [47:0] bytes;
    bit [15:0] tsreq;
    bit expect_drop;
    bit ignore_space;
    bit take_back;
    tb_frame started[$];
    tb_frame readied[$];
    tb_frame touched[$];
  endclass

  // Packs each port's frames into egress words as the egress pipeline does
  class egress_gen;
    tb_frame queue[16][$];
    tb_frame current[16];
    int offset[16];
    int words_of_current[16];
    bit [15:0] blocked;
    int next_port;
    real share[16];
    real credit[16];

    function bit has_work(int port);
      return current[port] != null || queue[port].size() > 0;
    endfunction

    function bit idle();
      for (int p = 0; p < 16; p++)
        if (has_work(p))
          return 0;
      return 1;
    endfunction

    function void add(tb_frame frame);
      queue[frame.port].push_back(frame);
    endfunction

    // Each port earns its calendar share of a word every cycle, so that a
    // port with more slots is fed faster, as the egress pipeline would.
    function void set_shares(int entries[32], int last);
      foreach (share[p]) begin
        share[p] = 0.0;
        credit[p] = 0.0;
      end
      for (int i = 0; i <= last; i++)
        share[entries[i]] += 1.0 / real'(last + 1);
    endfunction

    function int pick(bit [15:0] space);
      int best = -1;
      foreach (credit[p]) begin
        credit[p] += share[p];
        if (credit[p] > 2.0)
          credit[p] = 2.0;
      end
      for (int k = 0; k < 16; k++) begin
        int p = (next_port + k) % 16;
        if (space[p] && !blocked[p] && has_work(p) && (best < 0 || credit[p] > credit[best]))
          best = p;
      end
      if (best >= 0) begin
        credit[best] -= 1.0;
        next_port = (best + 1) % 16;
      end
      return best;
    endfunction

    // Next word of one port: frames follow each other directly while the
    // port's queue holds any, and the lanes after the last end stay empty.
    // A word takes at most two starts and two ends, so a frame that would be
    // the third to end in the word waits for the next one. That binds only
    // frames of 56 bytes or less.
    function tb_word build(int port);
      tb_word word = new;
      int starts = 0;
      int ends = 0;
      word.port = port;
      for (int lane = 0; lane < 16; lane++) begin
        tb_frame frame;
        int count;
        if (current[port] == null) begin
          if (queue[port].size() == 0 || starts == 2)
            break;
          if (ends == 2 && queue[port][0].data.size() <= 8 * (16 - lane))
            break;
          current[port] = queue[port].pop_front();
          offset[port] = 0;
          words_of_current[port] = 0;
          word.sop[lane] = 1;
          word.tsreq[lane] = current[port].tsreq;
          current[port].input_lane = lane;
          word.started.push_back(current[port]);
          starts++;
        end
        frame = current[port];
        if (word.touched.size() == 0 || word.touched[$] != frame) begin
          word.touched.push_back(frame);
          words_of_current[port]++;
        end
        count = frame.data.size() - offset[port];
        if (count > 8)
          count = 8;
        for (int i = 0; i < count; i++)
          word.data[64 * lane + 8 * i +: 8] = frame.data[offset[port] + i];
        offset[port] += count;
        if (offset[port] == frame.data.size()) begin
          word.eop[lane] = 1;
          word.bytes[3 * lane +: 3] = 3'(count - 1);
          current[port] = null;
          ends++;
        end
        // The 31 lanes from the first lane take two words from lane 0 or 1, three from later lanes.
        if (frame.ready_cycle < 0
            && (current[port] == null || words_of_current[port] == (frame.input_lane <= 1 ? 2 : 3))
            && (word.readied.size() == 0 || word.readied[$] != frame))
          word.readied.push_back(frame);
      end
      return word;
    endfunction

    function void drop_queued(int port);
      queue[port].delete();
    endfunction

    function void flush(int port);
      queue[port].delete();
      current[port] = null;
    endfunction

    function void reset();
      for (int p = 0; p < 16; p++) begin
        flush(p);
        share[p] = p == 0 ? 1.0 : 0.0;
        credit[p] = 0.0;
      end
      blocked = 0;
    endfunction
  endclass

  // Active calendar, followed through a pending apply by the ports that
  // the slots take
  class calendar_model;
    int active[32];
    int active_last;
    int shadow[32];
    int shadow_last;
    bit pending;
    longint apply_cycle;
    bit [15:0] removed;
    bit [15:0] added;
    bit [15:0] closed;
    int hyp_switched[$];
    int hyp_pointer[$];
    bit switched_now;

    function void reset();
      foreach (active[i])
        active[i] = 0;
      active_last = 0;
      foreach (shadow[i])
        shadow[i] = 0;
      shadow_last = 0;
      pending = 0;
      hyp_switched = '{0};
      hyp_pointer = '{0};
    endfunction

    function new();
      reset();
    endfunction

    function bit [15:0] members(int entries[32], int last);
      bit [15:0] mask = 0;
      for (int i = 0; i <= last; i++)
        mask[entries[i]] = 1;
      return mask;
    endfunction

    function bit [15:0] active_ports();
      return members(active, active_last);
    endfunction

    function void apply(longint cycle);
      bit [15:0] old_ports = members(active, active_last);
      bit [15:0] new_ports = members(shadow, shadow_last);
      pending = 1;
      apply_cycle = cycle;
      removed = old_ports & ~new_ports;
      added = new_ports & ~old_ports;
      closed = 0;
    endfunction

    // Takes the port of one answered slot; returns 0 on a mismatch.
    function bit take(int port, longint request_cycle);
      int next_switched[$];
      int next_pointer[$];
      switched_now = 0;
      if (pending && request_cycle > apply_cycle && removed[port])
        closed[port] = 1;
      foreach (hyp_switched[h]) begin
        int s = hyp_switched[h];
        int ptr = hyp_pointer[h];
        if (!s) begin
          if (active[ptr] == port)
            add_hypothesis(next_switched, next_pointer, 0, ptr == active_last ? 0 : ptr + 1);
          if (pending && ptr == 0 && request_cycle > apply_cycle && (closed & removed) == removed
              && shadow[0] == port)
            add_hypothesis(next_switched, next_pointer, 1, shadow_last == 0 ? 0 : 1);
        end else if (shadow[ptr] == port) begin
          add_hypothesis(next_switched, next_pointer, 1, ptr == shadow_last ? 0 : ptr + 1);
        end
      end
      if (next_switched.size() == 0) begin
        hyp_switched = '{0};
        hyp_pointer = '{0};
        return 0;
      end
      hyp_switched = next_switched;
      hyp_pointer = next_pointer;
      if (pending && !(0 inside {hyp_switched})) begin
        active = shadow;
        active_last = shadow_last;
        pending = 0;
        switched_now = 1;
        foreach (hyp_switched[h])
          hyp_switched[h] = 0;
      end
      return 1;
    endfunction

    function void add_hypothesis(ref int switched_list[$], ref int pointer_list[$], input int s, input int ptr);
      foreach (switched_list[i])
        if (switched_list[i] == s && pointer_list[i] == ptr)
          return;
      switched_list.push_back(s);
      pointer_list.push_back(ptr);
    endfunction

    function int expected_port();
      return hyp_switched[0] ? shadow[hyp_pointer[0]] : active[hyp_pointer[0]];
    endfunction
  endclass

  // Pause and PFC state of the top's 128 ports, as the generator keeps it
  class pfc_model;
    bit [7:0] paused[128];
    bit [7:0] requested[128];
    bit requested_since[128];
    longint last_seen[128];
    bit interval_checked[128];
    bit [7:0] paused_before[128];
    bit [7:0] requested_before[128];
    bit since_before[128];
    longint request_cycle[128];
    bit mode;
    bit [15:0] quanta;
    bit [7:0] refresh;
    bit [15:0] sa_high;
    bit [31:0] sa_low;
    longint seen_total;
    int refresh_frames;
    int refreshes[128];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (paused[p]) begin
        paused[p] = 0;
        requested[p] = 0;
        requested_since[p] = 0;
        last_seen[p] = -1;
        interval_checked[p] = 0;
      end
      mode = 1;
      quanta = 16'hFFFF;
      refresh = 8'h40;
      sa_high = 0;
      sa_low = 0;
    endfunction

    function void request(int port, bit [7:0] classes, bit [7:0] xoff);
      paused_before[port] = paused[port];
      requested_before[port] = requested[port];
      since_before[port] = requested_since[port];
      request_cycle[port] = now_cycle;
      paused[port] = (paused[port] & ~classes) | (classes & xoff);
      requested[port] |= classes;
      requested_since[port] = 1;
    endfunction

    // A frame built just before the latest request, still on its way
    function tb_frame expected_before(int port);
      bit [7:0] paused_now = paused[port];
      bit [7:0] requested_now = requested[port];
      tb_frame frame;
      if (request_cycle[port] <= 0 || now_cycle - request_cycle[port] > 3000)
        return null;
      paused[port] = paused_before[port];
      requested[port] = requested_before[port];
      frame = expected(port);
      paused[port] = paused_now;
      requested[port] = requested_now;
      frame.id = -2;
      return frame;
    endfunction

    function tb_frame expected(int port);
      tb_frame frame = new;
      bit [7:0] header[6] = '{8'h01, 8'h80, 8'hC2, 8'h00, 8'h00, 8'h01};
      bit [47:0] source = {sa_high, sa_low};
      bit [7:0] enable = requested[port] | paused[port];
      frame.id = -1;
      frame.port = port % 16;
      frame.control = 1;
      frame.data = new[60];
      foreach (frame.data[i])
        frame.data[i] = 0;
      for (int i = 0; i < 6; i++) begin
        frame.data[i] = header[i];
        frame.data[6 + i] = source[47 - 8 * i -: 8];
      end
      frame.data[11] = 8'(frame.data[11] + port);
      frame.data[12] = 8'h88;
      frame.data[13] = 8'h08;
      frame.data[14] = mode ? 8'h01 : 8'h00;
      frame.data[15] = 8'h01;
      if (mode) begin
        frame.data[17] = enable;
        for (int c = 0; c < 8; c++)
          if (enable[c] && paused[port][c]) begin
            frame.data[18 + 2 * c] = quanta[15:8];
            frame.data[19 + 2 * c] = quanta[7:0];
          end
      end else if (paused[port] != 0) begin
        frame.data[16] = quanta[15:8];
        frame.data[17] = quanta[7:0];
      end
      frame.finish();
      return frame;
    endfunction

    // A frame of `port` has appeared at the PCS side in `cycle`.
    function void seen(int port, longint cycle, bit before_request = 0);
      longint interval = 256 * longint'(refresh);
      longint shortest = interval - 256;
      if (before_request) begin
        last_seen[port] = cycle;
        seen_total++;
        return;
      end
      if (!requested_since[port]) begin
        refresh_frames++;
        refreshes[port]++;
        if (paused[port] == 0 || refresh == 0)
          fail($sformatf("pause frame of port %0d with no request and %s", port,
                         refresh == 0 ? "refresh off" : "no paused class"));
        else if (interval_checked[port] && last_seen[port] >= 0 && (cycle - last_seen[port] < shortest - 40
                 || cycle - last_seen[port] > interval + 400))
          fail($sformatf("refresh frame of port %0d %0d cycles after the last, expected %0d to %0d", port,
                         cycle - last_seen[port], shortest, interval));
      end
      requested[port] = 0;
      requested_since[port] = 0;
      last_seen[port] = cycle;
      seen_total++;
    endfunction

    // The frame of a port outside its slice's calendar is dropped there.
    function void dropped(int port);
      requested[port] = 0;
      requested_since[port] = 0;
    endfunction

    function int unsent();
      int count = 0;
      foreach (requested_since[p])
        count += requested_since[p];
      return count;
    endfunction
  endclass

  // Per-port state of the PCS-side decoder
  class port_check;
    bit open;
    bit [7:0] got[$];
    tb_frame frame;
    bit frame_bad;
    longint start_lane_abs;
    longint intended_lane_abs;
    longint start_cycle;
    int start_lane;
    bit fresh = 1;
    bit [7:0] dic_set = 8'h01;
    longint earliest_of[8];
    longint earliest;
    longint terminate_byte = -1;
    longint gap;
    bit gap_counted;
    bit gap_follows_data;
    longint gap_sum;
    longint gap_peak;
    longint words;
    longint waste;
    bit removing;
    tb_frame alternative;
    tb_frame expect_data[$];
    tb_frame expect_control[$];
    longint event_cycle[$];
    int event_lane[$];
    longint request_cycle[$];
  endclass

  // Decodes one slice's PCS words per port and checks them against the frames sent
  class pcs_checker;
    string name;
    port_check ports[16];
    int latency_mode;
    int latency_max = -1;
    int latency_count;
    longint tx_frames;
    longint tx_errors;
    longint ctl_frames;
    longint slots;
    int control_slack = 2;
    bit [15:0] offsets_seen;
    int control_ahead;
    int removed_errors;
    int removed_controls;
    bit check_events = 1;
    pfc_model pfc;
    int slice_number;
    longint ts_cycle[$];
    int ts_port[$];
    int ts_lane[$];

    // per-word scratch
    longint word_cycle;
    longint word_base;
    bit word_control_done;
    bit word_open_at_start;
    bit word_data_ended_before;
    bit word_control_started;
    int word_starts;
    int word_ends;

    function new(string name);
      this.name = name;
      foreach (ports[p])
        ports[p] = new;
    endfunction

    function void reset();
      foreach (ports[p])
        ports[p] = new;
      tx_frames = 0;
      tx_errors = 0;
      ctl_frames = 0;
    endfunction

    function void expect_frame(tb_frame frame);
      if (frame.control)
        ports[frame.port].expect_control.push_back(frame);
      else
        ports[frame.port].expect_data.push_back(frame);
    endfunction

    function int pending_frames();
      int total = 0;
      foreach (ports[p])
        total += ports[p].expect_data.size() + ports[p].expect_control.size() + ports[p].open;
      return total;
    endfunction

    function void add_event(int port, longint cycle, int lane);
      ports[port].event_cycle.push_back(cycle);
      ports[port].event_lane.push_back(lane);
    endfunction

    function void word(longint cycle, int port, bit [1023:0] data, bit [127:0] ctrl);
      port_check s = ports[port];
      longint request = cycle - 11;
      word_cycle = cycle;
      word_base = s.words * 16;
      word_control_done = 0;
      word_control_started = 0;
      word_open_at_start = s.open;
      word_data_ended_before = 0;
      word_starts = 0;
      word_ends = 0;
      slots++;
      s.request_cycle.push_back(request);
      if (s.request_cycle.size() > 64)
        void'(s.request_cycle.pop_front());
      for (int lane = 0; lane < 16; lane++)
        take_lane(port, lane, data[64 * lane +: 64], ctrl[8 * lane +: 8]);
      s.words++;
      // Both sides of && may be evaluated, so the queue is tested first.
      if (s.expect_control.size() > 0) begin
        tb_frame waiting = s.expect_control[0];
        if ((!word_open_at_start || word_data_ended_before) && waiting.held_cycle >= 0 && !s.removing
            && waiting.held_cycle + control_slack <= request && !word_control_started)
          fail($sformatf("%s port %0d: the word of slot %0d begins with no frame open but does not carry the held control frame",
                         name, port, request));
      end
    endfunction

    function void take_lane(int port, int lane, bit [63:0] lane_data, bit [7:0] lane_ctrl);
      port_check s = ports[port];
      longint lane_abs = word_base + lane;
      bit terminated = 0;
      if (!s.open) begin
        if (lane_ctrl == 8'hFF && lane_data == {8{8'h07}})
          return;
        if (lane_ctrl == 8'h01 && lane_data == 64'hD555_5555_5555_55FB) begin
          start_frame(port, lane, lane_abs);
          return;
        end
        fail($sformatf("%s port %0d lane %0d: expected idle or start, got %016h ctrl %02h",
                       name, port, lane, lane_data, lane_ctrl));
        return;
      end
      if (lane_ctrl == 8'hFF && lane_data == {8{8'hFE}}) begin
        error_end(port, lane_abs);
        return;
      end
      for (int i = 0; i < 8; i++) begin
        bit [7:0] value = lane_data[8 * i +: 8];
        if (terminated) begin
          if (!(lane_ctrl[i] && value == 8'h07)) begin
            fail($sformatf("%s port %0d lane %0d byte %0d: expected idle after terminate, got %02h ctrl %0d",
                           name, port, lane, i, value, lane_ctrl[i]));
            return;
          end
        end else if (!lane_ctrl[i]) begin
          take_byte(port, value);
        end else if (value == 8'hFD) begin
          terminate(port, lane_abs, i);
          terminated = 1;
        end else begin
          fail($sformatf("%s port %0d lane %0d byte %0d: control byte %02h inside a frame, after %0d of its bytes (frame %0d of %0d bytes)",
                         name, port, lane, i, value, s.got.size(), s.frame == null ? -1 : s.frame.id,
                         s.frame == null ? 0 : s.frame.data.size()));
          s.open = 0;
          s.fresh = 1;
          return;
        end
      end
    endfunction

    function void count_in_word(int port, bit start);
      if (start)
        word_starts++;
      else
        word_ends++;
      if (start && word_starts == 3)
        fail($sformatf("%s port %0d: a third start in the word of slot %0d", name, port, word_cycle - 11));
      if (!start && word_ends == 3)
        fail($sformatf("%s port %0d: a third frame end in the word of slot %0d", name, port, word_cycle - 11));
    endfunction

    function void start_frame(int port, int lane, longint lane_abs);
      port_check s = ports[port];
      if (word_control_done)
        fail($sformatf("%s port %0d lane %0d: a frame starts after a control frame in the same word",
                       name, port, lane));
      count_in_word(port, 1);
      s.intended_lane_abs = s.fresh || lane_abs < s.earliest ? lane_abs : s.earliest;
      s.gap_counted = !s.fresh && s.gap_follows_data;
      s.gap = 8 * lane_abs - s.terminate_byte;
      if (!s.fresh && s.terminate_byte >= 0 && s.gap < 5)
        fail($sformatf("%s port %0d lane %0d: gap of %0d bytes, the shortest is 5", name, port, lane, s.gap));
      if (!s.fresh) begin
        // A start rules out every deficit count whose earliest start is later.
        bit [7:0] possible = 0;
        for (int d = 0; d < 8; d++)
          if (s.dic_set[d] && s.earliest_of[d] <= lane_abs)
            possible[d] = 1;
        if (possible == 0)
          fail($sformatf("%s port %0d lane %0d: start %0d lanes before the earliest allowed (d one of %b)",
                         name, port, lane, s.earliest - lane_abs, s.dic_set));
        else
          s.dic_set = possible;
        update_earliest(s);
      end
      if (lane_abs > s.earliest)
        s.waste += 8 * (lane_abs - s.earliest);
      s.fresh = 0;
      s.open = 1;
      s.got.delete();
      s.frame = null;
      s.frame_bad = 0;
      s.start_lane_abs = lane_abs;
      s.start_cycle = word_cycle;
      s.start_lane = lane;
    endfunction

    function void update_earliest(port_check s);
      s.earliest = -1;
      for (int d = 0; d < 8; d++)
        if (s.dic_set[d] && (s.earliest < 0 || s.earliest_of[d] < s.earliest))
          s.earliest = s.earliest_of[d];
    endfunction

    // Deficit count after a data frame whose end lane holds b+1 bytes, for every count still possible
    function void end_lane_update(port_check s, longint end_lane, int b, bit set_earliest);
      bit [7:0] next_set = 0;
      longint next_earliest[8];
      for (int d = 0; d < 8; d++) begin
        int next_dic;
        longint next_start;
        if (!s.dic_set[d])
          continue;
        if (b < 7 && d + b + 1 <= 7) begin
          next_start = end_lane + 2;
          next_dic = d + b + 1;
        end else begin
          next_start = end_lane + 3;
          next_dic = b < 7 ? d - (7 - b) : d;
        end
        if (!next_set[next_dic] || next_start < next_earliest[next_dic])
          next_earliest[next_dic] = next_start;
        next_set[next_dic] = 1;
      end
      s.dic_set = next_set;
      if (set_earliest)
        s.earliest_of = next_earliest;
    endfunction

    // Over back-to-back data frames, n gaps total at least 12n - 7 bytes.
    function void count_gap(int port);
      port_check s = ports[port];
      if (!s.gap_counted) begin
        s.gap_sum = 0;
        s.gap_peak = 0;
        return;
      end
      s.gap_sum += s.gap - 12;
      if (s.gap_sum < s.gap_peak - 7)
        fail($sformatf("%s port %0d: back-to-back gaps fall %0d bytes short of 12 bytes each, more than 7",
                       name, port, s.gap_peak - s.gap_sum));
      if (s.gap_sum < s.gap_peak - 7)
        s.gap_peak = s.gap_sum;
      if (s.gap_sum > s.gap_peak)
        s.gap_peak = s.gap_sum;
    endfunction

    function void identify(int port);
      port_check s = ports[port];
      if (s.got[0] == 8'h01 && pfc != null) begin
        s.frame = pfc.expected(16 * slice_number + port);
        s.alternative = pfc.expected_before(16 * slice_number + port);
        word_control_started = 1;
        if (s.start_cycle != word_cycle)
          fail($sformatf("%s port %0d: control frame split over two words", name, port));
      end else if (s.got[0] == 8'h01 && s.expect_control.size() > 0) begin
        s.frame = s.expect_control.pop_front();
        if (s.start_cycle != word_cycle)
          fail($sformatf("%s port %0d: control frame split over two words", name, port));
        word_control_started = 1;
        if (s.expect_data.size() > 0)
          if (s.expect_data[0].ready_cycle >= 0 && s.expect_data[0].ready_cycle <= word_cycle - 11)
            control_ahead++;
      end else if (s.expect_data.size() > 0) begin
        s.frame = s.expect_data.pop_front();
        count_gap(port);
        note_latency(port);
        // read offsets of the actual start and of the earliest one, which a late start missed
        if (s.frame.input_lane >= 0) begin
          offsets_seen[(s.start_lane_abs + 1 - s.frame.input_lane) & 15] = 1;
          offsets_seen[(s.intended_lane_abs + 1 - s.frame.input_lane) & 15] = 1;
        end
      end else begin
        fail($sformatf("%s port %0d: a frame that was never sent (first byte %02h)", name, port, s.got[0]));
        s.frame = new;
        s.frame.data = new[0];
        s.frame_bad = 1;
      end
      s.frame.sent_word = s.start_lane_abs / 16;
      s.frame.sent_lane = s.start_lane;
      if (s.frame.tsreq) begin
        ts_cycle.push_back(s.start_cycle);
        ts_port.push_back(port);
        ts_lane.push_back(s.start_lane);
      end
      if (check_events)
        check_event(port);
    endfunction

    function void check_event(int port);
      port_check s = ports[port];
      while (s.event_cycle.size() > 0 && (s.event_cycle[0] < s.start_cycle
             || (s.event_cycle[0] == s.start_cycle && s.event_lane[0] < s.start_lane))) begin
        fail($sformatf("%s port %0d: timestamp event at cycle %0d lane %0d with no requesting start",
                       name, port, s.event_cycle[0], s.event_lane[0]));
        void'(s.event_cycle.pop_front());
        void'(s.event_lane.pop_front());
      end
      if (s.event_cycle.size() > 0 && s.event_cycle[0] == s.start_cycle && s.event_lane[0] == s.start_lane) begin
        if (!s.frame.tsreq)
          fail($sformatf("%s port %0d lane %0d: timestamp event for a frame that asked for none",
                         name, port, s.start_lane));
        void'(s.event_cycle.pop_front());
        void'(s.event_lane.pop_front());
      end else if (s.frame.tsreq) begin
        fail($sformatf("%s port %0d: no timestamp event for the start at cycle %0d lane %0d",
                       name, port, s.start_cycle, s.start_lane));
      end
    endfunction

    function void note_latency(int port);
      port_check s = ports[port];
      longint origin = -1;
      int latency;
      if (latency_mode == 1) begin
        origin = s.frame.present_cycle;
      end else if (latency_mode == 2) begin
        foreach (s.request_cycle[i])
          if (origin < 0 && s.request_cycle[i] >= s.frame.ready_cycle)
            origin = s.request_cycle[i];
      end
      if (origin < 0 || s.frame.present_cycle < 0)
        return;
      latency = int'(word_cycle - origin);
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
    endfunction

    function void take_byte(int port, bit [7:0] value);
      port_check s = ports[port];
      int index = s.got.size();
      s.got.push_back(value);
      if (s.frame == null)
        identify(port);
      if (s.frame_bad)
        return;
      if (index >= s.frame.data.size() + 4) begin
        fail($sformatf("%s port %0d: frame %0d runs past its %0d bytes and FCS",
                       name, port, s.frame.id, s.frame.data.size()));
        s.frame_bad = 1;
      end else if (value != s.frame.wire_byte(index) && s.alternative != null
                   && same_prefix(s.got, s.alternative)) begin
        s.frame = s.alternative;
        s.alternative = null;
      end else if (value != s.frame.wire_byte(index)) begin
        fail($sformatf("%s port %0d: frame %0d %s byte %0d is %02h, expected %02h", name, port, s.frame.id,
                       index < s.frame.data.size() ? "data" : "FCS",
                       index < s.frame.data.size() ? index : index - s.frame.data.size(),
                       value, s.frame.wire_byte(index)));
        s.frame_bad = 1;
      end
    endfunction

    function bit same_prefix(const ref bit [7:0] got[$], input tb_frame frame);
      foreach (got[i])
        if (i >= frame.data.size() + 4 || got[i] != frame.wire_byte(i))
          return 0;
      return 1;
    endfunction

    function void terminate(int port, longint lane_abs, int byte_index);
      port_check s = ports[port];
      int length = s.got.size() - 4;
      longint end_lane;
      int b;
      s.open = 0;
      s.terminate_byte = 8 * lane_abs + byte_index;
      s.gap_follows_data = 0;
      if (s.frame == null) begin
        fail($sformatf("%s port %0d: terminate right after the start", name, port));
        s.fresh = 1;
        return;
      end
      if (s.frame.control)
        ctl_frames++;
      else
        tx_frames++;
      if (s.frame.control && pfc != null)
        pfc.seen(16 * slice_number + port, word_cycle, s.frame.id == -2);
      s.alternative = null;
      if (!s.frame_bad && length != s.frame.data.size())
        fail($sformatf("%s port %0d: frame %0d ends after %0d bytes, expected %0d", name, port,
                       s.frame.id, length, s.frame.data.size()));
      if (s.frame.keep_bytes >= 0)
        fail($sformatf("%s port %0d: frame %0d should have ended with an error lane after %0d bytes",
                       name, port, s.frame.id, s.frame.keep_bytes));
      if (s.frame.control) begin
        word_control_done = 1;
        if (s.start_cycle != word_cycle)
          fail($sformatf("%s port %0d: control frame split over two words", name, port));
      end
      if (length < 1) begin
        s.fresh = 1;
        return;
      end
      end_lane = s.start_lane_abs + 1 + (length - 1) / 8;
      b = (length - 1) % 8;
      if (end_lane >= word_base)
        count_in_word(port, 0);
      if (end_lane < word_base)
        word_data_ended_before = 1;
      if (s.frame.control) begin
        // control frames leave the deficit count alone
        foreach (s.earliest_of[d])
          s.earliest_of[d] = end_lane + 3;
      end else begin
        end_lane_update(s, end_lane, b, 1);
        s.gap_follows_data = 1;
      end
      update_earliest(s);
    endfunction

    function void error_end(int port, longint lane_abs);
      port_check s = ports[port];
      int length = s.got.size();
      s.open = 0;
      tx_errors++;
      tx_frames++;
      count_in_word(port, 0);
      s.terminate_byte = -1;
      s.gap_follows_data = 0;
      foreach (s.earliest_of[d])
        s.earliest_of[d] = lane_abs + 2;
      update_earliest(s);
      if (s.frame == null) begin
        if (s.expect_data.size() > 0)
          s.frame = s.expect_data.pop_front();
        else begin
          fail($sformatf("%s port %0d: error lane after a start with no frame sent", name, port));
          return;
        end
      end
      if (s.frame.control) begin
        fail($sformatf("%s port %0d: control frame ended with an error lane", name, port));
        return;
      end

      // An underrun frame still counts its egress end lane, a frame cut by a
      // format error does not, and a closing slot may come before or after
      // classification has seen the end lane.
      if (s.frame.keep_bytes < 0) begin
        bit [7:0] earlier_set = s.dic_set;
        end_lane_update(s, 0, (s.frame.data.size() - 1) % 8, 0);
        if (s.removing)
          s.dic_set |= earlier_set;
      end
      if (s.frame.keep_bytes >= 0) begin
        if (length != s.frame.keep_bytes)
          fail($sformatf("%s port %0d: frame %0d ended with an error lane after %0d bytes, expected after %0d",
                         name, port, s.frame.id, length, s.frame.keep_bytes));
      end else if (s.removing) begin
        removed_errors++;
        if (length % 8 != 0 || length > s.frame.data.size())
          fail($sformatf("%s port %0d: frame %0d cut after %0d bytes, not at a lane boundary",
                         name, port, s.frame.id, length));
      end else if (!s.frame.may_truncate) begin
        fail($sformatf("%s port %0d: frame %0d ended with an error lane after %0d of %0d bytes",
                       name, port, s.frame.id, length, s.frame.data.size()));
      end else if (length % s.frame.truncate_unit != 0 || length == 0 || length > s.frame.data.size()) begin
        fail($sformatf("%s port %0d: frame %0d cut after %0d bytes, not at a lane boundary",
                       name, port, s.frame.id, length));
      end
    endfunction

    // A removed port has had its closing slot: what it still held is gone.
    function void port_removed(int port);
      port_check s = ports[port];
      if (s.open)
        fail($sformatf("%s port %0d left the calendar with a frame open", name, port));
      removed_controls += s.expect_control.size();
      s.expect_data.delete();
      s.expect_control.delete();
      s.open = 0;
      s.fresh = 1;
      s.earliest = s.words * 16;
      s.removing = 0;
      // Frames flushed from the buffer may have moved d already, so any d is possible.
      s.dic_set = 8'hFF;
      foreach (s.earliest_of[d])
        s.earliest_of[d] = s.earliest;
      s.terminate_byte = -1;
      s.gap_follows_data = 0;
    endfunction

    function void port_added(int port);
      ports[port].fresh = 1;
      ports[port].earliest = ports[port].words * 16;
      foreach (ports[port].earliest_of[d])
        ports[port].earliest_of[d] = ports[port].earliest;
      ports[port].terminate_byte = -1;
      ports[port].gap_follows_data = 0;
    endfunction

    // Bytes lost to late starts, counted so that the deficit idle count at
    // the window's edges does not enter: zero for a port at line rate.
    function longint waste_now();
      longint total = 0;
      foreach (ports[p]) begin
        port_check s = ports[p];
        total += s.waste;
        if (!s.open && s.words * 16 > s.earliest)
          total += 8 * (s.words * 16 - s.earliest);
      end
      return total;
    endfunction

    function void final_check();
      foreach (ports[p]) begin
        port_check s = ports[p];
        if (s.open)
          fail($sformatf("%s port %0d: frame still open at the end", name, p));
        if (s.expect_data.size() > 0)
          fail($sformatf("%s port %0d: %0d data frames never sent (first id %0d)", name, p,
                         s.expect_data.size(), s.expect_data[0].id));
        if (s.expect_control.size() > 0)
          fail($sformatf("%s port %0d: %0d control frames never sent", name, p, s.expect_control.size()));
        if (s.event_cycle.size() > 0)
          fail($sformatf("%s port %0d: %0d timestamp events with no requesting start", name, p,
                         s.event_cycle.size()));
      end
    endfunction
  endclass

endpackage
