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

![qtm_pipe after routing](runs/qtm_pipe_final.png)

The partition `qtm_pipe` after detailed routing and fill (above). The top
after its clock tree is in `runs/qtm_slice_cts.png`.

Nothing is signed off. The partition is routed to GDS with its hand-off
views and has had a full `signoff run`: 23 checks pass, and setup, IR drop
and the clock gates' test-enable slew fail, each listed with its figure in
`signoff/pending`. The top is placed and has its designed clock tree and a
global route with no overflow, but its detailed route was stopped in its
second round (6,599 violations after the first) for time, so the top has
no routed database, GDS or full `signoff run` yet. RTL freeze is not
declared, because the partition's setup miss on the exporter lookup calls
for an RTL change (below). The four-state simulation passes: no control
output is unknown after reset.

Closed:
- the specification (`doc/interface.rst`), the plan (`doc/plan.rst`) and the
  design review table (`doc/design_review.rst`, faults R1 to R12 and S1 to S5)
- the Murphi models of the snapshot protocol (`make model`, `doc/model_check.rst`)
- the RTL of both levels, the reference model and the self-checking testbench;
  coverage 100% of lines and branches in the partition, 99.8% and 99.6% at the
  top; mutants at their bars at both levels
- scan: 9 chains per partition and 13 at the top, at most 351 and 355 flops,
  stitched by location; the shift simulation passes every chain of the
  partition's final netlist, and all 49 chains of both levels at placement
- the flow from synthesis to GDS for the partition, with per-corner views
- CI: `make check`, which ends with `check: 5 passed, 0 failed`

Open:
- the top's detailed route, ECO, finish and full `signoff run`; the project's
  flat timing, flat clock insertion and IR-sum scripts need those results and
  have not been run on the design
- partition setup: -22.0 ps at SS on 11 endpoints of the exporter lookup
  (`runs/pipe_eco.rst`)
- partition IR drop: 0.66% against its 0.5% share, at a clock buffer in a
  memory halo
- partition slew at the clock gates' test-enable pins: 0.50 ns against 0.32
- the ECO stage's reroute did not converge in time on the partition; the
  final database is finished from the routed one (`FINISH_FROM=5_2_route`)
- the layouts were built from the RTL of d83025a; the one RTL change since
  (the peak parity in `rtl/qtm_pipe_update.sv` goes through a plain vector,
  since Icarus rejected a part select of an array element with a loop index)
  changes no logic, and sign-off's `rtl` check was run on it against the
  partition's final netlist (`runs/four_state.rst`)
- hold at the top's event ports into the partitions: -16.8 ps after the
  top's tree (estimated wires); the partitions' own event-pin margin must
  cover it
- the top's early sign-off on its clock-tree database finds 28.8% of its
  rows over 30 um from a tap, against 2%: the floorplan removes the taps in
  the blocked channel and south strip but keeps those rows, which must be
  cut instead (constraints, exceptions and the SDC pass there)
- flat clock insertion is not measured; from the estimated trees it is about
  240 ps to a partition pin plus 285 ps inside (sign-off's partition figure),
  about 525 ps against 595
- the top's own logic is 21,900 cells at synthesis against the 14,000
  planned, within sign-off's size limit

## Targets and results

Partition figures come from the sign-off run of its final layout (flow of
commit 0c732a1, RTL of d83025a, runs in `runs/runs.rst`); top figures from
its placement and clock-tree stages with estimated wires. Paths through the
macros rest on their typical-only views with a 10% derate and are
estimates.

| target | limit | qtm_pipe | qtm_slice | source |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 909 ps | missed, -22.0 ps (11 endpoints) | met at the tree stage, estimated | sign-off slack; cts |
| hold at SS and FF | 0 | met, +2.5 ps | -16.8 ps at the tree stage | sign-off slack; cts |
| event, timer, AHB and interrupt budgets | 360, 500, 1,000, 410 ps | in the SDC, sign-off sdc check passes | in the SDC | `flow/constraints/` |
| core insertion, skew across partitions | 595 ps, 100 ps | 285 ps, skew 52 ps inside | about 240 ps to the pins, 8 ps between them (estimated) | sign-off clocks; cts |
| clock-pin slew at TT | 60 ps | 58.5 ps | \- | sign-off clocks |
| SLVT share | at most 32% | 3.8% | \- | floorplan check on the final layout |
| starting utilisation | 53% | 52.99% | 52.90% | floorplan check |
| plain channels | at most 12 um | | 11.88 um | floorplan check |
| static IR drop | 0.5% + 2.0% per rail | 0.66% VDD, 0.64% VSS (missed) | not run | sign-off ir |
| routing | no overflow, no violation | 0 and 0 | global route 0, detailed route unfinished | route, sign-off routing |
| DRC, LVS | stock classes only | pass (LVS by metal trace) | not run | sign-off drc, lvs |
| cells | plan 18,000 and 14,000 | 14,996 at synthesis, 17,885 placed | 21,901 at synthesis | sign-off size, placement |
| macros | 12 and 6, no 256x64 | 12 | 6 + 4 partitions | memory check |
| events per cycle | at least 4.0 | | 4.000 | bench, `test=workload` |
| sweep | at most 1,024 cycles | | 546 worst | bench, all runs |
| event-to-write latency | at most 6 cycles | | 6 | bench |
| flip latency | at most 4 cycles | | 2 | bench |
| power on the workload | | 93.5 mW (88 mW macros) | not run | sign-off power |

## Using the repository

The tools are those installed on the build machine: Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Rumur (for `make model`) and the
`signoff` command, which is the project's sign-off. The ASAP7 platform is read
from `$FLOW_HOME/platforms/asap7` at run time and never copied into the
repository. `build/` holds every generated file.

The test command, which CI runs through `.ci/run`, is `make check`.

| command | what it does |
|---|---|
| `make check` | sign-off's lock, design, bench and mutant checks on both levels, `qtm_pipe` through placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies, the floorplan and scan chain check), and early sign-off on both levels |
| `make` | both levels through synthesis, scan, floorplan, power grid, placement, clock tree, routing, the timing ECO and finish (GDS, netlist, SPEF, and the partition's LEF and Liberty views) |
| `make signoff` | `make`, then `signoff run` on both levels and the project's own checks: scan shift simulation of every chain, floorplan and scan rules on the final layouts, four-state simulation, flat timing in both modes at SS and FF, flat clock insertion and skew, and the sum of the two IR drops |
| `make pictures` | the layout pictures in `runs/` |
| `make model` | the two Murphi models of the snapshot protocol and their broken variants (outside CI, needs Debian's `rumur`) |

`make signoff` takes a few hours and runs outside CI. `runs/signoff.csv` holds the
main figures of the last recorded sign-off run (`signoff run ... --record`), which
the command's `record` check compares against. The own checks need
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
latency (2 cycles) and the sweep bound are unchanged by the rebank.
