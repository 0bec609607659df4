Sign-off runs
=============

Full sign-off runs of both levels, made with ``--record`` so that
``runs/signoff.csv`` holds their figures. Figures that touch the memories rest
on their typical-only views and are estimates.

Both levels, layout of commit 1ac051d
-------------------------------------

Both levels laid out again on the RTL of commit ``0120ad9`` (the first gated
edge after a sleep drops the read pipeline's stopped slots whatever opened the
root gate), with the slice's egress inputs keeping 46 ps of hold at FF. The
slice's whole run, ``--record``, CPUs 0 to 6 with ``-j 7``, 70 minutes, beside
the top's flow and groups, on the testbench of commit ``989c23f``::

    PASS  lock, design, size, structure, bench (16 of 16), placement, coverage,
          crossings, grid, equiv, lvs, rtl, gatesim (24 of 24), macros, power,
          electrical, parasitics, corners, slack, ir, drc, mutants, exceptions,
          clocks, constrained, sdc, routing, goals
    N/A   frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.012187 hold_slack_ns=0.004283 power_mw=144.76 cell_area_um2=19256
    SIGNOFF PASS mactx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its drop was 0.399% on VDD and 0.357% on VSS (at most 0.4%, estimates), and
its mutants 26 of 30 (86.7%) and 18 of 20 in control logic. One control
survivor holds ``awake_before`` at 1, which keeps ``wake`` low, so the read
pipeline never drops its stopped slots; the bench's outputs do not change,
since the slots that a sleep stops send idle words and change no port's state.
A first try of this run, on the testbench of commit ``0120ad9``, was ended
after its design check failed on ``bench/runs: 13 runs (at most 12)``; the
resets taken while the slice sleeps then became the last part of the
``resets`` run (commit ``989c23f``).

The top's groups, each with its own ``--out``::

    lock,size,structure,design,antenna,frozen,rebuilt,crossings,equiv,placement,grid
    PASS  lock, size, structure, design, equiv, placement, crossings, grid
    N/A   rebuilt, frozen, antenna
    parasitics,corners,slack,electrical,record --record (7 minutes)
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   8 of 13 items passed
            fail slew/func/SS: 1 pins over; worst load_slew37192/A 0.3297 ns (at most 0.32)
            (the same at TT, 0.321 ns, and in the shift mode)
            fail port_buffers: 18400 ports meet logic with no buffer or pad between
    OPEN  slack        30 of 36 items passed
            fail hold/func/FF: -0.00216 ns (at least 0), egr_data[2269] to u_slice2/egr_data[221];
            6 of 28403 endpoints miss, by 0.004951 ns in all
            fail hold/func/SS: -0.002052 ns (at least 0), pcs_ready[6] to u_slice6/pcs_ready;
            2 of 28403 endpoints miss, by 0.00388 ns in all
            (TT -0.001826 ns on the same pin, and the same three in the shift mode)
    PASS  corners      11 of 11 items passed
    N/A   record       3 figures were written to runs/signoff.csv, not compared
    figures: period_ns=0.7407 setup_slack_ns=0.01696 hold_slack_ns=-0.00216
    routing,lvs,macros (27 minutes)
    PASS  macros, routing, lvs
    power,ir (21 minutes)
    PASS  power        4 of 4 items passed (each slice at the 144.8 mW of its own run)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 9.3743 % (at most 2.1), 65.6 mV at u_slice5 (178.896, 456.549)
            fail drop/VSS: 7.3321 % (at most 2.1), 51.3 mV at u_slice7 (178.896, 90.597)
    figures: power_mw=1182.3
    levels,faults
    PASS  levels       1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    bench,coverage,gatesim,rtl,goals (24 minutes)
    PASS  bench (13 of 13), gatesim (18 of 18), coverage, rtl, goals

A first run of ``power,ir`` overlapped the slice's run, whose results were
being written again: it counted each slice at 0 mW, read 24.2 mW in all and a
drop of 1.42% and 0.93%, and failed on the pending row of the drop (nothing
failed under it). It is not a result; the run above came after the slice's run
had ended.

The timing audit, with fifteen times the default time-outs (``patience =
15``), on CPUs 11 to 14 beside the slice's run, the top's other groups and the
test command's run, ended after 169 minutes::

    clocks,sdc,constrained,exceptions (169 minutes)
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed

The top's mutants were not run as a group on this layout (the group was ended
before it began, to leave the CPUs to the test command's run); they judge the
RTL and the testbench, and the test command's run below gave them.

The flat timing across the hierarchy (``make check-flat``) on this layout read
setup -2.5 ps at SS (``egr_pfc_valid`` and ``egr_pfc_xoff`` into the pause
generator's request registers), hold -5.2 ps at FF (egress into slice 2) and
+8.5 ps at SS, insertion 675.6 ps and skew 124.7 ps at SS, and skew 75.7 ps at
FF. The project's other checks on it, run by hand: rules at both levels, SLVT
(final netlists: slice 21.41%, top 21.18%; synthesized: 5.63% and 4.41%),
placed timing (slice 0.0 ps, top -12.6 ps against -37 ps, met) and the
router's results (slice met; top hold listed).

The test command (``bash .ci/run``) on a clean clone of commit ``1aacca0``
with an empty HOME ended with ``ci: every step passed`` after 84 minutes,
beside the timing audit. Its flow built both levels' final databases and GDS
byte for byte as the layout above (the same SHA-256 for each GDS, and the top's
final database equal). Its mutants: slice 26 of 30 and 18 of 20 in control
logic (pass); top 24 of 30 (80%, open, the six survivors listed in the pending
list) and 15 of 20 in control logic (75%, pass). Its idle power ratio was 3.07%
(estimate), its placed timing met at both levels (top -12.6 ps against
-37 ps), and the router's results and flat timing were as above, each open
item under its pending row.

Both levels, layout of commit 89d3a07
-------------------------------------

Both levels laid out again on the RTL of commit ``582064a`` (a slot of an
unsettled port keeps the slice awake from its request to its write-back), with
the flow's SLVT rooms, the clock round's SLVT clock gates for late port
registers and the taps' trim off. The slice's whole run, ``--record``, CPUs 7
to 14 with ``-j 8``, 59 minutes, beside the top's groups::

    PASS  lock, size, structure, design, bench (16 of 16), placement, crossings,
          coverage, equiv, gatesim (24 of 24), grid, lvs, electrical, parasitics,
          slack, corners, power, rtl, macros, ir, drc, mutants, exceptions,
          clocks, constrained, sdc, routing, goals
    N/A   frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.013564 hold_slack_ns=0.011029 power_mw=143.94 cell_area_um2=19160
    SIGNOFF PASS mactx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its drop was 0.38% on VDD and 0.31% on VSS (at most 0.4%, estimates), and its
mutants 26 of 30 (86.7%) and 18 of 20 in control logic, with the testbench of
commit ``582064a``. The run on the layout before it (commit ``7231ca0``) had
failed one item, the port skew of 16 write buffer registers (46.4 ps against
37.0 ps), which the clock gates in SLVT mended (see the ECO record); its other
checks passed.

The top's groups, each with its own ``--out``::

    parasitics,corners,slack,electrical,record --record (CPUs 4 to 6, 8 minutes)
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   6 of 13 items passed
            fail slew/func/SS: 1 pins over; worst load_slew35561/A 0.3451 ns (at most 0.32)
            (the same at TT, 0.3293 ns, and FF, 0.3212 ns, and in the shift mode)
            fail port_buffers: 18400 ports meet logic with no buffer or pad between
    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.00398 ns (at least 0), egr_data[4159] to u_slice4/egr_data[63];
            6 of 28403 endpoints miss, by 0.02011 ns in all (the same in the shift mode)
    PASS  corners      11 of 11 items passed
    N/A   record       3 figures were written to runs/signoff.csv, not compared
    figures: period_ns=0.7407 setup_slack_ns=0.019281 hold_slack_ns=-0.00398
    lock,size,structure,design,antenna,frozen,rebuilt,crossings,equiv,placement,grid
    PASS  lock, size, structure, design, equiv, placement, crossings, grid
    N/A   rebuilt, frozen, antenna
    bench,coverage,gatesim,rtl,goals
    PASS  bench        13 of 13 items passed
    PASS  gatesim      18 of 18 items passed
    (stopped here: the group's process had grown to 22.9 GB beside the slice's
    run and the timing audit, and was ended by hand to keep the slice's run)

    routing,lvs,macros (CPUs 4 to 6, 33 minutes)
    PASS  macros       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    power,ir (19 minutes)
    PASS  power        4 of 4 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 9.2807 % (at most 2.1), 65 mV at u_slice5 (179.112, 456.549)
            fail drop/VSS: 7.308 % (at most 2.1), 51.2 mV at u_slice7 (179.112, 90.597)
    figures: power_mw=1175.8
    levels,faults
    PASS  levels       1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run

The first try of ``routing,lvs,macros`` was stopped by the kernel's
out-of-memory kill beside the slice's run, the timing audit and the bench
group, and was run again once the bench group had been ended. The bench group's coverage, rtl and goals
checks did not run on this layout (its process was ended, above): they judge
the RTL and the testbench, which are the same as on the layout of commit
``7231ca0``, where the group passed whole (bench 13 of 13, gatesim 18 of 18,
coverage, rtl, goals), and the test command's run below passed the top's
coverage again. Its mutants ran there too, 24 of 30 (80%) and 15 of 20 in
control logic, the six survivors of the earlier layouts.

The timing audit, with fifteen times the default time-outs (``patience =
15``), on CPUs 0 to 3 beside the slice's run, the top's groups and the test
command's run, ended after 156 minutes::

    clocks,sdc,constrained,exceptions (156 minutes)
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed

The flat timing across the hierarchy (``make check-flat``) on this layout read
setup +1.1 ps at SS, hold -2.0 ps at FF (egress into slice 4) and +9.2 ps at
SS, insertion 655.7 ps and skew 144.3 ps at SS, and skew 91.0 ps at FF. The
project's other checks on it passed: rules at both levels, SLVT (slice 21.20%,
top 21.94%), scan, four-state, equivalence of both final netlists, and the
idle power ratio (3.07%, estimate).

The test command (``bash .ci/run``) on a clean clone with an empty HOME: a
first try on commit ``26213ad`` stopped in the unit benches, since the write
side's stand-in for the read pipeline lacked the new ``port_unsettled`` output
(commit ``184a451`` adds it). The second, on commit ``184a451``, ran 60 minutes
beside the timing audit and the top's groups; its flow built both levels'
final databases and GDS byte for byte as the layout above, and every step
passed up to the placed timing check, which failed on the top: ``placed WNS
-49.5 ps (target -37)``, in the timestamp unit, a figure that the earlier
layouts had met and that was not looked at before (the working build's placed
report was older than its placement). The miss is now in the pending list
(``mactx_top/placed_wns_ps``); on that clone, with the row, the placed timing
check, its test, the idle power check and its test were run again and passed.
The steps before it on that run (models, unit benches, lock, design, bench and
coverage of both levels, mutants of both levels, the flow, the early and
routed checks, rules, scan, four-state, equivalence, flat timing, SLVT) passed
there.


Both levels, layout of commit c85dffd
-------------------------------------

Both levels laid out again on the RTL of commit ``c85dffd`` (the sleep, wake
and removal mends and the pause generator's first-beat registers), with the
locked top limits that no longer give ``macro_mw``. The slice's whole run,
``--record``, CPUs 0 to 6 with ``-j 7``, 72 minutes, beside the top's timing
audit on CPUs 7 to 14::

    PASS  lock, design, size, structure, bench (16 of 16), placement, coverage,
          crossings, equiv, grid, lvs, gatesim (24 of 24), rtl, macros,
          electrical, parasitics, corners, slack, power, drc, ir, mutants,
          exceptions, clocks, constrained, sdc, routing, goals
    N/A   frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.008541 hold_slack_ns=0.008269 power_mw=143.88 cell_area_um2=19002
    SIGNOFF PASS mactx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its drop was 0.38% on VDD and 0.36% on VSS (at most 0.4%, estimates), and its
mutants 26 of 30 (86.7%) and 18 of 20 in control logic. The run's testbench
was a working copy taken before the last few lines of edits to the slice
testbench (its runs gave the same cycle counts as the committed one); with the
committed testbench the bench, coverage, mutants and goals checks were run
again (below).

The top's groups, each with its own ``--out``, ``-j 8``, CPUs 0 to 6 (the
audit on CPUs 7 to 14)::

    lock,size,structure,design,antenna,frozen,rebuilt,crossings,equiv,placement,grid (4 minutes)
    PASS  lock, size, structure, design, equiv, placement, crossings, grid
    N/A   rebuilt, frozen, antenna
    parasitics,corners,slack,electrical,record --record (7 minutes)
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   6 of 13 items passed
            fail slew/func/SS: 31 pins over; worst eco_slew92739/A 0.4423 ns (at most 0.32), eco_slew92945/A 0.4141 ns
            (the same at TT, 26 pins, and FF, 25 pins, and in the shift mode)
            fail port_buffers: 18401 ports meet logic with no buffer or pad between
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.00801 ns (at least 0), egr_bytes[157] to u_slice3/egr_bytes[13]; 6 of 28408 endpoints miss, by 0.0355 ns in all
    PASS  corners      11 of 11 items passed
    N/A   record       3 figures were written to runs/signoff.csv, not compared
    figures: period_ns=0.7407 setup_slack_ns=-0.00801 hold_slack_ns=0.000816
    routing,lvs,macros (28 minutes)
    PASS  macros       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    bench,coverage,gatesim,rtl,goals (22 minutes)
    PASS  bench        13 of 13 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        2 of 2 items passed
    levels,faults
    PASS  levels       1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    power,ir (16 minutes)
    PASS  power        4 of 4 items passed
            note: each mactx_slice counts with the 143.9 mW of its own run
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 9.2761 % (at most 2.1), 64.9 mV at u_slice5 (179.112, 456.549)
            fail drop/VSS: 7.3046 % (at most 2.1), 51.1 mV at u_slice7 (179.112, 90.597)
            note: static, with ideal supplies: VDD at the 333 points of power.sources; VSS at the 333 points of power.sources
    figures: power_mw=1175
    mutants (23 minutes, alone on CPUs 0 to 6)
    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught

The timing audit, with fifteen times the default time-outs (``patience =
15``), on CPUs 7 to 14 beside the slice's run and the groups above, ended
after 156 minutes::

    clocks,sdc,constrained,exceptions (156 minutes)
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed

The drop check ran at the top for the first time: with the locked limits
copied again the power check no longer stops on ``macro_mw``. The run was made
before the drop had a pending row, so it reads FAIL; the row now lists it. In
the drop check's voltage file the lowest nodes are the slices' own supply
terminals, one a slice, on M1 at the slice's middle (0.635 V at ``u_slice5``),
and top cells near them read up to 46 mV of drop; where the drop builds up was
not analysed. The top's mutant survivors are the six of the earlier layout.

The test command (``bash .ci/run``) on a clean clone of commit ``c02dcd6``
with an empty HOME passed in 72 minutes (its first half beside the top's
timing audit), and its flow built both levels' final databases byte for byte as
the layout above; the top's mutants ran there too, 24 of 30 as listed.

The slice's bench, coverage, mutants and goals with the committed testbench
(``--only bench,coverage,mutants,goals``, CPUs 0 to 6, 8 minutes)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed

Its mutants caught 26 of 30 and 18 of 20 in control logic. One control
survivor holds ``u_aon.awake_before`` at 1, so the read pipeline never drops
the stopped stages' slots at a wake and the calendar counts every closing slot
while awake. Since the slice sleeps only with no slot in flight that sends or
changes anything, those slots carry idle words and unchanged contexts, and we
expect no output to differ; that was reasoned, not proved.

The slack and electrical runs were made with the pending rows of the flow's
own figures; the rows now give sign-off's. The setup misses are the egress
inputs of slices 3 to 7, whose taps come in early (see the top clock record).
The slew misses are the inputs of repeaters that the top's ECO setup round put
on long nets over the slices; on the earlier layout they closed slew. The
project's own checks on this layout: the rules check passes at both levels,
the SLVT check reads 19.96% on the slice's final netlist and 21.79% on the
top's, and flat timing gives setup -4.2 ps at SS, hold -9.2 ps at FF and -4.3
ps at SS, insertion 640.4 ps, skew 100.7 ps at SS and 74.6 ps at FF.

Top, layout of commit 941bfa4, in groups of checks
---------------------------------------------------

The top of commit 0b4772c with the new stage that mends clock trunks at their
pins (``5_6_trunks``: four tree buffers moved, 161 nets routed anew; see the
top clock record). The slice's final files are byte for byte those of its
whole run below. The groups, with ``-j 4`` on CPUs 7 to 14 (from 09:07 on CPUs
11 to 14), while the timing audit ran on CPUs 0 to 5 and a port buffer trial
on CPUs 5 to 10::

    parasitics,corners,slack,electrical,record --record (6 minutes)
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 18400 ports meet logic with no buffer or pad between
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    N/A   record       3 figures were written to runs/signoff.csv, not compared
    figures: period_ns=0.7407 setup_slack_ns=0.013474 hold_slack_ns=0.007288
    lock,size,structure,design,antenna,frozen,rebuilt,crossings,equiv,placement,grid (4 minutes)
    PASS  lock, size, structure, design, equiv, placement, crossings, grid
    N/A   rebuilt (no [[rebuilt]] view), frozen (nothing frozen), antenna (the kit has no antenna rules)
    routing,lvs,macros (27 minutes)
    PASS  macros       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    bench,coverage,gatesim,rtl,goals (20 minutes)
    PASS  bench        12 of 12 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        2 of 2 items passed
    levels,faults
    PASS  levels       1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    power,ir (7 minutes)
    OPEN  power        error run: power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power above zero
    OPEN  ir           the same error (its currents come from the power check)

Setup +13.5 ps and hold +7.3 ps at every corner (hold was +2.5 ps on the
layout of commit 0b4772c). The project's own checks on this layout: the rules
check passes at the top (no trunk piece, padding and M7 tracks clean), and
flat timing gives setup +6.3 ps at SS, hold +7.0 ps at FF and +19.1 ps at SS,
insertion 644.0 ps, skew 105.7 ps at SS and 73.8 ps at FF.

The timing audit, with fifteen times the default time-outs (``patience =
15``; CPUs 0 to 5 with ``-j 6`` until 09:02 and CPUs 0 to 4 after, shared
from 11:00 with the test command's mutants), ended after 157 minutes::

    clocks,sdc,constrained,exceptions (157 minutes)
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: rst_n, tod_rst_n
    PASS  sdc          21 of 21 items passed
    figures: timed_endpoints=75752 exceptions=13 excepted_endpoints=548 max_delays_ns=0.7407

It wrote facts for each of the 18,831 ports in the functional and the shift
mode at SS: the first two kinds for every port in about 80 minutes, the last
two in about 75 more. This is the first routed top on which the audit ended,
and its ``tool:`` row has left the pending list.

The test command (``.ci/run``) on a clean clone of commit ``b94ab4a`` (the
port buffer option's third settings, off), with an empty HOME, passed in 69
minutes on a shared machine, and its flow built both levels' final databases
byte for byte as the ones above. Its mutants part ran the top's mutants on the
same RTL and bench::

    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Not run on this layout: DRC (over 10 hours).

Top, layout of commit 0b4772c, in groups of checks
---------------------------------------------------

The top rebuilt with the ECO setup round's repeaters and the wider M7 spacing
on long hops (commits 2a44574 and 0b4772c; the flow of commit 6e59c7f, whose
port buffers are off, gave the top's final database of commit 2a44574 byte
for byte). The slice's layout is unchanged (its ECO rounds, run again at each
flow change, gave the same databases), so its whole run below still stands.
The groups, with ``-j 4``::

    parasitics,corners,slack,electrical,record --record (CPUs 4 to 14, 7 minutes)
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 18400 ports meet logic with no buffer or pad between
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    N/A   record       3 figures were written to runs/signoff.csv, not compared
    figures: period_ns=0.7407 setup_slack_ns=0.013702 hold_slack_ns=0.002495
    lock,size,structure,design,antenna,frozen,rebuilt,crossings,equiv,placement,grid (CPUs 4 to 14, 4 minutes)
    PASS  lock, size, structure, design, placement, equiv, crossings, grid
    N/A   rebuilt (no [[rebuilt]] view), frozen (nothing frozen), antenna (the kit has no antenna rules)
    routing,lvs,macros (CPUs 4 to 14, 26 minutes)
    PASS  macros       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    bench,coverage,gatesim,rtl,goals (CPUs 0 to 3, 20 minutes)
    PASS  bench        12 of 12 items passed
    PASS  gatesim      16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        2 of 2 items passed
    levels,faults (CPUs 0 to 3)
    PASS  levels       1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run

The test command (``.ci/run``) on a clean clone of commit ``31f670d``, with an
empty HOME, passed in 64 minutes, and its flow built both levels' final
databases byte for byte as the ones above.

Not run on this layout: mutants (the RTL and the bench are the same as for the
run below, 24 of 30), power and ir (the power check stops on the locked
``macro_mw`` entries, run again on the layout of the flow of commit 2a44574
with the same error), DRC (over 10 hours), and the timing audit (clocks, sdc,
constrained, exceptions), which writes facts for each of the top's 18,831 ports
and had written the last two kinds for 7,151 of them after 126 minutes on the
earlier layout. The record check now goes with the timing group in ``make
signoff``: alone, with levels and faults, it had no figure to compare
(``ERROR record: the checks that ran gave no figure``, on the layout of the flow of commit 2a44574).

Top, layout of commit a0e7651, in groups of checks
---------------------------------------------------

Two whole runs of the top were stopped by the kernel's out-of-memory kill on
this 47 GB machine. At ``-j 8`` the command's own process was killed at 17.2 GB
while three synthesis processes held 25 GB. At ``-j 2`` it grew to 38.8 GB and
was killed beside the mutants' two synthesis processes (29 GB). Before that,
the two runs had passed lock, size, structure, design, crossings, equiv,
placement, grid, bench, parasitics, slack and corners, and left electrical open
as in the runs below. The top is now run in groups of checks, one group at a
time (``make signoff``), and that is listed as a tool item in the pending list.
The mutants and power results below stand for this layout, since neither the
RTL nor the bench nor the layout changed since those runs.

The groups on this layout, CPUs 7 to 14 with ``-j 4``::

    routing,lvs,macros (27 minutes)
    PASS  macros       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    coverage,gatesim,rtl (22 minutes)
    PASS  gatesim      16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    clocks,sdc,constrained,exceptions: stopped after 130 minutes, not finished
    levels,goals,faults
    PASS  levels       1 of 1 items passed
    ERROR goals        0 of 2 items passed
            error bench_min_line_rate_pct: this run measured no figure bench_min_line_rate_pct; it has none
    N/A   faults       no [[fault]] is listed for this run

The goals bound the bench's figures and need the bench in the same run, so
they now go with the bench group. Run so (``--only bench,goals``, 3 minutes),
both passed: line rate 100% and latency 16 cycles. The timing audit was still
writing its facts for the functional and shift modes at SS when it was
stopped, as on the earlier routed top.

DRC was stopped after 35 minutes. The check reads 1,088 windows of 10 um, a
fifth of the die, and had finished 35, so the whole would have taken over
10 hours. Those 35 windows held the kinds of markers that the slice's passing
run also has (V2, V4 and V5 AUX.2, LIG.S.4-5, GATE.S.1, M4.S.5 and M5.S.5) and
20,193 of V7.M8.AUX.2, above the slice's layers, which was not judged. It is
listed in the pending list as not run.

Slice, commit a0e7651
---------------------

The whole run on the slice's layout with the egress hold delays of the ECO
rounds (commits 224c219 to a0e7651), without ``--record``, CPUs 2 to 6, 70
minutes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  design       14 of 14 items passed, 60 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 94 s
    PASS  bench        13 of 13 items passed, 199 s
    PASS  coverage     3 of 3 items passed, 249 s
    PASS  crossings    2 of 2 items passed, 279 s
    PASS  equiv        6 of 6 items passed, 368 s
    PASS  grid         7 of 7 items passed, 680 s
    PASS  lvs          7 of 7 items passed, 772 s
    PASS  placement    4 of 4 items passed, 1216 s
    PASS  macros       11 of 11 items passed, 1408 s
    PASS  gatesim      18 of 18 items passed, 1439 s
    PASS  rtl          7 of 7 items passed, 1467 s
    PASS  electrical   13 of 13 items passed, 1578 s
    PASS  parasitics   3 of 3 items passed, 1587 s
    PASS  slack        36 of 36 items passed, 1595 s
    PASS  corners      11 of 11 items passed, 1595 s
    PASS  power        4 of 4 items passed, 1602 s
    PASS  ir           2 of 2 items passed, 2051 s
    PASS  drc          3 of 3 items passed, 2896 s
    PASS  mutants      2 of 2 items passed, 3097 s
    PASS  exceptions   3 of 3 items passed, 3890 s
    PASS  clocks       16 of 16 items passed, 3892 s
    PASS  constrained  19 of 19 items passed, 3892 s
    PASS  sdc          21 of 21 items passed, 3895 s
    PASS  routing      6 of 6 items passed, 4388 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: setup_slack_ns=0.007508 hold_slack_ns=0.005304 power_mw=144.28 cell_area_um2=19102
    SIGNOFF PASS mactx_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at SS fell from +9.0 to +7.5 ps with the delays, and the drop stayed at
0.31% (estimate). ``runs/signoff.csv`` keeps the figures of the recorded run
below.

Top, commit a0e7651
-------------------

The timing parts on the top routed on that slice's views, with its register
tree centered at FF (``--only parasitics,corners,slack,electrical``, CPUs 7 to
14, 7 minutes)::

    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   6 of 13 items passed
            fail slew/func/SS: 3 pins over; worst rebuffer2001/A 1.972 ns (at most 0.32), rebuffer38711/A 0.3438 ns (at most 0.32)
            fail port_buffers: 18400 ports meet logic with no buffer or pad between
    FAIL  slack        36 of 37 items passed
            fail pending/hold/*: nothing fails under the pending row mactx_top:slack:hold/*: remove the row
    PASS  corners      11 of 11 items passed
    figures: period_ns=0.7407 setup_slack_ns=0.013584 hold_slack_ns=0.002483

Setup and hold pass in both modes at every corner; the hold row has left the
pending list. An earlier build of this layout failed ``parasitics`` on the net
of the centering buffer, which had been made with database calls under the
same name as its cell; the buffer now comes from the buffer command. The
slew miss at ``rebuffer2001/A`` is new in this build: timing repair left a
910 um net along the west margin, where no rows stand.

The mutants ran on the bench of commit bf1e9dd (``--only mutants``, CPUs 0 to
3, 26 minutes on a shared machine)::

    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught

The power check (``--only power``, CPUs 0 to 6, 8 minutes) still stops on the
locked limits::

    OPEN  power        0 of 1 items passed
            error run: power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power above zero

Not run on this layout: routing, LVS, DRC, the drop, ``rtl``, gate-level runs
and the timing audit.

Slice, commit 82adf25
---------------------

The whole run on the layout of commit e9d5ea7 (rebuilt on a new machine; its
reports and ECO edits repeated the earlier ones at 8 threads), with the slice assertions that
wait for reset, ``--record``, CPUs 0 to 6, 56 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 61 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 67 s
    PASS  bench        13 of 13 items passed, 114 s
    PASS  placement    4 of 4 items passed, 136 s
    PASS  crossings    2 of 2 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  gatesim      18 of 18 items passed, 812 s
    PASS  rtl          7 of 7 items passed, 829 s
    PASS  lvs          7 of 7 items passed, 882 s
    PASS  grid         7 of 7 items passed, 974 s
    PASS  power        4 of 4 items passed, 1002 s
    PASS  electrical   13 of 13 items passed, 1018 s
    PASS  parasitics   3 of 3 items passed, 1020 s
    PASS  slack        36 of 36 items passed, 1024 s
    PASS  corners      11 of 11 items passed, 1024 s
    PASS  macros       11 of 11 items passed, 1102 s
    PASS  ir           2 of 2 items passed, 1314 s
    PASS  drc          3 of 3 items passed, 1640 s
    PASS  mutants      2 of 2 items passed, 1710 s
    PASS  exceptions   3 of 3 items passed, 2894 s
    PASS  constrained  19 of 19 items passed, 2896 s
    PASS  clocks       16 of 16 items passed, 2896 s
    PASS  sdc          21 of 21 items passed, 2897 s
    PASS  routing      6 of 6 items passed, 3332 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mactx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures equal those of the run below, and ``runs/signoff.csv`` did
not change.

Top, commit d521788
-------------------

The top's whole run takes over two hours, and it was not made in this
session. The checks ran in parts instead, each with ``--only`` (so no part is a
sign-off). The first two parts, side by side on CPUs 0 to 7 and 8 to 14, were
stopped by the kernel's out-of-memory killer after 20 minutes (one process of
the first part had reached 21 GB); what they had finished stands below, and the
rest ran again one part a time, without the routing and LVS checks::

    PASS  lock, size, structure, design, equiv, crossings (7 of 7), bench (12 of 12)
    PASS  gatesim      16 of 17 items passed: the 16 runs pass; the 17th item
                       asked for the pending row of the old gate-level miss to go
    PASS  placement, grid (7 of 7), macros (7 of 7), parasitics, corners (11 of 11)
    PASS  coverage     3 of 3 items passed
    OPEN  electrical   6 of 13 items passed
            fail slew/func/SS: 8 pins over; worst load_slew35382/A 0.409 ns (at most 0.32)
            fail port_buffers: 18400 ports meet logic with no buffer or pad between
    FAIL  slack        30 of 37 items passed
            fail pending/setup/func/SS: nothing fails under the pending row: remove the row
            fail hold/func/SS: -0.019359 ns, egr_data[753] to u_slice0/egr_data[753]; 300 of 28307 endpoints miss
            fail hold/func/TT: -0.015401 ns, egr_data[49] to u_slice0/egr_data[49]; 118 of 28307 endpoints miss
            fail hold/func/FF: -0.021823 ns, egr_data[49] to u_slice0/egr_data[49]; 691 of 28307 endpoints miss
            (the same in the shift mode)
    figures: setup_slack_ns=0.023372 hold_slack_ns=-0.021823

Setup now passes at every corner, and the two rows that it made stale (the
setup miss and the gate-level miss) have left the pending list. Not run on this
layout: routing, LVS, DRC, power and the drop (power stops on the locked
``macro_mw`` entries, as in the run below), levels and record. The ``rtl``
check was in the part that the kernel stopped and did not run again.

The mutants ran alone afterwards (CPUs 8 to 14, 20 minutes)::

    OPEN  mutants      1 of 2 items passed
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

The control-logic item passed, and the score is the one already listed.

The timing audit (``--only clocks,sdc,constrained,exceptions``, CPUs 0 to 7)
had written its FF reports but not ended after 86 minutes, and was stopped
before the session's end; none of its four checks has a verdict on this layout.

Slice, commit e9d5ea7
---------------------

``signoff run signoff/mactx_slice.toml -j 7 --record`` on CPUs 0 to 6, 70
minutes, on the layout with the ECO rounds (see the ECO record)::

    PASS  slack        36 of 36 items passed, 1433 s
    PASS  electrical   13 of 13 items passed, 1427 s
    PASS  clocks, sdc, constrained, exceptions (the timing audit took 31 minutes)
    PASS  drc          3 of 3 items passed, 1888 s
    PASS  mutants      2 of 2 items passed, 1979 s
    SIGNOFF PASS mactx_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures::

    setup_slack_ns=0.008991 hold_slack_ns=0.005284 port_skew_ns=0.029623 clock_skew_ns=0.0516
    clock_latency_ns=0.2868 power_mw=143.78 ir_drop_pct=0.3126 cell_area_um2=18896 placed_cells=121768

DRC ran on 126 of the die's 630 windows, as the command draws them, and LVS
traced the GDS's metal to the cells' pins, since the kit has no LVS deck. The
memories' power rests on their typical-only views and is an estimate.

Slice, commit 5a84fa7
---------------------

``signoff run signoff/mactx_slice.toml -j 7 --record`` on CPUs 0 to 6, about
60 minutes. The run was made with the pending list of the previous layout, so
the rows of checks that now pass (routing, DRC, LVS, parasitics, setup, the
drop and the record) were reported as stale; the pending list was brought to
this run's misses afterwards. With it, the run's misses are these, all listed::

    OPEN  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk_gated: 0.043742 ns (at most 0.037035), u_read.s10_stamp_valid[1]$_DFF_P_/CLK at 0.3241, mean 0.2803; 1 of 5401 port registers over
    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ctl_valid
    FAIL  slack        34 of 37 items passed
            fail hold/func/FF: -0.002105 ns (at least 0), ctl_data[14] to u_ctl_store.g_beat[2].beat_data[14]$_DFF_P_/D; 1 of 46784 endpoints miss, by 0.002105 ns in all
            fail hold/shift/FF: -0.002105 ns (at least 0), ctl_data[14] to u_ctl_store.g_beat[2].beat_data[14]$_DFF_P_/D; 1 of 46784 endpoints miss, by 0.002105 ns in all

Every other check passed: lock, size, design, structure, bench, coverage,
crossings, grid, equiv, placement, LVS, gatesim, rtl, parasitics, corners,
macros, power, the drop, DRC, mutants, exceptions, constrained, sdc, routing
and goals. DRC ran on 126 of the die's 630 windows, as the command draws them,
and LVS traced the GDS's metal to the cells' pins, since the kit has no LVS
deck. The figures::

    setup_slack_ns=0.008991 hold_slack_ns=-0.002105 power_mw=143.78 die_area_um2=60168
    cell_area_um2=18895 wire_length_um=1.586e+06 synth_cells=93449 timed_endpoints=96156

The static drop came to 0.31% on ``VDD`` (2.19 mV) and 0.29% on ``VSS``, both
at the clock buffers near (176, 124) um, within the slice's 0.4% share. The
previous layout (commit ac0a63c) had failed that check at 1.53%; see the
routing record.

The one hold miss and the missing port buffer are small, and an ECO stage on
the routed database is the intended fix; it was not written in this series.

Top, commit 5a84fa7
-------------------

Two runs were made on the routed top. The first left out the function checks
and DRC (``--only`` placement, macros, grid, routing, LVS, parasitics,
corners, slack, clocks, electrical, sdc, constrained, exceptions, power and
the drop; CPUs 7 to 14, 77 minutes). The second is the whole run, started
beside it on CPUs 0 to 6 (see below for how far it got). The first gave::

    PASS  placement, grid, macros, parasitics, corners, lvs, routing
    ERROR power        error run: power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power above zero
    ERROR ir           (the same)
    FAIL  slack        29 of 36 items passed
            fail setup/func/SS: -0.076777 ns (at least 0), egr_data[7787] to u_slice7/egr_data[619]; 98 of 28312 endpoints miss, by 0.8994 ns in all
            fail hold/func/FF: -0.026648 ns (at least 0), egr_data[4145] to u_slice4/egr_data[49]; 1220 of 28307 endpoints miss, by 7.601 ns in all
            (hold also misses at SS by 11.9 ps and at TT by 14.7 ps, in both modes)
    FAIL  electrical   6 of 13 items passed
            fail slew/func/SS: 3 pins over; worst g_link[4].g_stage[1].u_stage.down_data_out[34]$_DFF_P_/D 0.3686 ns (at most 0.32)
            fail port_buffers: 18376 ports meet logic with no buffer or pad between: egr_bytes[0], ...
    ERROR sdc, exceptions, clocks, constrained
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log

The setup and hold misses lie on the same egress ports into the slices. The
top's tree brings the slices' registers in up to 180 ps apart (flat timing),
and the port budgets count from their mean, so the far slices lose setup and
the near ones hold, and the straight port nets carry no hold buffer at the top.
The missing port buffers are the flow's own choice: placement takes the top's
port buffer out where a port runs straight to a slice pin that has its own,
and sign-off asks for one at every port.

The power and drop checks stop on the locked limits, which give
``macro_mw`` for the two memories at the top, although every memory stands
inside a slice. The audit of ``func`` at SS ran past its time-out on the
routed top, where the same audit on the placed top finished within the early
run's seven minutes; its log was still printing that ``clk`` and ``tod_clk``
have no common period when it was stopped. The cause is not found. All of
these are open and listed with their figures.

The whole run reported crossings as failed: 128 scan inputs into the slices
had no entry. They are unread in the functional mode, and the sign-off
configuration now lists them as static; that entry came after the run began
and has not been through a run yet. The whole run passed lock, size, structure, design, equiv, placement and grid in its first nine minutes, and then ended without a verdict about 70 minutes in, when the session's background jobs stopped; it was not run again, so the top has no whole run and no row in ``runs/signoff.csv`` yet.
