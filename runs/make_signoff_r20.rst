r20: make signoff with the ECO table from the build
===================================================

r20 is ``make signoff THREADS=12`` from a clean clone at 4e7954e with
``build/`` empty and the lock in the clone's parent folder, on r19's host
(``AMD EPYC``, the ``model name`` line of ``/proc/cpuinfo``, 15 cores,
Debian 13). At 4e7954e the ECO'd top's ``[frozen]`` list and
``cells_removed`` bounds are written in the build from the logic stage's
report (``runs/eco_table.rst``). It ran without ``--record``, so both
levels' sign-off runs compared their figures with ``runs/signoff.csv``
(r18's). It started at 19:31 and ended after 2 hours 37 minutes with::

  SIGNOFF PASS qtm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qtm_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults
  signoff: 35 passed, 0 failed

A CI run of 4e7954e (``check: 9 passed, 0 failed``) shared the host from
19:31 to 19:46, and the partition's release run from 20:41 to 20:57.

The base
--------

The partition's placement ended at 141,287.5 um of wire, as in r19, and its
``3_place.odb`` equals r19's byte for byte, as does its tree database. Its
routed database, GDS and parasitics differ from r19's (the detailed route
does not repeat, see the README's Open), and its netlist equals r19's.
Release 1.1's top equals r19's byte for byte at placement, tree, route and
final database and netlist (HPWL after placement 240,194.1 um, as r19).

The ECO's logic stage swept the same 581 cells as r19's and the build wrote
its table::

  eco_frozen: 581 removed cells (goal 581 to 640) and 3 new registers written to build/qtm_slice_eco/eco_table.toml

The ECO's place, route and final databases and its netlist equal r19's byte
for byte; its GDS differs, as the partition's does.

The ECO'd top's run
-------------------

The run included the generated table and passed every check that r19
failed::

  PASS  frozen       9 of 9 items passed, 68 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s

with ``cells_removed`` 581 within 581 and 640, ``cells_added`` 980 within
950 and 1,250, and ``cells_moved`` 0. Every other project item passed, as
in r19: scan shift, layout and withdrawn-memory checks of both levels,
four-state, the context and hand-off views, the view and boundary
comparisons, the late-only case, flat timing (func SS setup +5.2 ps, func
FF hold +2.9 ps), flat clock (insertion 438.5 to 527.0 ps at SS) and the IR
sum. The flat func SS log again holds 1,666 lines of the STA ``object
'NULL' not found`` warning.

Figures
-------

=============================  ====================  ====================
Figure                         r18                   r20 (as r19)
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

Stage times: the partition's place 227 s, route 1,301 s and ECO 1,386 s;
release 1.1's top's route 1,532 s and ECO 1,407 s; the release 1.2 ECO's
logic 4 s, place 68 s, wires 1,314 s, repair 56 s and finish 42 s.

The release runs
----------------

``signoff run signoff/NAME.toml --release``, each into a folder of its own
(``build/release/NAME``) on r20's databases: the partition's from 20:41 to
20:57, after its sign-off run, and the ECO'd top's from 22:22 to 22:45, after ``make
signoff`` ended. The top's run passed ``frozen`` 9 of 9, ``goals`` 10 of 10
and ``record`` 19 of 19 under the release bars::

  SIGNOFF PASS qtm_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS qtm_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults

Sign-off's DRC deck ran on 36 of the partition's 135 windows and on 130 of
the top's 648, and the other windows were not checked.

Layout pictures
---------------

``flow/picture.tcl`` drew both final layouts of r20 at the resolutions of
``make pictures`` (``runs/qtm_pipe_final_r20.png``,
``runs/qtm_slice_final_r20.png``). They differ from r18's pictures byte
for byte. Looked at beside r18's, the ECO'd top's shows the same floorplan,
channels and partition blocks, and its left column's wiring differs in
detail.

What was not run
----------------

- r18's build is lost with its host, so r20 was compared with r18 by
  figures only; the databases were compared with r19's.
- No run on a base with r18's placement result was made with the new
  table. The generator's table for r18's base is checked in ``make check``
  (``tests/cases/eco_table``), but sign-off's ``frozen`` was not run on such
  a top.
- The cause of the partition placement's two results was narrowed to
  ``optimize_mirroring`` (``runs/eco_table.rst``) and not traced further.
