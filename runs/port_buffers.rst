Port buffers and long nets at the top
=====================================

Sign-off's electrical check wants a buffer at every top port, and the 18,400
egress and PCS ports run straight to slice pins with none. It also finds slew
over 320 ps at three pins of the routed top. We tried one step on each in a
separate work tree on the flow of commit ``46a5127``, on 6 threads (placement
gave the same figures on 6 threads as on 8). The port buffers are not in the
flow; the repeaters are.

Port buffers level with their pins
----------------------------------

The margins beside the slices were widened from 5 to 10 um (``SIDE_MARGIN``)
and given rows up to 2.16 um from each slice, just outside the slice grid's
halo. Placement blockages kept every other cell out of them during global
placement, and the buffers that the port buffering step puts on the straight
port nets were then kept, each moved into the margin at the height of its two
pins and held in an exclusive region with the other port buffers. The nets on
both sides of each buffer were left to themselves, as the straight nets are
now.

The earlier trial of port buffers in the margins (see the top's clock trials)
let global placement put the buffers anywhere in the region, and global
routing overflowed, up to 535% in the channel between ``u_slice0`` and
``u_slice1``. With each buffer level with its pins, the router's estimate at
placement is no worse than that of the present flow:

.. list-table::
   :header-rows: 1

   * - at placement
     - present flow (commit a0e7651)
     - port buffers in the margins (trial)
   * - port buffers between a port and a slice pin
     - none (18,400 taken out)
     - 18,448 kept (found by the same test)
   * - tightest area in the router's estimate
     - 133%
     - 115%
   * - share of the die over 100%
     - 0%
     - 1%
   * - tracks demanded over 115%
     - 853
     - 282
   * - WNS, ideal clocks
     - -37.6 ps
     - -118.5 ps
   * - TNS, ideal clocks
     - -0.09 ns
     - -15.2 ns
   * - worst egress input, ideal clocks
     - +99.0 ps
     - +78.2 ps
   * - worst PCS output, ideal clocks
     - +147.7 ps
     - +123.2 ps

The buffers cost the port paths about 20 to 25 ps at placement. The routed top
keeps +13.6 ps of setup in sign-off on its egress paths, so a buffer of the
present size (BUFx2) would likely leave the routed egress paths short, and a
stronger one is needed. The placed WNS moved to the control links into the
lower slices: ``g_link[5].g_stage[2].u_stage.down_valid_out`` into
``u_slice5/ctl_valid`` has four more repair buffers before its first slice
crossing than in the present flow and misses by 118.5 ps, where it met by 3.6
ps. Its repair buffers run east along the channel to x = 362 um, beside the
die's east edge, and south from there, where those of the present flow turn
south at x = 272 um, over the slice pin. More placements of the present flow
(no port buffers) narrowed it down:

.. list-table::
   :header-rows: 1

   * - margins beside the slices
     - placed WNS
   * - 5 um, no rows (present flow, 6 threads as on 8)
     - -37.6 ps
   * - 6 um, no rows
     - -47.4 ps
   * - 7.5 um, no rows
     - -7.1 ps
   * - 10 um, no rows
     - -7.5 ps
   * - 10 um, rows 0.8 um wide
     - -156.8 ps
   * - 10 um, rows 0.8 um wide, the strip's height kept
     - -166.1 ps

Placement is sensitive to the outline (-7.1 to -47.4 ps without rows), but
every run with rows in the margins lost over 120 ps. The loss stayed with the
port buffers when the link stages' lanes were spread over the
slices' width instead of the core's (-141.2 ps), and when the port buffers
were legalized and fixed and the margins then closed to every later cell by
placement blockages (-122.0 ps; that placement also failed its final check,
since the taps in the margins lie under the blockages). Taking the margins' rows out before global placement and putting them back
only to legalize the port buffers, which stood fixed in the margins through the
repairs, gave -100.2 ps (TNS -1.02 ns against -15.2 ns), with the same detour
east on ``u_slice5/ctl_valid``. So the rows are not the whole cause either, and
the next step is to find why the repair buffers of that link are legalized at
the channel's east end. The trial went no further than placement. The trial
of the next section found a way round it.

Repeaters on long nets
----------------------

The three slew misses are on nets over the slices, where the top routes on
M7 alone and has no rows: 1,972 ps at ``rebuffer2001/A`` at the end of a 910
um net, and 344 ps and 328 ps on two nets of 186 um and 181 um. The ECO setup
round now puts repeaters (BUFx16f) on such nets in the channels' rows. Three
findings shaped it:

- The router's own extraction read 227 ps and 211 ps at the last two pins,
  where sign-off read 344 ps and 328 ps. The two extractions give the first of
  these nets (``net12111``) nearly the same total resistance (3,355 and 3,368
  ohm) and capacitance (51.3 and 54.3 fF), and the same timer reading
  sign-off's SPEF gives 344 ps, so the difference lies in the extracted
  networks, which we have not looked into further. Setting the cuts'
  resistance as sign-off does (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2
  for V6 and V7) changed nothing in the flow's extraction. The step therefore
  takes nets at 200 ps in the flow's reading.
- The channels' rows repeat every 182.8 um and span 7 um, so from the edge
  of one channel to the edge of the next is 175.7 um, and a hop over a slice
  can't be shorter. With hops of at most 178 um and a repeater at each edge of
  a channel, the long net gets a chain of nine.
- Taken on every load over 178 um from its driver, whatever its slew, the
  step added 4,663 repeaters and took the round's worst setup from +16.9 to
  -20.5 ps, so it picks its nets by slew.

On the ECO hold round's database of commit a0e7651, the step added 87
repeaters on 49 of the 53 nets that it took (the other four had no row on
the way) and routed 136 nets with no violation. Sign-off's parts on
the result (``--only parasitics,slack,electrical``, CPUs 0 to 5)::

    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   8 of 13 items passed
            fail slew/func/SS: 1 pins over; worst eco_slew87637/A 0.3329 ns (at most 0.32)
            fail port_buffers: 18400 ports meet logic with no buffer or pad between
    PASS  slack        36 of 36 items passed
    figures: period_ns=0.7407 setup_slack_ns=0.013584 hold_slack_ns=0.002484

.. list-table::
   :header-rows: 1

   * - sign-off at SS
     - layout of commit a0e7651
     - with the repeaters (trial)
   * - pins over 320 ps
     - 3
     - 1
   * - worst slew
     - 1,972 ps
     - 333 ps
   * - setup, every corner
     - +13.6 ps
     - +13.6 ps
   * - hold, every corner
     - +2.5 ps
     - +2.5 ps
   * - flat timing, setup at SS
     - +6.2 ps
     - +3.3 ps
   * - flat timing, hold at FF
     - +1.8 ps
     - +2.0 ps
   * - trunk rule pieces, padding, M7 tracks
     - 16, 0, 0
     - 16, 0, 0

Flat timing lost 2.9 ps of setup on the egress paths into ``u_slice6``,
since the register from which the top's port budgets count came in 2.9 ps
later (634.4 ps to 637.3 ps at SS), although no clock net was edited; we have
not traced why. The checks that CI makes on a routed top pass on the trial too: the router's
results (no wiring fault, antenna or DRC violation, and its two-corner slack
figures as listed), sign-off's placement, macros and grid checks, the rules
check, flat timing and the equivalence of the final netlist with the RTL. The
pin left over is the second repeater on ``net12111``'s chain, at the end
of a 177.6 um hop over a slice, so a hop of a whole slice on M7 stands at the
slew limit at SS. The step is in the flow from commit ``2a44574``; the top has
not been rebuilt with it, and the other sign-off figures of the top come from
the layout of commit a0e7651.

Port buffers in rows that come back in the ECO round
----------------------------------------------------

A second trial, in a separate work tree on the flow of commit ``0bc1e9f`` on
8 threads, kept the 5 um margins and gave them rows 0.8 um from each slice
(``ROW_HALO_X``), with the slices' power grid halo narrowed to match so that
the rows get their rails. The flow now holds it behind ``TOP_PORT_BUFFERS =
1`` (``flow/margins.tcl``); it is off, for the reasons at the end.

Rows in the margins under placement blockages, which kept every cell out of
them, still cost the control links at placement: the worst path,
``g_link[7].g_stage[2]`` into ``u_slice7/ctl_data[11]``, missed by 171.3 ps,
with its repair buffers running east along the channel to x = 350 um and
south from there, while the link stages stood where the present flow puts
them. So the floorplan now makes the margins' rows for their rails and then
takes the 10,516 rows and their 21,032 end caps out again, keeping the rows'
description in the database, and the ECO clock round puts them back. With no
rows in the margins through placement, the clock tree and routing:

.. list-table::
   :header-rows: 1

   * - trial, top
     - figure
   * - placed WNS, ideal clocks
     - +1.7 ps (present flow -37.6 ps)
   * - router's estimate at placement
     - tightest area 114%, 35 tracks over 115% (present flow 133%, 853)
   * - port buffers (BUFx4f, LVT) in the ECO clock round
     - 9,010 on inputs and 9,392 on outputs, each placed at its port and
       legalized into the margin's rows; 36,834 nets routed anew
   * - sign-off's port buffer item
     - passes (was 18,400 ports without a buffer)

The buffers add their delay to the ports' paths both ways. With the top's
register tree 40 ps ahead of the slices at SS, the flow's own per-corner
reports gave the slices' egress space outputs -10.5 ps of setup at SS and
their egress data inputs -9.6 ps of hold at FF. At 28 ps ahead both came
within 8 ps (-2.5 and -7.7 ps). The hold-critical egress inputs had 55 to
132 ps of setup at SS, so the ECO hold round puts a delay cell before such a
slice pin, in the margin's rows. The slice pins load a cell with 11 fF or
more, so the cells' costs were measured at the top on four of the tightest
pins (placement estimates, both corners loaded, differences only):

.. list-table::
   :header-rows: 1

   * - cell before the slice pin
     - hold gained at FF (ps)
     - setup lost at SS (ps)
   * - BUFx6f_ASAP7_75t_R
     - 7.1 to 8.1
     - 16.0 to 17.6
   * - BUFx4f_ASAP7_75t_R
     - 11.3 to 11.5
     - 27.3 to 29.7
   * - BUFx3_ASAP7_75t_R
     - 14.1 to 15.5
     - 35.8 to 42.6
   * - BUFx2_ASAP7_75t_R
     - 20.0 to 24.1
     - 54.3 to 68.3

With the slice's own figures (BUFx2 at 45 ps of setup) one pin lost 60.5 ps
and missed setup by 2.6 ps in sign-off. With these figures, a 2 ps hold margin
for the top's own endpoints (sign-off read the top's own input registers 1.5
ps below the flow), and the SLVT twin of the port buffer on the four outputs
that still missed setup, sign-off's timing parts on the trial's final
database (``--only electrical,slack,corners,parasitics``, CPUs 4 to 14)::

    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 2 pins over; worst eco_slew115553/A 0.3649 ns (at most 0.32), eco_slew115579/A 0.3378 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    figures: period_ns=0.7407 setup_slack_ns=0.00099 hold_slack_ns=0.001869

The rules check passed on it, the clock trunk rule included (no piece off
M6-M7). Flat timing across the hierarchy did not:

.. list-table::
   :header-rows: 1

   * - flat timing
     - layout of the flow of commit 2a44574
     - port buffer trial
   * - setup at SS
     - +3.3 ps
     - -19.3 ps, ``egr_port[9]`` into ``u_slice2/u_classify.in_accept``
   * - hold at FF
     - +2.0 ps
     - +7.6 ps
   * - clock insertion at SS
     - 644.9 ps
     - 662.3 ps (at most 650)
   * - clock skew at SS and FF
     - 106.6 ps, 78.0 ps
     - 108.2 ps, 76.5 ps

The port buffer adds 21.0 ps to that path, whose register inside the slice
already had little room in flat timing. The slices' taps came in 15 to 20 ps
later than in the present flow, and the slices' registers with them: the
first tap arrivals that the clock tree step reports, before it balances the
two trees, were already up to 383 ps at SS (present flow 371 ps). Both
misses are against limits of the specification, so the port buffers stay
off, and the top keeps the layout of the present flow with its 18,400
unbuffered ports. Closing them needs the slice's egress inputs about 20 ps
faster inside the slice, and the taps' tree back to its former latency.

Wider spacing on the long hops
------------------------------

On the port buffer trial's layout sign-off still read two pins over the slew
limit at SS, 364.9 and 337.8 ps, each at the far end of a 177.6 um hop of a
repeater chain over a slice. Routed again with twice the M7 spacing (a
non-default rule on the chain's nets, trial on the same work tree), those two
read under the limit and one pin was left, 324.5 ps at ``load_slew36445/A``,
at the end of a direct 179 um hop between two channels that the step had not
taken (the flow read it at 207 ps on the final database, over its 200 ps
limit, but under it in the setup round). In the flow's own extraction the
chain hop read 91 ps with the rule. So the setup round now gives the rule to
every hop of the nets that it takes, direct hops included, and takes nets
from 180 ps.

On the present flow's layout (commit ``0b4772c``, CPUs 7 to 14, 8 threads) the
round added 184 repeaters and gave the rule to 304 nets; the router left no
violation. Sign-off's timing parts (``--only
parasitics,corners,slack,electrical,record --record``, CPUs 4 to 14)::

    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 18400 ports meet logic with no buffer or pad between
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    N/A   record       3 figures were written to runs/signoff.csv, not compared
    figures: period_ns=0.7407 setup_slack_ns=0.013702 hold_slack_ns=0.002495

Slew, capacitance and fanout all pass. Flat timing: setup +3.5 ps at SS, hold
+3.1 ps at FF and +13.0 ps at SS, insertion 644.9 ps, skew 106.6 ps at SS and
78.1 ps at FF. The rules check: 11 clock trunk pieces off M6-M7 (was 16),
padding and M7 tracks clean.

Port buffers with less hold kept in the slice
---------------------------------------------

Two more trials of ``TOP_PORT_BUFFERS = 1``, each a full rebuild of the top on
a work tree of its own (8 threads, CPUs 5 to 10), with the main layout left as
it was.

Where the two timing frames part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the first trial's database (commit ``0bc1e9f``) every egress input port was
timed twice: in the top's own frame (the flow's extraction with the slices'
timing models, one corner a session, as sign-off times the top) and in flat
timing (both netlists). The two differ by the same amount on every port:
setup at SS reads 21.4 ps better in the top's frame and hold at FF 8.0 ps
worse. The top's constraints count the port budgets from the mean clock
arrival of the registers; with the slices as models those are the top's own
registers, which the flow brings in ahead of the slices' (the lead), while in
flat timing they are all registers, nearly all of them in the slices. The
ports that missed setup in flat timing fell in two groups:

- ``egr_port`` bits into a slice's ``u_classify.in_accept`` register: in flat
  timing the window (setup at SS plus hold at FF) was 0.7 ps for
  ``egr_port[9]``, which carried a top delay cell of 28 ps at SS, and 18 to
  29 ps for five others. The slice itself gives this path 23 ps of setup and
  24 ps of hold (its own timing, one corner a session).
- ``egr_bytes`` and ``egr_data`` bits (setup -14.3 to -0.2 ps) with 40 to
  107 ps of hold at FF: the slice's ECO round had given its egress inputs 40
  ps of hold at FF, which with the port buffer's own delay left far more than
  the top needs.

Second trial: the slice keeps 20 ps of hold, the lead is 15 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's ECO round then added 162 delay cells instead of 2,825; the slice's
worst setup and hold at each corner were unchanged (+12.1 ps at SS, +8.5 ps
at FF, one corner a session). The top's tree step ended with the registers'
mean 21.2 ps ahead of the slices' and no delay before the taps' tree. Results:
the flow's own timing SS setup -5.4 ps and FF hold +2.7 ps; flat timing setup
-5.9 ps (``egr_port[29]`` into ``u_slice7``'s accept register), hold at FF
-1.8 ps (``egr_data[4681]`` into a write buffer entry of ``u_slice4``),
insertion 655.8 ps, skew 112.0 and 78.5 ps; the rules check passed.

The slices' clocks came 11 ps later than on the main layout. Traced tap by
tap, the taps' tree was the same up to its first level, and the wire from
``clkbuf_0_slice_clock`` to ``clkbuf_1_0_0_slice_clock`` (365 um of M7 in
both) took 41.3 ps against 29.2 ps: a signal net ran beside it on the next M7
track for 173 um at the minimum spacing, although the tree's net carries the
tree builder's rule of twice the spacing.

Third trial: SLVT on the slice's egress paths, faster input port buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the settings of commit ``b94ab4a``: the slice's egress paths with under
45 ps of setup took SLVT cells in its setup round (24 cells, among them the
input buffer of the accept path), input port buffers on paths that miss setup
take their SLVT twin, and held egress inputs at the top keep 6 ps of hold at
FF (flat timing had read up to 4.5 ps less than the flow). The top's
synthesis ran again on the new slice views, and placement read -77.8 ps (the
timestamp unit's counter, ``u_ts_unit.load`` to ``u_ts_unit.now[51]``), which
global routing's repair brought to -26.5 ps. Results: the flow's own timing SS
setup +1.3 ps and FF hold +3.4 ps (no input port missed setup in the flow's
frame, so none took the faster twin); flat timing setup -4.7 ps
(``egr_port[9]`` into ``u_slice2``'s accept register; ``pcs_ready[2]`` and
``pcs_ready[7]`` -0.9 and -0.1 ps), hold at FF +1.6 ps, insertion 663.0 ps
(the taps up to 373.2 ps, 23 delays added to bring the others to the latest;
traced to ``u_slice2/clk_gated``, the wire from ``clkbuf_2_1__f_slice_clock`` to
``clkbuf_leaf_2_slice_clock`` took 41.9 ps against 29.2 ps on the main layout,
with 36.5 um of M6 on its way against 5.1 um; an M7 track beside a
taps' tree net held no signal wire in this trial),
skew 109.1 and 80.0 ps; the rules check passed. Sign-off was not run on
either trial.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - main layout (commit 941bfa4, no port buffers)
     - second trial
     - third trial (commit b94ab4a)
   * - flow's own setup at SS / hold at FF
     - +15.4 / +5.5
     - -5.4 / +2.7
     - +1.3 / +3.4
   * - flat timing: setup at SS / hold at FF
     - +6.3 / +7.0
     - -5.9 / -1.8
     - -4.7 / +1.6
   * - flat timing: insertion (limit 650)
     - 644.0
     - 655.8
     - 663.0

So the option stays off. What stands in the way: the accept path's window in
flat timing, which the port buffer narrows by about 11 ps and which needs the
slice's ``u_classify.in_accept`` cone a few ps faster inside the slice (a
slice rebuild), and the taps' tree, one of whose wires came about 12 ps slower
in each trial than on the main layout.

Fourth trial: a tighter egress budget for the slice's accept path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a work tree with the settings of commit ``b94ab4a`` and one constraint
changed (not committed): the slice's ``egr_valid`` and ``egr_port`` inputs got
a maximum input delay of 360 ps instead of 340, so that the slice's flow works
for the 20 ps that the port buffer and the top's frame take. The slice, rebuilt
from synthesis (16 minutes on CPUs 5 to 14), met its own timing at both
corners (one corner a session: setup +10.5 ps at SS, hold +10.3 ps at FF);
its ECO rounds added 241 delay cells and gave 70 cells SLVT. Its accept path
from ``egr_port`` to ``u_classify.in_accept`` then read +30.9 ps of setup
against 360 ps, that is +50.9 ps against the former 340 (was +23.0), and
+18.2 ps of hold at FF (was +24.4): the window grew from 47 to 69 ps, more
than the port buffer's 11 ps.

The top built on that slice (8 minutes, CPUs 5 to 14) did not come out well,
for reasons that were not looked into in this session: the tree step put the
slices' taps about 28 ps later than in the other trials (slices' mean 683.7
ps against 653.5 to 655.9), and flat timing read insertion 719.8 ps, skew
140.6 ps at SS and setup -33.3 ps on the top's own pause request inputs
(``egr_pfc_valid`` into ``u_pfc_gen``), with hold +4.7 ps at FF. No egress
input into a slice was among the worst setup paths. The trial points to a
slice built with the tighter accept budget as the way to close the accept
path; the taps' tree of such a top still has to be understood.
