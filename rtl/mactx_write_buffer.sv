// Four-word write buffer in front of the realignment buffer macros
//
// An accepted word goes from the egress pins straight into a free entry, which
// stays reserved while classification reads its tags. A kept word then gets
// its port and index with all four quarters pending, and each macro writes the
// oldest pending quarter of its bank in every cycle that no slot reads it. A
// slot that wants a pending quarter takes it from the entry instead, so a word
// is readable in the cycle after it is kept. A new word cancels any entry with
// the same port and index, whose word the read side must have released already.
module mactx_write_buffer
  import mactx_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // new word
    input  logic                word_accept,
    input  logic [1023:0]       word_data,
    input  logic                word_keep,
    input  logic [3:0]          word_port,
    input  logic [2:0]          word_index,
    output logic [3:0]          entry_valid,
    output logic                busy,

    // macro writes, macro b*4+g is bank b, lane group g
    input  logic [7:0]          macro_read,
    output logic [7:0]          macro_write,
    output logic [7:0][5:0]     macro_write_address,
    output logic [7:0][255:0]   macro_write_data,

    // reads of quarters still pending, for words k and k+1 of a port
    input  logic [3:0]          lookup_port,
    input  logic [2:0]          lookup_word,
    output logic [7:0][3:0]     lookup_hit,
    output logic [3:0][1023:0]  entry_data
);

  logic [3:0][3:0] pending;
  logic [3:0][3:0] entry_port;
  logic [3:0][2:0] entry_index;
  logic [3:0][3:0] older;
  logic [7:0][3:0] candidate;

  // Allocation
  logic [3:0] reserved;
  logic [3:0] free_entry;
  logic [3:0] allocate;
  logic [3:0] cancel;

  always_comb begin
    for (int entry = 0; entry < WB_WORDS; entry++) begin
      entry_valid[entry] = |pending[entry];
    end
    free_entry = ~(entry_valid | reserved) & ~(~(entry_valid | reserved) - 4'd1);
    allocate   = word_keep ? reserved : 4'b0000;
    for (int entry = 0; entry < WB_WORDS; entry++) begin
      cancel[entry] = word_keep && entry_valid[entry] && entry_port[entry] == word_port && entry_index[entry] == word_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= word_accept ? free_entry : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WB_WORDS; entry++) begin
      if (allocate[entry]) begin
        entry_port[entry]  <= word_port;
        entry_index[entry] <= word_index;
      end
    end
  end

  // Entry data
  // The free entry takes the egress data in every cycle, whether a word is
  // accepted or not: only an accepted word reserves it, and a free entry is never
  // read. Its clock gates then need no enable from the pins, which would have to
  // reach a gate that the clock tree puts about 200 ps ahead of the registers.
  // There is a gate for every 16 registers, a leaf cluster of the tree.
  localparam int GATE_WIDTH = 16;

  for (genvar entry = 0; entry < WB_WORDS; entry++) begin : g_entry
    logic          load;
    logic [1023:0] data;

    assign load = free_entry[entry];

    for (genvar part = 0; part < 1024 / GATE_WIDTH; part++) begin : g_part
      logic part_clk;

      mactx_clock_gate u_gate (
          .clk       (clk),
          .enable    (load),
          .scan_en   (scan_en),
          .clk_gated (part_clk)
      );

      always_ff @(posedge part_clk) begin
        data[GATE_WIDTH * part +: GATE_WIDTH] <= word_data[GATE_WIDTH * part +: GATE_WIDTH];
      end
    end

    assign entry_data[entry] = data;
  end

  // Data select copies
  // A candidate bit selects 256 bits of write data along a memory's pin edge. Four
  // copies, one for each 64 bits, keep that fanout within one buffer level.
  logic [7:0][3:0][3:0] select_copy;

  // Macro writes
  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      macro_write[macro]         = |candidate[macro] & ~macro_read[macro];
      macro_write_address[macro] = '0;
      macro_write_data[macro]    = '0;
      for (int entry = 0; entry < WB_WORDS; entry++) begin
        macro_write_address[macro] = macro_write_address[macro] | ({6{candidate[macro][entry]}} & {entry_port[entry], entry_index[entry][2:1]});
        for (int copy = 0; copy < 4; copy++) begin
          macro_write_data[macro][64 * copy +: 64] = macro_write_data[macro][64 * copy +: 64]
                                                   | ({64{select_copy[macro][copy][entry]}} & entry_data[entry][256 * (macro % 4) + 64 * copy +: 64]);
        end
      end
    end
  end

  // Pending quarters and age
  logic [3:0][3:0] pending_next;
  logic [3:0][3:0] older_next;

  always_comb begin
    for (int entry = 0; entry < WB_WORDS; entry++) begin
      pending_next[entry] = cancel[entry] ? 4'b0000 : pending[entry];
      for (int group = 0; group < 4; group++) begin
        for (int bank = 0; bank < 2; bank++) begin
          if (macro_write[4 * bank + group] && candidate[4 * bank + group][entry]) begin
            pending_next[entry][group] = 1'b0;
          end
        end
      end
      if (allocate[entry]) begin
        pending_next[entry] = 4'b1111;
      end
    end

    // older[i][j]: entry i was taken before entry j
    older_next = older;
    for (int entry = 0; entry < WB_WORDS; entry++) begin
      if (allocate[entry]) begin
        for (int other = 0; other < WB_WORDS; other++) begin
          older_next[entry][other] = 1'b0;
          older_next[other][entry] = (other != entry);
        end
      end
    end
  end

  // Next writer of each macro: the oldest entry with that quarter pending
  // Both outcomes of this cycle are chosen from registers, and macro_read
  // picks one: a macro that a slot reads keeps its writer, and a free one
  // passes to the next oldest. A word kept in this cycle is the youngest, so
  // it writes only where no older entry waits. A cancelled entry may still
  // write its quarter once, which is harmless because the new word of that
  // port and index writes the same address later.
  logic [3:0]      entry_bank;
  logic [7:0][3:0] candidate_next;
  logic            new_bank;

  always_comb begin
    for (int entry = 0; entry < WB_WORDS; entry++) begin
      entry_bank[entry] = entry_index[entry][0] ^ entry_port[entry][0];
    end
  end

  assign new_bank = word_index[0] ^ word_port[0];

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      logic [3:0] waiting;
      logic [3:0] left;
      logic [3:0] oldest_waiting;
      logic [3:0] oldest_left;
      logic       new_writes;

      for (int entry = 0; entry < WB_WORDS; entry++) begin
        waiting[entry] = pending[entry][macro % 4] && entry_bank[entry] == (macro >= 4);
        left[entry]    = waiting[entry] && !candidate[macro][entry];
      end
      for (int entry = 0; entry < WB_WORDS; entry++) begin
        oldest_waiting[entry] = waiting[entry];
        oldest_left[entry]    = left[entry];
        for (int other = 0; other < WB_WORDS; other++) begin
          if (other != entry && older[other][entry]) begin
            oldest_waiting[entry] = oldest_waiting[entry] && !waiting[other];
            oldest_left[entry]    = oldest_left[entry] && !left[other];
          end
        end
      end

      if (macro_read[macro]) begin
        candidate_next[macro] = oldest_waiting;
        new_writes            = waiting == 4'b0000;
      end else begin
        candidate_next[macro] = oldest_left;
        new_writes            = left == 4'b0000;
      end
      if (new_writes && new_bank == (macro >= 4)) begin
        candidate_next[macro] = candidate_next[macro] | allocate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending   <= '0;
      older     <= '0;
      candidate   <= '0;
      select_copy <= '0;
    end else begin
      pending   <= pending_next;
      older     <= older_next;
      candidate <= candidate_next;
      for (int macro = 0; macro < 8; macro++) begin
        for (int copy = 0; copy < 4; copy++) begin
          select_copy[macro][copy] <= candidate_next[macro];
        end
      end
    end
  end

  // Lookup for reads
  // An entry of the port that holds word k or k+1 lies in the bank of its own
  // index, so each entry is compared once with k and with k+1 and then counts
  // for its own bank only. The index less one is taken from the register, to
  // keep the incrementer off the read address.
  logic [3:0] entry_match;

  always_comb begin
    for (int entry = 0; entry < WB_WORDS; entry++) begin
      entry_match[entry] = entry_port[entry] == lookup_port
                           && (entry_index[entry] == lookup_word || entry_index[entry] - 3'd1 == lookup_word);
    end
    for (int macro = 0; macro < 8; macro++) begin
      for (int entry = 0; entry < WB_WORDS; entry++) begin
        lookup_hit[macro][entry] = pending[entry][macro % 4] && entry_bank[entry] == (macro >= 4) && entry_match[entry];
      end
    end
  end

  assign busy = |entry_valid;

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
    if (rst_n && reset_seen) begin
      entry_for_accept : assert (!word_accept || free_entry != 4'b0000);
      entry_for_keep : assert (!word_keep || reserved != 4'b0000);
    end
  end

endmodule
