// Stand-in for the read pipeline in the write-side bench: the bench drives
// its outputs and reads its inputs through the hierarchy.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module mactx_read_pipe #(
    parameter int CRC_SLICES = 16
) (
    input  logic          clk_gated,
    input  logic          rst_n,
    input  logic          wake,
    input  logic          slot_valid,
    input  logic [3:0]    slot_port,
    input  logic          slot_closing,
    output logic          closing_done,
    input  logic [63:0]   wr_ptr,
    output logic [3:0]    sum_rd_port,
    output logic [2:0]    sum_rd_word,
    input  logic [mactx_pkg::SUM_READ_WIDTH-1:0] sum_rd_data,
    output logic          buf_rd_valid,
    output logic [3:0]    buf_rd_port,
    output logic [2:0]    buf_rd_word,
    output logic [3:0]    buf_rd_lane,
    input  logic [2047:0] buf_rd_data,
    output logic          rel_valid,
    output logic [3:0]    rel_port,
    output logic [1:0]    rel_count,
    output logic          flush_valid,
    output logic [3:0]    flush_port,
    input  logic          ctl_held,
    input  logic [3:0]    ctl_held_port,
    input  logic [511:0]  ctl_frame,
    output logic          ctl_take,
    output logic          rd_busy,
    output logic          rd_pending,
    output logic [15:0]   port_unsettled,
    output logic [1:0]    ev_tx_frames,
    output logic [1:0]    ev_tx_errors,
    output logic          ev_underruns,
    output logic          ev_ctl_frames,
    output logic [1023:0] pcs_data,
    output logic [127:0]  pcs_ctrl,
    output logic [1:0]    ts_valid,
    output logic [7:0]    ts_port,
    output logic [7:0]    ts_lane
);

  logic       drive_closing_done = 1'b0;
  logic [3:0] drive_sum_rd_port = '0;
  logic [2:0] drive_sum_rd_word = '0;
  logic       drive_buf_rd_valid = 1'b0;
  logic [3:0] drive_buf_rd_port = '0;
  logic [2:0] drive_buf_rd_word = '0;
  logic [3:0] drive_buf_rd_lane = '0;
  logic       drive_rel_valid = 1'b0;
  logic [3:0] drive_rel_port = '0;
  logic [1:0] drive_rel_count = '0;
  logic       drive_flush_valid = 1'b0;
  logic [3:0] drive_flush_port = '0;
  logic       drive_ctl_take = 1'b0;
  logic       drive_rd_busy = 1'b0;
  logic       drive_rd_pending = 1'b0;

  assign closing_done  = drive_closing_done;
  assign sum_rd_port   = drive_sum_rd_port;
  assign sum_rd_word   = drive_sum_rd_word;
  assign buf_rd_valid  = drive_buf_rd_valid;
  assign buf_rd_port   = drive_buf_rd_port;
  assign buf_rd_word   = drive_buf_rd_word;
  assign buf_rd_lane   = drive_buf_rd_lane;
  assign rel_valid     = drive_rel_valid;
  assign rel_port      = drive_rel_port;
  assign rel_count     = drive_rel_count;
  assign flush_valid   = drive_flush_valid;
  assign flush_port    = drive_flush_port;
  assign ctl_take      = drive_ctl_take;
  assign rd_busy       = drive_rd_busy;
  assign rd_pending    = drive_rd_pending;
  assign port_unsettled = '0;
  assign ev_tx_frames  = '0;
  assign ev_tx_errors  = '0;
  assign ev_underruns  = 1'b0;
  assign ev_ctl_frames = 1'b0;
  assign pcs_data      = '0;
  assign pcs_ctrl      = '0;
  assign ts_valid      = '0;
  assign ts_port       = '0;
  assign ts_lane       = '0;

endmodule
