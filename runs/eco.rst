ECO rounds on the routed slice
==============================

The slice's full sign-off run at commit 5a84fa7 left three small misses: hold
at FF by 2.1 ps at one input port, one port register 43.7 ps from its clock's
mean arrival (37 ps allowed), and ``ctl_valid`` without a port buffer. They
are now mended by two ECO rounds on the routed database (``flow/eco.tcl``,
stages ``5_3_eco_clock`` and ``5_4_eco_hold``), each a session with one corner
loaded, its own extraction of the routed wires, incremental global routing of
the touched nets and detailed routing.

Why one corner a session
------------------------

The flow's final report, with SS and FF in one session, reads hold on the
input ports as -66 ps. On the same database a session with FF alone reads
-3.8 ps at the same endpoint, close to sign-off's -2.1 ps, so the ECO rounds
judge their edits the way sign-off does::

    two corners:  worst slack min -65.96
    FF alone:     u_ctl_store.g_beat[2].beat_data[14]$_DFF_P_/D  207.56  203.80  -3.76 (VIOLATED)

The clock round (SS)
--------------------

The round buffers every data input whose net meets logic without one, and
moves a port register whose clock comes in more than 27 ps from the mean to a
leaf net of the same branch (same source, no clock gate crossed) within 40 um
and within 27 ps of the mean, the smallest move first::

    port buffer eco_port149363 after ctl_valid for 2 loads
    port buffer eco_port149364 after scan_en for 2 loads
    clk_gated: 21114 registers, mean arrival 279.2 ps
    clock of u_read.s10_stamp_valid[1]$_DFF_P_ moved from clknet_leaf_297_clk_gated (322.6 ps)
        to clknet_leaf_422_clk_gated (300.2 ps, driver 16.0 um away); mean 279.2 ps

Five write buffer registers moved with it. Sixteen more, at 308 to 309 ps,
found no leaf net on their gated branch and stay where they are, inside the
37 ps bar.

The hold round (FF)
-------------------

Endpoints with less than 6 ps of hold at FF get a delay buffer
(``BUFx2_ASAP7_75t_R``) in front of the pin where their setup at FF leaves
150 ps. Six were added, and FF hold came to +6.75 ps in the round's own
extracted report::

    pass 1: u_ctl_store.g_beat[2].beat_data[14]$_DFF_P_/D hold -3.58 ps, setup 308.7 ps: eco_hold149365 added
    pass 1: u_read.s10_data[179]$_DFF_P_/SI hold 2.92 ps, setup 271.0 ps: eco_hold149368 added

Result
------

The slice's whole sign-off run at commit e9d5ea7 ended ``SIGNOFF PASS`` (see
the sign-off record).

.. list-table::
   :header-rows: 1

   * - slice
     - commit 5a84fa7
     - commit e9d5ea7 (ECO rounds)
   * - hold at FF, sign-off
     - -2.1 ps at 1 endpoint
     - +5.3 ps
   * - setup at SS, sign-off
     - +9.0 ps
     - +9.0 ps
   * - port skew, sign-off
     - 43.7 ps at 1 register (37 ps)
     - 29.6 ps
   * - port buffers
     - ctl_valid without one
     - all ports
   * - verdict
     - FAIL on stale pending rows; OPEN with the present list
     - PASS

Not checked: the rounds' edits were not simulated apart from sign-off's own
gate-level runs and the equivalence proof of the final netlist, both of which
passed.

Hold in hand at the egress inputs
---------------------------------

The top read hold on the slices' egress pins up to 34 ps below the slice's own
figure at FF (see the top's clock record): the top's input budgets count from
the top's registers, and their clock path shares nothing with the slices', so
OCV counts on both whole paths. The top's sign-off run of commit d521788
missed hold by 21.8 ps at FF on 691 egress pins. The slice now pays for it in
its ECO rounds, where the placement is fixed and only the new cells move.

The hold round gives every endpoint of an egress input with less than 40 ps of
hold at FF the smallest delay cell that covers the shortfall, where the
endpoint keeps 20 ps of setup at SS by the clock round's extracted timing. The
first trial took each cell's delay from the kit's tables at a small load and
missed setup at SS inside the slice by 8.3 ps: on the placed endpoints the
cells cost more than twice their table delay at SS. Measured on the 2,898
endpoints of that trial (hold gained at FF, setup lost at SS, median):

.. list-table::
   :header-rows: 1

   * - cell
     - table delay at FF / SS
     - gained at FF
     - lost at SS
   * - BUFx2_ASAP7_75t_R
     - 13 / 24 ps
     - 16 ps
     - 36 ps
   * - HB2xp67_ASAP7_75t_R
     - 18 / 36 ps
     - 29 ps
     - 64 ps
   * - HB3xp67_ASAP7_75t_R
     - 26 / 51 ps
     - 39 ps
     - 84 ps
   * - HB4xp67_ASAP7_75t_R
     - 34 / 67 ps
     - 44 ps
     - 105 ps

The round now takes the tenth percentile of the gain and the ninetieth of the
loss for each cell. A few cells still cost more where the legalizer put them
away from their endpoint (15 of 2,795 stand over 10 um away), so a third round
at SS turns a delay cell whose endpoint keeps less than ECO_SETUP_ROOM of setup
into the plain buffer.

SLVT cells on paths with little setup
-------------------------------------

On the RTL of commit ``582064a`` (unsettled ports keep the slice awake) the
slice's final report missed setup at SS by 9.4 ps on four write buffer entries
(-9.4, -5.1, -3.4 and -0.7 ps). Each path ran from its egress pin over two plain
R buffers that the repairs before the tree had put on a long wire (72 and
78 ps) to a hold delay cell that was already the plain buffer, so the setup
round had nothing left to swap. Its SLVT swap of the logic cells on the egress
paths, so far used only with the top's port buffers, now runs for every slice
with a room of 15 ps (the room of ECO_SETUP_ROOM). It changed 6 cells.

The top's final report on that slice missed setup by 52.1 ps at SS inside the
timestamp unit (``a_valid`` to ``b_total``, ``h1_step`` to ``h2_offset``) and
the pause generator: paths of 740 ps of logic, left in R and L cells by the
repairs at global route, whose steps were taken back or made the worst slack
worse. The setup round now also gives every path with under 10 ps of setup at
SS SLVT logic cells, in up to three passes. The cells keep their footprint and
pins, so no wire changes.

.. list-table::
   :header-rows: 1

   * - level
     - cells swapped
     - SS setup before / after
     - FF hold before / after
     - SLVT share after
   * - slice
     - 6
     - -9.4 / +15.4 ps
     - +12.2 / +12.1 ps
     - 21.2% of cells
   * - top
     - 234, 4 and 4
     - -52.1 / -0.1 ps
     - -6.0 / -6.0 ps
     - 21.9% of cells

Figures are the flow's final reports, one corner a session. Hold delay cells,
registers, memories and the slices are never swapped.

Clock gates of late port registers in SLVT
------------------------------------------

The slice's whole sign-off run on the layout above ended in SIGNOFF FAIL on one
item::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk_gated: 0.046448 ns (at most 0.037035),
            u_write_buffer.g_entry[3].data[703]$_DFF_P_/CLK at 0.3072, mean 0.2608;
            16 of 5405 port registers over

The late registers hang on write buffer clock gates whose branch has a second
buffer level, behind ICGx1 in R. The clock round had found no leaf net for most
of them, and had moved the rest to another leaf of the same branch whose own
arrival was within its 27 ps, but the leaf's added wire made them late again:
the flow read ``g_entry[3].data[703]`` at 284.5 ps against a mean of 258.1 ps,
sign-off at 307.2 ps against 260.8 ps. A probe of the routed slice with that
register's gate in other threshold voltages:

.. list-table::
   :header-rows: 1

   * - gate
     - clock at the register, SS
     - FF
   * - ICGx1 R (as placed)
     - 331.2 ps
     - 212.1 ps
   * - ICGx1 L
     - 318.2 ps
     - 207.4 ps
   * - ICGx1 SL
     - 310.5 ps
     - 204.9 ps

(The probe's arrivals count from the clock port, sign-off's from its mean
measure.) The clock round now gives a late port register's gate, where it is in
R or L, its SLVT twin instead of moving the register. On the next layout it
swapped 9 gates, moved no register and found no register without a remedy.

Egress hold margin of 46 ps
---------------------------

On the layout of commit ``89d3a07`` the top missed hold at FF in sign-off by
4.0 ps on six egress inputs of slices 2, 4 and 6: it read their hold up to
44 ps below the slice's own figure, against the 34 ps that the margin of 40 ps
had been set for. The slice's egress inputs now keep 46 ps at FF
(``ECO_HOLD_PORT_MARGIN``). On the slice of the RTL of commit ``0120ad9`` the
hold round then added 3,153 delay cells, and the final reports read setup
+12.75 ps at SS and hold +8.46 ps at SS and +7.63 ps at FF; the slice's whole
sign-off run passed (setup +12.2 ps, hold +4.3 ps). At the top the taps moved
with the new slice, and sign-off read hold -2.2 ps at FF on an egress input of
slice 2 and -2.1 ps at SS on ``pcs_ready`` of slice 6 (see the top clock
record), so the larger margin did not close the top's hold on this layout.
