MAC transmit block: design review
=================================

Each row below is a fault that was shown on the plan with a concrete case,
together with the change that closed it and the bench run or flow run that
covers it. Bench runs are named by level and run (slice ``jumbo``, top ``pfc``).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A one-word frame reaches a sleeping slice. ``egr_valid`` opens the root
       gate for one edge and the word is taken, but the registered ``clk_req``
       has not answered yet, so the gate closes and the word waits in the
       input register. A two-word frame loses one edge, and the read pipeline
       then runs a cycle behind ``pcs_valid``.
     - high
     - ``clk_req`` is the always-on ``awake`` register, set by ``egr_valid`` or
       ``ctl_valid`` at the pins and cleared only when the datapath is empty.
     - slice ``sleep``, ``latency``
   * - R2
     - With ``egr_valid`` in the root gate's enable, the enable path starts at
       the egress budget, which counts from the slice registers' clock about
       340 ps after the gate's own. It misses the gating check by about 80 ps.
     - high
     - The enable is ``clk_req``, the core reset or ``scan_en`` only, and the
       ``clk_req`` path is budgeted at both levels.
     - placed timing of the top (gating checks at the eight root gates)
   * - R3
     - With the clock pin on the north edge, the trunk to ``u_slice7`` is about
       1,050 um. Under the M7 track rule only minimum-width M7 fits over the
       slices, which gives 450 to 520 ps at the top against a share of 300 ps.
     - high
     - The clock enters on the west edge between ``u_slice3`` and ``u_slice4``,
       and insertion is split 330 ps at the top, 280 ps in a slice and 40 ps
       in hand.
     - the clock tree of the top, flat timing with skew and insertion
   * - R4
     - 16x50G with identical jumbo traffic on all ports: a round of 16 words
       goes to one bank while the straddled group's macros are read on every
       slot. Only about 13.6 of 16 words are written a round, and each frame
       runs dry after about 0.8 us. At 1x800G a run of eight slot requests
       blocks a group's writes completely.
     - high
     - Bank select is w[0] XOR port[0], a four-word write buffer writes each
       quarter word when its macro is free, and the PCS cadence is bounded. A
       per-port register of the straddled group is the next step if a
       line-rate run still misses.
     - slice ``jumbo``, ``workload``
   * - R5
     - 1x800G from idle, a 1,500-byte frame and three slot requests in a row.
       Word k+2 can only be written once the start condition holds, reads win
       on its bank in that slot and the next, and the third slot needs it.
     - high
     - A word is readable as soon as it is in the write buffer, and a slot
       takes it from the buffer registers.
     - slice ``jumbo``, ``latency``
   * - R6
     - 1x800G with one 64-byte frame in each egress word. The third frame of a
       window falls outside words k and k+1, which caps throughput at 98.4% of
       line rate and loads the straddled group's macros to 101%.
     - high
     - The egress packs each port's stream, and line rate is promised for
       packed input only.
     - slice ``packed``
   * - R7
     - The latency budget of 15 cycles had no wait for the port's slot. 1x800G
       reaches 16 with one gap in the slot requests, 2x400G reaches 18, and
       16x50G about 41.
     - high
     - In breakout modes latency counts from the port's first slot after the
       word is readable. The budget is wake 1, input 2, start 1, slot wait 1
       and read pipeline 11.
     - slice ``latency``
   * - R8
     - A core reset in mid-frame leaves the context macro as it was. The
       port's first slot reads "in frame, word 5, lane 6" and ends a frame that
       never started. From power-up the entry is unknown and ``pcs_ctrl`` is X.
     - high
     - A per-port context-valid vector in flops, cleared by reset, gives an
       idle context until the port's first write-back.
     - slice ``resets``, the four-state reset run, gate simulation from a
       random start
   * - R9
     - Eight CRC slices on the input lanes: packed 65-byte frames put one
       frame's last lane and the next frame's first lane in one 16-byte
       segment, so the second frame's first 8 bytes get no CRC term.
     - medium
     - The CRC runs on the placed output word, where two frames are always at
       least three lanes apart, and a spilled FCS is carried in the context.
     - slice ``workload``, ``packed``, and the CRC unit test with frames of 60
       to 200 bytes at ``CRC_SLICES`` 8 and 16
   * - R10
     - The IR-drop split gave the top too little. The slices draw 2 to
       2.5 W/mm2, and the kit's grid dropped 1.3% to 2.7% at 1.6 W/mm2 with
       bumps 50 um apart, against the top's earlier share of 1.7%. A block fed
       over its own straps drops about 0.2%, and M7 straps can only be minimum
       width.
     - medium
     - 0.4% in a slice and 2.1% at the top, bumps 40 um apart or less on each
       rail, and M7 power as bundles of minimum-width wires.
     - ir at both levels
   * - R11
     - After a change from 8x100G to 4x200G, a PFC refresh for port 6 waits in
       the slice's only control frame store. ``ctl_ready`` stays low for the
       whole slice and ``clk_req`` never falls. Words sent to a removed port
       are stuck the same way.
     - medium
     - An in-calendar mask holds ``egr_space`` low for ports outside the
       calendar, drops and counts their control frames, and flushes a port
       that leaves.
     - slice ``control``, ``sleep``
   * - R12
     - With ``tod_rst_n`` held low on an idle board, the ToD reset forced all
       eight root gates on, and idle power equalled ungated power. The ToD
       reset also reached the gate enables on ``clk`` unsynchronized.
     - medium
     - Only the core reset forces the gates on. The ToD reset reaches ``clk``
       through a synchronizer, for the time-valid flag alone.
     - top ``resets``, crossings
   * - R13
     - A core reset alone: the ``tod_clk`` side raises a request with time T0
       just before the reset and holds it, and afterwards the ``clk`` side
       takes T0 as current. Stamps are early by the reset's length, at least
       24 ns.
     - medium
     - The ``clk`` side discards a snapshot whose request was already high when
       it left reset, and a time-valid flag marks records stamped before the
       first fresh snapshot.
     - top ``tod_handshake``, ``timestamps``
   * - R14
     - A 10% derate understates the macros at SS. The kit's own cells are about
       1.4 times slower there than at TT, so a 218 ps typical read is about
       305 ps, and about 65 ps of every macro-launched path was unbudgeted.
     - medium
     - Macro arcs are derated late by 1.4 at the slow corner and early by a
       matching factor at the fast one. If the context loop then fails, its
       read data is registered before the bypass.
     - placed timing of both levels
   * - R15
     - 16 single-entry ports and one 120-byte frame on port 3. Its FCS and
       terminate wait in the port's context for the next slot, 27.6 cycles
       later. Every empty condition holds meanwhile, so the slice sleeps and
       the frame loses its FCS.
     - high
     - A pending bit for each port (frame open, or FCS or terminate owed)
       keeps ``awake`` set. The slot that sends the owed lanes clears the bit
       when it is decided, so the read pipeline also reports that slot busy
       from the decision on; without that, the top's workload run lost a
       frame's FCS tail.
     - slice ``sleep``, ``control``, ``discard_sleep``; top ``workload``
   * - R16
     - A sleeping slice loses the first beat of a PAUSE frame, because
       ``ctl_ready`` was a register on the gated clock and stayed high.
     - high
     - The control frame store and ``ctl_ready`` are on ``clk``, and
       ``ctl_ready`` means room for a whole frame.
     - slice ``sleep`` (control frame at a sleeping slice), top ``pfc``
   * - R17
     - A start rule of two whole words underruns good frames that start in
       mid-word when the egress feeds them at line rate, since the second
       output word needs lanes of a third input word.
     - high
     - A frame starts when its end is readable, or every lane that its first
       two output words need.
     - slice ``latency``, ``jumbo``, ``errors`` (no underrun at line-rate feed)
   * - R18
     - A port removed from the calendar has no slot left in which to send the
       error lane of its open frame.
     - medium
     - Removal takes two steps, with a closing slot for each removed port.
     - slice ``control``, ``close_wake``, ``remove_asleep``
