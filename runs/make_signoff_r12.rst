Run r12: make signoff in one go
===============================

r12 is the first run of ``make signoff`` from a clean clone with an empty
build folder, at 2e41d12 with ``THREADS=12 SIGNOFF_FLAGS=--record``, in a
folder of its own under the build cache. That commit's ``make signoff`` builds
both levels in turn and then runs its items one after another.

The partition
-------------

======================  ===========  ==============================================
Stage                   Time         Result
======================  ===========  ==============================================
synth                   18 s         15,660 cells
floorplan, pdn, place   399 s
cts                     186 s        setup -2.0 ps, hold -6.5 ps (estimated wires)
route                   4,210 s      global route: 0 overflow, setup met, hold
                                     +5.0 ps; detailed route 56 minutes, 0
                                     violations
eco                     3,194 s      extracted: setup +0.2 ps, hold +2.9 ps, 3
                                     slew misses; 3 buffers from the repair and
                                     one at ``_15941_/A2``, 10 nets changed,
                                     every wire rerouted, 0 violations
finish                  156 s
======================  ===========  ==============================================

The partition took 2 hours 15 minutes. Every stage printed what r11's did,
to the ECO's 10 changed nets, so the flow repeats exactly at a fixed thread
count, and the ECO's buffer at ``_15941_/A2`` is the one that r11 lacked. The
detailed route used 12 threads but ran no faster than r11's at 8: its first
round shared the machine with other runs, and the router used about 7.8
cores on average (7 h 16 min of CPU in 56 minutes).

The partition's sign-off run was started by hand with the recipe's command
(``signoff run signoff/qtm_pipe.toml --record``) as soon as its final
database was written, beside the top's stages, since the commit's
``make signoff`` runs it only after the top. It reads SIGNOFF PASS (27
checks):

=======================  ==========================================================
Figure                   r12
=======================  ==========================================================
setup at SS              +6.8 ps (``rst_n`` to ``u_update.previous_tag[1]``)
hold at FF               +1.7 ps (``shadow_data[23]`` into the shadow macro)
port-register skew       29.5 ps at SS, 21.3 ps at TT, 16.9 ps at FF (45.5 ps)
clock-pin slew at TT     27.3 ps (60 ps)
worst slew at SS         0.303 ns at ``_16253_/A2`` (0.32 ns)
IR drop                  VDD 0.316%, VSS 0.325% (0.4%)
power, TT workload       66.4 mW
=======================  ==========================================================

Its record stays in r12's own tree. The committed record keeps r10b's
partition figures beside trial12's top, which was built against r10b.

The top
-------

The top's stages started at 11:17 against r12's partition views:

======================  ===========  ==============================================
Stage                   Time         Result
======================  ===========  ==============================================
synth                   43 s         22,288 cells
floorplan, pdn          131 s
place                   524 s
cts                     461 s
route                   3,629 s      global route: 0 overflow, setup -11.7 ps,
                                     hold -13.2 ps; detailed route 6,805
                                     violations after the first round, 0 after
                                     the fifth
eco                     2,957 s      extracted: setup +4.2 ps, hold -22.4 ps, 44
                                     slew and capacitance misses; 17 nets
                                     changed, every wire rerouted, 6,788
                                     violations after the first round, 0 after
                                     the seventh (45 minutes)
finish                  85 s
======================  ===========  ==============================================

The top took 2 hours 10 minutes, so both levels' layouts took 4 hours 26
minutes at 12 threads. As in trial12, the top's extracted wires missed slew
(44 pins, the scan enable's branches again) and hold, which only the ECO
repairs, at the cost of a full reroute.

make was stopped once the top's finish stage had written its files, at
13:29, because the commit's ``make signoff`` would then have run the views
and the partition's sign-off again before the top's run, and the session
could not wait for that. The top's sign-off run and the project's own checks
were run with the recipes' commands.

The top's sign-off run (``signoff run signoff/qtm_slice.toml --record``,
started at 13:29) FAILS on one check, the clock-pin slew at TT, in both
modes::

  FAIL  clocks       14 of 16 items passed, 448 s
        fail slew/func/TT: 61.714 ps (at most 60), u_burst_log.g_fifo[1].u_fifo.entry[107]$_DFF_P_/CLK; 4 of 4572 pins over

Every other check passes: slack (setup +4.1 ps at SS, hold +3.7 ps at FF),
electrical (worst slew 0.267 ns), routing, DRC, LVS, IR (1.29% and 1.74%),
power (305.9 mW), the levels check, bench, equivalence, gate-level
simulation and mutants. The run ends ``SIGNOFF FAIL qtm_slice (not signed
off): 27 passed; failed: clocks``, so its record is not committed. The
port-register skew at SS passes with less room than in trial12, 42.3 ps
against 45.5 ps (37.0 ps in trial12), and its latest register is again in
burst-log FIFO 1 (``entry[154]`` at 534.2 ps against a mean of 492.0 ps).
The project's own checks all pass on r12, each run with its make target in
r12's tree:

======================  ======================================================
Check                   r12
======================  ======================================================
flat timing             func SS +4.1 ps setup, +18.4 ps hold; FF hold +1.3 ps;
                        shift met at SS and FF
flat clock, SS          insertion 434.3 to 542.5 ps, skew of the level means
                        48.6 ps, registers spread over 108.2 ps
flat clock, FF          insertion 278.7 to 355.4 ps, skew 41.2 ps
IR sum                  VDD 0.316% + 1.290%, VSS 0.325% + 1.742% (2.5%)
scan, four-state        49 chains shift; no unknown after reset
withdrawn, layout       pass at both levels
======================  ======================================================

The flat hold at FF (+1.3 ps) is 2.4 ps below sign-off's +3.7 ps, and the
level means lie 48.6 ps apart against 23.9 ps in trial12, with r12's
partition registers latest (``u_pipe0`` at 542.5 ps). Both still pass, and
neither was traced further.

The four pins are registers of burst-log FIFO 1 behind the clock gate of
entry group 1. That gate's leaf nets carry 9 to 11 registers each, spread
over up to 56 um of the top's column:

================  ===========================================  ==========================
Build             Leaf net of ``g_entry[1].u_entry_gate``       Registers
================  ===========================================  ==========================
trial12           ``clknet_3_1__leaf_...``, buffer at y 83.4   9, y 35.6 to 83.7 um
r12               ``clknet_3_1__leaf_...``, buffer at y 96.1   9, y 40.2 to 96.4 um
================  ===========================================  ==========================

trial12 met the limit with 51.4 ps on the same branch, so this is a margin
that the placement of the FIFO's registers decides. The top's tree stage
sets no bound on a leaf's extent, and that is the fix to make next: a sink
cluster diameter for the top's tree, or the gate's registers kept together
as the partition's shadow branch was (``runs/pipe_clock_tree.rst``). The
miss stands in ``signoff/pending``.
