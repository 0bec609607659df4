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
