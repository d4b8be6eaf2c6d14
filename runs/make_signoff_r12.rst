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
route                   running      global route: 0 overflow, setup -11.7 ps,
                                     hold -13.2 ps; 6,805 detailed-route
                                     violations after the first round
======================  ===========  ==============================================

The top's route, ECO, finish and sign-off run could not end inside the
session, so the run does not stand for ``make signoff`` in one go. Since
this commit ``make signoff`` runs its items side by side, the partition's
sign-off run beside the top's stages among them, which saves about half an
hour of the run.
