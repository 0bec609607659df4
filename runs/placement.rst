Placement of both levels
========================

First placement of the slice
----------------------------

Outline 324.4 by 159.8 um, 57% at the floorplan and 60% placed, 111,115 cells
with 20,536 scan flops. Placed timing at SS with OCV and uncertainty, ideal
clocks: WNS -1,017 ps, TNS -911 ns, hold +16 ps. The failing paths by depth:

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - cells
   * - ``u_read.s4_select`` to the decision's registers (alignment loop)
     - -1,017 ps
     - 73
   * - ``u_read.s10_plan`` to ``pcs_data`` and ``pcs_ctrl`` (FCS insertion)
     - -596 ps
     - 47
   * - CRC unit to ``out_fcs``
     - -193 ps
     - 14
   * - classification and read events to the counters
     - -186 ps
     - 38
   * - ``ctl_port`` to the control store, ``pcs_ready`` to the calendar
     - -169 and -128 ps
     - 9 after the pin

The loop summed the window's 16 lanes with a prefix network and applied the
deficit rule to every end inside the loop. The fix moved the deficit count to
classification (the interface now takes d from the egress frame sequence, so
each frame's gap is known when its word is written), formed window constants
for each possible first end a stage ahead, and kept three copies of the
decision, one for each advance of the port's previous slot. The loop is now 17
cells from register to register. The counters, control inputs and calendar
were rebuilt to start from registers.

.. list-table::
   :header-rows: 1

   * - slice, placed
     - before
     - after
   * - WNS
     - -1,017 ps
     - -29.6 ps
   * - TNS
     - -911 ns
     - -0.58 ns
   * - worst hold
     - +16 ps
     - +9.9 ps
   * - cells placed (scan flops)
     - 111,115 (20,536)
     - 105,311 (21,993)
   * - SLVT share
     - 22.0%
     - 9.0%

The "after" figures are from commit eae9870 in a clean clone. What is left is
in the CRC unit and on the ring inputs, whose 370 ps budget
leaves a few levels after the pin. The placement's congestion estimate warns
that 20% of the die asks for over 100% of the tracks that detailed routing
fills with ease, around the read pipeline between the macro rows; that is the
next concern and was not acted on yet.

Top
---

The top places the eight slices from the slice's placed abstract and timing
models, stacked north to south with 8.5 to 8.7 um channels, on a die of 334.4
by 1,397.5 um (1:4.18). The first placement gave WNS -1,538 ps: the links to
the far slices span up to 1.3 mm from the logic strip, and the placer pulled
the pause generator's registers towards the slices, so its own logic failed.
Two register stages each way on every slice's control, timestamp and reset
links, and a generator that sees each slice's ready through two registers,
brought it to WNS -1,022 ps (-1,121 ps at commit eae9870, with the slice's
last fixes). The stages are not yet placed along the column,
which the next flow change must do.

Not run: clock tree, routing, sign-off timing with parasitics.

Rule checks on the placed databases at commit eae9870: padding 0 violations
(52,946 padded cells in the slice, 20,056 at the top), reserved M7 tracks 0
violations (1,312 of 5,245 reserved, no M7 wiring yet). The clock-trunk rule
fails as "not routed", since no tree is built yet.

Slice at 57% again
------------------

The requirements start a slice at 57% utilization, and the flow starts it at
50%. We ran the slice again at 57% (``CORE_UTILIZATION = 57``, RTL of commit
``7b3b85a``, work tree, 8 threads) to global routing, and compared it with the
slice at 50% on the RTL of the present layout, at the same stage:

.. list-table::
   :header-rows: 1

   * - setting
     - die (um)
     - utilization, floorplan / global route
     - die over what detailed routing fills
     - tracks over 115%
     - worst slack at global route, SS / FF
   * - 57%
     - 326.2 x 162.0
     - 56.9% / 62.6%
     - 19%, up to 144%
     - 23,368
     - +11.4 / +20.0 ps
   * - 50%
     - 348.6 x 172.8
     - 49.9% / 54.7%
     - 6%, up to 130%
     - 4,000
     - +20.8 / +19.8 ps

Timing is met at global route in both, but at 57% the router's estimate puts
a fifth of the die over what detailed routing fills, about four times the
share at 50%, so detailed routing was not started. The slice stays at 50%, and
the floorplan check lists the miss against the specification's 57%.
