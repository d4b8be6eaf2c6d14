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

The top `qtm_slice` after detailed routing and fill in trial12, with its four
partitions (above). The routed partition is in `runs/qtm_pipe_final.png`.

The partition `qtm_pipe` is signed off twice. Its sign-off run on r10b,
which was built in steps, reads SIGNOFF PASS and is recorded
(`runs/pipe_r10.rst`). r12, `make signoff` in one go from a clean clone
at 2e41d12 with `THREADS=12`, built the partition in 2 hours 15 minutes,
and its sign-off run reads SIGNOFF PASS too, with setup +6.8 ps and hold
+1.7 ps (`runs/make_signoff_r12.rst`). r12's partition repeats r11's
routed database exactly, and its ECO now buffers the load that r11 missed.

The top `qtm_slice` is signed off on trial12 (1de940c, built against
r10b's partition, `runs/slice_trial11.rst`): its full sign-off run reads
SIGNOFF PASS and is recorded, and the project's own checks pass on the same
databases. trial12 closes M7 along the partitions' west and east edges,
which removed trial11's 6 M6 shorts. It was built in steps (make for the
grid, placement and tree, then make's recipe commands). Built by make
against r12's partition, the top misses the clock-pin slew at TT on one
gated branch (61.7 ps against 60), so `make signoff` does not yet pass in
one go and there is no release.

The partition's figures come from r10b: built by `make pipe` with its tree
and route stages at 551e15a, then its ECO and finish stages run again at
cc3ce6c on the same routed database (the commands of make's recipes), and
its sign-off run. The top's figures come from trial12's sign-off run and the
project's own checks on it.

Closed:
- the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the
  integration notes (`doc/integration.rst`) and the design review table
  (`doc/design_review.rst`, faults R1 to R12 and S1 to S5)
- the Murphi models of the snapshot protocol (`make model`, `doc/model_check.rst`)
- the RTL of both levels, the reference model and the self-checking
  testbenches; coverage 100% of lines and branches in the partition and
  99.8% and 99.7% at the top, held in CI; mutants at their bars at both
  levels (`runs/bench_mutants.rst`)
- the partition's own bench at its ports compares every exported snapshot's
  depth and peak with the model at the flip (2,560 a run,
  `runs/bench_snapshot_monitor.rst`)
- RTL freeze at 82d1702: later RTL changes need a reason from a report, a
  review or a failing test, recorded in `runs/`
- scan: 9 chains per partition and 13 at the top, stitched by location; the
  shift simulation passes all 49 chains of trial11, trial12 and r10b
- the partition `qtm_pipe`: SIGNOFF PASS on r10b, recorded, with setup
  +6.3 ps and hold +5.0 ps, VSS drop 0.325% against 0.4%, every clock,
  electrical, DRC, LVS (by metal trace), equivalence, gate-level and mutant
  check passing (`runs/pipe_r10.rst`, `runs/pipe_clock_tree.rst`)
- the epoch counter's setup miss at the top: `epoch_number + 1` is held in a
  register (RTL change with its reason in `runs/slice_epoch.rst`), +201.7 ps
  at global route in trial10
- the top `qtm_slice`: SIGNOFF PASS on trial12, recorded, with setup
  +7.1 ps and hold +3.3 ps in both modes, every slew under 0.32 ns (worst
  0.269 ns), IR drop 1.29% and 1.74% against 2.1%, the IR sum 1.61% and
  2.07% against 2.5%, LVS, DRC, routing and the levels check passing; flat
  timing at SS and FF in both modes, flat insertion 429.5 to 504.7 ps at SS
  and 23.9 ps between the levels' means (`runs/slice_trial11.rst`)
- the hand-off views of both levels (`make views`, `runs/handoff_views.rst`)
  and the withdrawn-memory step of `make signoff` with its failing case
- CI (`make check`, which ends with `check: 5 passed, 0 failed`)

Open (each in `signoff/pending` with its figure, or below):
- the ECO's reroute: after an ECO change both levels route every wire again
  from the global routes (53 minutes for the partition at 12 threads, 77 for
  the top at 6). Routing only the changed nets took 9.5 minutes a level with
  the other wires held as special nets, but left corner spacing and
  end-of-line misses against the held wires that the router does not flag
  (2 on the partition, 7 at the top), and the router's own incremental mode
  leaves M1 and M2 spacing misses between kept wires
  (`runs/eco_changed_nets.rst`). A threshold swap no longer counts as a
  change, since the kit's flavours of a cell share their layout
- `make signoff` from an empty build folder in one go to the end, and the
  release. r12 ran it at 2e41d12 and built both levels in 4 hours 26
  minutes; make was stopped after the top's finish stage for the session's
  time, and the two sign-off runs were started by hand. The partition
  passes. The top fails only the clock-pin slew at TT, 61.7 ps against 60
  at 4 registers of burst-log FIFO 1, whose gated leaf nets span up to
  56 um (in `signoff/pending`); every other check of its run passes
  (`runs/make_signoff_r12.rst`)
- the top's Liberty views: on a copy of trial11 the SS view reads all 11
  compared setup paths within 1.0 ps of flat timing, and hold and the TT and
  FF views have not been compared (`runs/handoff_views.rst`)
- the partition's snapshot monitor runs in the partition's own bench, which
  sign-off runs only for coverage and mutants, since the slice bench may not
  reach inside the design

## Targets and results

Partition figures come from the sign-off run of r10b (tree and route stages
at 551e15a, ECO and finish at cc3ce6c, `runs/pipe_r10.rst`), which reads
SIGNOFF PASS. Top figures come from the full sign-off run of the top's
trial12 (1de940c, `runs/slice_trial11.rst`), built against r10b's
partition, which reads SIGNOFF PASS, and flat figures from the project's
own scripts on the netlists and parasitics of that run and of r10b's. Paths through the macros rest on their typical-only
views with a 10% derate and are estimates.

| target | limit | qtm_pipe | qtm_slice | source |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 909 ps | met, +6.3 ps (estimate through the macros) | met, +7.1 ps; flat +6.3 ps | sign-off slack; `make own-flat-func-SS` |
| hold at SS and FF | 0 | met, +5.0 ps | met, +3.3 ps; flat +3.3 ps | sign-off slack; flat timing |
| event, timer, AHB and interrupt budgets | 360, 500, 1,000, 410 ps | sdc check passes | sdc check passes | sign-off sdc |
| core insertion | at most 595 ps | 275.6 ps mean at the port registers at SS | 429.5 to 504.7 ps flat at SS | sign-off clocks; `make own-clock-SS` |
| skew across partitions | at most 100 ps | \- | 23.9 ps between the levels' means | `make own-clock-SS` |
| port-register skew | 5% of the period | met, 29.6 ps at SS | met | sign-off clocks |
| clock-pin slew at TT | 60 ps | met, 27.3 ps | met | sign-off clocks |
| SLVT share | at most 32% | 2.8% | 0.4% | floorplan check on the final layouts |
| starting utilisation | 53% | 52.98% | 52.98% | floorplan check |
| plain channels | at most 12 um | \- | 11.88 and 11.89 um | floorplan check |
| static IR drop | 0.4% + 2.1% per rail | met, 0.325% on VSS | met, 1.29% on VDD and 1.74% on VSS; sum 1.61% and 2.07% against 2.5% | sign-off ir; `make own-ir-sum` |
| routing | no overflow, no violation | 0 and 0 | 0 and 0 | route, sign-off routing |
| DRC, LVS | stock classes only | pass (LVS by metal trace) | pass (LVS by metal trace) | sign-off drc, lvs |
| cells | plan 18,000 and 22,213 | 15,660 at synthesis, 13,776 in sign-off's count (buffers and ties aside) | 22,288 at synthesis | sign-off size, synthesis |
| macros | 12 and 6, no 256x64 | 12 | 6 + 4 partitions | memory check, floorplan check |
| events per cycle | at least 4.0 | | 4.000 | bench, `test=workload` |
| sweep | at most 1,024 cycles | | 546 worst | bench, all runs |
| event-to-write latency | at most 6 cycles | | 6 | bench |
| flip latency | at most 4 cycles | | 2 | bench |
| power on the workload | | 66.4 mW | 305.8 mW for the slice, the four partitions included | sign-off power |

## Using the repository

The tools are those installed on the build machine: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Rumur (for `make model`) and the
`signoff` command, which is the project's sign-off. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7` at run time and never copied into the
repository. `build/` holds every generated file.

The test command, which CI runs through `.ci/run`, is `make check`.

| command | what it does |
|---|---|
| `make check` | sign-off's lock, design, bench, coverage and mutant checks on both levels, `qtm_pipe` through placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, the floorplan and scan chain check), and early sign-off on both levels |
| `make` | both levels through synthesis, scan, floorplan, power grid, placement, clock tree, routing, the timing ECO and finish (GDS, netlist, SPEF, and the partition's LEF and Liberty views) |
| `make signoff` | `make`, then `signoff run` on both levels, the hand-off views (`make views`) and the project's own checks: scan shift simulation of every chain, floorplan and scan rules on the final layouts, four-state simulation, flat timing in both modes at SS and FF, flat clock insertion and skew, and the sum of the two IR drops. The items run three at a time where their inputs allow (`SIGNOFF_JOBS`), each with its log in `build/check/signoff` |
| `make views` | the hand-off files of both levels from their final databases, in `build/LEVEL/handoff` with a manifest: GDS, abstract LEF, timing views at SS, TT and FF, netlists, SPEF and both modes' SDC (`runs/handoff_views.rst`) |
| `make pictures` | the layout pictures in `runs/` |
| `make model` | the two Murphi models of the snapshot protocol and their broken variants (outside CI, needs Debian's `rumur`) |

`make signoff` takes a few hours and runs outside CI. Give it a fixed
`THREADS` (the flow's stages repeat exactly at one thread count), and
`SIGNOFF_FLAGS=--record` for the run that sets the record. `runs/signoff.csv`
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
in every run of both levels' benches at the last full pass.
