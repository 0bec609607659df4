// Shared pause/PFC frame generator for the 128 ports of the block.
// Each port keeps its paused classes, the classes requested since its last
// frame, a pending flag and a refresh countdown in units of 256 cycles. A
// two-stage round-robin picks a pending port whose slice shows ctl_ready, and
// its 60-byte frame goes to that slice as eight beats in consecutive cycles.
module mactx_pfc_gen (
    input  logic         clk,
    input  logic         rst_n,

    // requests from the egress pipeline
    input  logic         egr_pfc_valid,
    output logic         egr_pfc_ready,
    input  logic [6:0]   egr_pfc_port,
    input  logic [7:0]   egr_pfc_class,
    input  logic [7:0]   egr_pfc_xoff,

    // settings
    input  logic         pfc_mode,
    input  logic [15:0]  pfc_quanta,
    input  logic [7:0]   pfc_refresh,
    input  logic [47:0]  mac_sa,
    output logic         frame_sent,

    // control frame links, slice s at bit s
    output logic [7:0]   ctl_valid,
    input  logic [7:0]   ctl_ready,
    output logic [31:0]  ctl_port,
    output logic [511:0] ctl_data,
    output logic [7:0]   ctl_last
);

    localparam int PORTS = 128;

    // input register
    logic       request_valid;
    logic [6:0] request_port;
    logic [7:0] request_class;
    logic [7:0] request_xoff;

    // egr_pfc_ready is the reset register itself, high from the first cycle
    // out of reset and low from the first cycle in it.
    assign egr_pfc_ready = rst_n;

    always_ff @(posedge clk) begin
        if (!rst_n)
            request_valid <= 1'b0;
        else
            request_valid <= egr_pfc_valid;
    end

    always_ff @(posedge clk) begin
        if (egr_pfc_valid) begin
            request_port <= egr_pfc_port;
            request_class <= egr_pfc_class;
            request_xoff <= egr_pfc_xoff;
        end
    end

    // refresh tick every 256 cycles
    logic [7:0] prescale;
    logic       tick;

    always_ff @(posedge clk) begin
        if (!rst_n)
            prescale <= '0;
        else
            prescale <= prescale + 8'd1;
    end

    assign tick = (prescale == 8'hFF);

    // port state
    logic [7:0] paused    [PORTS];
    logic [7:0] requested [PORTS];
    logic [7:0] countdown [PORTS];
    logic [PORTS-1:0] pending;

    logic       start;
    logic [6:0] grant_port;

    logic [PORTS-1:0] port_hit;
    logic [PORTS-1:0] port_sent;
    logic [PORTS-1:0] port_refresh;

    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            port_hit[p] = request_valid & (request_port == 7'(p));
            port_sent[p] = start & (grant_port == 7'(p));
            port_refresh[p] = (countdown[p] == 8'd0) & (paused[p] != 8'd0) & (pfc_refresh != 8'd0);
        end
    end

    // A request in the cycle of a frame's first beat sets its classes again,
    // so the set wins over the frame's clear and the port stays pending.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending <= '0;
            for (int p = 0; p < PORTS; p++) begin
                paused[p] <= '0;
                requested[p] <= '0;
            end
        end else begin
            for (int p = 0; p < PORTS; p++) begin
                for (int c = 0; c < 8; c++) begin
                    if (port_hit[p] & request_class[c]) begin
                        paused[p][c] <= request_xoff[c];
                        requested[p][c] <= 1'b1;
                    end else if (port_sent[p]) begin
                        requested[p][c] <= 1'b0;
                    end
                end

                if (port_hit[p])
                    pending[p] <= 1'b1;
                else if (port_sent[p])
                    pending[p] <= 1'b0;
                else if (port_refresh[p])
                    pending[p] <= 1'b1;
            end
        end
    end

    // refresh countdowns
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int p = 0; p < PORTS; p++)
                countdown[p] <= '0;
        end else begin
            for (int p = 0; p < PORTS; p++) begin
                if (port_sent[p])
                    countdown[p] <= pfc_refresh;
                else if (tick & (countdown[p] != 8'd0))
                    countdown[p] <= countdown[p] - 8'd1;
            end
        end
    end

    // Slice readiness
    // ready_far lands beside its slice's pins, up to 900 um from the rest of
    // the generator, so it feeds nothing but ready_near. A slice drops
    // ctl_ready only for a first beat of ours, and ready_near shows the fall
    // 4 + 2n cycles after the start, with n registers on the link each way.
    // Until then the view is stale, so each slice is held off for 15 cycles
    // after a start to it, which covers n up to 6. A held frame leaves the
    // slice's store only through a slot, later than that, so the hold can
    // delay only the frame after one that the slice dropped, by a few cycles.
    logic [7:0]      ready_far;
    logic [7:0]      ready_near;
    logic [7:0][3:0] hold;
    logic [7:0]      slice_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ready_far <= '0;
            ready_near <= '0;
        end else begin
            ready_far <= ctl_ready;
            ready_near <= ready_far;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold <= '0;
        end else begin
            for (int s = 0; s < 8; s++) begin
                if (start & (grant_port[6:4] == 3'(s)))
                    hold[s] <= 4'd15;
                else if (hold[s] != 4'd0)
                    hold[s] <= hold[s] - 4'd1;
            end
        end
    end

    always_comb begin
        for (int s = 0; s < 8; s++)
            slice_ready[s] = ready_near[s] & (hold[s] == 4'd0);
    end

    // Round-robin, stage 1: the first eligible port of each slice, and the
    // first at or after the pointer's local index. The pointer moves only when
    // a frame starts, and frames are eight cycles apart, so both stages have
    // settled on the new pointer and on the cleared pending bit before the next
    // start.
    logic [6:0] pointer;
    logic [7:0] group_any;
    logic [7:0] group_any_high;
    logic [3:0] group_first      [8];
    logic [3:0] group_first_high [8];

    function automatic logic [4:0] first_set(input logic [15:0] bits);
        first_set = '0;
        for (int i = 15; i >= 0; i--) begin
            if (bits[i])
                first_set = {1'b1, 4'(i)};
        end
    endfunction

    logic [15:0] at_or_after;
    logic [4:0]  low_pick  [8];
    logic [4:0]  high_pick [8];

    always_comb begin
        for (int i = 0; i < 16; i++)
            at_or_after[i] = (4'(i) >= pointer[3:0]);
        for (int g = 0; g < 8; g++) begin
            low_pick[g] = first_set(pending[16*g +: 16] & {16{slice_ready[g]}});
            high_pick[g] = first_set(pending[16*g +: 16] & {16{slice_ready[g]}} & at_or_after);
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < 8; g++) begin
            group_any[g] <= low_pick[g][4];
            group_first[g] <= low_pick[g][3:0];
            group_any_high[g] <= high_pick[g][4];
            group_first_high[g] <= high_pick[g][3:0];
        end
    end

    // Stage 2: the pointer's slice from its local index, else the next slice
    // in order with an eligible port, ending with the pointer's slice again.
    logic       grant_valid;
    logic [2:0] pointer_group;

    assign pointer_group = pointer[6:4];

    logic       next_found;
    logic [2:0] next_group;

    always_comb begin
        next_found = 1'b0;
        next_group = pointer_group;
        for (int step = 8; step >= 1; step--) begin
            if (group_any[3'(pointer_group + 3'(step))]) begin
                next_found = 1'b1;
                next_group = 3'(pointer_group + 3'(step));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant_valid <= 1'b0;
        end else if (group_any_high[pointer_group]) begin
            grant_valid <= 1'b1;
            grant_port <= {pointer_group, group_first_high[pointer_group]};
        end else begin
            grant_valid <= next_found;
            grant_port <= {next_group, group_first[next_group]};
        end
    end

    // frame sequencing
    logic       busy;
    logic [2:0] beat;
    logic [6:0] frame_port;
    logic       frame_mode;
    logic [7:0] frame_paused;
    logic [7:0] frame_enable;
    logic [15:0] frame_quanta;
    logic [31:0] frame_sa_tail;

    // The grant already holds the slice's readiness and its hold, so the
    // start takes no second look at ctl_ready.
    assign start = ~busy & grant_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            beat <= '0;
            pointer <= '0;
        end else if (start) begin
            busy <= 1'b1;
            beat <= 3'd1;
            pointer <= grant_port + 7'd1;
        end else if (busy) begin
            beat <= beat + 3'd1;
            if (beat == 3'd7)
                busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            frame_port <= grant_port;
            frame_mode <= pfc_mode;
            frame_paused <= paused[grant_port];
            frame_enable <= paused[grant_port] | requested[grant_port];
            frame_quanta <= pfc_quanta;
            frame_sa_tail <= mac_sa[31:0];
        end
    end

    // beat contents, byte 0 in the low bits
    // Beat 0 is sent in the cycle of start and reads the registers directly;
    // the later beats take the values registered then, so that a register
    // write during a frame never splits it.
    logic [7:0]  sa [6];
    logic [7:0]  sa_last;
    logic [15:0] opcode;
    logic [15:0] pause_time;
    logic [15:0] class_time [8];
    logic [63:0] beat_data;

    always_comb begin
        for (int k = 0; k < 2; k++)
            sa[k] = mac_sa[47-8*k -: 8];
        for (int k = 2; k < 6; k++)
            sa[k] = frame_sa_tail[31-8*(k-2) -: 8];
        sa_last = sa[5] + {1'b0, frame_port};
        opcode = frame_mode ? 16'h0101 : 16'h0001;
        pause_time = (frame_paused != 8'd0) ? frame_quanta : 16'd0;
        for (int c = 0; c < 8; c++)
            class_time[c] = frame_paused[c] ? frame_quanta : 16'd0;

        case (start ? 3'd0 : beat)
            3'd0: beat_data = {sa[1], sa[0], 8'h01, 8'h00, 8'h00, 8'hC2, 8'h80, 8'h01};
            3'd1: beat_data = {opcode[7:0], opcode[15:8], 8'h08, 8'h88, sa_last, sa[4], sa[3], sa[2]};
            3'd2: begin
                if (frame_mode)
                    beat_data = {class_time[2][7:0], class_time[2][15:8],
                                 class_time[1][7:0], class_time[1][15:8],
                                 class_time[0][7:0], class_time[0][15:8],
                                 frame_enable, 8'h00};
                else
                    beat_data = {48'd0, pause_time[7:0], pause_time[15:8]};
            end
            3'd3: begin
                if (frame_mode)
                    beat_data = {class_time[6][7:0], class_time[6][15:8],
                                 class_time[5][7:0], class_time[5][15:8],
                                 class_time[4][7:0], class_time[4][15:8],
                                 class_time[3][7:0], class_time[3][15:8]};
                else
                    beat_data = '0;
            end
            3'd4: begin
                if (frame_mode)
                    beat_data = {48'd0, class_time[7][7:0], class_time[7][15:8]};
                else
                    beat_data = '0;
            end
            default: beat_data = '0;
        endcase
    end

    // link registers, one set beside each slice
    logic [2:0] target_slice;
    logic [3:0] target_port;
    logic       sending;

    assign sending = start | busy;
    assign target_slice = start ? grant_port[6:4] : frame_port[6:4];
    assign target_port = start ? grant_port[3:0] : frame_port[3:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ctl_valid <= '0;
            ctl_last <= '0;
            frame_sent <= 1'b0;
        end else begin
            frame_sent <= busy & (beat == 3'd7);
            for (int s = 0; s < 8; s++) begin
                ctl_valid[s] <= sending & (target_slice == 3'(s));
                ctl_last[s] <= busy & (beat == 3'd7) & (target_slice == 3'(s));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 8; s++) begin
            if (sending & (target_slice == 3'(s))) begin
                ctl_port[4*s +: 4] <= target_port;
                ctl_data[64*s +: 64] <= beat_data;
            end
        end
    end

endmodule
