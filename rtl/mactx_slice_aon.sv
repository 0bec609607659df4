// Always-on part of a slice: ring node, registers, calendar and awake
//
// Everything here runs on clk, so registers, slot requests and pcs_valid keep
// going while the datapath clock is stopped. The awake flag is set by activity
// at the egress and control pins, by a pending calendar apply and by reset, and
// it falls only in a cycle in which every part of the datapath reports empty.
// It drives clk_req directly.
module mactx_slice_aon
  import mactx_pkg::*;
(
    input  logic            clk,
    input  logic            rst_n,
    input  logic            ring_rst_n,
    input  logic [2:0]      slice_id,
    output logic            clk_req,
    output logic            wake,

    // egress handshake
    input  logic            egr_valid,
    input  logic [3:0]      egr_port,
    output logic            egr_ready,
    output logic [15:0]     egr_space,
    input  logic            datapath_ready,
    input  logic [15:0]     space_now,
    input  logic [15:0]     space_after_one,
    input  logic [15:0]     space_one_freed,
    input  logic [15:0]     space_two_freed,
    input  logic            rel_valid,
    input  logic [3:0]      rel_port,
    input  logic [1:0]      rel_count,
    output logic [15:0]     accept_mask,
    output logic [15:0]     removing,

    // slots
    input  logic            pcs_ready,
    output logic            pcs_valid,
    output logic [3:0]      pcs_port,
    output logic            slot_valid,
    output logic [3:0]      slot_port,
    output logic            slot_closing,
    input  logic            closing_done,
    output logic            closing_decided,

    // sleep
    input  logic            ctl_valid,
    input  logic            write_busy,
    input  logic            ctl_busy,
    input  logic            rd_busy,
    input  logic            rd_pending,
    input  logic [15:0]     port_unsettled,

    input  logic [6:0][31:0] count,

    input  logic            ring_req_in_valid,
    input  logic            ring_req_in_write,
    input  logic [15:0]     ring_req_in_addr,
    input  logic [31:0]     ring_req_in_data,
    output logic            ring_req_out_valid,
    output logic            ring_req_out_write,
    output logic [15:0]     ring_req_out_addr,
    output logic [31:0]     ring_req_out_data,
    input  logic            ring_rsp_in_valid,
    input  logic            ring_rsp_in_error,
    input  logic [31:0]     ring_rsp_in_data,
    output logic            ring_rsp_out_valid,
    output logic            ring_rsp_out_error,
    output logic [31:0]     ring_rsp_out_data
);

  // Ring node
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_offset;
  logic [4:0]  access_data;
  logic [31:0] access_read_data;
  logic        access_error;

  // The ring node leaves reset with the slice's pin, a cycle before the
  // registers, so that a request in the first cycle after reset is taken.
  mactx_ring_node u_ring (
      .clk                (clk),
      .rst_n              (ring_rst_n),
      .slice_id           (slice_id),
      .ring_req_in_valid  (ring_req_in_valid),
      .ring_req_in_write  (ring_req_in_write),
      .ring_req_in_addr   (ring_req_in_addr),
      .ring_req_in_data   (ring_req_in_data),
      .ring_req_out_valid (ring_req_out_valid),
      .ring_req_out_write (ring_req_out_write),
      .ring_req_out_addr  (ring_req_out_addr),
      .ring_req_out_data  (ring_req_out_data),
      .ring_rsp_in_valid  (ring_rsp_in_valid),
      .ring_rsp_in_error  (ring_rsp_in_error),
      .ring_rsp_in_data   (ring_rsp_in_data),
      .ring_rsp_out_valid (ring_rsp_out_valid),
      .ring_rsp_out_error (ring_rsp_out_error),
      .ring_rsp_out_data  (ring_rsp_out_data),
      .access_valid       (access_valid),
      .access_write       (access_write),
      .access_offset      (access_offset),
      .access_data        (access_data),
      .access_read_data   (access_read_data),
      .access_error       (access_error)
  );

  // Calendar
  logic                        awake;
  logic                        awake_before;
  logic                        awake_next;
  logic [4:0]                  shadow_last;
  logic [CAL_ENTRIES-1:0][3:0] shadow_entry;
  logic [4:0]                  active_last;
  logic [CAL_ENTRIES-1:0][3:0] active_entry;
  logic                        apply_pending;
  logic [15:0]                 active_mask;
  logic [15:0]                 space_mask;
  logic                        calendar_busy;
  logic                        register_write;
  logic [3:0]                  request_port;

  assign register_write = access_valid && access_write;

  mactx_calendar u_calendar (
      .clk             (clk),
      .rst_n           (rst_n),
      .last_write      (register_write && access_offset == 12'h001),
      .entry_write     (register_write && access_offset[11:5] == 7'h01),
      .apply_write     (register_write && access_offset == 12'h002),
      .write_index     (access_offset[4:0]),
      .write_data      (access_data),
      .shadow_last     (shadow_last),
      .shadow_entry    (shadow_entry),
      .active_last     (active_last),
      .active_entry    (active_entry),
      .apply_pending   (apply_pending),
      .active_mask     (active_mask),
      .removing        (removing),
      .accept_mask     (accept_mask),
      .space_mask      (space_mask),
      .pcs_ready       (pcs_ready),
      .running         (awake && awake_before),
      .request_port    (request_port),
      .slot_valid      (slot_valid),
      .slot_port       (slot_port),
      .slot_closing    (slot_closing),
      .pcs_valid       (pcs_valid),
      .pcs_port        (pcs_port),
      .closing_done    (closing_done),
      .closing_decided (closing_decided),
      .busy            (calendar_busy)
  );

  // Register reads
  always_comb begin
    access_read_data = '0;
    access_error     = 1'b0;
    case (access_offset) inside
      12'h000: access_read_data[2:0] = slice_id;
      12'h001: access_read_data[4:0] = shadow_last;
      12'h002: access_read_data[0] = apply_pending;
      12'h003: access_read_data = {active_mask, 15'd0, awake};
      [12'h020:12'h03f]: access_read_data[3:0] = shadow_entry[access_offset[4:0]];
      [12'h040:12'h05f]: access_read_data[3:0] = active_entry[access_offset[4:0]];
      12'h060: access_read_data[4:0] = active_last;
      [12'h100:12'h106]: begin
        for (int index = 0; index < 7; index++) begin
          if (access_offset[2:0] == 3'(index)) begin
            access_read_data = count[index];
          end
        end
      end
      default: access_error = 1'b1;
    endcase
  end

  // Awake
  // A pending apply wakes the slice, because a removed port's closing slot
  // must pass the read pipeline to flush the port and reset its context. A
  // request of this cycle reaches the read pipeline only if the clock runs
  // on, so it counts like the slots there when its port is unsettled.
  logic empty;
  logic request_busy;

  assign request_busy = pcs_ready && port_unsettled[request_port];
  assign empty        = !(write_busy || ctl_busy || rd_busy || rd_pending || calendar_busy || request_busy);
  assign awake_next = !rst_n || egr_valid || ctl_valid || apply_pending || (awake && !empty);

  always_ff @(posedge clk) begin
    awake <= awake_next;
  end

  // First datapath edge after a sleep, whatever opened the root gate: awake,
  // or the core reset, which the top lets through from the cycle in which the
  // slice's rst_n falls, a cycle before the registered copy reaches the units.
  // Any gated edge that ends a cycle after one with awake low is such an edge.
  // The read pipeline drops the slots that its stopped stages still hold,
  // because their words were answered by the held idle word while the clock
  // was stopped.

  always_ff @(posedge clk) begin
    awake_before <= awake;
  end

  assign wake = !awake_before;

  assign clk_req   = awake;
  assign egr_ready = awake && datapath_ready;

  // Egress space
  // Room is registered with the word accepted in this cycle already counted,
  // and the calendar masks it from the cycle after a write.
  logic [15:0] room;
  logic [15:0] room_one_freed;
  logic [15:0] room_two_freed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room           <= '0;
      room_one_freed <= '0;
      room_two_freed <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (egr_valid && egr_ready && egr_port == 4'(port)) begin
          room[port]           <= space_after_one[port];
          room_one_freed[port] <= space_now[port];
          room_two_freed[port] <= space_one_freed[port];
        end else begin
          room[port]           <= space_now[port];
          room_one_freed[port] <= space_one_freed[port];
          room_two_freed[port] <= space_two_freed[port];
        end
      end
    end
  end

  // A release reaches the counts at the edge after rel_valid, so room alone
  // would show it five cycles after the slot request. The release registers
  // are added here to keep egr_space within the interface's four cycles,
  // because at 1x800G that cycle decides whether a frame has its 31 lanes in
  // time.
  logic [15:0] room_released;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      room_released[port] = rel_valid && rel_port == 4'(port)
                            && ((rel_count == 2'd1 && room_one_freed[port]) || (rel_count == 2'd2 && room_two_freed[port]));
    end
  end

  assign egr_space = (room | room_released) & space_mask;

endmodule
