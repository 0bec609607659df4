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
