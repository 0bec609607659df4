// MAC transmit slice: one 800G port or up to 16 breakout ports
module mactx_slice #(
    parameter int CRC_SLICES = 8
) (
    input  logic          clk,
    input  logic          clk_gated,
    input  logic          rst_n,
    output logic          clk_req,
    input  logic [2:0]    slice_id,

    // egress, west
    input  logic          egr_valid,
    output logic          egr_ready,
    input  logic [1023:0] egr_data,
    input  logic [15:0]   egr_sop,
    input  logic [15:0]   egr_eop,
    input  logic [47:0]   egr_bytes,
    input  logic [15:0]   egr_tsreq,
    input  logic [3:0]    egr_port,
    output logic [15:0]   egr_space,

    // PCS, east
    input  logic          pcs_ready,
    output logic          pcs_valid,
    output logic [3:0]    pcs_port,
    output logic [1023:0] pcs_data,
    output logic [127:0]  pcs_ctrl,

    // control frames from the top
    input  logic          ctl_valid,
    output logic          ctl_ready,
    input  logic [3:0]    ctl_port,
    input  logic [63:0]   ctl_data,
    input  logic          ctl_last,

    // timestamp events
    output logic [1:0]    ts_valid,
    output logic [7:0]    ts_port,
    output logic [7:0]    ts_lane,

    // register ring
    input  logic          ring_req_in_valid,
    input  logic          ring_req_in_write,
    input  logic [15:0]   ring_req_in_addr,
    input  logic [31:0]   ring_req_in_data,
    output logic          ring_req_out_valid,
    output logic          ring_req_out_write,
    output logic [15:0]   ring_req_out_addr,
    output logic [31:0]   ring_req_out_data,
    input  logic          ring_rsp_in_valid,
    input  logic          ring_rsp_in_error,
    input  logic [31:0]   ring_rsp_in_data,
    output logic          ring_rsp_out_valid,
    output logic          ring_rsp_out_error,
    output logic [31:0]   ring_rsp_out_data,

    // scan; the chains are joined in the layout, so scan_in stays unread here
    input  logic          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]   scan_out
);

  import mactx_pkg::*;

  // Reset
  // Every unit takes this registered copy of the core reset.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign scan_out = '0;

  // Always-on part
  logic             datapath_ready;
  logic [15:0]      space_now;
  logic [15:0]      space_after_one;
  logic [15:0]      space_one_freed;
  logic [15:0]      space_two_freed;
  logic             rel_valid;
  logic [3:0]       rel_port;
  logic [1:0]       rel_count;
  logic [15:0]      accept_mask;
  logic [15:0]      removing;
  logic             slot_valid;
  logic [3:0]       slot_port;
  logic             slot_closing;
  logic             closing_done;
  logic             closing_decided;
  logic             classify_busy;
  logic             buffer_busy;
  logic             ctl_busy;
  logic             rd_busy;
  logic             rd_pending;
  logic [15:0]      port_unsettled;
  logic             count_busy;
  logic [6:0][31:0] count;

  logic wake;

  mactx_slice_aon u_aon (
      .clk                (clk),
      .rst_n              (reset_n),
      .ring_rst_n         (rst_n),
      .slice_id           (slice_id),
      .clk_req            (clk_req),
      .wake               (wake),
      .egr_valid          (egr_valid),
      .egr_port           (egr_port),
      .egr_ready          (egr_ready),
      .egr_space          (egr_space),
      .datapath_ready     (datapath_ready),
      .space_now          (space_now),
      .space_after_one    (space_after_one),
      .space_one_freed    (space_one_freed),
      .space_two_freed    (space_two_freed),
      .rel_valid          (rel_valid),
      .rel_port           (rel_port),
      .rel_count          (rel_count),
      .accept_mask        (accept_mask),
      .removing           (removing),
      .pcs_ready          (pcs_ready),
      .pcs_valid          (pcs_valid),
      .pcs_port           (pcs_port),
      .slot_valid         (slot_valid),
      .slot_port          (slot_port),
      .slot_closing       (slot_closing),
      .closing_done       (closing_done),
      .closing_decided    (closing_decided),
      .ctl_valid          (ctl_valid),
      .write_busy         (classify_busy || buffer_busy || count_busy),
      .ctl_busy           (ctl_busy),
      .rd_busy            (rd_busy),
      .rd_pending         (rd_pending),
      .port_unsettled     (port_unsettled),
      .count              (count),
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
      .ring_rsp_out_data  (ring_rsp_out_data)
  );

  // Control frame store
  logic         ctl_held;
  logic [3:0]   ctl_held_port;
  logic [511:0] ctl_frame;
  logic         ctl_take;
  logic         ctl_dropped;

  mactx_ctl_store u_ctl_store (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .ctl_valid       (ctl_valid),
      .ctl_ready       (ctl_ready),
      .ctl_port        (ctl_port),
      .ctl_data        (ctl_data),
      .ctl_last        (ctl_last),
      .accept_mask     (accept_mask),
      .removing        (removing),
      .closing_decided (closing_decided),
      .ctl_held        (ctl_held),
      .ctl_held_port   (ctl_held_port),
      .ctl_frame       (ctl_frame),
      .ctl_take        (ctl_take),
      .busy            (ctl_busy),
      .dropped         (ctl_dropped)
  );

  // Lane classification
  logic [3:0]      entry_valid;
  logic            word_keep;
  logic            word_write;
  logic [3:0]      word_port;
  logic [2:0]      word_index;
  logic [SUMW-1:0] word_summary;
  logic            flush_valid;
  logic [3:0]      flush_port;
  logic [63:0]     wr_ptr;
  logic            format_error;
  logic            word_dropped;

  mactx_classify u_classify (
      .clk             (clk_gated),
      .rst_n           (reset_n),
      .egr_valid       (egr_valid),
      .egr_ready       (egr_ready),
      .egr_sop         (egr_sop),
      .egr_eop         (egr_eop),
      .egr_bytes       (egr_bytes),
      .egr_tsreq       (egr_tsreq),
      .egr_port        (egr_port),
      .accept_mask     (accept_mask),
      .entry_valid     (entry_valid),
      .datapath_ready  (datapath_ready),
      .word_keep       (word_keep),
      .word_write      (word_write),
      .word_port       (word_port),
      .word_index      (word_index),
      .word_summary    (word_summary),
      .rel_valid       (rel_valid),
      .rel_port        (rel_port),
      .rel_count       (rel_count),
      .flush_valid     (flush_valid),
      .flush_port      (flush_port),
      .wr_ptr          (wr_ptr),
      .space_now       (space_now),
      .space_after_one (space_after_one),
      .space_one_freed (space_one_freed),
      .space_two_freed (space_two_freed),
      .busy            (classify_busy),
      .format_error    (format_error),
      .word_dropped    (word_dropped)
  );

  // Write buffer and realignment buffer
  logic [7:0]           macro_read;
  logic [7:0]           macro_write;
  logic [7:0][5:0]      macro_write_address;
  logic [7:0][255:0]    macro_write_data;
  logic [3:0]           lookup_port;
  logic [2:0]           lookup_word;
  logic [7:0][3:0]      lookup_hit;
  logic [3:0][1023:0]   entry_data;

  mactx_write_buffer u_write_buffer (
      .clk                 (clk_gated),
      .rst_n               (reset_n),
      .scan_en             (scan_en),
      .word_accept         (egr_valid && egr_ready),
      .word_data           (egr_data),
      .word_keep           (word_keep),
      .word_port           (word_port),
      .word_index          (word_index),
      .entry_valid         (entry_valid),
      .busy                (buffer_busy),
      .macro_read          (macro_read),
      .macro_write         (macro_write),
      .macro_write_address (macro_write_address),
      .macro_write_data    (macro_write_data),
      .lookup_port         (lookup_port),
      .lookup_word         (lookup_word),
      .lookup_hit          (lookup_hit),
      .entry_data          (entry_data)
  );

  logic          buf_rd_valid;
  logic [3:0]    buf_rd_port;
  logic [2:0]    buf_rd_word;
  logic [3:0]    buf_rd_lane;
  logic [2047:0] buf_rd_data;

  mactx_realign_buffer u_realign (
      .clk                 (clk_gated),
      .rst_n               (reset_n),
      .buf_rd_valid        (buf_rd_valid),
      .buf_rd_port         (buf_rd_port),
      .buf_rd_word         (buf_rd_word),
      .buf_rd_lane         (buf_rd_lane),
      .buf_rd_data         (buf_rd_data),
      .macro_read          (macro_read),
      .lookup_port         (lookup_port),
      .lookup_word         (lookup_word),
      .lookup_hit          (lookup_hit),
      .macro_write         (macro_write),
      .macro_write_address (macro_write_address),
      .macro_write_data    (macro_write_data),
      .entry_data          (entry_data)
  );

  // Lane summaries
  logic [3:0]                sum_rd_port;
  logic [2:0]                sum_rd_word;
  logic [SUM_READ_WIDTH-1:0] sum_rd_data;

  mactx_summary_store u_summary (
      .clk           (clk_gated),
      .rst_n         (reset_n),
      .scan_en       (scan_en),
      .write         (word_write),
      .write_port    (word_port),
      .write_word    (word_index),
      .write_summary (word_summary),
      .read_port     (sum_rd_port),
      .read_word     (sum_rd_word),
      .read_data     (sum_rd_data)
  );

  // Read pipeline
  logic [1:0] ev_tx_frames;
  logic [1:0] ev_tx_errors;
  logic       ev_underruns;
  logic       ev_ctl_frames;

  mactx_read_pipe #(
      .CRC_SLICES (CRC_SLICES)
  ) u_read (
      .clk_gated     (clk_gated),
      .rst_n         (reset_n),
      .wake          (wake),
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
      .port_unsettled (port_unsettled),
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

  // Counters
  mactx_slice_counters u_counters (
      .clk          (clk_gated),
      .rst_n        (reset_n),
      .tx_frames    (ev_tx_frames),
      .tx_errors    (ev_tx_errors),
      .format_error (format_error),
      .underrun     (ev_underruns),
      .word_dropped (word_dropped),
      .ctl_frame    (ev_ctl_frames),
      .ctl_dropped  (ctl_dropped),
      .count        (count),
      .busy         (count_busy)
  );

endmodule
