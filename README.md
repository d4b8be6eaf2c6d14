# Karun-QTM

Karun-QTM is the queue-occupancy snapshot and microburst telemetry engine of one
switch traffic-manager slice. Each of the slice's four egress pipes has a
hardened partition, `qtm_pipe`, that keeps a 64-bit live record of each of its
512 queues, takes an event per cycle and exports a coherent snapshot of every
queue at each epoch flip. The top, `qtm_slice`, holds the epoch controller, an
AHB-Lite slave on its own clock, a four-lane depth and peak histogram engine and
a burst log. The design targets ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V,
100 C) with 54 SRAM macros, and is built by the team's own Yosys and OpenROAD
Tcl flow under make.

## Status

![qtm_slice after routing](runs/qtm_slice_final.png)

The top `qtm_slice` after the release 1.2 ECO (run r18), with its four
partitions (above). The routed partition of r18 is in
`runs/qtm_pipe_final.png`, and both levels as r20 built them in
`runs/qtm_slice_final_r20.png` and `runs/qtm_pipe_final_r20.png`.

Release 1.2 is signed off at both levels. It is a functional change (drop
interrupt, LOG_DROP held at its top, new ID) made as an ECO on release
1.1's routed top, with buffers at the far scan inputs (see Release 1.2
below). r18 is `make signoff THREADS=12 SIGNOFF_FLAGS=--record` from a
clean clone with an empty build folder, begun at 16a1d39 and moved on to
86da859, which changes only two ECO stage scripts, before any ECO stage
ran. It rebuilt the partition and release 1.1's top from release 1.1's
scripts, ran the ECO, and ended `signoff: 35 passed, 0 failed` after 3
hours 1 minute (`runs/make_signoff_r18.rst`). The partition's and the
ECO'd top's sign-off runs read SIGNOFF PASS and are recorded in
`runs/signoff.csv`, the top's with `frozen` passing and its goals met, and
the release runs (`signoff run --release`) of both levels followed on the
same databases and read SIGNOFF PASS.

`make signoff` from a clean clone passes on a host whose rebuild of
release 1.1's top differs from r18's. r20 (`runs/make_signoff_r20.rst`) is
`make signoff THREADS=12`, without `--record`, from a clean clone at
4e7954e on a Debian 13 host, and ended `signoff: 35 passed, 0 failed`
after 2 hours 37 minutes. Its partition placement and release 1.1's top
equal those of r19, which failed there (`runs/make_signoff_r19.rst`):
the ECO's sweep removed 581 cells, not r18's 585, and the ECO'd top failed
`frozen` and the `cells_removed` goal, which then named r18's build. Since
4e7954e both are written in the build from the logic stage's report on the
top that the build holds (see Release 1.2, `runs/eco_table.rst`), and r20's
ECO'd top read SIGNOFF PASS with `frozen` 9 of 9 and goals 10 of 10 (setup
+5.2 ps, hold +3.3 ps). The release runs of both levels on r20's databases
read SIGNOFF PASS. Release 1.2 stays r18's layout and record
(`runs/signoff.csv`); r20 builds the same release from the same RTL and
stage scripts, on the other placement result. The commits after 4a23dd5
change `make signoff`'s item order (cee5e78), the bench and the patch's
line numbers (1d89fa3), the ECO's table (4e7954e) and documents.

Release 1.1 is r15 at 6837054 (see Release 1.1 below); r18 rebuilt its
partition with the same sign-off figures. Figures in this README come from
r15 unless they name another run; the top's release 1.2 figures come from
r18 and are in the Release 1.2 section, and the targets table below is
release 1.1's.

Closed:
- the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the
  integration notes (`doc/integration.rst`) and the design review table
  (`doc/design_review.rst`, faults R1 to R12 and S1 to S5)
- the Murphi models of the snapshot protocol (`make model`, `doc/model_check.rst`)
- the RTL of both levels, the reference model and the self-checking
  testbenches; coverage 100% of lines and branches in the partition and
  99.8% and 99.7% at the top, held in CI; mutants at their bars at both
  levels, with every survivor answered by a test or a reason
  (`runs/bench_mutants.rst`); two hand-made one-line faults (EPOCH_LEN's
  minimum test taking bit 24, and bit 62's parity check leaving out bit 30)
  that passed every run now fail the flip and saturation runs
  (`tests/cases/mutants`, same record)
- the partition's own bench at its ports compares every exported snapshot's
  depth and peak with the model at the flip (2,560 a run,
  `runs/bench_snapshot_monitor.rst`)
- RTL freeze at 82d1702: later RTL changes need a reason from a report, a
  review or a failing test, recorded in `runs/`
- scan: 9 chains per partition and 13 at the top, stitched by location; the
  shift simulation passes all 49 chains, the longest of 372 flops in
  release 1.2 (371 in release 1.1)
- the partition `qtm_pipe`: SIGNOFF PASS with setup +4.9 ps and hold +2.0 ps,
  VSS drop 0.325% against 0.4%, every clock, electrical, DRC, LVS (by metal
  trace), equivalence, gate-level and mutant check passing
  (`runs/make_signoff_r15.rst`, `runs/pipe_clock_tree.rst`)
- release 1.2's top, `qtm_slice_eco`: SIGNOFF PASS with setup +6.3 ps and
  hold +3.4 ps, `frozen` against release 1.1's top and the goals on cells
  moved (0), added (978) and removed (585) passing, and every item of
  `make signoff` passing on it (r18, see Release 1.2); on the other
  placement result of the partition, SIGNOFF PASS with setup +5.2 ps and
  hold +3.3 ps, 980 cells added and 581 removed, and every item passing
  (r20)
- release 1.1's top `qtm_slice`: SIGNOFF PASS with setup +5.4 ps and hold +3.0 ps,
  clock-pin slew 33.0 ps at TT against 60 (r12 missed it with 61.7 ps, and
  the tree stage now moves leaf buffers to their registers), IR drop 1.29%
  and 1.74% against 2.1%, the IR sum 1.61% and 2.07% against 2.5%, LVS, DRC,
  routing and the levels check passing; flat timing at SS and FF in both
  modes, flat insertion 455.2 to 543.1 ps at SS and 29.2 ps between the
  levels' means
- the hand-off views of both levels (`make views`), a setup and a hold view
  per corner, compared with flat timing by `make signoff` at SS, TT and FF
  in both modes on at least one path through each port group: the
  partition's within 3.0 ps and the slice's within 1.4 ps, but for two
  listed paths (below); release 1.0's single view fails that
  comparison at every output's hold, which `make signoff` checks as a
  failing case (`runs/views_release_1_1.rst`)
- the partition views that the top's sign-off reads (`make context`),
  written in the top's context, at most 3.0 ps optimistic against
  flat timing on the worst path through each of the partitions' port
  groups, where release 1.0's read 50.1 ps (`runs/views_release_1_1.rst`)
- the withdrawn-memory step of `make signoff` with its failing case
- CI (`make check`, which ends with `check: 9 passed, 0 failed`)

Open (none is in `signoff/pending`, which is empty):
- release 1.1's top, the ECO's start, does not repeat from one clean run
  to the next. The partition's placement ends at 141,287.5 or 141,287.7 um
  of wire from equal inputs: four reruns on one host gave both, parting at
  the last step, `optimize_mirroring`, whose result depends on state that
  the database does not carry. The cause was not traced further
  (`runs/eco_table.rst`). The ECO'd top's `[frozen]` list and
  `cells_removed` bounds follow the build, and both results have passed
  every item (r18 and r20). No sign-off run on a top of r18's result has used the
  generated table; `make check` checks the generator's table for r18's
  base
- the ECO's reroute: after any ECO change, release 1.1's stage and release
  1.2's both route every wire again from the global routes (22 minutes of
  detailed routing for release 1.2's top in r18 at 12 threads). Routing
  only the changed nets with the other wires held left spacing misses
  against the held wires that the router does not flag
  (`runs/eco_changed_nets.rst`), so `nets_rerouted` (14,162) has no goal
- release 1.1's ECO stage has a hole that release 1.2's repair stage
  closes: a repair that only swaps thresholds saves the database while the
  global router's incremental mode has taken the wires off the swapped
  cells' nets (seen in e1, `runs/eco_release_1_2.rst`); it has not struck
  a release 1.1 run
- the partition's detailed route does not repeat itself at 12 threads: r17
  and r18 on one host routed it with 981 and 997 violations after the
  second round and 9 um apart in wire, from equal databases. Its netlist,
  LEF and Liberty views and its sign-off figures came out equal, and so did
  every database of release 1.1's top, but its GDS and parasitics differ
  (`runs/make_signoff_r18.rst`)
- the flat timing and flat clock items print 1,660 STA warnings (`object
  'NULL' not found`) while reading the partitions' parasitics; their
  annotation check passes, and the cause was not traced
- `hresetn`'s crossing bound into the core domain reads 30.8 to 36.2 ps optimistic
  from the slice's views in r18, which cannot carry a bound that ignores clock
  latency; it stays in the comparison as a listed miss
  (`tests/cases/views/listed_misses.txt`)
- the checks of the hand-off views are single numbers taken at a BUFx4's
  slew on each pin; the top's sign-off reads views with check tables over
  the slew, but the hand-off set has none
- the top's port-register skew at SS is 29.0 ps in r18 and 43.2 ps in r19
  and r20 against 45.5 (31.1 in r14 and r15, 44.0 in r13); its latest register is in burst-log FIFO 1 in
  r18 as in r14 and r15, which the placer puts in two halves (116 um apart in r13), giving its
  gated trees a third level. Splitting its entry gates should gain 40 to 50
  ps and was not run (`runs/slice_port_skew.rst`, traced on r13)
- the partition's snapshot monitor runs in the partition's own bench, which
  sign-off runs only for coverage and mutants, since the slice bench may not
  reach inside the design
- paths through the macros and the power and IR figures are estimates,
  since the kit's SRAM views are typical only
- sign-off's DRC deck runs on a draw of windows (36 of the partition's 135
  and 130 of the top's 648 in r18), and the other windows were not checked

## Targets and results

All figures come from r15, `make signoff` at 6837054 (`runs/make_signoff_r15.rst`),
and equal r14's. Sign-off figures come from each level's recorded run, flat
figures from the project's own scripts in the same run. Paths through the macros rest on
their typical-only views with a 10% derate and are estimates.

| target | limit | qtm_pipe | qtm_slice | source |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 909 ps | met, +4.9 ps (estimate through the macros) | met, +5.4 ps; flat +4.9 ps | sign-off slack; `make own-flat-func-SS` |
| hold at SS and FF | 0 | met, +2.0 ps | met, +3.0 ps; flat +3.2 ps | sign-off slack; flat timing |
| event, timer, AHB and interrupt budgets | 360, 500, 1,000, 410 ps | sdc check passes | sdc check passes | sign-off sdc |
| core insertion | at most 595 ps | 275.3 ps mean at the port registers at SS | 455.2 to 543.1 ps flat at SS | sign-off clocks; `make own-clock-SS` |
| skew across partitions | at most 100 ps | \- | 29.2 ps between the levels' means | `make own-clock-SS` |
| port-register skew | 5% of the period | met, 28.9 ps at SS | met, 31.1 ps at SS | sign-off clocks |
| clock-pin slew at TT | 60 ps | met, 28.7 ps | met, 33.0 ps | sign-off clocks |
| SLVT share | at most 32% | 2.8% | 0.5% | floorplan check on the final layouts |
| starting utilisation | 53% | 52.98% | 52.98% | floorplan check |
| plain channels | at most 12 um | \- | 11.88 and 11.89 um | floorplan check |
| static IR drop | 0.4% + 2.1% per rail | met, 0.325% on VSS | met, 1.29% on VDD and 1.74% on VSS; sum 1.61% and 2.07% against 2.5% | sign-off ir; `make own-ir-sum` |
| routing | no overflow, no violation | 0 and 0 | 0 and 0 | route, sign-off routing |
| DRC, LVS | stock classes only | pass (LVS by metal trace) | pass (LVS by metal trace) | sign-off drc, lvs |
| cells | plan 18,000 and 22,213 | 15,660 at synthesis, 13,776 in sign-off's count (buffers and ties aside) | 22,288 at synthesis, 20,593 in sign-off's count | sign-off size, synthesis |
| macros | 12 and 6, no 256x64 | 12 | 6 + 4 partitions | memory check, floorplan check |
| events per cycle | at least 4.0 | | 4.000 | bench, `test=workload` |
| sweep | at most 1,024 cycles | | 546 worst | bench, all runs |
| event-to-write latency | at most 6 cycles | | 6 | bench |
| flip latency | at most 4 cycles | | 2 | bench |
| power on the workload | | 66.5 mW | 305.9 mW for the slice, the four partitions included | sign-off power |
| timing views against flat timing | 5 ps | within 3.0 ps, setup and hold, both modes, SS, TT, FF | within 1.4 ps but for two listed paths | `make signoff` view comparison |

## Release 1.2

Release 1.2 makes dropped bursts raise the interrupt, stops the four
LOG_DROP counters at 0xFFFFFFFF and reads 0x51540002 from ID (IRQ bit 1 and
CTRL bit 2 in `doc/interface.rst`, marked "release 1.2"). With CTRL bit 2 at
0 and no counter at its top the block behaves as release 1.1 did. The change
is made after freeze, as an ECO on release 1.1's routed top, and the same
ECO puts a buffer at each scan input whose first cell lies far from its pin
(`scan_in[0]` to `scan_in[8]`, 57 to 130 um away). The partition does not
change.

How it is built:
- `rtl/` stays release 1.1's, and so does `tb/` but for tests added since
  (the flip and saturation runs' checks of 1d89fa3). The change to the RTL,
  the reference model and the bench is `eco/release_1_2.patch`, which make
  applies to a copy in `build/eco/src`; `designs/qtm_slice_eco.json` runs
  the bench on that copy, and `make check` runs the bench on both.
- The bench tests the drop interrupt in the existing log and reset runs
  (twelve runs, 8.9 s of simulation in r19 against sign-off's 40 s).
  Saturation takes 2^32 drops, which no bench run reaches, so `formal/` proves by k-induction that a counter at
  its top stays there and that a drop at the top still sets IRQ bit 1, and
  the same proof fails on release 1.1's RTL. Sign-off's coverage has no
  point of its own for the held count, so nothing is excluded. The review
  table has rows E1 to E8 (`doc/design_review.rst`).
- `make eco` synthesises the patched RTL (sign-off's equivalence
  reference), copies the fan-in cones of the 135 endpoints whose function
  changed into release 1.1's final database and sweeps the cells that they
  leave dead, places the new cells with every release 1.1 cell locked,
  clocks the three new scan flops from the existing tree and stitches them
  into the nearest chains, buffers the far scan inputs, sizes the new cells
  on estimated wires with 40 ps of setup asked for (the new counter cones
  read up to 32 ps worse once routed), routes, repairs on extracted wires
  with new cells and threshold swaps only, and finishes.
- `signoff/qtm_slice_eco.toml` includes the locked limits unchanged and adds
  `[frozen]` against release 1.1's final top (ports, pins, pin order,
  outline, placement, clock tree, M8 and M9, with the swept cells and new
  flops listed) and goals on the cells moved (0), added (950 to 1,250) and
  removed (from the number swept to 10% more, rounded up to the next ten:
  585 to 650 on r18's base). The sweep takes the placement buffers that
  release 1.1's top carries on the old cones, and these differ from one
  build of that top to the next, so the `[frozen]` list and the
  `cells_removed` bounds are written in the build from the logic stage's
  report (`make eco-table`, `scripts/eco_frozen.tcl`), and the
  configuration includes that file; a run without it stops with SIGNOFF
  ERROR. The bench and early runs, which judge neither, include an empty
  file. Every wire is routed again after the ECO, as in
  release 1.1's own ECO stage, so `nets_rerouted` counts nearly every net
  and has no goal; routing only the changed nets with the other wires held
  was tried again and is described under Open.

Release 1.2 is r18 (`runs/make_signoff_r18.rst`): `make signoff
THREADS=12 SIGNOFF_FLAGS=--record` from a clean clone with `build/` empty,
begun at 16a1d39 and with its ECO stages run at 86da859. It passed all 35
items, and `signoff run --release` followed on both levels. The ECO started from release 1.1's top as
r18 rebuilt it; r15's build was lost with its machine, so its stamps could
not be compared, but the rebuilt partition gave r15's sign-off figures and
the rebuilt top r14's stage figures (the record says how far each was
compared). Figures are sign-off's counts and timing unless they name the
flow:

| figure | release 1.1 (r15) | release 1.2 (r18) |
|---|---|---|
| endpoints changed, new registers | | 135, 3 |
| cells added | | 978: 941 copied, 9 scan-input buffers, 27 sizing buffers, 1 hold buffer |
| cells removed | | 585, swept from the old cones |
| cells resized | | 0 of release 1.1's; 49 new cells sized before the route, none after |
| cells moved | | 0 |
| nets rerouted | | 14,162 (every wire was routed again; no goal) |
| stage time | | logic 5 s, place 80 s, route 1,476 s, repair 42 s, finish 36 s |
| flow's extracted timing before the repair | | setup +6.3 ps, hold +3.4 ps; nothing to repair |
| setup at SS | +5.4 ps | +6.3 ps |
| hold | +3.0 ps | +3.4 ps |
| power on the workload | 305.9 mW | 305.9 mW |
| flat timing, func SS setup and FF hold | +4.9 and +3.2 ps | +4.9 and +3.2 ps |
| scan inputs, views against flat hold at SS | up to +9.9 ps at `scan_in[0]` (listed); `scan_in[2]`, `[4]` and `[8]` not compared | +0.4 to +1.6 ps, all 49 compared |
| sign-off runs | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks, `frozen` 9 of 9 and goals 10 of 10 |
| release runs | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks (the partition's: 29, as in r15) |

The new bench tests pass on the patched RTL (sign-off's bench and `make
check`) and on the ECO'd netlist (sign-off's gate-level bench, 24 of 24).
The port-buffer rule that e1 failed at `core_rst_n` passes, the listed miss
at `scan_in[0]` is gone from the view comparison, and `hresetn`'s bound is
its one listed miss.

Open at the release: the ECO's full reroute, release 1.1's ECO stage's
repair hole, the partition's detailed route not repeating at 12 threads,
the flat items' unexplained STA warnings, `hresetn`'s listed miss, the
hand-off views' single checks, FIFO 1's split placement behind the
port-register skew, the estimates through the typical-only macros, and
sign-off's sampled DRC windows (all under Open above).

The development run e1 (`runs/eco_release_1_2.rst`), on r15's top with the
scripts at 1705c73, left setup at +0.5 ps and failed the port-buffer rule,
and r17, the try before r18, stopped in the ECO's place stage; both are
described in their records.

## Release 1.1

Release 1.1 is r15: `make signoff THREADS=12 SIGNOFF_FLAGS=--record` from
a clean clone at 6837054, with `build/` empty, which passed all 35 items
(`runs/make_signoff_r15.rst`). It changes the timing views and their checks
only. The commits after 4093ea5, where r14 ran first, add documents, the
list of the comparison's known misses (`tests/cases/views/listed_misses.txt`)
and a corrected comment, and those after 6837054 only documents. The RTL,
constraints, layout stages and limits are release 1.0's, and the layouts
were rebuilt from the same inputs. They do not equal r13's byte for byte,
since r14's partition placement ended 0.2 um of wire longer with equal stage
stamps, for a cause not found, so every later stage and figure moved a
little (setup +4.9 and +5.4 ps, hold +2.0 and +3.0 ps, against r13's +6.8,
+5.8, +1.7 and +2.5 ps). r15 then gave r14's figures exactly.

What changed:
- each level's hand-off set has a setup and a hold view per corner, read
  with `read_liberty -max` and `-min`; the hold view carries each output's
  earliest clock-to-output delay, which release 1.0's single view lacked
- `make signoff` compares every view with flat timing of its level, both
  modes at SS, TT and FF, with release 1.0's view kept as a failing case
- the top's sign-off reads partition views written in its context
  (`make context`), with checks tabled over the pin slew and derates that
  bound the other clock-to-output delay, and a boundary comparison in `make
  signoff` holds them to flat timing; release 1.0's sign-off read the
  partition's `views`, up to 50.1 ps optimistic at SS, and both sign-off
  runs were recorded again

Worst difference of the views against flat timing in r15 (and r14), view
less flat in ps (positive reads optimistic), over both modes:

| views | check | SS | TT | FF |
|---|---|---|---|---|
| `qtm_pipe` hand-off | setup | -1.3 to +2.7 | -1.4 to +2.4 | -1.5 to +2.5 |
| `qtm_pipe` hand-off | hold | -1.6 to +3.0 | -1.6 to +2.5 | -1.7 to +2.2 |
| `qtm_slice` hand-off | setup | +0.7 to +1.1 | +0.6 to +0.9 | +0.4 to +1.4 |
| `qtm_slice` hand-off | hold | +0.6 to +1.3 | +0.3 to +1.0 | +0.1 to +0.5 |
| `qtm_slice`, `hresetn`'s crossing bound (listed) | setup | +29.8 | +33.7 | +35.5 |
| `qtm_slice`, `scan_in[0]` (listed since r14) | setup, hold | -6.1, +9.9 | -5.3, +8.0 | -4.4, +6.6 |
| partition views read by the top's sign-off, at the boundary | setup, hold | +2.8, +0.1 | \- | +3.0, +1.7 |

Release 1.0's single view per corner fails the partition's hold comparison
at every compared output, by 52.5 to 71.5 ps at SS, which `make signoff`
keeps as a failing case. r14's run ended with three failed items, the
slice's shift comparisons at `scan_in[0]`. The path was then listed as a
miss, and r15 passed every item with the list. A probe over all 49 scan
inputs found `scan_in[2]`, `scan_in[4]` and `scan_in[8]` missing in the same
way, and they are not in the comparison (`runs/views_scan_inputs_r14.rst`).

Open at the release: the two listed misses of the slice's views
(`scan_in[0]`'s lumped pin wire and `hresetn`'s crossing bound) and the
same pin wire at `scan_in[2]`, `scan_in[4]` and `scan_in[8]`, the hand-off
views' single checks at a BUFx4's slew, the ECO's full reroute, FIFO 1's
split placement behind the top's port-register skew (31.1 ps in r14, 44.0
in r13, fix traced and not run), the estimates through the typical-only
macros, and sign-off's sampled DRC windows.

## Release 1.0

Release 1.0 is the block as built by r13: `make signoff THREADS=12
SIGNOFF_FLAGS=--record` from a clean clone at bdebb73, with `build/` empty
(`runs/make_signoff_r13.rst`). The commits after bdebb73 up to this section
change only documents, the record (`runs/signoff.csv`), the layout
pictures and the view comparison scripts (`scripts/compare_views.tcl`,
`scripts/view_slack.tcl`, and `scripts/flat_timing.tcl`, which now also
accepts TT and is unchanged at SS and FF), so `make` at this commit
rebuilds the same stages from the same inputs.

| level | recorded run | release run | setup at SS | hold | clock-pin slew at TT | IR drop |
|---|---|---|---|---|---|---|
| `qtm_pipe` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks | +6.8 ps | +1.7 ps | 27.3 ps | 0.316% and 0.325% |
| `qtm_slice` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | +5.8 ps | +2.5 ps | 29.9 ps | 1.29% and 1.74% |

Signed off: both levels at every target of the specification, hold at SS and
FF, and every project check of `make signoff` (flat timing, flat clock, IR
sum, scan shift, four-state, floorplan and scan rules, withdrawn memory and
the hand-off views), each with the figure in the targets table above.

Open at the release, none of which is a sign-off item:
- the ECO routes every wire again, 46 and 51 minutes a level, since routing
  only the changed nets left misses that the router does not flag
- the timing views serve setup at every corner, and hold at the inputs only,
  because their clock-to-output arcs carry the late delays (up to 88.8 ps
  optimistic at SS at the outputs); hold at the outputs is taken from flat
  timing, as the integration notes say
- the top's port-register skew at SS has 1.5 ps of room
- paths through the macros and the power and IR figures are estimates,
  since the kit's SRAM views are typical only
- sign-off's DRC deck runs on a draw of windows (36 of the partition's 135
  and 130 of the top's 648 at the release), and the other windows were not
  checked

## Using the repository

The tools are those installed on the build machine: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, SymbiYosys with Yices (for the
proof in `make check`), Rumur (for `make model`) and the
`signoff` command, which is the project's sign-off. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7` at run time and never copied into the
repository. `build/` holds every generated file.

The test command, which CI runs through `.ci/run`, is `make check`.

| command | what it does |
|---|---|
| `make check` | sign-off's lock, design, bench, coverage and mutant checks on both levels, and on release 1.2's patched RTL; the drop-counter proof (`make check-proof-drop`, SymbiYosys), which must pass on the patched burst log and fail on release 1.1's; `qtm_pipe` through placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, the floorplan and scan chain check); early sign-off on both levels and on the patched synthesis; and the ECO table's generator on the logic reports of two builds of release 1.1's top and on a cut report (`make check-eco-table`, `tests/cases/eco_table`) |
| `make` | both levels of release 1.1 through synthesis, scan, floorplan, power grid, placement, clock tree, routing, the timing ECO and finish (GDS, netlist, SPEF, and the partition's LEF and Liberty views) |
| `make eco` | release 1.2 on release 1.1's final top, in `build/qtm_slice_eco`: the patch (`eco/release_1_2.patch`) applied to a copy of the RTL and bench, synthesis of the patched RTL, the changed cones copied in (`scripts/eco_cones.py`), placement, scan and sizing of the new cells, route, repair on extracted wires and finish (`eco/eco.mk`, `flow/eco_*.tcl`) |
| `make eco-table` | the ECO'd top's `[frozen]` table and `cells_removed` goal (`build/qtm_slice_eco/eco_table.toml`, which `signoff/qtm_slice_eco.toml` includes) from the logic stage's report on the release 1.1 top in the build; `make signoff` writes it before the top's run |
| `make signoff` | `make` and `make eco`, then `signoff run` on the partition and on the ECO'd top (release 1.1's top is built as the ECO's start and has no run of its own), the hand-off and context views and the project's own checks: scan shift simulation of every chain, floorplan and scan rules on the final layouts, four-state simulation, flat timing in both modes at SS and FF, flat clock insertion and skew, the sum of the two IR drops, the comparison of every view with flat timing (both levels and modes, SS, TT and FF), the boundary comparison of the partition views that the top's sign-off reads, and the late-only view's failing case. The items run three at a time where their inputs allow (`SIGNOFF_JOBS`), each with its log in `build/check/signoff` |
| `make views` | the hand-off files of the partition and of the ECO'd top from their final databases, in `build/qtm_pipe/handoff` and `build/qtm_slice_eco/handoff` with a manifest: GDS, abstract LEF, a setup and a hold view at SS, TT and FF, netlists, SPEF and both modes' SDC (`runs/views_release_1_1.rst`) |
| `make context` | the partition views that the top's sign-off reads, in `build/qtm_pipe/context`, written in the top's context with their derates |
| `make pictures` | the layout pictures in `runs/` |
| `make model` | the two Murphi models of the snapshot protocol and their broken variants (outside CI, needs Debian's `rumur`) |

`make signoff` takes a few hours and runs outside CI. Give it a fixed
`THREADS`, and `SIGNOFF_FLAGS=--record` for the run that sets the record.
The stages do not all repeat exactly at one thread count: the partition's
placement ends in one of two results from equal inputs on one host, and its
detailed route differs between runs (see Open), so release 1.1's top, the
ECO's start, can differ from one clean run to the next. The ECO'd top's
checks that name that top's cells follow the build (see Release 1.2). `runs/signoff.csv`
holds the main figures of the last recorded sign-off run, which the
command's `record` check compares against. The own checks need
Icarus Verilog, OpenSTA (`sta`) and Tcllib's `json` package besides the tools
above. `scripts/bump_sources.tcl` writes the supply bumps that sign-off takes
as power sources (`signoff/qtm_slice.bumps.toml`, generated, committed) from
the top's power grid, and must be run again when the die changes.

## Documents

- `doc/plan.rst`: the plan, which is the specification with its floorplan and clocking
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/design_review.rst`: the faults found in the plan and what covers each
- `doc/model_check.rst`: the Murphi models and what they found
- `runs/`: the table of runs and a record of each run that decided something

## Memory release

The qualified memory release withdraws the single-port 256x64 macro, which the
first architecture used for the shadow copies and the burst log. The memory
set-up stage drops that shape from the installed kit's macro list at build
time, so no later stage can instantiate it. Each partition's shadow copy is
four single-port 128x64 macros, one per bank, beside the bank's pair of update
and export register files, and the burst log is two single-port 128x64 macros
with entry n in bank n mod 2. The event-to-write latency (6 cycles), the flip
latency (2 cycles) and the sweep bound are unchanged by the rebank; the
bench measures 6 and 2 cycles and a worst sweep of 546 cycles against 1,024
in every run of both levels' benches in r13.
