# Zambezi-MACTX: 800GbE MAC transmit block

The block takes frames from the switch's egress pipeline and sends them to the
PCS as 800GMII-style words (1,024 data and 128 control bits a cycle). It holds
eight identical slices, one per 800G port or up to 16 breakout ports each, and
a top level with the in-band configuration decoder and register ring, a shared
pause/PFC frame generator, the TX timestamp unit and the slices' root clock
gates. It is built on ASAP7 for 1.35 GHz at SS (0.63 V, 100 C).

**Status: not signed off.** Both levels are synthesized, placed, clock-tree
built, routed with no router violation and written to GDS at full size. The
slice's full sign-off run passes every check but three small items: hold
misses by 2.1 ps at one input port at the fast corner, one port register is
clocked 43.7 ps off the mean (37 ps allowed), and one input port lost its
buffer in the repairs. The top's layout is clean by the router and the rules
check, but flat timing across the hierarchy misses its clock insertion (670 ps
against 650), skew, and setup and hold on the egress ports. Both testbenches pass every
run on the RTL. The figures below come from local runs of commit `5a84fa7` on
8 threads, except where a row names another run (records in [runs/](runs/));
later commits change only documents, checks, sign-off entries and comments.
Figures that rest on the typical-only SRAM views are estimates.

**RTL freeze** is declared at commit `de03a47`, the last commit that changed
`rtl/`. The runs since then called for no RTL change: the open items are in
the layout, the constraints and the top's clock tree. A later RTL change needs
a reason from a report, a review or a failing test.

![Routed slice: the eight buffer memories in two rows, each facing west to its own channel, the context memory east of them](runs/mactx_slice_routed.png)

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock, SS | 740.7 ps, 25 ps uncertainty, 5% OCV | slice: setup met in sign-off, hold -2.1 ps at 1 of 46,784 endpoints (open); top: flat timing setup -62.4 ps, hold -34.5 ps (open) | sign-off `slack`, flat timing |
| cells of a slice | 36,000 estimate, 72,000 limit | 93,449 synthesized (sign-off's size check passes at 1.5 times), 106,540 placed | synthesis, placement report |
| cells of the top's own logic | 27,000 estimate, 54,000 limit | 36,473 synthesized, 47,629 placed | synthesis, placement report |
| SLVT share | at most 25% of cells | slice 22.0%, top 22.0% after routing | final reports |
| latency | at most 16 cycles | 16 (slice and top benches) | bench `latency`, top `workload` |
| line rate | at least 99.9% | 100% in every slice and top run | slice and top benches |
| routing | no violation | slice and top: 0 router violations, 0 wiring faults; slice: sign-off's routing, DRC and LVS pass | router, sign-off |
| padding rule | one site beside cells with 5 or more signal pins | 0 violations at both levels | rules check |
| clock trunks | M5-M6 in a slice, M6-M7 at the top | 0 violations at both levels | rules check |
| M7 tracks | one in four free at the top | 0 violations | rules check |
| skew 120 ps, insertion 650 ps | through the hierarchy | insertion 670.2 ps, skew 179.8 ps at SS (open) | flat timing |
| IR drop | 0.4% slice, 2.1% top | slice: 0.31% on VDD, 0.29% on VSS (estimate); top: not run, see below | sign-off `ir` |
| idle power | at most 15% of full load | 3.06% (estimate: synthesized netlist, typical-only memory views) | idle power check, runs/idle_power.rst |
| equivalence | final netlist equal to the RTL | slice and top final netlists proved | equivalence check |
| mutants | 85% of 30, 70% of 20 in control | slice 86.7%, 90%; top 70% (open), 75% | sign-off `mutants` |

What is open is listed with its figure in [signoff/pending](signoff/pending)
and in the run records ([runs/signoff.rst](runs/signoff.rst) has the sign-off
runs). The slice's full sign-off run was made with the pending list of its
previous layout, so it ended FAIL on rows that it no longer needed; its only
misses are the three listed items above, and with the present list it would
end OPEN (not rerun). The top's sign-off run
(all checks but the function checks and DRC) fails on the egress ports into the slices (setup -76.8 ps,
hold -26.6 ps at FF), which the top's tree reaches up to 180 ps apart, on
18,376 port nets that have no buffer at the top, and on slew at three pins.
Its power and drop checks stop on the locked limits, which give the memories'
power at the top although every memory stands inside a slice; that item is open
for the limits. Its timing audit of the functional mode at SS ran past its
time-out, so the clocks, constraint and exception checks were not judged.
Not done yet: an ECO stage for the slice's last hold miss and
port buffer, a top tree that brings every slice's clock pins in together, and
the port buffers of the top.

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
    make signoff            # every level to its final database, then the sign-off runs
    make check-flat LEVEL=mactx_top   # flat timing across the hierarchy

Each level's hand-off files are in `build/LEVEL/final/` (DEF, netlist, SPEF,
SDC and GDS) and the slice's views in `build/mactx_slice/` (LEF and Liberty
at SS, TT and FF, each written in a session of its own).

`make ci` runs the model tests, the unit benches, the lock, design and bench
checks of both levels, the mutants of both levels (beside the rest, on CPUs
0 to 6), the flow of both levels at full size to their final routed databases,
the early sign-off of each placed level, the router's results on each routed
level (wiring, antennas, DRC, slack on its extracted wires) with sign-off's
placement, macro and supply checks, and the project's own checks (floorplan
and scan targets, scan shift simulation of every chain, manufacturability rules
on each final database, SLVT share, four-state reset run, placed timing,
equivalence of each final netlist with the RTL, flat timing across the
hierarchy, idle power ratio), each with its test on a bad input. The flow is
pinned to CPUs 7 to 14 with 8 threads, which makes its results repeat. Sign-off's
routing, DRC, LVS, timing and drop checks run in the full sign-off runs only,
which take over an hour a level. A stage of the flow reruns only when the
content of its inputs changes, so keep `build/` as a link to a folder outside
the checkout.
