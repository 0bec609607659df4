Idle power ratio of the slice
=============================

A slice's cell power with no frames queued may be at most 15% of its full-load
power. ``make check-idle-power`` measures it on the synthesized slice
(``build/mactx_slice/1_synth.v``, 93,850 cells) at the typical corner. The
bench's workload run gives both windows. The full-load window is its steady
1x800G stretch at line rate (2,000 cycles, frames of 60 to 1,518 bytes), and
the idle window is the 1,500 cycles after the slice has gone to sleep. The
netlist is simulated at gate level over each window, and the router computes
power from that activity, with every pin annotated.

The bench gates ``clk_gated`` with the same latch gate as the top's root gate,
enabled by ``clk_req`` (and by reset and ``scan_en``, both inactive here). The
check holds the simulation to it: in the full-load window ``clk_gated`` toggles
exactly as often as ``clk`` (4,000 times), and in the idle window ``clk_gated``
and ``clk_req`` never toggle.

Result
------

::

    power_window: load_start_ns to load_end_ns, 254190 to 1734190 ps, clk_gated as clk
    power_window: idle_start_ns to idle_end_ns, 4283490 to 5393490 ps, clk_gated still, clk_req still
    idle_power: full 8.6429e-02 W, idle 2.6978e-03 W, ratio 3.12 %

.. list-table::
   :header-rows: 1

   * - window
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
     - memories
   * - full load
     - 75.57
     - 9.59
     - 1.27
     - 86.43
     - 43.7%
   * - idle
     - 1.15
     - 0.25
     - 1.30
     - 2.70
     - 43.6%

The ratio is 3.12%, against the limit of 15%. The check took 2.5 minutes on
four CPUs. In the idle window, almost half the power is the memories' leakage
(1.16 mW), and most of the rest is the always-on part on ``clk``, whose
``pcs_ready`` delay line and calendar keep running.

The first attempt read the project's constraints as they stand and gave an idle
power of 58.8 mW, 68% of full load. With ``clk_gated`` defined as a clock, the
router gave every register behind it the clock's rate, whatever the activity
file said. The check now deletes the clocks before it reads the activity, and
gives the clock ports the ideal clock's zero slew. Full-load power was the same
either way (86.46 and 86.43 mW), because the gated clock runs in every cycle of
that window.

What the figures contain
------------------------

They contain the standard cells and the nine memories of the slice, with
internal, switching and leakage power. They leave out the wires, the clock tree
that the synthesized netlist does not have yet, the top's root gate, and the
5 fF budgeted at each output, which lies outside the slice. The memories' power
comes from their typical-only views, so every figure here is an estimate. The
memories would have to leak about 1.5 mW each, against 0.13 mW in their views,
for the ratio to reach 15%.

Each of these checks moved the ratio by less than a tenth of a point:

.. list-table::
   :header-rows: 1

   * - variant
     - full load (mW)
     - idle (mW)
     - ratio
   * - the check as it runs
     - 86.43
     - 2.70
     - 3.12%
   * - registers start at 0 in simulation, not unknown
     - 86.56
     - 2.70
     - 3.12%
   * - the mixed breakout window (4 busy ports) as full load
     - 87.58
     - 2.70
     - 3.08%
   * - 5 fF kept at each output
     - 87.46
     - 2.70
     - 3.09%
   * - 40 ps slew at the clock ports
     - 85.50
     - 2.66
     - 3.11%
   * - placed netlist with placement wire estimates, ideal clocks
     - 114.06
     - 3.41
     - 2.99%

In the default run about 5,300 registers stay unknown through the full-load
window (the lane summaries of ports that carry no traffic, and the control
store and its copy in the read pipeline, which no control frame reaches). The
simulator counts them as not toggling. Starting them at 0 changed nothing,
so those registers are idle in the workload either way.

Wires raise full-load power more than idle power, and so would a clock tree,
because only about 600 of the slice's clock pins are on ``clk``. Both therefore lower
the ratio, and the check's figure errs high. Not checked: a clock tree or routed
parasitics (the placed database is before the clock tree), other corners, and
the top's own share.

The same check on the slice's next synthesis, from the same RTL with the
slice's minimum port delays moved to -20 ps, gave 86.1 mW at full load and
2.63 mW idle, 3.06% (2.3 minutes on four CPUs). It now runs in CI on each
landing.

On the synthesized slice of the RTL of commit ``582064a`` (unsettled ports keep
the slice awake), the check gave 86.2 mW at full load and 2.65 mW idle, 3.07%
(4.3 minutes on three CPUs beside other runs). The estimate's caveats above
hold.

On the synthesized slice of the RTL of commit ``0120ad9`` (the first gated edge
after a sleep drops the stopped slots whatever opened the gate), in the test
command's run on a clean clone of commit ``1aacca0``, the check gave 86.2 mW at
full load and 2.65 mW idle, 3.07%. The estimate's caveats above hold.
