Runs
====

Each row is one run of the flow at the commit named, read from its own logs.
Timing is setup at the slow corner (SS, 909 ps) with estimated wires and ideal
clocks, scan flops, 5% OCV and the 10% macro derate in. Overflow is the global
router's estimate after placement. Figures that rest on the macros' typical
views are estimates. Runs with a record are named in the last column.

Every run record names the CPU model of its host (the ``model name`` line of
``/proc/cpuinfo``) and the thread count the tools ran at (``THREADS``).
r13 repeated r12's partition exactly on one host and r15 repeated r14 on
another, but from equal inputs the partition's detailed placement ended at
141,287.5 um of wire in r13 and at 141,287.7 um in r14. Four reruns of the
stage on one host gave both results, parting at its last step,
``optimize_mirroring`` (``eco_table``).
The table has no column for the host, so it is read from the record.

==========  =========  ======  ==========  ==========  =========  ========  =====  ========  =========================
Level       Commit     Stage   WNS (ps)    TNS (ps)    Hold (ps)  Overflow  DRC    Area um2  Record
==========  =========  ======  ==========  ==========  =========  ========  =====  ========  =========================
qtm_pipe    47e68f3    place   -70.6       -10,727     \-         \-        \-     \-        pipe_exporter_lookup
qtm_pipe    4d7c5e9    place   +19.7       0           \-         \-        \-     \-        pipe_exporter_lookup
qtm_slice   47e68f3    place   -609.9      -224,454    \-         5,306     \-     \-        slice_test_pins
qtm_slice   47e68f3    place   -302.3      -17,650     \-         \-        \-     \-        slice_test_pins
qtm_slice   4d7c5e9    place   -123.0      -921        \-         \-        \-     \-        slice_test_pins
qtm_pipe    4d7c5e9    place   +3.9        0           \-         2         \-     6,055     slice_placement_parasitics
qtm_slice   4d7c5e9    place   -162.2      -1,984      \-         \-        \-     52,198    slice_placement_parasitics
qtm_slice   4d7c5e9    place   +2.3        0           \-         9,230     \-     52,256    slice_placement_parasitics
qtm_pipe    9b9a0bf    cts     -3.3        -6.3        -5.3       \-        \-     6,404     pipe_memory_clocks
qtm_pipe    9b9a0bf    route   -38.1       -561.5      +1.9       0         0      \-        pipe_detailed_route
qtm_pipe    0c732a1    eco     -24.0       \-          \-         0         324    \-        pipe_eco
qtm_pipe    0c732a1    final   -22.0       -119.8      +2.5       0         0      6,425     pipe_eco
qtm_slice   0c732a1    place   met         0           \-         70        \-     52,242    slice_global_route
qtm_slice   0c732a1    cts     met         0           -16.8      \-        \-     52,570    slice_global_route
qtm_slice   0c732a1    route   \-          \-          \-         0         6,599  \-        slice_global_route
qtm_pipe    5236c23    cts     -4.4        \-          -1.0       \-        \-     \-        pipe_second_pass
qtm_pipe    5236c23    route   -39.1       \-          \-         0         0      \-        pipe_second_pass
qtm_pipe    b8b78c2    eco     +1.4        \-          \-         0         0      \-        pipe_second_pass
qtm_pipe    b8b78c2    final   +4.7        0           +5.9       0         0      \-        pipe_second_pass
qtm_pipe    2bf1bd8    place   met         0           \-         \-        \-     6,119     full_pass
qtm_pipe    2bf1bd8    cts     -8.0        -15.6       -18.5      \-        \-     6,455     full_pass
qtm_pipe    2bf1bd8    route   -4.6        -4.6        +0.8       0         0      \-        full_pass
qtm_pipe    2bf1bd8    eco     +1.0        0           +2.5       0         0      \-        full_pass
qtm_pipe    2bf1bd8    final   +0.0        0           +2.5       0         0      6,488     full_pass
qtm_slice   2bf1bd8    route   -79.2       -414.8      -1.8       0         \-     \-        slice_burst_registers
qtm_slice   82d1702    place   met         0           \-         \-        \-     52,690    full_pass
qtm_slice   82d1702    cts     met         0           +8.5       \-        \-     53,058    full_pass
qtm_slice   82d1702    route   -40.8       -145.7      -15.3      0         5      \-        full_pass
qtm_slice   82d1702    final   -113.2      -190.3      -19.4      0         5      53,058    full_pass
qtm_pipe    82d1702*   route   -22.7       -215.0      -16.1      0         0      \-        full_pass
qtm_pipe    82d1702*   eco     -6.2        \-          -18.8      0         \-     \-        full_pass
qtm_slice   3e07074    place   +3.1        0           \-         0         \-     52,689    slice_floorplan
qtm_slice   3e07074    grt     -11.6       -49.0       -14.4      0         \-     \-        slice_floorplan
qtm_slice   3e07074*   place   +2.3        0           \-         0         \-     52,705    slice_floorplan
qtm_slice   3e07074*   grt     -21.9       -152.1      -0.4       0         \-     \-        slice_floorplan
qtm_slice   3622cec    place   -2.9        -3.3        \-         4         \-     52,689    slice_floorplan
qtm_slice   3622cec    grt     -58.5       -155.7      -12.2      0         \-     \-        slice_floorplan
qtm_slice   3622cec*   place   +2.7        0           \-         0         \-     52,704    slice_floorplan
qtm_slice   3622cec*   grt     -8.1        -16.3       +3.6       0         \-     \-        slice_floorplan
qtm_pipe    3e07074    cts     -7.3        -14.3       -6.7       \-        \-     6,439     pipe_clock_tree
qtm_pipe    3e07074    route   -39.1       -240.5      +5.1       0         \-     \-        pipe_clock_tree
qtm_pipe    e21e098    cts     0.0         0           -10.6      \-        \-     6,438     pipe_clock_tree
qtm_pipe    e21e098    route   -22.1       -55.9       +5.9       0         0      \-        pipe_clock_tree
qtm_pipe    e21e098    eco     -2.6        \-          +1.9       0         0      \-        pipe_clock_tree
qtm_pipe    e21e098    final   -10.8       -85.0       +16.7      0         0      6,450     pipe_clock_tree
qtm_pipe    7c3d4bb    cts     -1.9        -4.3        -6.5       \-        \-     \-        pipe_clock_tree
qtm_pipe    7c3d4bb    route   -0.8        -1.8        +5.0       0         0      \-        pipe_clock_tree
qtm_pipe    7c3d4bb    eco     -0.8        \-          +0.6       0         564    \-        pipe_clock_tree
qtm_pipe    7c3d4bb*   final   -0.8        -0.8        +0.6       0         0      \-        pipe_clock_tree
qtm_slice   1ac7b90*   cts     met         0           +8.1       \-        \-     \-        slice_trial10
qtm_slice   1ac7b90*   route   -16.0       -132.3      +3.7       0         21     \-        slice_trial10
qtm_slice   1ac7b90*   eco     +4.0        \-          +2.9       0         21     \-        slice_trial10
qtm_slice   1ac7b90*   final   +4.0        0           +2.9       0         21     \-        slice_trial10
qtm_pipe    551e15a    cts     -2.0        -4.6        -6.5       \-        \-     \-        pipe_r10
qtm_pipe    551e15a    route   -1.2        -1.2        -12.9      0         0      \-        pipe_r10
qtm_pipe    f0f0b30    eco     +2.2        \-          -14.2      0         0      \-        pipe_r10
qtm_pipe    f0f0b30    final   +3.5        0           +2.9       0         0      \-        pipe_r10
qtm_pipe    cc3ce6c    eco     +2.2        \-          -14.2      0         0      \-        pipe_r10
qtm_pipe    cc3ce6c    final   +6.3        0           +5.0       0         0      \-        pipe_r10
qtm_pipe    760f569    route   met         0           +5.0       0         0      \-        pipe_r11
qtm_pipe    760f569    eco     +0.2        \-          +2.9       0         0      \-        pipe_r11
qtm_pipe    760f569    final   +7.3        0           +2.1       0         0      \-        pipe_r11
qtm_slice   53a7cd1    cts     met         0           +7.7       \-        \-     \-        slice_trial11
qtm_slice   53a7cd1    route   -20.8       -135.1      +1.8       0         6      \-        slice_trial11
qtm_slice   59bc628    eco     +4.9        \-          +2.9       0         6      \-        slice_trial11
qtm_slice   59bc628    final   +4.9        0           +2.9       0         6      \-        slice_trial11
qtm_pipe    3192771*   eco     +0.2        \-          +2.9       0         0      \-        pipe_r11
qtm_pipe    3192771*   final   +6.8        0           +1.7       0         0      \-        pipe_r11
qtm_slice   1de940c    cts     met         0           +7.7       \-        \-     \-        slice_trial11
qtm_slice   1de940c    route   -13.7       -105.2      +2.1       0         0      \-        slice_trial11
qtm_slice   1de940c    eco     +9.6        \-          -23.7      0         0      \-        slice_trial11
qtm_slice   1de940c    final   +7.1        0           +3.3       0         0      \-        slice_trial11
qtm_pipe    2e41d12    cts     -2.0        -4.6        -6.5       \-        \-     \-        make_signoff_r12
qtm_pipe    2e41d12    route   met         0           +5.0       0         0      \-        make_signoff_r12
qtm_pipe    2e41d12    eco     +0.2        \-          +2.9       0         0      \-        make_signoff_r12
qtm_pipe    2e41d12    final   +6.8        0           +1.7       0         0      \-        make_signoff_r12
qtm_slice   2e41d12    route   -11.7       -70.4       -13.2      0         0      \-        make_signoff_r12
qtm_slice   2e41d12    eco     +4.2        \-          -22.4      0         0      \-        make_signoff_r12
qtm_slice   2e41d12    final   +4.1        0           +3.7       0         0      \-        make_signoff_r12
qtm_slice   bdebb73*   cts     met         0           +7.5       \-        \-     \-        make_signoff_r13
qtm_pipe    bdebb73    cts     -2.0        -4.6        -6.5       \-        \-     \-        make_signoff_r13
qtm_pipe    bdebb73    route   met         0           +5.0       0         0      \-        make_signoff_r13
qtm_pipe    bdebb73    eco     +0.2        \-          +2.9       0         0      \-        make_signoff_r13
qtm_pipe    bdebb73    final   +6.8        0           +1.7       0         0      \-        make_signoff_r13
qtm_slice   bdebb73    cts     met         0           +7.5       \-        \-     \-        make_signoff_r13
qtm_slice   bdebb73    route   -12.4       -73.2       -6.0       0         0      \-        make_signoff_r13
qtm_slice   bdebb73    eco     +4.3        \-          -18.3      0         0      \-        make_signoff_r13
qtm_slice   bdebb73    final   +5.8        0           +2.5       0         0      \-        make_signoff_r13
qtm_pipe    4093ea5    cts     -2.0        -4.6        -6.5       \-        \-     \-        make_signoff_r14
qtm_pipe    4093ea5    route   -1.1        -1.1        +2.8       0         0      \-        make_signoff_r14
qtm_pipe    4093ea5    eco     +2.1        \-          +3.1       0         0      \-        make_signoff_r14
qtm_pipe    4093ea5    final   +4.9        0           +2.0       0         0      \-        make_signoff_r14
qtm_slice   4093ea5    cts     met         0           +5.7       \-        \-     \-        make_signoff_r14
qtm_slice   4093ea5    route   -17.3       -138.0      +6.3       0         0      \-        make_signoff_r14
qtm_slice   4093ea5    eco     +5.3        \-          -12.5      0         0      \-        make_signoff_r14
qtm_slice   4093ea5    final   +5.4        0           +3.0       0         0      \-        make_signoff_r14
qtm_pipe    6837054    cts     -2.0        -4.6        -6.5       \-        \-     \-        make_signoff_r15
qtm_pipe    6837054    route   -1.1        -1.1        +2.8       0         0      \-        make_signoff_r15
qtm_pipe    6837054    eco     +2.3        \-          +3.0       0         0      \-        make_signoff_r15
qtm_pipe    6837054    final   +4.9        0           +2.0       0         0      \-        make_signoff_r15
qtm_slice   6837054    cts     met         0           +5.7       \-        \-     \-        make_signoff_r15
qtm_slice   6837054    route   -17.3       -138.0      +6.3       0         0      \-        make_signoff_r15
qtm_slice   6837054    eco     +5.3        \-          -12.5      0         0      \-        make_signoff_r15
qtm_slice   6837054    final   +5.4        0           +3.0       0         0      \-        make_signoff_r15
qtm_slice   1705c73    place   +6.7        \-          +5.7       \-        \-     \-        eco_release_1_2
qtm_slice   1705c73    route   -12.1       -15.5       +3.0       0         0      \-        eco_release_1_2
qtm_slice   1705c73    eco     +0.5        0           +3.0       0         0      \-        eco_release_1_2
qtm_slice   1705c73    final   +0.5        0           +3.2       0         0      3,941     eco_release_1_2
qtm_slice   16a1d39    place   +6.7        \-          +5.7       \-        \-     \-        make_signoff_r18
qtm_slice   16a1d39    route   -21.9       \-          +4.1       0         0      \-        make_signoff_r18
qtm_slice   86da859    place   +6.7        \-          +5.7       \-        \-     \-        make_signoff_r18
qtm_slice   86da859    route   +6.3        0           +3.4       0         0      \-        make_signoff_r18
qtm_pipe    16a1d39    cts     -2.0        -4.6        -6.5       \-        \-     \-        make_signoff_r18
qtm_pipe    16a1d39    route   -1.1        -1.1        +2.8       0         0      \-        make_signoff_r18
qtm_pipe    16a1d39    eco     +2.1        \-          +3.1       0         0      \-        make_signoff_r18
qtm_pipe    16a1d39    final   +4.9        0           +2.0       0         0      \-        make_signoff_r18
qtm_slice   16a1d39    cts     met         0           +5.7       \-        \-     \-        make_signoff_r18
qtm_slice   16a1d39    route   -17.3       -138.0      +6.3       0         0      \-        make_signoff_r18
qtm_slice   16a1d39    eco     +5.3        \-          -12.5      0         0      \-        make_signoff_r18
qtm_slice   86da859    place   +6.7        \-          +5.7       \-        \-     \-        make_signoff_r18
qtm_slice   86da859    route   +6.3        0           +3.4       0         0      \-        make_signoff_r18
qtm_slice   86da859    final   +6.3        0           +3.4       0         0      3,941     make_signoff_r18
qtm_pipe    1d89fa3    final   +6.8        0           +1.7       0         0      \-        make_signoff_r19
qtm_slice   1d89fa3    final   +5.2        0           +3.3       0         0      3,944     make_signoff_r19
qtm_pipe    4e7954e    final   +6.8        0           +1.7       0         0      \-        make_signoff_r20
qtm_slice   4e7954e    final   +5.2        0           +3.3       0         0      3,944     make_signoff_r20
==========  =========  ======  ==========  ==========  =========  ========  =====  ========  =========================

Hold, read at the same points (worst of SS and FF): the partition -5.3 ps
after the tree, +5.1 after global route, +1.9 on the routed and extracted
database and +2.5 ps in sign-off's run of the final layout; the top -16.8 ps
after the tree, on its event ports into the partitions. The partition's eco
row is the ECO stage on the routed database (extracted timing before its
repair), stopped in its third routing round with 324 violations left, so the
final database is finished from the routed one. The top's placement
overflow is the estimate of 10 rounds; its real global route reached 0. The
top's route row is its detailed route after the first round (6,599
violations), stopped in the second round for the session's time, so the top
has no final database or GDS yet. The top's runs used the partition's views
from its clock-tree stage, whose abstract differs from the routed one in the
lowest 0.94 um of the obstructions. The final partition ran its stages
before the top-only edits of 0c732a1 (event nets, repairs after global
route), which do not touch it.

The rows of 2bf1bd8 and 82d1702 are this round's full pass. The partition's
final row is its sign-off run (worst of every mode and corner); the top's
final row is its finish stage at SS, finished from the routed database
without the ECO, whose detailed route was stopped for time. The top's route
and final DRC figures are the detailed router's 5 violations left after
64 rounds. The rows marked 82d1702* are a trial of the partition with 40 fF
on its link and scan outputs, in a work tree of its own; its constraints are
not committed and its ECO was stopped (``runs/full_pass.rst``).

The top's rows at 3e07074 and 3622cec compare its floorplan before and
after the change recorded in ``slice_floorplan`` (marked with a star), built
by hand to global route (grt) on the routed partition of run r5. Their grt
rows are timed with the global routes' parasitics and the built tree.

The row marked 7c3d4bb* is r9 finished by hand from its routed database
with the ECO left out, since the ECO's detailed route did not converge; its
figures are from the sign-off run (``pipe_clock_tree``).

Run r10 (``pipe_r10``) ran its stages at the commits named: the tree and
route at 551e15a, the ECO and finish of r10a at f0f0b30 and of r10b at
cc3ce6c, each ECO on the same routed database; its eco rows are extracted
timing before the repair, and their DRC column is the detailed router's
count after the full reroute. The final rows are the sign-off runs; r10b's
is SIGNOFF PASS. The rows marked 1ac7b90* are the top's trial build
``slice_trial10``, made against r9's partition (route and later stages at
8b69711 and f0f0b30, 6 threads); its final row is a partial sign-off run,
and its DRC column the router's 21 violations.

Run r11 (``pipe_r11``) is ``make pipe`` at 760f569 in one go; its route
row is timed on the global routes after the route stage's repair, its eco
row is extracted timing before the repair, and its final row is its
sign-off run (FAIL, one slew). The top's trial11 rows (``slice_trial11``)
were built by make against r10b's partition; its work tree moved to
59bc628 during the route, which changed only the ECO script. Its final row
is its full sign-off run, and its DRC column the router's 6 shorts.

The rows marked 3192771* are r11's routed database run again through the
ECO of 3192771 and finish (``pipe_r11``, ECO test); the final row is a
partial sign-off run. The rows of 1de940c are trial12, from the grid stage
with make's recipe commands; its eco row is extracted timing before the
ECO's repair, and its DRC column the rerouted database's count. Its final
row is its full sign-off run, SIGNOFF PASS and recorded.

Run r12 (``make_signoff_r12``) is ``make signoff`` from a clean clone at
2e41d12 with 12 threads. The partition's rows are read as r11's; its final
row is its full sign-off run, SIGNOFF PASS. The top's route row is timed on
the global routes and its eco row is extracted timing before the repair.
The top's final row is its sign-off run, which fails only on the
clock-pin slew at TT (61.7 ps).

The row marked bdebb73* is r12's placed top run again through the tree stage
with the leaf buffers moved, to judge the fix (``make_signoff_r13``). Run r13
is ``make signoff`` from a clean clone at bdebb73 with 12 threads, read as
r12's. Both final rows are full sign-off runs, SIGNOFF PASS and recorded.

Run r14 (``make_signoff_r14``) is ``make signoff`` from a clean clone at
4093ea5 with 12 threads, the first run of release 1.1, read as r13's. Its stages ran from
release 1.0's scripts, but the partition's detailed placement did not
repeat r13's exactly, so every later row differs a little. Both final rows
are full sign-off runs, SIGNOFF PASS and recorded, the top's with the
partition views of ``make context``. The timing views were studied on a copy
of r13's final files (``views_release_1_1``), which added no rows.

Run r15 (``make_signoff_r15``) is ``make signoff`` from a clean clone at
6837054 with 12 threads, read as r14's, and passed all 35 items. Its
databases equal r14's up to the tree, and its sign-off figures equal r14's.

The records and logs of r13, r14 and r15 give 12 threads (``Using 12
thread(s)`` in every multithreaded stage log) but not the CPU model.

Run e1 (``eco_release_1_2``) is release 1.2's ECO on r15's final top in a
development build, on an ``Intel(R) Xeon(R) Processor @ 2.00GHz`` at 8 and 10
threads. Its place row is timed on the placement's estimate after the
sizing, its route row on the extracted wires before the repair (the flow's
own timing), and its final row is sign-off's run without the mutant check,
which failed only the port-buffer rule at ``core_rst_n`` and the record.

Run r17 is ``make signoff`` from a clean clone at 501170c with 12 threads on
an ``AMD EPYC`` host, read as r15's. It built the partition and release
1.1's top (their rows equal r18's but for the partition's eco row, +2.3
and +3.0 ps as in r15) and stopped in the ECO's place stage
(RSZ-3006). Its build then served as a development run of the ECO stages:
the first pair of ``qtm_slice`` rows at 16a1d39 and 86da859 are r17's ECO
(place on the estimate after sizing, route on extracted wires before the
repair, in which the 16a1d39 repair failed on an overlap), and the second
pair at 86da859, with the final row, are r18's.

Run r18 (``make_signoff_r18``) is ``make signoff`` from a clean clone with
12 threads on the same host, begun at 16a1d39 and moved on to 86da859 before
its ECO stages, and passed all 35 items; it is release 1.2. Its ``qtm_pipe``
and release 1.1 ``qtm_slice`` rows are those of its rebuild of release 1.1,
and its final ``qtm_slice`` row is the ECO'd top's sign-off run.

Run r19 (``make_signoff_r19``) is ``make signoff`` from a clean clone at
1d89fa3 with 12 threads on an ``AMD EPYC`` host under Debian 13, without
``--record``. Its partition placement ended at 141,287.5 um, as r13's, the
partition read r13's sign-off figures, and release 1.1's top was rebuilt
unlike r18's; its rows are the two sign-off runs. It passed 34 of 35 items: the
ECO'd top failed ``frozen`` and the ``cells_removed`` goal, since its sweep
removed 581 cells of the rebuilt top where r18's removed 585.

Run r20 (``make_signoff_r20``) is ``make signoff`` from a clean clone at
4e7954e, where the ECO'd top's ``[frozen]`` list and ``cells_removed``
bounds follow the build, with 12 threads on the same host as r19, without
``--record``, and passed all 35 items. Its partition placement and
release 1.1's top equal r19's byte for byte, and so does its ECO'd top's
database; its rows are the two sign-off runs.

The table probe (``eco_table``) reran the partition's place stage four
times from r19's floorplan and ran sign-off's ``frozen`` and ``goals`` twice
on r19's ECO'd top, with the table that now follows the build; it adds no
row.
