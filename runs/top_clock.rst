Clock tree trials at the top
============================

The top was taken through its clock tree and global route on slice views from
the slice's placement and from its clock tree stage, before the slice was
routed. Neither target was reached, and the top stays at placement in CI.

Views without a tree
--------------------

A slice's timing model written from placement puts all of its registers on its
clock pins (6.5 pF on ``clk_gated``) with no insertion delay. The root gate
then drove that load, and the tree took 135 levels and 2.6 to 3.2 ns. The
clock tree stage of the top now stops on a block clock pin over 50 fF, and
views of a stage past the slice's tree are timed with propagated clocks.

Insertion through the hierarchy
-------------------------------

With views from the slice's tree stage, the tree builder balanced the
hierarchy correctly, but the total came to 740 to 775 ps at SS against 650 ps:
308 to 342 ps of trunk to the root gates, about 70 ps in the gate, and 341 to
378 ps in the slice's gated tree. ``tod_clk`` came to 126 to 135 ps with under
1 ps of skew.

Hold on the port nets
---------------------

Hold repair added 5,633 buffers, 4,333 of them on the straight nets from the
egress and PCS ports to the slice pins, which run through the 5 um margins
beside the slices where there are no rows. Global routing then stopped with
21% of the die over capacity. Without those buffers the overflow fell to 3%.
The port budgets count from the mean clock arrival, and with 550 to 750 ps of
tree and 5% OCV the min side needs tens of ps on some 18,000 port bits. The
split of hold on these nets between the slice and the top is the next
decision.

.. list-table::
   :header-rows: 1

   * - slice views
     - tree latency of clk
     - setup WNS after tree
     - hold after tree
     - global route
   * - placement
     - 2,638 to 3,220 ps
     - -2,248 ps
     - not reached
     - stopped
   * - clock tree stage, no internal latency
     - 506 to 567 ps
     - -54.2 ps
     - +0.6 ps
     - 21% of the die over capacity
   * - clock tree stage with propagated clocks
     - 359 to 773 ps
     - -170.7 ps
     - -24.5 ps
     - 20% of the die over capacity

Placement on the routed slice's views (this series' last run): WNS -3.0 ps,
hold +25.2 ps, target -37 ps met.

Routed top
----------

The slice's route closed at 50% utilization, and the top went on from its
views through clock tree, routing and the final stage. The first attempt
stopped in global routing::

    [WARNING GRT-9012] 19% of the die asks for more than detailed routing can fill, up to 1477% near (5.7, 174.4) um.
    [WARNING GRT-1285] 1458 nets must cross the edge of the area from (0.0, 369.9) to (5.1, 541.5) um, but at these settings the router counts 532 tracks across it ...

Hold repair had again put buffers on the nets that run straight from the
egress ports to the slices' pins, and with no rows beside the slices those
buffers stood in the channels and drew the nets along the 5 um margins. One
such buffer, driven from the port, also cost 121 ps of setup. The slices now
keep 20 ps of hold in hand at every pin (see the plan's port budgets), and the
top leaves its 18,392 straight port nets untouched.

The tree reached the far slices' gated registers 95 ps over the insertion
budget. The root gate, the kit's smallest ICG in RVT, took 84 ps to drive a
slice's ``clk_gated`` pin, and a buffer after it 20 ps more. The root gates
are now the kit's ``ICGx5`` in SLVT, swapped in before the tree is built; the
equivalence check proves the top's final netlist with them.

.. list-table::
   :header-rows: 1

   * - top
     - first route (flow a84c16c, slice ac0a63c)
     - second route (commit 5a84fa7)
   * - tree latency of ``clk`` at SS, the tree builder's figure
     - 321 to 653 ps
     - 312 to 648 ps
   * - global route (flow's view)
     - no overflow; WNS -71.9 ps, hold -51.7 ps
     - no overflow; WNS -114.3 ps, hold -36.1 ps
   * - detailed route
     - 0 violations, 0 wiring faults
     - 0 violations, 0 wiring faults
   * - final stage, flow's extracted report
     - setup +22.7 ps, hold -28.2 ps
     - setup -15.1 ps, hold -59.9 ps
   * - SLVT share
     - 25.4% (over 25%)
     - 22.0%
   * - rules check
     - 12 short M5 pieces on trunk nets next to pins
     - clean: trunks, padding, one M7 track in four
   * - flat timing: insertion, skew at SS
     - 621.8 ps, 130.1 ps
     - 670.2 ps, 179.8 ps
   * - flat timing: setup at SS, hold at FF
     - -33.7 ps, -17.2 ps
     - -62.4 ps, -34.5 ps

Between the two routes the SLVT limit of placement was applied after global
routing as well, and the slice was rebuilt with its new power grid and a hold
margin of 20 ps. The flat timing of the second route misses every clock and
slack target. Its earliest sink is a slice's context memory (490 ps), which
now hangs on its own buffer two levels above the leaves, and its latest a
read pipeline register at 670 ps. The worst setup and hold paths both run
from the egress ports into the slices' write buffers, where the top's port
budget counts from a mean that now includes every slice register. These are
the next work, with the flow's own reports, which disagree with flat timing
by up to 50 ps on the same layout.

Slice clock taps
----------------

Each slice's ``clk`` pin and its root gate's clock pin are the top tree's taps
into the slice. On the routed top of commit 5a84fa7 the tree builder brought
them in from 290 to 373 ps at SS, as it balanced them by the slices' timing
models and its own reserve, and flat timing read 180 ps of skew. The tree
builder gave the same tree with and without ``-latency_for_inputs``.

A chain of buffers, one in the channel at each slice and the near slices
delayed to match the far ones, balanced the taps to 20 ps but put them at 456
to 475 ps once extracted: the estimates of placement priced the new nets on the
thin layers, and the chain had one stage more than the tree builder's path to
the far slices. It was dropped.

The taps now come off the clock before the tree is built, so that the tree
builder makes the registers' tree alone, and then get a tree of their own from
a root buffer beside the clock port (``clock_tree_synthesis -clk_nets``). Delay
buffers in front of the early taps bring each within half a step of the latest
one, at the estimates of placement after the tree and again in the ECO round
at SS on the extracted wires. The taps' target is fixed once: chasing each
pass's latest let the taps creep 25 ps later.

The top's registers must come in with the slices' registers, since the ports
count from the top's registers' mean and run straight to slice pins. Their
tree runs 553 ps at SS through long wires, and at FF it is relatively slower
than the slices' trees. Aligned at SS, the top's registers came 79 ps after the
slices' at FF, and the slices' outputs missed hold by 41 ps at the top's ports
while the slices' inputs kept 47 ps. With the registers 49 ps ahead at SS, the
outputs passed and about 300 egress pins missed hold by up to 18 ps at FF. The
two sides leave no common window, since the top's port nets carry neither a
buffer nor a hold buffer; the registers now run 40 ps ahead at SS.

.. list-table::
   :header-rows: 1

   * - top
     - commit 5a84fa7
     - taps' own tree, commit 971493a
   * - taps at SS, extracted (derated)
     - 290 to 373 ps
     - 353 to 367 ps
   * - flat timing: insertion, skew at SS, skew at FF
     - 670.2 ps, 179.8 ps, 120.1 ps
     - 654.6 ps, 104.7 ps, 75.8 ps
   * - flat timing: setup at SS, hold at FF
     - -62.4 ps, -34.5 ps
     - -39.6 ps, -13.0 ps
   * - setup at SS, FF alone (flow's extraction)
     - -76.8 ps (sign-off)
     - -9.7 ps
   * - hold at FF, FF alone (flow's extraction)
     - -26.6 ps (sign-off)
     - -13.3 ps

The rules check then found 94 pieces of M5 on the root gates' nets and the
taps' tree, which had been held to the trunk layers before they were built;
they are now held after the taps' tree and after each round of delays.

Egress windows at the top
-------------------------

On the routed top of commit aaefc40, each slice's egress pins were timed at
the top with one corner a session (flow's extraction) and compared pin by pin
with the slice's own timing of the same port (its final database, one corner a
session). The top reads hold 36 to 45 ps below the slice's own figure at SS and
8 to 26 ps below at FF, and setup 25 ps above at the median. The even slices
(``u_slice0``, 2, 4 and 6) lose most at FF, where their ``clk_gated`` pins come in
up to 17 ps after the odd slices' (254 to 271 ps; 358 to 367 ps at SS). The
top's input budgets count from the top's registers, whose tree leaves the clock
port apart from the taps' tree, so OCV counts on both whole clock paths. The
setup and hold of each pin add up to 97 ps or more at SS: the windows are wide
enough, and only their place in the cycle is off.

.. list-table::
   :header-rows: 1

   * - slice
     - hold at the top less the slice's own, SS (worst / median)
     - the same at FF
     - setup at the top less the slice's own, SS (median)
   * - u_slice0, u_slice2
     - -45 / -44 ps
     - -26 / -25 ps
     - +30 ps
   * - u_slice4, u_slice6
     - -38 / -37 ps
     - -19 / -18 ps
     - +23 ps
   * - odd slices
     - -39 / -37 ps
     - -10 / -8 ps
     - +24 ps

Two trials followed, neither kept:

- The slice keeping 60 ps of hold in hand at its egress inputs instead of 20
  ps (its constraints, full slice flow). The slice's own timing then missed
  setup at SS by up to 38 ps (``u_read.s7_data[558]``, with SS alone), on the
  read side as well as on the egress control inputs, against +9.0 ps in its
  sign-off run: the thousand added hold buffers moved the whole placement. The
  constraint was taken back and the slice rebuilt to its signed-off layout.
- Port buffers at the top, in rows in 10 um margins beside the slices. With the
  margins open to every cell after global placement, 222 registers and about
  6,000 repair buffers went there and the register tree grew to 28 levels
  (mean arrival 862 ps at SS against 617); with the margins as an exclusive
  region for the port buffers alone, the tree was back at 13 levels but global
  routing stopped with 5% of the die over capacity, up to 535% in the channel
  between ``u_slice0`` and ``u_slice1``. The cause of that congestion was not
  found in this session, and the trial was taken back.

Kept from these trials: the nets from a port straight to a slice pin are left
to themselves from placement on, not only from the clock tree on, so that
``egr_data[7754]`` and ``egr_data[7787]`` no longer get repair buffers in the
channel 107 um north (``egr_data[7787]`` had missed setup at SS by 6.3 ps).

Egress hold closed
------------------

Two changes closed the egress windows without moving either level's placement.
The slice keeps 40 ps of hold at FF at its egress inputs in its ECO rounds
(see the ECO record), which costs setup at SS that the slice's own budget of
340 ps still covers. That alone left the top with the reverse problem: the
rebuilt top's tree came in at FF with its registers 15 ps earlier against the
slices than the tree of commit d521788 had, and with the new slice views the
top missed hold by 7.6 ps at FF on 54 egress pins while hold out of the
slices (``pcs_data``) kept +15.2 ps. The top's tree is balanced at SS, so its
lead at FF follows from the mix of cells and wires in the two trees and moves
from build to build.

The top's ECO hold round now centers the two at FF on the extracted wires. It
tries a delay buffer (``BUFx2_ASAP7_75t_SL``) before the head of the register
tree and before the head of the taps' tree, keeps the one that raises the
worst hold, and repeats while that helps (up to three)::

    spine: a delay before the registers tree, worst hold at FF -7.6 ps to 0.5 ps

Single-corner timing of the flow's extraction, before and after (ps):

.. list-table::
   :header-rows: 1

   * - figure
     - commit d521788
     - slice ECO only
     - with the centering
   * - egress hold at FF (top)
     - -26.5
     - -7.6
     - +0.7
   * - ``pcs_*`` hold at FF (top)
     - +14.5
     - +15.2
     - +8.3
   * - egress setup at SS (top)
     - +49.8
     - +31.5
     - +16.9
   * - ``pcs_*`` setup at SS (top)
     - +4.9
     - +20.1
     - +26.1

Clock trunks at their pins
--------------------------

On the layout of commit ``0b4772c`` the rules check found 11 pieces of five
clock trunk nets below M6, each a jog of 0.49 to 0.67 um on M2, M4 or M5 where
a trunk drops to a pin a little past the 0.5 um of pin access that the check
allows. The flow's shapes were read on that database (``odb`` wire shapes and
the supply straps around each piece):

- Three jogs stood at tree buffers in the channels whose input pins lie under
  the channels' M6 supply straps (a VSS and a VDD strap, 0.29 um wide each,
  0.1 um apart), so the nearest free M6 track was 0.5 to 0.6 um off the pin.
- One net, ``clknet_9_1_0_clk``, joined two abutting buffers' pins on M2 over
  0.59 um: inside the pin access of the two pins together, not of either.
- The root gate's net into ``u_slice4/clk_gated`` (an M5 pin at the slice's
  top edge) reached its M6 track 0.54 um north of the pin, since the M6 track
  below it was taken by a taps' tree net and the M7 track above both ended at
  line-end spacing.

Scratch trials on that database: routing the five nets again together with
the 28 clock nets near them moved the jogs to other trunk nets; routing them
again with the signal nets whose lower wires stood within 0.3 um of a piece
left three after the first try and the same three after five more, all at
pins under the M6 straps or at the abutting pair. The flow now
has a stage after the last ECO round (``5_6_trunks``, ``flow/trunks.tcl``)
that does both, up to four tries: the trunk nets with pieces and the signal
nets within 0.3 um are routed anew, and from the second try a cell whose pin
an M6 strap covers moves to the nearest rows clear of it, with every other
cell held. On the top of commit ``941bfa4`` (8 threads, CPUs 7 to 14) it
moved four tree buffers (``spine_delay87574``, ``clkbuf_9_1_0_clk``,
``clkbuf_9_0_0_clk``, ``clkbuf_10_1_0_clk``) and routed 161 nets anew in
three tries, in 15 seconds; the router left no violation. On the slice it
found no piece, and the slice's final database, netlist, DEF, SPEF and views
came out byte for byte the same.

.. list-table::
   :header-rows: 1

   * - top
     - commit 0b4772c
     - commit 941bfa4
   * - rules check: trunk pieces
     - 11 on five nets
     - 0 (PASS)
   * - flow's final timing, SS setup / FF hold (ps)
     - +15.5 / +0.7
     - +15.4 / +5.5
   * - flat timing: setup at SS, hold at FF (ps)
     - +3.5 / +3.1
     - +6.3 / +7.0
   * - flat timing: insertion, skew at SS, skew at FF (ps)
     - 644.9, 106.6, 78.1
     - 644.0, 105.7, 73.8

Taps after the sleep and wake changes
-------------------------------------

Both levels were laid out again on the RTL of commit ``c85dffd`` (8 threads,
the slice on CPUs 0 to 6 and the top on CPUs 7 to 14). The slice met its own
timing (the flow's reports: SS setup +6.9 ps, FF hold +10.8 ps), but the top
missed in its own frame and in flat timing. Per slice, the worst port paths
in the top's frame (final database, one corner a session):

.. list-table::
   :header-rows: 1

   * - slice
     - egress in, setup SS
     - egress in, hold FF
     - PCS out, hold FF
     - clk_gated tap, SS / FF
   * - 0
     - +3.1
     - +4.3
     - +12.0
     - 755.6 / 664.7
   * - 1
     - +5.5
     - +13.3
     - +4.1
     - 755.6 / 650.4
   * - 2
     - +10.0
     - -2.2
     - +16.7
     - 763.7 / 672.1
   * - 3
     - -4.2
     - +12.3
     - -0.2
     - 744.4 / 646.7
   * - 4 to 7
     - -3.3 to -4.1
     - +11.3 to +21.9
     - -3.6 to +5.3
     - 744.6 to 746.2 / 640.7 to 655.9

The misses follow the taps: a slice whose ``clk_gated`` comes in early reads
its egress inputs short of setup at SS and its PCS outputs short of hold at
FF, and a late one its egress inputs short of hold. The ECO clock round
balanced the taps on the extracted wires, but the trunk stage after the ECO
rounds then moved the taps' tree buffer of slices 0 to 3
(``clkbuf_1_1_0_slice_clock``) out from under an M6 strap, and the route
around it made those four taps 11.1 ps later (estimates on the databases
before and after the stage), while slices 4 to 7 did not move. The tap
balance also leaves a tap up to half a step (7 ps) early, and taps balanced
at SS with delay cells come in relatively earlier at FF than taps made late
by wire, so the FF spread (31 ps) is wider than the SS one (19 ps).

Two trials on this slice, not kept:

- ``SLICE_CLOCK_MEAN_PS`` 270 (the slice's ECO round now reads 270.4 ps,
  against 279.2 ps before): the registers came 8 ps further ahead of the
  slices, the hold round's centering used all three of its steps, and the
  top ended at SS setup +2.0 ps and FF hold -12.3 ps in its own reports.
- The trunk mend also run at the start of the ECO clock round, ahead of the
  tap balance: it moved the same buffer there, but the taps still ended
  16.6 ps apart at SS after the balance, and the top at -4.6 ps and -3.5 ps.

The layout of commit ``c85dffd`` stays, with the misses in the pending list.
Closing them needs taps balanced to a few ps at both corners (finer steps
than one 14 ps delay cell, and a balance that can also take a late tap in),
or the port buffers, whose cells the ECO rounds can tune per path.

Taps trimmed by the threshold voltage of their delay cells
----------------------------------------------------------

Both levels were laid out again on the RTL of commit ``582064a`` (unsettled
ports keep the slice awake), with the setup round's SLVT rooms of commit
``ddcb447``. The ECO clock round again left the slices' clock pins 14.8 ps
apart at SS (359.3 to 374.1 ps) and 19.5 ps at FF (255.7 to 275.8 ps). This
time the trunk stage moved a buffer of the register tree
(``clkbuf_9_2__f_clk``), not of the taps' tree, so the spread is the balance's
own: whole 14 ps cells at SS, on the wires of the routing before the round.

Every tap has one to six delay cells of its own, all BUFx2 in SL. Swapping one
of them on the routed database (probe on the layout of commit ``c85dffd``)
moved its tap by:

.. list-table::
   :header-rows: 1

   * - cell
     - SL to L, SS / FF
     - SL to R, SS / FF
   * - spine delay, slice 3 ``clk_gated``
     - +4.5 / +1.6 ps
     - +12.3 / +4.1 ps
   * - spine delay, slice 3 ``clk``
     - +4.1 / +1.4 ps
     - +11.1 / +3.7 ps
   * - spine delay, slice 2 ``clk_gated`` (long wire)
     - +9.4 / +3.9 ps
     - +26.0 / +11.8 ps

The cells keep their footprint and pins, so a swap needs no routing. A stage
after the trunk mend (``flow/taps.tcl``, 5_7_taps) measures each cell's three
choices at both corners on the extracted wires and gives each tap the
combination that brings it nearest the latest tap at the worse corner, passing
it by at most 1 ps at either. On this layout it changed 23 cells:

.. list-table::
   :header-rows: 1

   * - figure
     - before the trim
     - after
   * - taps at SS
     - 359.3 to 374.1 ps
     - 367.0 to 374.9 ps
   * - taps at FF
     - 255.7 to 275.8 ps
     - 259.1 to 275.8 ps
   * - flow's final report, SS setup / FF hold
     - -0.1 / -6.0 ps
     - +7.7 / -3.6 ps

FF moves about a third as much as SS for the same cell, and slices 0 and 2,
the latest at FF, are late by wire, which no cell in front of them can take
back. So the FF spread stays at 16.7 ps. Sign-off then read setup +7.4 ps at SS
and hold -3.8 ps at FF on 14 egress inputs of slices 0 and 2, and flat timing
hold -4.1 ps at FF on the same pins, with the PCS outputs of slices 5 and 7 (the
earliest at FF) just passing. Moving the register tree does not help: with the
centering delay in L or R instead of SL, a probe of the final database at FF
(the flow's timer) read the worst egress and PCS hold at -2.1 and -4.8 ps, or
+0.6 and -8.1 ps, against -3.6 and -2.9 ps as laid out. Mending both
needs more hold kept at the slice's egress inputs, or a narrower FF spread of
the taps (shorter wires to the root gates of slices 0 and 2).

The slice's sign-off run on that layout then failed its port skew (see the ECO
record), and the slice's next layout, with nine clock gates in SLVT, changed the
top's tree: its taps came out 18 ps later (latest 392.3 ps at SS, 284.2 ps at
FF), slices 2, 4 and 6 the latest at both corners. There the trim changed 16
cells and made things worse:

.. list-table::
   :header-rows: 1

   * - flow's final report
     - without the trim
     - with it
   * - setup at SS
     - +1.2 ps
     - +0.3 ps
   * - hold at SS
     - -0.5 ps (pcs_ready into slice 6)
     - -2.9 ps (pcs_ready into slice 5)
   * - hold at FF
     - -5.6 ps (egress into slice 4)
     - -5.6 ps

A tap made later captures its slice's inputs later, so the pcs_ready inputs of
the slices it moved lost hold at SS, while the egress inputs of the slices that
were already latest at FF kept their miss. The latest tap is no slack target,
so the stage stays in the flow but off (``TAP_TRIM = 1`` turns it on). A trim
would need the slack of the paths at each tap's pins as its measure.

Layout of commit 1ac051d
------------------------

The slice laid out again on the RTL of commit ``0120ad9``, its egress inputs
keeping 46 ps of hold at FF instead of 40 (see the ECO record). The top's
clock round balanced the taps at SS to 360.4 to 375.1 ps with 13 spine delays,
slice 2's ``clk_gated`` (375.1 ps), slice 6's ``clk`` (373.5 ps) and slice 0's
``clk`` (373.1 ps) the latest, and the hold round's centering added one delay
before a tree. The flow's final report, one corner a session, read setup
+3.7 ps at SS and hold -7.2 ps at SS and -7.8 ps at FF. A probe of the final
database (the flow's timer, not kept) listed the worst hold paths at FF:

.. list-table::
   :header-rows: 1

   * - path
     - hold at FF
   * - ``egr_data[2269]`` into slice 2 (egress, ``clk_gated``)
     - -7.8 ps
   * - ``pcs_ready[6]`` into slice 6 (``clk``)
     - -7.0 ps
   * - ``pcs_ready[0]`` into slice 0 (``clk``)
     - -6.9 ps
   * - ``pcs_data[7214]`` out of slice 7, the worst PCS output
     - -0.7 ps

So the register tree has no room left to move: the PCS outputs of slice 7
would lose what the inputs of slices 0, 2 and 6 gain. The slice keeps no hold
margin of its own at ``pcs_ready`` (28.8 ps at FF and 61.1 ps at SS in the
slice's own final timing, against 46 ps kept at the egress inputs), and the
six more picoseconds at the egress inputs did not show at the top, since the
taps moved with the new slice. Sign-off read hold -2.2 ps at FF (egress into
slice 2) and -2.1 ps at SS (``pcs_ready`` into slice 6); see the sign-off
record. Not tried on this layout: a hold margin at the slice's ``pcs_ready``
input, and a trim of the taps by the slack at their pins.
