Top trial builds trial11 and trial12: boundary shorts and channel slews
=======================================================================

trial10 left the top with three faults (``slice_trial10``): shorts where
column channel nets reached M6 in and beside the east partitions' west
outline, one M5 short where a grid strap stood flush with an event pin, and
48 slews over 0.32 ns on the row channel's links. trial11 and trial12 are
the top's builds after the fixes, both against r10b's partition views
(``pipe_r10``), in work trees of their own at 6 threads.

Fixes in trial11 (53a7cd1)
--------------------------

- Links. Six of the 48 slow links were read from the routed database. Four
  ran 139 um on M2 (0.38 to 0.44 ns at their loads), two on M4 (under the
  limit). The repeater study, now with M2 (``doc/plan.rst``, repeater
  spacing), gives 266 ps of slew for 150 um of M2 with a BUFx4, and
  sign-off's extraction read close to twice the study's figure. Each link
  now has a third buffer at the west end of the row channel's east part, so
  the two pieces are 74 and 66 um long.
- Event pins. Each partition's 17 event pins sit on its north edge on M5,
  0.192 um apart. The core grid's M5 straps over the event strip (pitch
  5.4 um) fell among them: at pipe 2 a VDD strap at x = 282.31 to
  282.43 um, flush with ``evt_queue[5]`` at 282.43, and a VSS strap at
  282.12 to 282.24 um. An M5 obstruction over each pin group, 0.5 um
  beyond its end pins, now stands while pdngen draws the grid and is
  removed after it. Read in trial11's grid: the two straps at pipe 2 are
  gone and the next ones stand at 276.9 and 287.7 um.
- West band. M7 was closed in the 0.1 um bands along the west and east
  outlines.

trial11
-------

============  ===========  =========================================================
Stage         Time         Result
============  ===========  =========================================================
place         325 s        317 links, 951 channel buffers
cts           347 s        setup met, hold +7.7 ps (estimated wires)
route         7,254 s      global route: 0 overflow, setup -20.8 ps, hold +1.8 ps;
                           detailed route: 6,444 violations after the first round,
                           34 after the fourth, 15 from the fifth to the 42nd,
                           6 after 64 rounds
eco           92 s         extracted: setup +4.9 ps, hold +2.9 ps, 0 slew and
                           capacitance misses, nothing to change
finish        77 s
============  ===========  =========================================================

The route took 2 hours against trial10's 3 hours 23 minutes, since fewer
violations were left for the late rounds. The slews are gone: the ECO read
none on extracted wires, and sign-off's electrical check passes (48 pins
over in trial10). The M5 short at pipe 2's north edge is gone.

Six M6 shorts remain, on three column channel nets (``channel_branch_1``,
``_7`` and ``_9``) to M4 pins on pipe 2's west edge
(``slice_trial11_west_edge.png``, x = 207 to 215 um, y = 86 to 118 um).
Each route leaves the corner buffer in the crossing, goes east on M6 through
the row channel of column B, climbs to M7 at x = 211.5 to 211.7 um (0.02
to 0.24 um inside pipe 2's outline, where M7 is open), runs north over the
partition, and comes back down through VIA67 onto M6 inside the outline,
where M6 is closed, before M6, M5 and M4 take it west to the pin. The
bands' M7 obstruction moved the climb from the band to just inside the
outline. Global routing cells are 0.57 um wide, and the cell on the
outline starts 0.018 um west of it. We take the fault to come from that
cell, which keeps some M6 capacity, so the global router gives the net M6
and M7 there. The router's capacity map was not read.

trial11's sign-off run
~~~~~~~~~~~~~~~~~~~~~~

A full ``signoff run signoff/qtm_slice.toml`` on trial11, with r10b's
sign-off folder as the partition's run, and the project's own checks on
its netlists and parasitics (``make own-ir-sum own-flat-* own-clock-*``):

==============  =======  =====================================================
Check           Result   Figure
==============  =======  =====================================================
slack           pass     setup +4.9 ps, hold +2.9 ps (-113.2 and -19.4 ps at
                         82d1702)
electrical      pass     every slew under 0.32 ns (48 pins over in trial10)
ir              pass     1.29% on VDD and 1.74% on VSS against 2.1%
lvs             pass     the M5 short of trial10 is gone
drc             pass     no marker outside the classes that stock blocks break
                         (130 of 648 windows, as sign-off draws them)
levels          pass     against r10b's passing run
macros, power   pass     305.8 mW with the four partitions
routing         fail     the 6 M6 shorts above
record          fail     setup, hold, excepted endpoints and power moved from
                         the recorded run of 82d1702's configuration
IR sum          pass     1.61% on VDD and 2.07% on VSS against 2.5%
flat timing     pass     func at SS: setup +4.9 ps, hold +14.7 ps; at FF hold
                         +2.9 ps; shift at SS and FF: hold +14.7 and +2.9 ps
flat clock      pass     insertion 418.5 to 500.9 ps at SS (limit 595),
                         skew of the level means 31.6 ps (limit 100)
==============  =======  =====================================================

Every other check passed too. The remaining failures of the verdict were
pending rows under which nothing failed any more.

Fix in trial12 (1de940c)
------------------------

M7 is now closed from the band to 1.2 um inside the outline along the west
and east edges of every partition, which covers the two routing cells at
the edge whatever their alignment. The crossings over the partitions run
north and south to the event pins, away from these edges.

trial12 was run from the grid stage with make's recipe commands
(``run_stages.sh`` in its folder), since make in that tree also began to
rebuild the partition, whose stamps predate this commit's scripts.

trial12
-------

============  ===========  =========================================================
Stage         Time         Result
============  ===========  =========================================================
place         426 s        317 links, 951 channel buffers
cts           430 s        setup met, hold +7.7 ps (estimated wires)
route         5,346 s      global route: 0 overflow, setup -13.7 ps, hold +2.1 ps;
                           detailed route: 6,627 violations after the first
                           round, 7 after the fourth, 0 after the fifth
eco           4,641 s      extracted: setup +9.6 ps, hold -23.7 ps, 53 slew and
                           capacitance misses; the repair added 4 buffers on 2
                           nets and 5 hold buffers, 16 nets changed; every wire
                           rerouted, 6,617 violations after the first round,
                           11 after the fourth, 0 after the fifth
finish        56 s
============  ===========  =========================================================

The M6 shorts are gone, and the route took 89 minutes. The placement moved
with the new M7 obstructions (28 stray buffers removed over the array
against 42 in trial11), and the extracted wires no longer meet slew and
hold as trial11's did. A session on the routed database with its SPEF and
the test pins released, as the ECO counts them, read the slews: most of
the 53 are SE pins of lane 1's registers at up to
0.439 ns, fed by the scan enable's repeaters from the placement stage. The
hold path was not read. The top's route stage repairs nothing on the global
routes (its repair buffers landed over the partitions in an earlier run), so
the top's slews and hold rest on the placement stage's estimates until the
ECO.

A partial sign-off run of trial12's final database (``--only
electrical,slack,routing``, not recorded) passed all three. The top's full
ECO reroute took 77 minutes at 6 threads.

Sign-off of trial12
-------------------

The full sign-off run of trial12, against r10b's partition and its passing
run, reads SIGNOFF PASS and is recorded (``--record``, with 2e41d12's
configuration). It took 45 minutes, most of them in DRC::

  PASS  slack        42 of 42 items passed, 137 s
  PASS  routing      6 of 6 items passed, 652 s
  PASS  lvs          7 of 7 items passed, 894 s
  PASS  ir           2 of 2 items passed, 1054 s
  PASS  drc          3 of 3 items passed, 2650 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS qtm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The project's own checks on the same databases, each run by its make
target at 2 threads in trial12's tree, all pass.

======================  ======================================================
Check                   trial12
======================  ======================================================
setup, sign-off         +7.1 ps (lane 0 ``read_stage_address[6]`` to
                        ``checksum[31]``)
hold, sign-off          +3.3 ps (+12.1 ps at SS)
worst slew              0.269 ns at ``output3358/A`` (0.32 ns)
IR drop                 VDD 1.29%, VSS 1.74% (2.1%)
IR sum                  VDD 0.316% + 1.291% = 1.61%, VSS 0.325% + 1.742% =
                        2.07% (2.5%)
DRC, LVS                0 violations beyond the stock classes, 0 shorts, 0
                        of 26,612 nets open
flat timing             func SS +6.3 ps, FF hold +3.3 ps, shift SS and FF met
flat clock, SS          insertion 429.5 to 504.7 ps, skew of the level means
                        23.9 ps, registers spread over 75.2 ps
flat clock, FF          insertion 268.5 to 321.0 ps, skew 18.4 ps
scan                    49 chains shift, 17,191 flops
four-state              7,165 samples of 36 signals, none unknown
withdrawn memory        none in the placed and final layouts
power, TT workload      305.8 mW, the four partitions included
======================  ======================================================

trial12 was built in steps (its grid, placement and tree stages by make
at 1de940c, the rest with make's recipe commands), so it does not stand
for ``make signoff`` in one go, which is the next run.
