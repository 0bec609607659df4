# Zambezi-MACTX: 800GbE MAC transmit block

The block takes frames from the switch's egress pipeline and sends them to the
PCS as 800GMII-style words (1,024 data and 128 control bits a cycle). It holds
eight identical slices, one per 800G port or up to 16 breakout ports each, and
a top level with the in-band configuration decoder and register ring, a shared
pause/PFC frame generator, the TX timestamp unit and the slices' root clock
gates. It is built on ASAP7 for 1.35 GHz at SS (0.63 V, 100 C).

**Status: not signed off.** Both levels are synthesized at full size and
placed; the slice has gone through clock tree, global and detailed routing to
a final database and GDS, but its route does not close (19,302 router
violations at the mouths of the memory channels). The top stops at placement:
its clock tree is 90 to 125 ps over the 650 ps insertion budget through the
hierarchy, and hold buffers on its port nets overflow global routing. Both
testbenches pass every run on the RTL. The slice figures below come from the
flow of commit `e9dc019` with the RTL of commit `de03a47`, run locally on 8
threads (records in [runs/](runs/)); the top's placement ran on that slice's
routed views. Figures that rest on the typical-only SRAM views are estimates.
The RTL is not frozen.

![Routed slice: the eight buffer memories in two rows, each facing west to its own channel, the context memory east of them](runs/mactx_slice_routed.png)

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock, SS | 740.7 ps, 25 ps uncertainty, 5% OCV | slice: setup -23.2 ps at 11 endpoints, every hold check met (sign-off on the unfinished route, open); top placed WNS -3.0 ps, ideal clocks | runs/routing.rst, runs/top_clock.rst |
| cells of a slice | 36,000 estimate, 72,000 limit | 93,850 synthesized (sign-off's size check passes at 1.5 times), 107,734 placed | synthesis, CRC_SLICES = 8 |
| cells of the top's own logic | 27,000 estimate, 54,000 limit | 36,473 synthesized | synthesis |
| SLVT share | at most 25% of cells | slice 19.2% placed, top 6.7% placed | placement reports |
| latency | at most 16 cycles | 16 (slice and top benches) | bench `latency`, top `workload` |
| line rate | at least 99.9% | 100% in every slice and top run | slice and top benches |
| routing | no violation | slice: 19,302 router violations, 116 wiring faults (open); top not routed | runs/routing.rst |
| padding rule | one site beside cells with 5 or more signal pins | slice final: 0 violations | rules check |
| clock trunks | M5-M6 in a slice, M6-M7 at the top | slice final: 684 of 856 trunk nets off M5-M6, the nets from clock gates to their first buffer (open) | rules check |
| M7 tracks | one in four free at the top | 0 violations at placement | rules check |
| skew 120 ps, insertion 650 ps | through the hierarchy | slice trees about 250 to 380 ps; top trial 740 to 775 ps through the hierarchy (open) | runs/top_clock.rst |
| IR drop | 0.4% slice, 2.1% top | slice 1.79% VDD, 1.80% VSS (open, estimate) | sign-off `ir` |
| idle power | at most 15% of full load | not run | |
| equivalence | final netlist equal to the RTL | slice final netlist proved, top placed netlist proved | equivalence check |
| mutants | 85% of 30, 70% of 20 in control | slice 86.7%, 90%; top 53%, 35% (open) | sign-off `mutants` |

What is open is listed with its figure in [signoff/pending](signoff/pending)
and in the run records. Not run yet: flat timing across the hierarchy, the
idle power ratio, the top's routing and sign-off, the hand-off views of a
routed top.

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
    make place-top          # the top to placement, on the routed slice's views
    make signoff            # every level to its final database, then the sign-off runs
    signoff run signoff/mactx_slice.toml --only lock,design,bench

`make ci` runs the model tests, the unit benches, the lock, design and bench
checks of both levels, the mutants of both levels (beside the rest, on CPUs
0 to 6), the slice's flow at full size to its final routed database and the
top's to placement, the early sign-off of each placed level, the router's
results on the routed slice (wiring, antennas, DRC, slack on its extracted
wires) with sign-off's placement, macro and supply checks, and the project's own checks (floorplan and scan targets,
scan shift simulation of every chain, manufacturability rules on the final
slice, SLVT share, four-state reset run, placed timing, equivalence of the
last netlists with the RTL), each with its test on a bad input. The flow is
pinned to CPUs 7 to 14 with 8 threads, which makes its results repeat. A clean
run takes well over the 30 minutes aimed at, mostly in the slice's routing. A
stage of the flow reruns only when the content of its inputs changes, so keep
`build/` as a link to a folder outside the checkout.
