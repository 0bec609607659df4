Clock tree and routing of the slice
===================================

The slice went through clock tree, global and detailed routing for the first
time in this series of runs. Each run below decided something. Timing is at SS
and FF together in the flow's own mode (scan_en free), with OCV and
uncertainty; figures that touch the memories rest on their typical-only views
and are estimates.

Memory channels
---------------

With the memories' pin edges facing each other in pairs across two 10 um
channels, the first global route stopped with congestion::

    [WARNING GRT-9012] 27% of the die asks for more than detailed routing can fill, up to 160% near (112.9, 45.6) um.
    [INFO GRT-1286] ... (0.0, 0.0) to (116.8, 159.8) um: 4585 nets must cross its edge, and at these settings the router counts 4939 tracks across it.

All of the overflow lay in the band x = 110 to 120 um, over the pin edge of
group 0 and in the channel that it shared with group 1. Each memory has about
520 pins on one edge, so a shared channel had to take the nets of two lane
groups. Every memory now faces west to a channel of its own, and the first
global route found no overflow.

Clock gates on the egress path
------------------------------

After the tree, the worst paths ran from ``egr_valid`` and ``ctl_valid`` to the
enables of the clock gates in front of the write buffer entries and the control
beats (-102 to -148 ps). A gate in front of 1,024 registers stands about 200 ps
ahead of them in the tree, and the enable came straight from the pins. The
entries now have a gate for every 16 registers, and the free entry takes the
egress data in every cycle, so that its gates are enabled from registers alone.
The control beats keep their enable from ``ctl_valid`` with one gate for every
16 registers.

Memory clocks
-------------

The tree builder balanced the memories as sinks of their own. At the fast
corner they were clocked about 60 ps after the write buffer registers, and
hold repair added 2,175 buffers in front of ``wd_in``, which cost 160 ps of
setup at SS. The flow now takes the memories' clock pins off the clock before
the tree and joins each to the nearest leaf net of its own tree afterwards.

.. list-table::
   :header-rows: 1

   * - global route
     - WNS
     - hold
     - share of the die over capacity
   * - gates before the fix, memories on their own branches
     - -175.8 ps
     - +12.1 ps
     - 16%, up to 140%
   * - both fixes (4 threads)
     - -9.2 ps
     - +8.5 ps
     - 17%, up to 149%

A detailed route of an earlier global route with 14 um channels closed with no
violation in 7 minutes on 4 threads. It showed that the die can route, but
narrowly.

Detailed routing
----------------

The same floorplan at the flow's fixed 8 threads gave a global route with 21%
of the die over capacity (up to 153%), and detailed routing stopped after 10
rounds with 70,896 violations, mostly end-of-line spacing and shorts on M2 to
M4 at y = 40 to 60 um and 100 to 120 um, where the memory rows meet the middle
band. The channels were then widened to 18 um and the placement was made
routability-driven, aimed at 85% of the tracks. The four copies of the memory
write-data selects went in with it.

.. list-table::
   :header-rows: 1

   * - run
     - global route WNS
     - over capacity
     - detailed route
   * - 14 um channels
     - -119.4 ps
     - 21%, up to 153%
     - 70,896 violations after 10 rounds
   * - 18 um channels, routability-driven placement
     - -54.0 ps
     - 18%, up to 147%
     - 19,302 violations after 6 rounds, 116 wiring faults

The route does not close. The markers stay at the same mouths of the channels,
now mostly around (217 to 234, 100 to 108) um. More room is needed there:
rows kept clear at the channel mouths, a lower density in the band, or a
different split of the band's logic. This is the next work. The flow goes on to
the final stage with the violations, so that the database can be timed and
signed off as it is.

Final database and sign-off
---------------------------

The final stage extracts the unfinished route with its faults allowed. The
flow's own report reads setup WNS 0 (worst +79 ps) and worst hold -74.1 ps.

The full sign-off run on this database (``signoff run
signoff/mactx_slice.toml``, 8 CPUs, 49 minutes) gave SIGNOFF FAIL with 18
checks passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, design, bench, placement, grid, coverage, equiv, gatesim, corners, rtl, macros, power, exceptions, constrained, sdc, goals
     - pass
   * - clocks
     - port registers up to 110 ps off the mean arrival on ``clk_gated`` at SS (47 of 5,405 over the 37 ps window), 42 ps on ``clk``; clock-pin slew up to 158 ps at TT at 100 pins, against 60 ps
   * - record
     - no row in ``runs/signoff.csv`` yet (the run was not made with ``--record``)
   * - crossings
     - failed on 5,494 crossings between ``clk`` and ``clk_gated``; the two keep a fixed phase, which the configuration now states, and a crossings run alone then passed
   * - slack
     - setup -23.2 ps at SS in the functional mode, 11 of 46,784 endpoints (``ctl_valid`` to ``u_ctl_store.ctl_ready``); every hold check passes
   * - electrical
     - slew over 320 ps at 9 pins (worst 395 ps)
   * - parasitics, lvs, routing, drc
     - fail on the unfinished route (4 open nets, 716 shorts, spacing markers)
   * - ir
     - 1.79% on VDD and 1.80% on VSS against the slice's 0.4% share
   * - mutants
     - 24 of 30 caught (80%) with the bench of that commit; the bench has since been given more checks, and a mutants run of its own then caught 26 of 30 (86.7%) and 18 of 20 in control logic

The manufacturability rules on the final DEF: padding 0 violations; clock
trunks on M5-M6 684 violations out of 856 trunk nets. The failing nets run from
the clock gates to the first buffer of their branch and are routed on M2 and
M3, since the router keeps only the tree's own nets to the trunk layers.

Equivalence: the final netlist is proved equal to the RTL (9 memories compared
at their pins, 24 s).

Not run on this database: the flat timing across the hierarchy and the idle
power ratio. The sign-off run's power check gave 144 mW on the workload
(estimate: the memories' power is only what their views state).
