// Context path: the port contexts in the context macro and their bypass.
//
// A slot reads its port's entry in stage 1 and the data arrives in stage 2,
// where a slot of the same port that is decided but not yet written back
// (stages 4 to 11) overrides it, the youngest first. A slot of the same port
// in stage 3 is decided in the same cycle and hands over through the decision
// loop instead. The running CRC, or the FCS of a frame whose remainder spills,
// is written back in stage 10, and every younger slot of the port in stages 1
// to 9 takes the written value with it to the CRC unit and the output.
module mactx_context
  import mactx_read_pkg::*;
(
    input  logic                       clk_gated,
    input  logic                       rst_n,

    // Slots in stages 1 to 12
    input  logic [12:1]                stage_valid,
    input  logic [12:1][3:0]           stage_port,

    // Stage 1: word index of the port's read offset
    output logic [3:0]                 pointer_word,

    // Stage 2: the port's context
    output port_context_t              context_merged,

    // Stage 3: the decision
    input  port_context_t              decide_context,
    input  logic [3:0]                 decide_word,
    input  logic                       decide_pending,

    // Stage 7 and stage 10: the CRC field as the slot carries it
    output logic [31:0]                field_crc,
    output logic                       field_crc_valid,
    output logic [31:0]                field_spill,

    // Stage 4: the decided context of the slot there
    output port_context_t              plan_context,

    // Stage 10: write-back
    input  logic [31:0]                write_field,

    output logic                       pending_any,

    // Ports whose next slot changes their context
    output logic [15:0]                port_unsettled
);

  // Context-valid vector, word pointers and pending bits
  logic [15:0]      context_valid;
  logic [15:0][3:0] word_pointer;
  logic [15:0]      pending;

  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      context_valid <= '0;
      word_pointer  <= '0;
      pending       <= '0;
    end else begin
      if (stage_valid[10]) begin
        context_valid[stage_port[10]] <= 1'b1;
      end
      if (stage_valid[3]) begin
        word_pointer[stage_port[3]] <= decide_word;
        pending[stage_port[3]]      <= decide_pending;
      end
    end
  end

  assign pointer_word = word_pointer[stage_port[1]];
  assign pending_any  = |pending;

  // Decided contexts in flight, stages 4 to 11
  port_context_t [11:4] decided;

  always_ff @(posedge clk_gated) begin
    decided[4] <= decide_context;
    for (int n = 5; n <= 11; n++) begin
      decided[n] <= decided[n-1];
    end
  end

  assign plan_context = decided[4];

  // Unsettled ports
  // A port's context is unsettled when any slot of it changes the context: a
  // position other than 1, an FCS remainder or a frame with no data yet. The
  // flag follows each decided context from stage 4, and a slot that changes
  // its context keeps the slice awake from stage 3 until its write-back.
  always_ff @(posedge clk_gated) begin
    if (!rst_n) begin
      port_unsettled <= '0;
    end else if (stage_valid[4]) begin
      port_unsettled[stage_port[4]] <= decided[4].position != 2'd1 || decided[4].spill || decided[4].no_data;
    end
  end

  // Macro
  // the macro's top bits are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] write_data;
  logic [31+CONTEXT_BITS:0] read_used;

  assign read_used = read_data[31+CONTEXT_BITS:0];

  assign write_data = {{(32 - CONTEXT_BITS){1'b0}}, decided[10], write_field};

  mactx_ctx_ram u_ctx_ram (
      .clk           (clk_gated),
      .read          (stage_valid[1]),
      .read_address  ({stage_port[1], 2'b00}),
      .read_data     (read_data),
      .write         (stage_valid[10]),
      .write_address ({stage_port[10], 2'b00}),
      .write_data    (write_data)
  );

  // Stage 2 bypass, youngest first. The macro's word arrives late in the
  // cycle, so the bypass choice is made from registers and meets it last.
  logic          valid_at_read;
  logic          bypass;
  port_context_t bypass_context;

  always_ff @(posedge clk_gated) begin
    valid_at_read <= context_valid[stage_port[1]];
  end

  always_comb begin
    bypass         = 1'b0;
    bypass_context = IDLE_CONTEXT;
    for (int n = 4; n <= 11; n++) begin
      if (!bypass && stage_valid[n] && stage_port[n] == stage_port[2]) begin
        bypass         = 1'b1;
        bypass_context = decided[n];
      end
    end
  end

  always_comb begin
    if (bypass || !valid_at_read) begin
      context_merged = bypass_context;
    end else begin
      context_merged = port_context_t'(read_used[32 +: CONTEXT_BITS]);
    end
  end

  // CRC field of each slot in stages 3 to 10
  logic [10:3][31:0] field;
  logic [10:3]       field_valid;
  logic [31:0]       field_at_read;
  logic              snooped_at_read;
  logic [9:1]        write_hit;

  always_comb begin
    for (int n = 1; n <= 9; n++) begin
      write_hit[n] = stage_valid[10] && stage_port[n] == stage_port[10];
    end
  end

  always_ff @(posedge clk_gated) begin
    snooped_at_read <= write_hit[1];
    field_at_read   <= write_field;
  end

  always_ff @(posedge clk_gated) begin
    if (write_hit[2]) begin
      field[3]       <= write_field;
      field_valid[3] <= 1'b1;
    end else if (snooped_at_read) begin
      field[3]       <= field_at_read;
      field_valid[3] <= 1'b1;
    end else begin
      field[3]       <= read_used[31:0];
      field_valid[3] <= valid_at_read;
    end
    for (int n = 3; n < 10; n++) begin
      if (write_hit[n]) begin
        field[n+1]       <= write_field;
        field_valid[n+1] <= 1'b1;
      end else begin
        field[n+1]       <= field[n];
        field_valid[n+1] <= field_valid[n];
      end
    end
  end

  assign field_crc       = field[7];
  assign field_crc_valid = field_valid[7];
  assign field_spill     = field[10];

endmodule
