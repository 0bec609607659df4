// Slot calendar with its shadow copy, on the always-on clock
//
// Each pcs_ready takes the active entry at the pointer and registers it as the
// slot request of the next cycle. An apply marks the ports that the shadow
// drops as removing, and every slot of a removing port is a closing slot. Once
// each of them has had one, the shadow becomes active at the next wrap of the
// pointer, so the following request takes its entry 0. A closing slot counts
// only if it enters the read pipeline, which does its closing work. The same
// request also starts a PCS_LATENCY delay line that gives pcs_valid and
// pcs_port.
module mactx_calendar
  import mactx_pkg::*;
(
    input  logic                         clk,
    input  logic                         rst_n,

    // register writes
    input  logic                         last_write,
    input  logic                         entry_write,
    input  logic                         apply_write,
    input  logic [4:0]                   write_index,
    input  logic [4:0]                   write_data,

    output logic [4:0]                   shadow_last,
    output logic [CAL_ENTRIES-1:0][3:0]  shadow_entry,
    output logic [4:0]                   active_last,
    output logic [CAL_ENTRIES-1:0][3:0]  active_entry,
    output logic                         apply_pending,
    output logic [15:0]                  active_mask,
    output logic [15:0]                  removing,
    output logic [15:0]                  accept_mask,
    output logic [15:0]                  space_mask,

    // slots
    input  logic                         pcs_ready,
    input  logic                         running,
    output logic [3:0]                   request_port,
    output logic                         slot_valid,
    output logic [3:0]                   slot_port,
    output logic                         slot_closing,
    output logic                         pcs_valid,
    output logic [3:0]                   pcs_port,

    input  logic                         closing_done,
    output logic                         closing_decided,
    output logic                         busy
);

  // Shadow
  logic [15:0] shadow_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_last  <= '0;
      shadow_entry <= '0;
    end else if (!apply_pending) begin
      if (last_write) begin
        shadow_last <= write_data[4:0];
      end
      if (entry_write) begin
        shadow_entry[write_index] <= write_data[3:0];
      end
    end
  end

  // Ports named by the shadow, one cycle behind it; an apply always comes
  // several cycles after the last shadow write because the ring carries one
  // request at a time.
  logic [15:0] shadow_named;

  always_comb begin
    shadow_named = '0;
    for (int index = 0; index < CAL_ENTRIES; index++) begin
      if (5'(index) <= shadow_last) begin
        shadow_named[shadow_entry[index]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    shadow_mask <= shadow_named;
  end

  // Slot request
  // A request takes the port in head, which is looked up a cycle ahead, so
  // pcs_ready only selects between precomputed next values. The calendar
  // registers behind the lookup take an activation one cycle after the request
  // that made it (switched). The effective values below correct for that, so
  // every output and the lookup see the activation at once.
  logic                        take;
  logic [4:0]                  pointer;
  logic [3:0]                  head;
  logic                        switched;
  logic [4:0]                  last_q;
  logic [CAL_ENTRIES-1:0][3:0] entry_q;
  logic [15:0]                 mask_q;
  logic                        pending_q;
  logic [15:0]                 removing_q;
  logic [15:0]                 closed_q;

  // Every register that takes pcs_ready is held in reset by its own branch, so
  // the request needs no gating with rst_n.
  assign take = pcs_ready;

  // Effective calendar
  logic        entering;
  logic [15:0] closed;
  logic [15:0] slot_onehot;

  always_comb begin
    slot_onehot = '0;
    slot_onehot[slot_port] = 1'b1;
  end

  assign active_last   = switched ? shadow_last : last_q;
  assign active_entry  = switched ? shadow_entry : entry_q;
  assign active_mask   = switched ? shadow_mask : mask_q;
  assign apply_pending = pending_q && !switched;
  assign removing      = switched ? 16'd0 : removing_q;
  assign closed        = closed_q | (entering ? slot_onehot : 16'd0);

  // Accepted ports
  // accept holds active_mask & ~removing of the registers. egr_space takes it
  // as it is, so a port that an activation adds shows in egr_space one cycle
  // late, which keeps pcs_ready and the switched fanout off the output.
  // Classification and the control frame store take the corrected mask.
  logic [15:0] accept;

  assign space_mask  = accept;
  assign accept_mask = switched ? shadow_mask : accept;

  // Lookup of the next request
  // The entry after the pointer is read from a rotated copy of the array,
  // which keeps the incrementer off the select. Right after an activation the
  // pointer is 0 and the registers still hold the old calendar, so entry 1
  // comes from the shadow.
  logic                        wrap;
  logic                        activate;
  logic [CAL_ENTRIES-1:0][3:0] entry_rotated;
  logic [3:0]                  following;
  logic [3:0]                  head_next;

  always_comb begin
    for (int index = 0; index < CAL_ENTRIES; index++) begin
      entry_rotated[index] = entry_q[(index + 1) % CAL_ENTRIES];
    end
  end

  assign wrap      = pointer == active_last;
  assign activate  = apply_pending && wrap && (removing & ~closed) == 16'd0;
  assign following = switched ? shadow_entry[1] : entry_rotated[pointer];

  always_comb begin
    if (activate) begin
      head_next = shadow_entry[0];
    end else if (wrap) begin
      head_next = active_entry[0];
    end else begin
      head_next = following;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer  <= '0;
      head     <= '0;
      switched <= 1'b0;
    end else begin
      if (take) begin
        pointer <= wrap ? 5'd0 : pointer + 5'd1;
        head    <= head_next;
      end
      switched <= take && activate;
    end
  end


  // Calendar registers
  logic apply;

  assign apply = apply_write && write_data[0] && !apply_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q     <= '0;
      entry_q    <= '0;
      mask_q     <= 16'h0001;
      pending_q  <= 1'b0;
      removing_q <= '0;
      closed_q   <= '0;
    end else begin
      if (switched) begin
        last_q     <= shadow_last;
        entry_q    <= shadow_entry;
        mask_q     <= shadow_mask;
        pending_q  <= 1'b0;
        removing_q <= '0;
      end
      if (entering) begin
        closed_q[slot_port] <= 1'b1;
      end
      if (apply) begin
        pending_q  <= 1'b1;
        removing_q <= active_mask & ~shadow_mask;
        closed_q   <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 16'h0001;
    end else if (apply) begin
      accept <= active_mask & shadow_mask;
    end else if (switched) begin
      accept <= shadow_mask;
    end
  end

  // Slot register and the pcs_valid delay line
  logic [PCS_LATENCY-1:0]      line_valid;
  logic [PCS_LATENCY-1:0][3:0] line_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid   <= '0;
      slot_closing <= 1'b0;
    end else begin
      line_valid   <= {line_valid[PCS_LATENCY-2:0], take};
      slot_closing <= take && removing[head];
    end
  end

  always_ff @(posedge clk) begin
    line_port <= {line_port[PCS_LATENCY-2:0], head};
  end

  assign request_port = head;
  assign slot_valid   = line_valid[0];
  assign slot_port  = line_port[0];
  assign pcs_valid  = line_valid[PCS_LATENCY-1];
  assign pcs_port   = line_port[PCS_LATENCY-1];

  // Closing slots in the read pipeline
  // running is high when the gated clock takes the slot in stage 1 on to
  // stage 2: awake is high, and it is not the first edge after a wake, which
  // drops that slot. A closing decision that belongs to an earlier apply is
  // not reported as fresh, so that the control frame store never acts on it.
  logic [3:0] outstanding;
  logic [3:0] outstanding_next;
  logic [3:0] stale;

  assign entering = slot_closing && running;

  always_comb begin
    outstanding_next = outstanding;
    if (entering) begin
      outstanding_next = outstanding_next + 4'd1;
    end
    if (closing_done) begin
      outstanding_next = outstanding_next - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      stale       <= '0;
    end else begin
      outstanding <= outstanding_next;
      if (apply) begin
        stale <= outstanding_next;
      end else if (closing_done && stale != 4'd0) begin
        stale <= stale - 4'd1;
      end
    end
  end

  assign closing_decided = closing_done && stale == 4'd0;
  assign busy            = apply_pending || entering || outstanding != 4'd0;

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
      closing_in_flight : assert (!closing_done || outstanding != 4'd0);
  end

endmodule
