// Lane classification and per-port admission of egress words
//
// The tags of each accepted word sit one cycle in the input register, where we
// check them against the port's frame state and build the lane summary. Words
// for ports outside the calendar, for full ports and words with a format error
// in lane 0 of a closed port are dropped; the rest get the port's next buffer
// index and count in wr_ptr from the following cycle. Everything that depends
// on the port's state is computed twice, for a frame open and not open at lane
// 0, and selected last, so that the state read stays off the long path. The
// port's deficit idle count follows the kept end lanes in order, and the gap
// it leaves after each of them goes into the summary.
module mactx_classify
  import mactx_pkg::*;
(
    input  logic            clk,
    input  logic            rst_n,

    input  logic            egr_valid,
    input  logic            egr_ready,
    input  logic [15:0]     egr_sop,
    input  logic [15:0]     egr_eop,
    input  logic [47:0]     egr_bytes,
    input  logic [15:0]     egr_tsreq,
    input  logic [3:0]      egr_port,
    input  logic [15:0]     accept_mask,

    // write buffer and summary store
    input  logic [3:0]      entry_valid,
    output logic            datapath_ready,
    output logic            word_keep,
    output logic            word_write,
    output logic [3:0]      word_port,
    output logic [2:0]      word_index,
    output logic [SUMW-1:0] word_summary,

    // releases from the read side
    input  logic            rel_valid,
    input  logic [3:0]      rel_port,
    input  logic [1:0]      rel_count,
    input  logic            flush_valid,
    input  logic [3:0]      flush_port,

    output logic [63:0]     wr_ptr,
    output logic [15:0]     space_now,
    output logic [15:0]     space_after_one,
    output logic [15:0]     space_one_freed,
    output logic [15:0]     space_two_freed,
    output logic            busy,
    output logic            format_error,
    output logic            word_dropped
);

  // Input register
  // The data goes straight to the write buffer. Tags load in every cycle, so
  // that no enable fans out from the egr_valid pin; in_valid says whether they
  // belong to an accepted word.
  logic          in_valid;
  logic          in_accept;
  logic [15:0]   in_sop;
  logic [15:0]   in_eop;
  logic [47:0]   in_bytes;
  logic [15:0]   in_tsreq;
  logic [3:0]    in_port;

  always_ff @(posedge clk) begin
    in_sop    <= egr_sop;
    in_eop    <= egr_eop;
    in_bytes  <= egr_bytes;
    in_tsreq  <= egr_tsreq;
    in_port   <= egr_port;
    in_accept <= accept_mask[egr_port];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= egr_valid && egr_ready;
    end
  end

  // Per-port state
  logic [15:0]     port_open;
  logic [3:0]      port_ptr [PORTS];
  logic [3:0]      port_count [PORTS];

  logic open_in;
  logic port_full;

  assign open_in   = port_open[in_port];
  assign port_full = port_count[in_port][3];

  // Tag positions, independent of the port state
  logic [15:0] events;
  logic [15:0] sop_before;
  logic [15:0] two_sop_before;
  logic [15:0] eop_before;
  logic [15:0] two_eop_before;
  logic [15:0] first_sop;
  logic [15:0] second_sop;
  logic [15:0] first_eop;
  logic [15:0] second_eop;

  assign events = in_sop | in_eop;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sop_before[lane] = 1'b0;
      eop_before[lane] = 1'b0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        sop_before[lane] = sop_before[lane] | in_sop[earlier];
        eop_before[lane] = eop_before[lane] | in_eop[earlier];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      two_sop_before[lane] = 1'b0;
      two_eop_before[lane] = 1'b0;
      for (int earlier = 0; earlier < lane; earlier++) begin
        two_sop_before[lane] = two_sop_before[lane] | (in_sop[earlier] & sop_before[earlier]);
        two_eop_before[lane] = two_eop_before[lane] | (in_eop[earlier] & eop_before[earlier]);
      end
    end
  end

  assign first_sop  = in_sop & ~sop_before;
  assign second_sop = in_sop & sop_before & ~two_sop_before;
  assign first_eop  = in_eop & ~eop_before;
  assign second_eop = in_eop & eop_before & ~two_eop_before;

  // Frame state left by the last tagged lane
  // Sklansky prefix over lanes of (lane has a tag, frame open after it).
  logic [15:0] prefix_seen [5];
  logic [15:0] prefix_open [5];

  always_comb begin
    prefix_seen[0] = events;
    prefix_open[0] = in_sop & ~in_eop;
    for (int level = 0; level < 4; level++) begin
      prefix_seen[level + 1] = prefix_seen[level];
      prefix_open[level + 1] = prefix_open[level];
      for (int lane = 0; lane < LANES; lane++) begin
        if (((lane >> level) & 1) == 1) begin
          prefix_seen[level + 1][lane] = prefix_seen[level][lane] | prefix_seen[level][((lane >> level) << level) - 1];
          if (!prefix_seen[level][lane]) begin
            prefix_open[level + 1][lane] = prefix_open[level][((lane >> level) << level) - 1];
          end
        end
      end
    end
  end

  logic [15:0] seen_before;
  logic [15:0] open_after_last;

  assign seen_before     = {prefix_seen[4][14:0], 1'b0};
  assign open_after_last = {prefix_open[4][14:0], 1'b0};

  // Rules for both values of the frame state at lane 0
  logic [15:0] lane_open [2];
  logic [15:0] offense [2];
  logic [15:0] stop [2];
  logic [15:0] stop_onehot [2];
  logic [4:0]  nvalid [2];
  logic        any_offense [2];
  logic        aborted [2];
  logic        open_out [2];
  logic        start0_kept [2];
  logic        start1_kept [2];
  logic        end0_kept [2];
  logic        end1_kept [2];

  always_comb begin
    for (int state = 0; state < 2; state++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_open[state][lane] = seen_before[lane] ? open_after_last[lane] : (state == 1);
      end

      // A start must follow an end lane directly, which also rules out a
      // start while open; an event after an empty lane always trips this or
      // the lone-end rule, so that rule needs no term of its own.
      for (int lane = 0; lane < LANES; lane++) begin
        offense[state][lane] = in_sop[lane] & two_sop_before[lane];
        offense[state][lane] = offense[state][lane] | (in_eop[lane] & two_eop_before[lane]);
        offense[state][lane] = offense[state][lane] | (in_eop[lane] & ~in_sop[lane] & ~lane_open[state][lane]);
        if (lane == 0) begin
          offense[state][lane] = offense[state][lane] | (in_sop[0] & (state == 1));
          offense[state][lane] = offense[state][lane] | (~in_sop[0] & (state == 0));
        end else begin
          offense[state][lane] = offense[state][lane] | (in_sop[lane] & ~in_eop[lane - 1]);
        end
      end

      stop[state] = offense[state] | ~(lane_open[state] | in_sop);

      for (int lane = 0; lane < LANES; lane++) begin
        stop_onehot[state][lane] = stop[state][lane];
        for (int earlier = 0; earlier < lane; earlier++) begin
          stop_onehot[state][lane] = stop_onehot[state][lane] & ~stop[state][earlier];
        end
      end

      nvalid[state] = {~|stop[state], 4'd0};
      for (int lane = 0; lane < LANES; lane++) begin
        nvalid[state] = nvalid[state] | ({5{stop_onehot[state][lane]}} & 5'(lane));
      end

      any_offense[state] = |offense[state];
      aborted[state]     = |(stop_onehot[state] & offense[state] & lane_open[state]);
      open_out[state]    = ~any_offense[state] & (prefix_seen[4][15] ? prefix_open[4][15] : (state == 1));

      // A tag is kept when no lane up to and including it stops the word.
      start0_kept[state] = |in_sop & ~|(stop[state] & ~sop_before);
      start1_kept[state] = |second_sop & ~|(stop[state] & ~two_sop_before);
      end0_kept[state]   = |in_eop & ~|(stop[state] & ~eop_before);
      end1_kept[state]   = |second_eop & ~|(stop[state] & ~two_eop_before);
    end
  end

  // Lane numbers and end byte counts
  logic [3:0] start0_lane;
  logic [3:0] start1_lane;
  logic [3:0] end0_lane;
  logic [3:0] end1_lane;
  logic [2:0] end0_bytes;
  logic [2:0] end1_bytes;
  logic       tsreq0;
  logic       tsreq1;

  always_comb begin
    start0_lane = '0;
    start1_lane = '0;
    end0_lane   = '0;
    end1_lane   = '0;
    end0_bytes  = '0;
    end1_bytes  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      start0_lane = start0_lane | ({4{first_sop[lane]}} & 4'(lane));
      start1_lane = start1_lane | ({4{second_sop[lane]}} & 4'(lane));
      end0_lane   = end0_lane | ({4{first_eop[lane]}} & 4'(lane));
      end1_lane   = end1_lane | ({4{second_eop[lane]}} & 4'(lane));
      end0_bytes  = end0_bytes | ({3{first_eop[lane]}} & in_bytes[3 * lane +: 3]);
      end1_bytes  = end1_bytes | ({3{second_eop[lane]}} & in_bytes[3 * lane +: 3]);
    end
  end

  assign tsreq0 = |(first_sop & in_tsreq);
  assign tsreq1 = |(second_sop & in_tsreq);

  // Deficit idle count
  // An end lane with b+1 bytes adds b+1 to d. Where that passes 7 the next
  // start is 3 lanes after the end instead of 2 and d keeps the excess, which
  // also covers b = 7, where d stays as it is.
  logic [2:0] port_deficit [PORTS];
  logic [2:0] deficit_in;
  logic [3:0] deficit_end0;
  logic [3:0] deficit_end1;
  logic       end0_gap;
  logic       end1_gap;

  assign deficit_in   = port_deficit[in_port];
  assign deficit_end0 = {1'b0, deficit_in} + {1'b0, end0_bytes} + 4'd1;
  assign deficit_end1 = {1'b0, deficit_end0[2:0]} + {1'b0, end1_bytes} + 4'd1;
  assign end0_gap     = deficit_end0[3];
  assign end1_gap     = deficit_end1[3];

  // Summary
  // Lane fields past nstart and nend hold the raw tag positions.
  lane_summary_t summary;
  logic          select;

  assign select = open_in;

  always_comb begin
    summary.end1_gap    = end1_gap;
    summary.end0_gap    = end0_gap;
    summary.end1_bytes  = end1_bytes;
    summary.end1_lane   = end1_lane;
    summary.end0_bytes  = end0_bytes;
    summary.end0_lane   = end0_lane;
    summary.nend        = {end1_kept[select], end0_kept[select] & ~end1_kept[select]};
    summary.tsreq1      = tsreq1;
    summary.tsreq0      = tsreq0;
    summary.start1_lane = start1_lane;
    summary.start0_lane = start0_lane;
    summary.nstart      = {start1_kept[select], start0_kept[select] & ~start1_kept[select]};
    summary.aborted     = aborted[select];
    summary.open_in     = open_in;
    summary.nvalid      = nvalid[select];
  end

  // Admission
  // A closed port's word that does not start in lane 0 is dropped whole. An
  // open port's word with a lane 0 fault is kept with nvalid 0, so that the
  // read side ends the open frame with its error lane.
  logic word_ok;
  logic write_ok;

  assign word_keep = in_valid & in_accept & ~port_full;
  assign word_ok   = open_in | in_sop[0];
  assign write_ok  = word_keep & word_ok;

  assign word_write   = write_ok;
  assign word_port    = in_port;
  assign word_index   = port_ptr[in_port][2:0];
  assign word_summary = summary;

  // Pointers, occupancy, frame state and deficit idle count
  logic [15:0] port_open_next;
  logic [3:0]  port_ptr_next [PORTS];
  logic [3:0]  port_count_next [PORTS];
  logic [2:0]  port_deficit_next [PORTS];
  logic [2:0]  deficit_out;

  always_comb begin
    case (summary.nend)
      2'd1:    deficit_out = deficit_end0[2:0];
      2'd2:    deficit_out = deficit_end1[2:0];
      default: deficit_out = deficit_in;
    endcase
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic [3:0] released;
      logic [3:0] remaining;
      released  = (rel_valid && (rel_port == 4'(port))) ? {2'b00, rel_count} : 4'd0;
      remaining = port_count[port] - released;

      port_count_next[port] = remaining;
      port_ptr_next[port]   = port_ptr[port];
      if (write_ok && (in_port == 4'(port))) begin
        port_count_next[port] = remaining + 4'd1;
        port_ptr_next[port]   = port_ptr[port] + 4'd1;
      end
      if (flush_valid && (flush_port == 4'(port))) begin
        port_count_next[port] = '0;
      end

      port_open_next[port]    = port_open[port] & accept_mask[port];
      port_deficit_next[port] = port_deficit[port];
      if (word_keep && (in_port == 4'(port))) begin
        port_open_next[port]    = open_out[select];
        port_deficit_next[port] = deficit_out;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= '0;
      for (int port = 0; port < PORTS; port++) begin
        port_ptr[port]     <= '0;
        port_count[port]   <= '0;
        port_deficit[port] <= '0;
      end
    end else begin
      port_open <= port_open_next;
      for (int port = 0; port < PORTS; port++) begin
        port_ptr[port]     <= port_ptr_next[port];
        port_count[port]   <= port_count_next[port];
        port_deficit[port] <= port_deficit_next[port];
      end
    end
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      wr_ptr[4 * port +: 4] = port_ptr[port];
    end
  end

  // Room for egr_space
  // The counts after this edge, with this cycle's release and word in them,
  // and the same with one or two words more released in the next cycle. A
  // count never passes eight, so space_two_freed is always high.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      space_now[port]       = port_count_next[port] <= 4'd6;
      space_after_one[port] = port_count_next[port] <= 4'd5;
      space_one_freed[port] = port_count_next[port] <= 4'd7;
      space_two_freed[port] = port_count_next[port] <= 4'd8;
    end
  end

  // Ready for the next cycle
  // The write buffer must have an entry for the word in the input register
  // and for one more word accepted now, before any entry is seen to free.
  logic [2:0] entries_used;
  logic       room_two;
  logic       room_three;

  assign entries_used = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2]) + 3'(entry_valid[3]) + 3'(in_valid);
  assign room_two     = entries_used <= 3'd2;
  assign room_three   = entries_used <= 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      datapath_ready <= 1'b0;
    end else if (egr_valid && egr_ready) begin
      datapath_ready <= room_two;
    end else begin
      datapath_ready <= room_three;
    end
  end

  // Events and status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_error <= 1'b0;
      word_dropped <= 1'b0;
    end else begin
      format_error <= word_keep & any_offense[select];
      word_dropped <= in_valid & ~word_keep;
    end
  end

  always_comb begin
    busy = in_valid;
    for (int port = 0; port < PORTS; port++) begin
      busy = busy | (port_count[port] != 4'd0);
    end
  end

  // Checks
  // They start once rst_n has been low for 16 cycles in a row. At power-up the
  // reset copies of both levels hold their power-up values for a few cycles, before the
  // top's reset reaches them, and a register can be reset while its inputs are not.
  /* verilator lint_off PROCASSINIT */
  logic [4:0] reset_cycles = '0;
  logic       reset_seen;
  assign reset_seen = reset_cycles[4];
  always_ff @(posedge clk)
    if (!reset_seen) reset_cycles <= rst_n ? 5'd0 : reset_cycles + 5'd1;
  /* verilator lint_on PROCASSINIT */
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen)
      releases_held : assert (!rel_valid || {2'b00, rel_count} <= port_count[rel_port]);
  end

endmodule
