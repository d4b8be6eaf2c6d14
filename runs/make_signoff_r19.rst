r19: make signoff after the item race, on a new host
====================================================

r19 is ``make signoff THREADS=12`` from a clean clone at 1d89fa3 with
``build/`` empty and the lock in the clone's parent folder, on an ``AMD
EPYC`` host (the ``model name`` line of ``/proc/cpuinfo``) with 15 cores,
under Debian 13. It ran without ``--record``, so both levels' sign-off runs
compared their figures with ``runs/signoff.csv`` (r18's). It started at
15:01 and ended after 2 hours 32 minutes with::

  FAILED signoff-qtm_slice_eco
  SIGNOFF FAIL qtm_slice_eco (not signed off): 29 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults
  signoff: 34 passed, 1 failed

The item race
-------------

Before cee5e78, the four-state item's own make built the patched sources
(``build/eco/src``) while the parent make built them for the ECO's
synthesis, and a clean ``make signoff`` could stop at ``eco/eco.mk:17`` when
one make's ``rm -rf`` met the other's ``patch``. The parent make now writes
them before the four-state item starts. In r19 the patch was applied, and
``applied`` touched, before ``== four-state 15:01:00``, and the four-state
item passed 13 s later. A first try at cee5e78 (stopped in the partition's
route to move on to 1d89fa3, whose only changes are the bench, the patch's
line numbers and documents) showed the same order.

No CI test shows the race: CI does not run ``make signoff``, which takes
hours, and the race needs both makes at that step at once.

What passed
-----------

The partition's sign-off run read ``SIGNOFF PASS qtm_pipe: 29 passed``, its
record check 18 of 18. Every project item passed: scan shift, layout and
withdrawn-memory checks of both levels, four-state, the context and hand-off
views, all twelve view comparisons, the four boundary comparisons, the
late-only case, flat timing (func SS setup +5.2 ps, func FF hold +2.9 ps),
flat clock (insertion 438.5 to 527.0 ps at SS, 28.9 ps between the levels'
means) and the IR sum. The flat items printed the STA ``object 'NULL' not
found`` warnings again (1,666 matching lines in the func SS log).

The ECO'd top's run passed 29 checks, among them bench (twelve runs, 8.9 s
of simulation), gate-level simulation (24 of 24), equivalence, timing,
clocks, LVS, DRC and record (19 of 19), and failed two:

- ``frozen``: 14 placement changes that the table does not list (``place1993``
  and 13 more ``place`` cells of release 1.1's top, removed by the sweep),
  and 18 listed names that match no change (``place1976`` and 17 more).
- ``goals``: ``cells_removed`` is 581, against at least 585.

Why the ECO'd top failed
------------------------

The ECO starts from release 1.1's top as ``make`` rebuilds it, and that top
is not the one r18 built. The partition's detailed placement ended at
141,287.5 um of wire, as in r13, where r14, r15, r17 and r18 read
141,287.7 um from the same stage inputs (see the runs table's note). The
partition then read r13's sign-off figures (setup +6.8 ps, hold +1.7 ps;
r18: +4.9 and +2.0 ps), and release 1.1's top was built around it with
different placement buffers (top HPWL 240,194.1 um after placement, r18
239,165.8; 6,723 route violations after the first round, r18 6,844; 44 slew
and capacitance misses in its ECO stage, r18 51).

The ECO's logic stage then swept 581 cells where r18 swept 585: the cells
of the changed cones are the same, but 14 of release 1.1's placement
buffers on them in place of r18's 18. The ``[frozen]`` table
(``signoff/qtm_slice_eco.frozen.toml``) is generated from r18's logic stage
and names r18's buffers, and the ``cells_removed`` goal's lower bound is
r18's count.

As a probe in r19's build, ``make eco-frozen`` wrote the table from r19's
logic stage (581 removed cells), and ``signoff run
signoff/qtm_slice_eco.toml --only frozen,goals`` then passed ``frozen`` 9
of 9 and failed only ``cells_removed/min: 581 (at least 585)``. The probe's
table was not committed, and the goal was not changed: the release's table
and goal stay r18's, and r19's ECO'd top stays a miss on both.

Figures
-------

=============================  ====================  ====================
Figure                         r18                   r19
=============================  ====================  ====================
partition setup, hold          +4.9, +2.0 ps         +6.8, +1.7 ps
ECO'd top setup, hold          +6.3, +3.4 ps         +5.2, +3.3 ps
ECO'd top power, TT workload   305.9 mW              305.9 mW
ECO'd top port-register skew   29.0 ps               43.2 ps (limit 45.5)
ECO'd top clock-pin slew, TT   33.7 ps               34.1 ps
cells added, removed           978, 585              980, 581
cells resized, moved           0, 0                  0, 0
nets rerouted                  14,162                14,197
=============================  ====================  ====================

Stage times: the partition's route 1,530 s and its ECO 1,317 s, release
1.1's top's route 1,203 s and ECO 1,107 s, and the release 1.2 ECO's wires
stage 1,437 s. A CI run of 1d89fa3 shared the host from 15:20 to 15:36.

What was not run
----------------

- No release run (``signoff run --release``) was made on r19's databases.
- r18's build is lost with its host, so no stamp or database of r19 was
  compared with r18's; the comparison is by figures and counts.
- Whether the partition's placement depends on the host's processor, its
  system libraries or something else was not traced.
- The layout pictures were not drawn from r19.
