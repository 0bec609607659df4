# Zambezi-MACTX: 800GbE MAC transmit block

The block takes frames from the switch's egress pipeline and sends them to the
PCS as 800GMII-style words (1,024 data and 128 control bits a cycle). It holds
eight identical slices, one per 800G port or up to 16 breakout ports each, and
a top level with the in-band configuration decoder and register ring, a shared
pause/PFC frame generator, the TX timestamp unit and the slices' root clock
gates. It is built on ASAP7 for 1.35 GHz at SS (0.63 V, 100 C).

**Status: the slice is signed off; the top is not.** Both levels are
synthesized, placed, clock-tree built, routed with no router violation and
written to GDS at full size. The slice's whole sign-off run ends in
**SIGNOFF PASS**. The top is routed on the slice's views and meets setup and
hold at every corner in sign-off's timing checks and in flat timing across the
hierarchy, with skew and insertion inside their limits, and it passes routing,
LVS, the gate-level runs, coverage and equivalence in sign-off. The three manufacturability rules are clean at both levels. It still misses
the port buffers that sign-off asks for on 18,400 ports and the mutant score
of its bench, and its power and drop checks stop on the locked limits (see below). A
whole sign-off run of the top does not fit this machine's memory, so the top
is signed off in groups of checks, one group at a time. Every group has run on
the present layout except DRC, which reads 1,088 windows at the top and would
take over 10 hours (the mutants ran in the test command's run of commit
`b94ab4a`, whose flow builds the same layout). The timing audit of clocks, constraints and exceptions,
which writes facts port by port for the top's 18,831 ports, passed on this
layout after 157 minutes, with fifteen times the default time-outs. The figures below come from local runs
on the layout that commit `941bfa4` builds on 8 threads, except where a row
names another run (records in [runs/](runs/)). Figures that rest on the typical-only SRAM views are
estimates.

**RTL freeze** was declared at commit `de03a47`. One RTL change came after it,
at commit `82adf25`, for a failing check: the top's gate-level runs in sign-off
stopped at time 0 on slice assertions checked before the slices' registered
resets had taken the top's reset. The assertions now wait until `rst_n` has
been low for 16 cycles; the synthesized netlist is unchanged. A later RTL
change needs a reason from a report, a review or a failing test.

![Routed slice: the eight buffer memories in two rows, each facing west to its own channel, the context memory east of them](runs/mactx_slice_routed.png)

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| core clock, SS | 740.7 ps, 25 ps uncertainty, 5% OCV | slice: met in sign-off; top: setup +13.5 ps and hold +7.3 ps at every corner in sign-off's timing checks, setup +6.3 ps and hold +7.0 ps in flat timing; the flow's own reports, one corner a session: slice +12.1 ps and +8.5 ps, top +15.4 ps and +5.5 ps | sign-off `slack` of each level, flat timing, final timing reports |
| cells of a slice | 36,000 estimate, 72,000 limit | 93,449 synthesized (sign-off's size check passes at 1.5 times) | synthesis, sign-off `size` |
| cells of the top's own logic | 27,000 estimate, 54,000 limit | 36,720 synthesized | synthesis |
| SLVT share | at most 25% of cells | final netlists: slice 21.5%, top 18.4% (synthesized: 5.5%, 2.9%) | SLVT check |
| latency | at most 16 cycles | 16 (slice and top benches) | bench `latency`, top `workload` |
| line rate | at least 99.9% | 100% in every slice and top run | slice and top benches |
| routing | no violation | slice and top: 0 router violations, 0 wiring faults; slice: sign-off's routing, DRC and LVS pass; top: sign-off's routing and LVS pass, DRC not run to the end | router, sign-off |
| padding rule | one site beside cells with 5 or more signal pins | 0 violations at both levels | rules check |
| clock trunks | M5-M6 in a slice, M6-M7 at the top | 0 violations at both levels (the top's trunks mended at their pins after the ECO rounds) | rules check |
| M7 tracks | one in four free at the top | 0 violations | rules check |
| skew 120 ps, insertion 650 ps | through the hierarchy | skew 105.7 ps at SS, 73.8 ps at FF; insertion 644.0 ps at SS | flat timing |
| IR drop | 0.4% slice, 2.1% top | slice: within its share in sign-off (0.31% in the run of commit e9d5ea7, estimate); top: not run, see below | sign-off `ir` |
| idle power | at most 15% of full load | 3.06% (estimate: synthesized netlist, typical-only memory views) | idle power check, runs/idle_power.rst |
| equivalence | final netlist equal to the RTL | slice and top final netlists proved | equivalence check, sign-off `equiv` |
| mutants | 85% of 30, 70% of 20 in control | slice: passes in sign-off; top: 80% (24 of 30, open), control logic passes | sign-off `mutants` |

What is open is listed with its figure in [signoff/pending](signoff/pending)
and in the run records ([runs/signoff.rst](runs/signoff.rst) has the sign-off
runs, [runs/top_clock.rst](runs/top_clock.rst) the top's clock and egress
trials, [runs/port_buffers.rst](runs/port_buffers.rst) the port buffer and
repeater trials). The open items, all at the top:

- Port buffers: sign-off's electrical check asks for a buffer between each
  port and the logic, and 18,400 top ports run straight to slice pins, since
  the margins beside the slices have no rows. The flow can put them in
  (`make final-top TOP_PORT_BUFFERS=1`): rows in the margins for the port
  buffers alone, back in the first ECO round, with a slice that keeps less
  hold at its egress inputs and SLVT cells on its tight egress paths. In its
  third trial the flow's own timing met setup (+1.3 ps) and hold (+3.4 ps),
  but flat timing across the hierarchy missed setup by 4.7 ps on a slice's
  accept register, whose window the port buffer narrows, and clock insertion
  by 13 ps (663.0 ps), where one wire of the taps' tree came about 12 ps
  slower than on the main layout, so the option is off (see the port buffer
  record).
- The top bench catches 24 of 30 mutants. Of the six survivors, three change
  no output, and the other three can't be reached through the top's ports
  within a bench's run (see the pending list).
- Placement timing at the top, -37.6 ps with ideal clocks against -37 ps; the
  routed top meets setup.
- Power and drop at the top: the locked limits give the memories' power
  (`macro_mw`) for the top, whose memories all stand inside the hardened
  slices, and sign-off's power check stops with an error on it (run again on
  the present layout). That item stays open for the limits; the top's drop check
  takes its currents from the power check and was not run.
- The top's whole sign-off run: two were stopped by the kernel's out-of-memory
  kill (the command's own process reached 38.8 GB beside the mutants' 29 GB),
  so the top runs in groups of checks (`make signoff`). DRC at the top reads
  1,088 windows and would take over 10 hours; it was stopped after 35 windows
  and has not been run to the end on any top layout.

The timing audit of the routed top (clocks, constraints, exceptions), a tool
item until this layout, ended on it and passed with fifteen times the default
time-outs. The clock trunk rule at the top, open until this layout (11 short pieces
below M6 on five trunk nets), was closed by a stage after the ECO rounds that
routes such nets again with the signal wires beside their pins and moves a
tree buffer out from under the channels' M6 supply straps (see the top clock
record). Slew at the top, open until the layout of commit `0b4772c`, was closed by repeaters on long nets
in the channels' rows and by routing every hop of such a net over a slice with
twice the M7 spacing, in the top's ECO setup round (3 pins over, worst
1,972 ps, to none). The egress hold at the top, open until an earlier layout, was closed by hold kept at
the slice's egress inputs in its ECO rounds and by centering the top's
register tree against the slices' taps at FF in the top's ECO round (see the
ECO and top clock records).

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
on each final database, SLVT share, four-state reset run, placed timing,
equivalence of each final netlist with the RTL, flat timing across the
hierarchy, idle power ratio), each with its test on a bad input. The flow is
pinned to CPUs 7 to 14 with 8 threads, which makes its results repeat. Sign-off's
routing, DRC, LVS, timing and drop checks run in `make signoff` only, which
takes over an hour a level (the top's DRC alone over 10 hours). A stage of the flow reruns only when the
content of its inputs changes, so keep `build/` as a link to a folder outside
the checkout.
