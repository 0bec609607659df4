Runs
====

Each row is a run of the flow at full size. Timing is at SS with 5% OCV and
25 ps uncertainty; placed rows have ideal clocks, later rows propagated clocks
at SS and FF together. Macro figures rest on the typical-only SRAM views with
the 1.4 late derate and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first real slice
     - mactx_slice
     - detailed placement
     - -1,017
     - -911
     - +16
     - not routed
     - not routed
     - 26,570 (synthesis)
     - first_synthesis.rst, placement.rst
   * - first top, on that slice's views
     - mactx_top
     - detailed placement
     - -1,538
     - not kept
     - not kept
     - not routed
     - not routed
     - not kept
     - placement.rst
   * - loop closed, write side and links rebuilt (commit eae9870, clean clone)
     - mactx_slice
     - detailed placement
     - -29.6
     - -0.58
     - +9.9
     - not routed
     - not routed
     - 29,737
     - placement.rst
   * - the same
     - mactx_top
     - detailed placement
     - -1,120.6
     - -335.0
     - +13.9
     - not routed
     - not routed
     - 423,606 with the slice macros
     - placement.rst
   * - memories in paired 10 um channels
     - mactx_slice
     - global route, stopped
     - not kept
     - not kept
     - not kept
     - 27% of the die over capacity, up to 160%
     - not routed
     - not kept
     - routing.rst
   * - 14 um channels of their own, 4 threads
     - mactx_slice
     - global route
     - -9.2
     - -0.08
     - +8.5
     - 17%, up to 149%
     - not routed
     - 31,451
     - routing.rst
   * - 14 um channels, 8 threads
     - mactx_slice
     - detailed route, not closed
     - -119.4 (global route)
     - -4.24 (global route)
     - -1.4 (global route)
     - 21%, up to 153%
     - 70,896
     - 31,482
     - routing.rst
   * - 18 um channels, routability-driven placement (commit e9dc019 flow)
     - mactx_slice
     - final database, route not closed
     - -23.2 (sign-off, extracted); -54.0 at global route
     - -0.09 (sign-off)
     - all hold checks pass (sign-off); -74.1 in the flow's own report
     - 18%, up to 147%
     - 19,302
     - 31,933
     - routing.rst
   * - on that slice's routed views
     - mactx_top
     - detailed placement
     - -3.0
     - -0.003
     - +25.2
     - not routed
     - not routed
     - 430,474 with the slice macros
     - top_clock.rst
   * - 50% utilization, clock and trunk changes (commit ac0a63c)
     - mactx_slice
     - final database, routed
     - +19.9 (sign-off)
     - 0 (sign-off)
     - -2.7 at 3 endpoints at FF (sign-off); -74.2 in the flow's own report
     - none
     - 0 (router and sign-off)
     - 31,161
     - routing.rst
   * - power grid, rows beside the memories, hold margin 20 ps (commit 5a84fa7)
     - mactx_slice
     - final database, routed
     - +9.0 (sign-off); +86.6 in the flow's own report
     - 0 (sign-off)
     - -2.1 at 1 endpoint at FF (sign-off); -66.0 in the flow's own report
     - none
     - 0 (router and sign-off)
     - 31,784
     - routing.rst
   * - first route of the top (flow of commit a84c16c, slice of ac0a63c)
     - mactx_top
     - final database, routed
     - -33.7 (flat timing); +22.7 in the flow's own report
     - -0.18 (flat timing)
     - -17.2 at FF (flat timing); -28.2 in the flow's own report
     - none
     - 0 (router)
     - 489,169 with the slice macros
     - top_clock.rst
   * - second route of the top (commit 5a84fa7)
     - mactx_top
     - final database, routed
     - -76.8 at 98 endpoints (sign-off); -62.4 (flat timing)
     - -0.90 (sign-off)
     - -26.6 at 1,220 endpoints at FF (sign-off); -34.5 (flat timing)
     - none
     - 0 (router)
     - 489,361 with the slice macros
     - top_clock.rst
   * - ECO rounds on the routed slice (commit e9d5ea7)
     - mactx_slice
     - final database, routed, SIGNOFF PASS
     - +9.0 (sign-off); +86.6 in the flow's own report
     - 0 (sign-off)
     - +5.3 at FF (sign-off); -66.0 in the flow's own report
     - none
     - 0 (router and sign-off)
     - 31,784
     - eco.rst, signoff.rst
   * - the slices' clock taps on a tree of their own (commit 960a70b)
     - mactx_top
     - final database, routed
     - -6.3 (SS alone, flow's extraction); -35.5 (flat timing); -61.8 in the flow's own report
     - -0.006 (SS alone)
     - -17.7 at 490 egress pins at FF (FF alone); -12.8 (flat timing); -95.3 in the flow's own report
     - none
     - 0 (router)
     - 489,241 with the slice macros
     - top_clock.rst
   * - straight port nets left alone from placement on (commit d521788)
     - mactx_top
     - final database, routed
     - +4.9 (SS alone, flow's extraction); +13.2 (flat timing); -58.4 in the flow's own report
     - 0 (SS alone)
     - -26.5 at 1,371 egress pins at FF and -24.5 at 510 at SS (one corner alone); -15.3 at FF (flat timing); -91.9 in the flow's own report
     - none
     - 0 (router)
     - not kept
     - top_clock.rst, signoff.rst
   * - egress hold delays in the slice's ECO rounds (commit a0e7651)
     - mactx_slice
     - final database, routed, SIGNOFF PASS
     - +7.5 (sign-off); +49.1 in the flow's own report
     - 0 (sign-off)
     - +5.3 at FF (sign-off); -66.0 in the flow's own report
     - none
     - 0 (router and sign-off)
     - 31,991
     - eco.rst, signoff.rst
   * - register tree centered at FF in the top's ECO round (commit a0e7651)
     - mactx_top
     - final database, routed
     - +13.6 (sign-off); +6.2 (flat timing); -26.0 in the flow's own report
     - 0 (sign-off)
     - +2.5 at FF (sign-off); +1.8 at FF (flat timing); -48.8 in the flow's own report
     - none
     - 0 (router)
     - 489,299 with the slice macros
     - top_clock.rst, signoff.rst
   * - port buffers level with their pins in 10 um margins (trial on commit 46a5127, not kept)
     - mactx_top
     - detailed placement
     - -118.5
     - -15.2
     - +21.2
     - estimate: 115% at the tightest area, 1% of the die over 100%
     - not routed
     - not kept
     - port_buffers.rst
   * - repeaters on long nets in the top's ECO setup round (trial on the layout of commit a0e7651)
     - mactx_top
     - final database, routed
     - +13.6 (sign-off)
     - 0 (sign-off)
     - +2.5 at FF (sign-off)
     - none
     - 0 (router)
     - 489,326 with the slice macros
     - port_buffers.rst
   * - port buffers in margin rows put back in the ECO clock round (trial of TOP_PORT_BUFFERS = 1 on commit 0bc1e9f, not kept)
     - mactx_top
     - final database, routed
     - +1.0 (sign-off); -19.3 (flat timing)
     - 0 (sign-off)
     - +1.9 at FF (sign-off); +7.6 at FF (flat timing)
     - none
     - 0 (router)
     - 492,225 with the slice macros
     - port_buffers.rst
   * - repeaters and wider M7 spacing on long hops in the top's ECO setup round (commit 0b4772c)
     - mactx_top
     - final database, routed
     - +13.7 (sign-off); +3.5 (flat timing); +15.5 in the flow's SS report
     - 0 (sign-off)
     - +2.5 at FF (sign-off); +3.1 at FF (flat timing); +0.7 in the flow's FF report
     - none
     - 0 (router)
     - 489,358 with the slice macros
     - port_buffers.rst, signoff.rst
   * - clock trunks mended at their pins after the ECO rounds (commit 941bfa4)
     - mactx_top
     - final database, routed
     - +13.5 (sign-off); +6.3 (flat timing); +15.4 in the flow's SS report
     - 0 (sign-off)
     - +7.3 at FF (sign-off); +7.0 at FF (flat timing); +5.5 in the flow's FF report
     - none
     - 0 (router)
     - 489,358 with the slice macros
     - top_clock.rst, signoff.rst
   * - port buffers, the slice keeping 20 ps of egress hold, lead 15 ps (second trial of TOP_PORT_BUFFERS = 1, not kept)
     - mactx_top
     - final database, routed
     - -5.4 in the flow's SS report; -5.9 (flat timing)
     - not run
     - +2.7 in the flow's FF report; -1.8 at FF (flat timing)
     - none
     - 0 (router)
     - not kept
     - port_buffers.rst
   * - the same with SLVT on the slice's egress paths and faster input port buffers (third trial, commit b94ab4a, not kept)
     - mactx_top
     - final database, routed
     - +1.3 in the flow's SS report; -4.7 (flat timing)
     - not run
     - +3.4 in the flow's FF report; +1.6 at FF (flat timing)
     - none
     - 0 (router)
     - 492,071 with the slice macros
     - port_buffers.rst
   * - the third trial's settings with the slice's egr_valid and egr_port budget at 360 ps (fourth trial, work tree, not kept)
     - mactx_top
     - final database, routed
     - -11.9 in the flow's SS report; -33.3 (flat timing)
     - not run
     - +0.9 in the flow's FF report; +4.7 at FF (flat timing)
     - none
     - 0 (router)
     - 492,226 with the slice macros
     - port_buffers.rst
   * - slice at the specification's 57% (trial on the RTL of commit 7b3b85a, not kept)
     - mactx_slice
     - global route
     - +11.4
     - 0
     - +20.0
     - 19% of the die over what detailed routing fills (23,368 tracks over 115%)
     - not routed
     - 31,724 (global route)
     - placement.rst
   * - sleep, wake and removal mended (layout of commit c85dffd)
     - mactx_slice
     - final database, routed, SIGNOFF PASS
     - +8.5 (sign-off); +6.9 in the flow's SS report
     - 0 (sign-off)
     - +8.3 at FF (sign-off); +10.8 in the flow's FF report
     - none
     - 0 (router and sign-off)
     - 19,002 (sign-off)
     - signoff.rst
   * - sleep, wake and removal mended (layout of commit c85dffd)
     - mactx_top
     - final database, routed
     - -8.0 (sign-off, open); -4.2 (flat timing); -4.2 in the flow's SS report
     - -0.036 (sign-off, 6 endpoints)
     - +0.8 at FF (sign-off); -9.2 at FF (flat timing); -3.6 in the flow's FF report
     - none
     - 0 (router)
     - 490,295 with the slice macros
     - top_clock.rst, signoff.rst
   * - the slice's mean clock arrival at 270 ps in the top's settings (trial on the layout of commit c85dffd, not kept)
     - mactx_top
     - final database, routed
     - +2.0 in the flow's SS report
     - not run
     - -12.3 in the flow's FF report
     - none
     - 0 (router)
     - not kept
     - top_clock.rst
   * - clock trunks also mended ahead of the taps' balance in the ECO clock round (trial on the layout of commit c85dffd, not kept)
     - mactx_top
     - final database, routed
     - -4.6 in the flow's SS report
     - not run
     - -3.5 in the flow's FF report
     - none
     - 0 (router)
     - not kept
     - top_clock.rst
   * - RTL with unsettled ports, before the slice's egress SLVT room (not kept)
     - mactx_slice
     - final database, routed
     - -9.4 in the flow's SS report (four write buffer entries)
     - not run
     - +12.2 in the flow's FF report
     - none
     - 0 (router)
     - not kept
     - eco.rst
   * - the top on that RTL's slice with the SLVT rooms, before the setup round's SLVT for internal paths (not kept)
     - mactx_top
     - final database, routed
     - -52.1 in the flow's SS report (timestamp unit)
     - not run
     - -6.0 in the flow's FF report
     - none
     - 0 (router)
     - not kept
     - eco.rst
   * - SLVT rooms and the taps' trim (layout of commit 7231ca0, not kept)
     - mactx_slice
     - final database, routed, SIGNOFF FAIL (port skew 46.4 ps against 37.0 ps)
     - +15.7 (sign-off); +15.4 in the flow's SS report
     - 0 (sign-off)
     - +10.7 at FF (sign-off); +12.1 in the flow's FF report
     - none
     - 0 (router and sign-off)
     - 19,163 (sign-off)
     - eco.rst
   * - SLVT rooms and the taps' trim (layout of commit 7231ca0, not kept)
     - mactx_top
     - final database, routed
     - +7.4 (sign-off); +3.9 (flat timing); +7.7 in the flow's SS report
     - 0 (sign-off)
     - -3.8 at FF (sign-off, open); -4.1 at FF (flat timing); -3.6 in the flow's FF report
     - none
     - 0 (router)
     - 489,797 with the slice macros
     - top_clock.rst
   * - the taps' trim on the slice with SLVT clock gates (trial, not kept)
     - mactx_top
     - final database, routed
     - +0.3 in the flow's SS report
     - not run
     - -2.9 at SS and -5.6 at FF in the flow's reports
     - none
     - 0 (router)
     - not kept
     - top_clock.rst
   * - late port registers' clock gates in SLVT, trim off (layout of commit 89d3a07)
     - mactx_slice
     - final database, routed, SIGNOFF PASS
     - +13.6 (sign-off); +13.0 in the flow's SS report
     - 0 (sign-off)
     - +11.0 at FF (sign-off); +12.1 in the flow's FF report
     - none
     - 0 (router and sign-off)
     - 19,160 (sign-off)
     - eco.rst, signoff.rst
   * - late port registers' clock gates in SLVT, trim off (layout of commit 89d3a07)
     - mactx_top
     - final database, routed
     - +19.3 (sign-off); +1.1 (flat timing); +1.2 in the flow's SS report
     - 0 (sign-off)
     - -4.0 at FF (sign-off, open); -2.0 at FF (flat timing); -5.6 at FF and -0.5 at SS in the flow's reports
     - none
     - 0 (router)
     - 490,016 with the slice macros
     - top_clock.rst, signoff.rst
   * - RTL of commit 0120ad9, egress hold margin 46 ps (layout of commit 1ac051d)
     - mactx_slice
     - final database, routed, SIGNOFF PASS
     - +12.2 (sign-off); +12.75 in the flow's SS report
     - 0 (sign-off)
     - +4.3 (sign-off); +7.63 at FF and +8.46 at SS in the flow's reports
     - none
     - 0 (router and sign-off)
     - 19,256 (sign-off)
     - eco.rst, signoff.rst
   * - RTL of commit 0120ad9, egress hold margin 46 ps (layout of commit 1ac051d)
     - mactx_top
     - final database, routed
     - +17.0 (sign-off); -2.5 (flat timing); +3.7 in the flow's SS report
     - 0 (sign-off)
     - -2.2 at FF and -2.1 at SS (sign-off, open); -5.2 at FF (flat timing); -7.8 at FF and -7.2 at SS in the flow's reports
     - none
     - 0 (router)
     - 489,224 with the slice macros
     - top_clock.rst, signoff.rst
