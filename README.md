# Zambezi-MACTX: 800GbE MAC transmit block

The block takes frames from the switch's egress pipeline and sends them to the
PCS as 800GMII-style words (1,024 data and 128 control bits a cycle). It holds
eight identical slices, one per 800G port or up to 16 breakout ports each, and
a top level with the in-band configuration decoder and register ring, a shared
pause/PFC frame generator, the TX timestamp unit and the slices' root clock
gates. It is built on ASAP7 for 1.35 GHz at SS (0.63 V, 100 C).

**Status: the slice is signed off; the top is not.** Both levels are
synthesized, placed, clock-tree built, routed with no router violation and
written to GDS at full size, on the RTL of commit `0120ad9` (the first gated
edge after a sleep drops the read pipeline's stopped slots whatever opened the
root gate, a core reset too), with the flow of commit `1ac051d`. The slice's
whole sign-off run on this layout ends in **SIGNOFF PASS**. The top is routed
on the slice's views and passes equivalence, routing, LVS, setup at every
corner (+17.0 ps at SS) and the other groups named in the sign-off record, but
misses hold by 2.2 ps at FF on egress inputs of slice 2 and by 2.1 ps at SS on
`pcs_ready` of slice 6, ports that run straight to the slices' pins, and flat
timing across the hierarchy misses setup by 2.5 ps, hold by 5.2 ps and the
clock insertion and skew targets (675.6 ps and 124.7 ps). One repair buffer's
input misses the slew limit (329.7 ps), and the top still misses the port
buffers that sign-off asks for on 18,400 ports and the mutant score of its
bench. Its drop check reads 9.37% against 2.1%. The slice starts at 50%
utilization, not the specification's 57%. The three manufacturability rules
are clean at both levels. A whole sign-off run of the top does not fit this
machine's memory, so the top is signed off in groups of checks, one group at a
time, and DRC, which reads 1,088 windows at the top and would take over 10
hours, has not run to the end on any top layout. The figures below come from
local runs on the layout that commit `1ac051d` builds on 8 threads (later
commits change no input of the flow), except where a row names another run
(records in [runs/](runs/)). Figures that rest on the typical-only SRAM views
are estimates.

**RTL freeze** was declared at commit `de03a47`. Four RTL changes came after
it, each for a failing check. At commit `82adf25` the slice assertions wait
until `rst_n` has been low for 16 cycles, since the top's gate-level runs in
sign-off stopped at time 0 on them (the synthesized netlist was unchanged). At
commit `c85dffd` five faults of sleep, wake, removal and the pause generator
were mended, each for a bench run that failed before and passes after it
(slice `discard_sleep`, `close_wake`, `remove_asleep`, top `pfc_quanta`): a
slot that changes its port's context keeps the slice awake until its
write-back, the calendar counts a closing slot only when the read pipeline
takes it, a pending calendar apply wakes the slice, the read pipeline's
three-slot assertion skips the wake edge, and a PFC frame takes its quanta
and source address at its first beat. At commit `582064a` a slot of a port
whose context any slot would change keeps the slice awake from its request to
its write-back, for the slice's `sleep` run, which failed before (an idle slot
requested in the last cycles before the slice slept was lost, and the port's
next frame started in lane 1) and passes after it. At commit `0120ad9` the
first gated edge after a sleep drops the slots that the read pipeline's stopped
stages hold whatever opened the root gate, a core reset too, for the slice's
`resets` run, whose core resets while the slice sleeps stopped at the read
pipeline's three-slot assertion before and pass after it. A later RTL change
needs a reason from a report, a review or a failing test.

![Routed slice: the eight buffer memories in two rows, each facing west to its own channel, the context memory east of them](runs/mactx_slice_routed.png)

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock, SS | 740.7 ps, 25 ps uncertainty, 5% OCV | slice: met in sign-off (setup +12.2 ps, hold +4.3 ps); top: setup +17.0 ps at SS, hold -2.2 ps at FF and -2.1 ps at SS in sign-off's timing checks (open), setup -2.5 ps at SS and hold -5.2 ps at FF in flat timing (open); the flow's own reports, one corner a session: slice setup +12.75 ps and hold +7.63 ps at FF, top setup +3.7 ps, hold -7.8 ps at FF and -7.2 ps at SS (open) | sign-off `slack` of each level, flat timing, final timing reports |
| cells of a slice | 36,000 estimate, 72,000 limit | 93,580 synthesized (sign-off's size check passes at 1.5 times) | synthesis, sign-off `size` |
| cells of the top's own logic | 27,000 estimate, 54,000 limit | 36,716 synthesized | synthesis |
| SLVT share | at most 25% of cells | final netlists of the layout of commit `1ac051d`: slice 21.41%, top 21.18% (synthesized: 5.63%, 4.41%) | SLVT check on each level's final and synthesized netlist |
| slice utilization | 57% at the start | 49.9% at the floorplan (setting 50%; open: at 57% global routing put a fifth of the die over what detailed routing fills, see runs/placement.rst) | floorplan check |
| latency | at most 16 cycles | 16 (slice and top benches) | bench `latency`, top `workload` |
| line rate | at least 99.9% | 100% in every slice and top run | slice and top benches |
| routing | no violation | slice and top: 0 router violations, 0 wiring faults; slice: sign-off's routing, DRC and LVS pass; top: sign-off's routing and LVS pass, DRC not run to the end | router, sign-off |
| padding rule | one site beside cells with 5 or more signal pins | 0 violations at both levels | rules check |
| clock trunks | M5-M6 in a slice, M6-M7 at the top | 0 violations at both levels (the top's trunks mended at their pins after the ECO rounds) | rules check |
| M7 tracks | one in four free at the top | 0 violations | rules check |
| skew 120 ps, insertion 650 ps | through the hierarchy | skew 124.7 ps at SS (open), 75.7 ps at FF; insertion 675.6 ps at SS (open) | flat timing |
| IR drop | 0.4% slice, 2.1% top | slice: 0.399% in sign-off (estimate); top: 9.37% on VDD and 7.33% on VSS (open, estimate; the worst nodes are the slices' own terminals, see below) | sign-off `ir` |
| idle power | at most 15% of full load | 3.07% (estimate: synthesized netlist of the RTL of commit `0120ad9`, typical-only memory views) | idle power check, runs/idle_power.rst |
| equivalence | final netlist equal to the RTL | slice and top final netlists proved | equivalence check, sign-off `equiv` |
| mutants | 85% of 30, 70% of 20 in control | slice: 86.7% (26 of 30), control 90% (18 of 20) in sign-off; top: 80% (24 of 30, open), control logic 75% (15 of 20) in the test command's run | sign-off `mutants` |

What is open is listed with its figure in [signoff/pending](signoff/pending)
and in the run records ([runs/signoff.rst](runs/signoff.rst) has the sign-off
runs, [runs/top_clock.rst](runs/top_clock.rst) the top's clock and egress
trials, [runs/port_buffers.rst](runs/port_buffers.rst) the port buffer and
repeater trials, [runs/placement.rst](runs/placement.rst) the slice at 57%).
The open items:

- Top timing on the layout of commit `1ac051d`: setup is met (+17.0 ps at SS
  in sign-off), but hold misses by 2.2 ps at FF on egress inputs of slice 2
  and by 2.1 ps at SS (1.8 ps at TT) on `pcs_ready` of slice 6; flat timing
  misses hold by 5.2 ps at FF on the same egress pin and setup by 2.5 ps at
  SS on the pause generator's request inputs; the flow's own reports read
  -7.8 ps at FF and -7.2 ps at SS. The ports run straight to the slices'
  pins, so these paths follow the slices' clock pins, which the ECO clock
  round balances at SS in whole delay cells (360.4 to 375.1 ps), and the
  hold round's centering of the top's register tree stops where the PCS
  outputs of slice 7 lose what the inputs of the latest slices gain. The
  slice's egress inputs now keep 46 ps of hold at FF (40 ps on the layout of
  commit `89d3a07`, where the top missed by 4.0 ps at FF), but its
  `pcs_ready` input keeps no margin of its own. Closing these paths needs
  hold kept at the slice's `pcs_ready` input, or taps balanced at both
  corners by slack (see the top clock record). A trim of each tap by the
  threshold voltage of its delay cells (`TAP_TRIM = 1`) helped on one layout
  and hurt on the next, so it is off.
- Clock insertion and skew through the hierarchy (flat timing): 675.6 ps at
  SS against 650 (a control frame store register of slice 0), and skew
  124.7 ps at SS against 120, from slice 7's context memory clocked at
  550.9 ps.
- Slew at the top: one repair buffer on a long net over the slices reads
  329.7 ps at SS against 320 ps in sign-off (345 ps on the layout of commit
  `89d3a07`, 31 repeater inputs on that of commit `c85dffd`).
- Port buffers: sign-off's electrical check asks for a buffer between each
  port and the logic, and 18,400 top ports run straight to slice pins, since
  the margins beside the slices have no rows. The flow can put them in
  (`make final-top TOP_PORT_BUFFERS=1`): rows in the margins for the port
  buffers alone, back in the first ECO round, with a slice that keeps less
  hold at its egress inputs and SLVT cells on its tight egress paths. In its
  third trial (commit `b94ab4a`) the flow's own timing met setup (+1.3 ps) and
  hold (+3.4 ps), but flat timing across the hierarchy missed setup by 4.7 ps
  on a slice's accept register, whose window the port buffer narrows, and
  clock insertion by 13 ps (663.0 ps), so the option is off (see the port
  buffer record). It has not been tried on the present RTL.
- The top bench catches 24 of 30 mutants, the same six survivors as on the
  earlier layouts. Three of them change no output, and the other three can't
  be reached through the top's ports within a bench's run (see the pending
  list).
- Drop at the top: sign-off's power check passes (1,182 mW, each slice at the
  144.8 mW of its own run) and its drop check reads 9.37% on VDD and 7.33% on VSS against 2.1%.
  The worst nodes are the slices' own supply terminals, which the check's
  output gives as one node a slice at the slice's middle on M1, while a
  slice's grid meets the top's at 32 pin shapes on M6. In the drop check's
  files on the layout of commit `89d3a07` the largest currents flow in the bumps nearest the die's middle
  column, about 20 mA each against 5 mA on average, and top cells in the
  channels read up to 49 mV of drop between x = 160 and 200 um but under 3 mV
  beyond 80 um from the edges, as a slice's whole current entering at its
  middle would give. Whether that is how the check takes a block's current,
  or the top grid's own drop, was not settled.
- Slice utilization: the slice starts at 49.9% (setting 50%) against the
  specification's 57%. At 57%, global routing put 19% of the die over what
  detailed routing fills, against 6% at 50%, so the slice takes about 14% more
  area than the target, eight times in the block.
- The top's whole sign-off run: two were stopped by the kernel's out-of-memory
  kill (the command's own process reached 38.8 GB beside the mutants' 29 GB),
  so the top runs in groups of checks (`make signoff`). DRC at the top reads
  1,088 windows and would take over 10 hours; it was stopped after 35 windows
  and has not been run to the end on any top layout.

The clock trunk rule at the top was closed by a stage after the ECO
rounds that routes such nets again with the signal wires beside their pins and
moves a tree buffer out from under the channels' M6 supply straps (see the top
clock record). The egress hold
at the top was closed on earlier layouts by hold kept at the slice's egress
inputs in its ECO rounds and by centering the top's register tree against the
slices' taps at FF in the top's ECO round (see the ECO and top clock records).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), the interface specification, the design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the behavioural models of the two SRAM macros |
| `model/` | Python reference model of a slice and of the top's frame-visible behaviour |
| `tb/` | self-checking testbenches of both levels |
| `tests/` | model tests, unit benches (`tests/unit/`), cases the project writes (`tests/cases/`) |
| `constraints/` | SDC of both levels, by clock and interface, for the `func` and `shift` modes |
| `flow/` | floorplan, macro and pin placement, power grid, scan, placement, clock tree, routing, final and view scripts, and the flow settings (`flow/config/`) |
| `signoff/` | sign-off configurations, the locked limits, the pending list and the project's own checks (`signoff/scripts/`) |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools, with their versions |

## Tools

The flow runs on the installed synthesis, place-and-route, simulation and
equivalence tools described in [tools/README.rst](tools/README.rst), with
OpenROAD, Verilator, Python 3 and pytest. The sign-off command `signoff`
(installed on the machine) is the project's sign-off, configured in
`signoff/mactx_slice.toml` and `signoff/mactx_top.toml`; only its SIGNOFF PASS
counts as signed off. The ASAP7 platform is read from `$FLOW_HOME`.

## Building and testing

    bash .ci/run            # the test command: installs pytest, then make ci
    make final-slice        # the slice from synthesis to its final database and GDS
    make final-top          # the top on the slice's views, to its final database and GDS
    make views-slice        # the slice's LEF and a Liberty view for each corner
    make signoff            # every level to its final database, the slice's sign-off run, the top's in groups
    make check-flat LEVEL=mactx_top   # flat timing across the hierarchy
    make final-top TOP_PORT_BUFFERS=1 # the top with its port buffers (off by default, see the open items)
    make final-top TAP_TRIM=1         # the top with its slice clock taps trimmed (off by default, see the open items)

Each level's hand-off files are in `build/LEVEL/final/` (DEF, netlist, SPEF,
SDC and GDS) and the slice's views in `build/mactx_slice/` (LEF and Liberty
at SS, TT and FF, each written in a session of its own).

`make ci` runs the model tests, the unit benches, the lock, design and bench
checks of both levels, the mutants of both levels (beside the rest, on CPUs
0 to 6), the flow of both levels at full size to their final routed databases,
the early sign-off of each placed level, the router's results on each routed
level (wiring, antennas, DRC, and setup and hold on its extracted wires from a report per corner, each corner in a session of its own) with sign-off's
placement, macro and supply checks, and the project's own checks (floorplan
and scan targets, scan shift simulation of every chain, manufacturability rules
on each final database, SLVT share of each synthesized and final netlist, four-state reset run, placed timing,
equivalence of each final netlist with the RTL, flat timing across the
hierarchy, idle power ratio), each with its test on a bad input. The flow is
pinned to CPUs 7 to 14 with 8 threads, which makes its results repeat. Sign-off's
routing, DRC, LVS, timing and drop checks run in `make signoff` only, which
takes over an hour a level (the top's DRC alone over 10 hours). A stage of the flow reruns only when the
content of its inputs changes, so keep `build/` as a link to a folder outside
the checkout.
