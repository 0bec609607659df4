MAC transmit block: integration notes
=====================================

The chip places eight copies of ``mactx_top``, each a hard block that serves
eight 800G ports. Inside, the eight slices are hardened partitions of their own,
so the chip team receives views of both levels. The block's ports, formats,
registers and resets are specified in *Interface of the MAC transmit block*,
and its floorplan, clocking and budgets in *MAC transmit block: plan*.

Hand-off views
--------------

The views below are delivered for each level. The chip's own work needs only
the top's views. So far the Makefile writes only the slice's placed abstract
and timing models (``make views-slice``); the routed views and their hand-off
target come with routing. The slice's are
for flat timing across the hierarchy and for debug.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - view
     - contents
   * - routed database
     - the final placed and routed layout, as DEF with the database it came
       from
   * - abstract (LEF)
     - outline, pins, power pins and routing obstructions
   * - timing model (Liberty)
     - one file a corner (SS, TT, FF), each written in a session of its own
       from the constraints without a driving cell on the clock port
   * - GDS
     - the merged layout, macros included
   * - netlist
     - the routed Verilog netlist, with scan chains stitched
   * - SPEF
     - extracted parasitics, one file a corner
   * - SDC
     - the constraints of each mode (``func`` and ``shift``)
   * - rule-check report
     - the check of the three manufacturability rules on the final database,
       which must show zero violations of each

The macro views (``fakeram7_64x256`` and ``fakeregfile_64x64``) come from the
installed kit and are not copied into the hand-off. They have typical timing
only, so the block's timing models carry the derates described in *MAC
transmit block: plan*, section "Slot path", and every macro figure in them is
an estimate.

Pins and sides
--------------

Egress pins are on the west edge, PCS pins on the east edge, and configuration,
time-of-day, reset and scan pins on the north edge. The clock pin is on the west
edge near mid-height. Each slice's egress and PCS pins sit level with that
slice, ``u_slice0`` at the north. The chip's egress and PCS wiring for slice i
should therefore arrive at the height of slice i. Pin layers and the pin density are in
*MAC transmit block: plan*, section "Pins", and the exact pin positions are in
the top's LEF.

Timing at the pins is budgeted as delay outside the block, counted from the mean
clock arrival at the block's port registers. The chip must meet the budgets of
*MAC transmit block: plan*, section "Port budgets".

Clock and root gates
--------------------

``clk`` enters on the west edge, in the channel between ``u_slice3`` and
``u_slice4``. Inside the block a trunk takes it to every slice, and the insertion
delay from the ``clk`` pin to any register stays within the block's share of the
chip's insertion budget (*MAC transmit block: plan*, section "Clock
structure"). The timing model gives the measured figure.

The eight root clock gates are inside the top, one beside each slice's clock
pins. A gate is enabled by its slice's ``clk_req``, by the core reset or by
``scan_en``. The chip supplies no enable of its own, but ``scan_en`` must be low
in functional operation, or every slice runs ungated, idle power is lost, and
frames can be corrupted or lost until the next core reset.
``tod_clk`` enters on the north edge and is asynchronous to ``clk``. In scan
shift every clock runs at 10 ns.

Power and bumps
---------------

The block's power pins are the M9 straps of its power mesh, for the rails
``VDD`` and ``VSS``. The block expects bumps over its whole area, with
each rail's bumps on a grid of 40 um or less and the two rails' grids offset by
half a pitch. The whole static drop limit of 2.5% is spent inside the block,
from the bumps down to the cells, so the drop in the package and bumps counts
outside it. The split between the levels is in *MAC transmit block: plan*,
section "Power grid and IR drop".

Routing over the block
----------------------

The block routes signals on M1 to M7 and power on M8 and M9. One M7 track in
four across the block's outline is kept free of any shape for the chip's own
routes. M7 runs north to south with a 64 nm pitch, and the free tracks are
256 nm apart, about 1,070 of them across the width of the block. The top's
abstract leaves these tracks out of its M7 obstruction, so the chip's router
sees them. Chip routes must not cross the block on any other layer.

Resets
------

``rst_n`` and ``tod_rst_n`` are asynchronous at the top's pins and are
synchronized inside. Each must be held for its minimum length with its clock
running, and the two are independent. Apply both at power-up, in either order.
The lengths, what each reset clears, and what the ports show until the reset has
reached the logic behind them are given in *Interface of the MAC transmit
block*, section "Resets".

While ``rst_n`` is asserted the root gates are forced on, and the block draws
ungated clock power during reset. After reset every slice runs one 800G port
(port 0) and stays awake until it is empty. Software must program each slice's
calendar before breakout traffic starts (*Interface of the MAC transmit block*,
section "Calendar and slots").

Egress and PCS
--------------

The PCS must keep its slot requests to the smooth cadence of *Interface of the
MAC transmit block*, section "PCS words". Outside that bound every request is
still answered after ``PCS_LATENCY`` cycles with the calendar's port, but the
words sent are not defined. Frames can carry lanes that are not their own,
under a good or a bad FCS, and gaps can be shorter than the deficit rule
allows. A core reset restores normal operation.

The egress pipeline must pack each port's stream and present its words as
section "Egress words" of the interface says. Line rate is promised for packed
input only.

``egr_space`` comes from registers and depends on no input in the same cycle.
A high bit for port p in cycle c means that p holds at most six of its eight
buffer words, counting only words accepted before cycle c. The word accepted
in cycle c and one more accepted in cycle c+1 are therefore both kept,
whatever the bit shows in c+1, as long as p stays in the calendar. In other
words, a word accepted in cycle c is never dropped for a full port when the
bit was high in cycle c or c-1. A pipeline that registers ``egr_space`` once
before its port select thus loses no word, but it sees each release a cycle
later and is not promised line rate at 1x800G.

Status
------

The block is not yet signed off. The README gives the sign-off state of each
level, the measured figures against the targets, and the items that are still
open.
