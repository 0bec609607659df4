// Control frame store on the always-on clock
//
// The top sends a PAUSE or PFC frame as eight beats while ctl_ready is high.
// A complete frame for a port that the calendar accepts is held for the read
// side until it is placed (ctl_take); one for any other port is dropped. A
// held frame whose port is being removed is marked, and dropped at the first
// closing slot decided after the removal: every slot of the port requested
// before it has been decided by then, and every later one is a closing slot.
// The mark outlives the removal, since the calendar may switch before the
// closing decision comes back.
module mactx_ctl_store
  import mactx_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         ctl_valid,
    output logic         ctl_ready,
    input  logic [3:0]   ctl_port,
    input  logic [63:0]  ctl_data,
    input  logic         ctl_last,

    input  logic [15:0]  accept_mask,
    input  logic [15:0]  removing,
    input  logic         closing_decided,

    output logic         ctl_held,
    output logic [3:0]   ctl_held_port,
    output logic [511:0] ctl_frame,
    input  logic         ctl_take,

    output logic         busy,
    output logic         dropped
);

  // Beats
  // Bytes 60 to 63 of the last beat are never sent, so they are not stored.
  logic [2:0]   beat;
  logic [479:0] frame;

  // A beat has a clock gate for every 16 registers, a leaf cluster of the clock tree,
  // so that the gates stand at the leaf level and ctl_valid from the pin is timed
  // against a clock edge as late as the registers' own.
  localparam int GATE_WIDTH = 16;

  for (genvar index = 0; index < CTL_BEATS; index++) begin : g_beat
    localparam int WIDTH = index < CTL_BEATS - 1 ? 64 : 32;

    logic             load;
    logic [WIDTH-1:0] beat_data;

    assign load = ctl_valid && beat == 3'(index);

    for (genvar part = 0; part < WIDTH / GATE_WIDTH; part++) begin : g_part
      logic part_clk;

      mactx_clock_gate u_gate (
          .clk       (clk),
          .enable    (load),
          .scan_en   (scan_en),
          .clk_gated (part_clk)
      );

      always_ff @(posedge part_clk) begin
        beat_data[GATE_WIDTH * part +: GATE_WIDTH] <= ctl_data[GATE_WIDTH * part +: GATE_WIDTH];
      end
    end

    assign frame[64 * index +: WIDTH] = beat_data;
  end

  always_ff @(posedge clk) begin
    if (ctl_valid) begin
      ctl_held_port <= ctl_port;
    end
  end

  assign ctl_frame = {32'd0, frame};

  // Frame state
  // ctl_port is read only through its register, which every beat loads with
  // the same port, so the calendar check at the last beat starts from flops.
  // Only ctl_valid and ctl_last reach the state registers from the pins, each
  // through a few gates.
  logic complete;
  logic keep;
  logic doomed;
  logic drop_held;
  logic held_stays;
  logic held_next;
  logic beat_ends;
  logic [2:0] beat_next;

  assign complete   = ctl_valid && ctl_last;
  assign keep       = accept_mask[ctl_held_port];
  assign drop_held  = doomed && closing_decided && !ctl_take;
  assign held_stays = ctl_held && !ctl_take && !drop_held;
  assign held_next  = held_stays || (complete && keep);
  assign beat_ends  = ctl_valid ? beat == 3'd7 : beat == 3'd0;

  always_comb begin
    beat_next = beat;
    if (complete) begin
      beat_next = 3'd0;
    end else if (ctl_valid) begin
      beat_next = beat + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat      <= '0;
      doomed    <= 1'b0;
      ctl_held  <= 1'b0;
      ctl_ready <= 1'b0;
      dropped   <= 1'b0;
    end else begin
      beat      <= beat_next;
      ctl_held  <= held_next;
      doomed    <= held_stays && (doomed || removing[ctl_held_port]);
      ctl_ready <= !held_next && (complete || beat_ends);
      dropped   <= (complete && !keep) || drop_held;
    end
  end

  assign busy = ctl_held || beat != 3'd0;

endmodule
