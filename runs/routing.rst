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

Utilization of 50%
------------------

The router's own estimate after placement (``check_routability``) showed the
cause in five minutes, where a detailed route took an hour. At 57% it put 15%
of the die over what detailed routing fills with ease, and it found the same
crowded places as the unfinished route: the mouths of the channels of groups 1
and 3, where the memory rows meet the middle band::

    [INFO GRT-9041] The design will route, but it is crowded: one in ten such dies stayed open. A first detailed routing leaves 40800 violations among 111435 nets ...
    15% of the die asks for over 100%, and what passes 115% adds up to 1729 tracks.

Two placements were compared on 4 threads, the same netlist in both: the core
at 50%, and the core at 50% with blockages of 30% density over 10 um of the
band at every channel mouth. The first gave 5% of the die over 100% and 428
tracks over 115%, the second 7% and 681 tracks, with the crowding moved into
the band. The mouth blockages were dropped and the slice now runs at 50%. The
die grew from 326.6 x 162.0 um to 348.2 x 172.8 um.

The same run brought the clock changes of the plan's clock structure: SLVT
clock buffers, the ``clk`` tree delayed by three buffers to meet the mean
arrival of ``clk_gated``, a buffer of its own for each memory's clock pin, the
trunk nets held to M5 and M6, and the memories' own M5 straps. Before the
``clk`` tree was delayed, a trial tree gave hold misses of up to 150 ps on the
paths from ``clk`` to ``clk_gated`` registers, because the ``clk`` tree came
out 85 ps shorter.

.. list-table::
   :header-rows: 1

   * - slice
     - 57%, commit e9dc019 flow
     - 50%, commit ac0a63c
   * - cells after placement
     - 107,734
     - 104,879
   * - placed WNS (ideal clocks)
     - -20.2 ps
     - -15.2 ps
   * - estimate after placement
     - 15% of the die over 100%
     - 5% over 100%
   * - clock tree latency at SS, ``clk_gated``
     - not kept
     - 264 to 290 ps
   * - global route
     - 18% over capacity, WNS -54.0 ps, 20 minutes
     - no overflow, WNS 0 (worst +5.3 ps), hold +15.0 ps, 1 minute
   * - detailed route
     - 19,302 violations after 6 rounds
     - 0 violations, 71 s on 8 threads
   * - wiring faults, antennas
     - 116, not kept
     - 0, 0
   * - extracted setup (flow's report)
     - +79 ps
     - +84 ps
   * - trunk nets off their layers
     - 684 of 856
     - 0 of 728
   * - padding faults
     - 0
     - 0
   * - cell area, utilization
     - 31,933 um2
     - 31,161 um2, 54% of the core
   * - SLVT share of cells
     - 19.2%
     - 18.5%

The flow's own extracted report still shows hold misses of up to 74 ps, on
input ports at the slow corner with both corners loaded. They come from the
register that the constraints take as the mean arrival of each clock, which
is picked when the constraints are read. Reading them again after extraction
did not change the figure. Sign-off times each corner in a session of its own
and is the judge of hold.

Sign-off of the routed slice and the drop
-----------------------------------------

The full sign-off run on that layout (``signoff run signoff/mactx_slice.toml
--record``, 7 cores, about 72 minutes) passed routing, DRC, LVS, parasitics, setup,
electrical and clocks, which had been open. Two checks missed::

    fail hold/func/FF: -0.002712 ns (at least 0), ring_rsp_in_data[4] to u_aon.u_ring.ring_rsp_out_data[4]$_DFF_P_/D; 3 of 46784 endpoints miss
    fail drop/VDD: 1.5284 % (at most 0.4), 10.7 mV at _103367_ (262.143, 51.03)

The drop map showed the cause. The worst 10 mV lay along y = 51 um, from
x = 75 to 275 um, which is the first row above the south memory row, and
nowhere else on ``VDD``. That row's bottom rail lay on the very ends of the M5
straps, which stop at the memories' halo, so it got no vias and was fed along
200 um of M1 and M2 rails from the ends of the band. Elsewhere the middle band
dropped 2 to 3.6 mV, near the slice's share of 2.8 mV. The rows now stop one
row further from the memories' top and bottom edges than the halo, and the M5
straps stand 2.7 um apart instead of 5.4 um. The hold misses lie on input ports that
the flow's repairs, which see both corners in one session, had taken to 15 ps
of margin; a likely cause is that the flow picks each port's reference
register for both corners at once, where sign-off picks it for each corner
(not confirmed). The hold margin of the repairs went from 15 to 20 ps.

A trial of the three changes together (4 threads in a separate build) gave a
static drop of 0.31% (2.18 mV), within the 0.4% share, in sign-off's ``ir``
check alone. The same layout then had 22.6% SLVT cells after the repairs at
global route, and the SLVT limit of placement is now applied there too.

.. list-table::
   :header-rows: 1

   * - slice
     - commit ac0a63c
     - commit 5a84fa7
   * - static drop, VDD
     - 1.53% (10.7 mV)
     - 0.31% (2.18 mV) in the trial
   * - static drop, VSS
     - 0.72% (5.0 mV)
     - within the above
   * - cell area
     - 31,161 um2
     - 31,784 um2
   * - SLVT share after the final stage
     - 18.5%
     - 22.0%
