Partition r11: the first build of qtm_pipe by make in one go
=============================================================

r10b, the partition that sign-off passes, was built in steps: tree and
route at 551e15a, then its ECO and finish run again at cc3ce6c with make's
recipe commands (``pipe_r10``). r11 is ``make pipe`` at 760f569 from an empty
build folder, in a work tree of its own at 8 threads, to see whether the
committed flow gives the same result without a hand in it.

============  ========  ===================================================
Stage         Time      Result
============  ========  ===================================================
synthesis     21 s      15,660 cells, as r10
place         229 s
cts           157 s
route         4,164 s   global route after repair: setup met, hold +5.0 ps
eco           4,063 s   extracted: setup +0.2 ps, hold +2.9 ps, 3 slew
                        misses; repair left 1; 8 nets changed and every
                        wire rerouted
finish        165 s
============  ========  ===================================================

Its sign-off run (not recorded):

================  ==========  =======================================
Item              r10b        r11
================  ==========  =======================================
verdict           PASS        FAIL, electrical only
setup at SS       +6.3 ps     +7.3 ps
hold              +5.0 ps     +2.1 ps
slew at SS        0.32 met    1 pin over, ``_15941_/A2`` 0.397 ns
VDD, VSS drop     0.325%      0.316%, 0.325%
port skew at SS   29.6 ps     29.0 ps
power             66.4 mW     66.4 mW
record            \-          within 2% of r10b's figures
================  ==========  =======================================

Cause
-----

``_15941_/A2`` is the only load of net ``_02578_``, driven by ``_15940_``
(OA21x2) 24 um away at the partition's south-west. The routed net takes
72 um of M2, 90 um of M3, 11 um of M4 and 108 vias, 178 um in all. A
session on r11's routed database with its SPEF read 0.391 ns at this pin
before the ECO, with two more loads over (shadow data flops of banks 0
and 2 at 0.346 and 0.353 ns). The ECO's ``repair_design`` mended those two
and left ``_15941_/A2``: the resizer judges a net by its own wire estimate,
which does not see the router's detour. The ECO then rerouted every wire
from the kept global routes, and the detour came back.

So the step that r10b's ECO got past by the luck of its route fails in a
clean build. The ECO now reads the slews on the extracted wires after the
repair, and each load still over gets a BUFx4 halfway between it and its
driver (``insert_buffer``), so that the reroute starts from two short
global routes.

ECO test on r11 (r11eco)
------------------------

The new ECO ran on a copy of r11's routed database (flow of 3192771 less
its records, 6 threads), and the finish stage after it. Its log:

::

  eco: 3 slew and capacitance misses on extracted wires
  eco: buffer for _15941_/A2 at (65.2, 9.1) um
  eco: 0 slew and capacitance misses after the repair
  eco: 10 nets changed

The reroute of every wire ended with no violation after 24 rounds, in
63 minutes. A sign-off run of electrical, slack, routing, DRC and LVS only
(partial, not recorded) on the result:

================  ==============================  ==============================
Item              r11                             r11eco
================  ==============================  ==============================
slew at SS        ``_15941_/A2`` 0.397 ns         0 pins over, worst
                                                  ``_16253_/A2`` 0.303 ns
setup at SS       +7.3 ps                         +6.8 ps
hold              +2.1 ps                         +1.7 ps (FF)
routing, DRC      pass                            pass
LVS               pass                            pass
================  ==============================  ==============================

The other checks were not run on r11eco, and no full build of the partition
with this ECO has run yet.

ECO with the other wires kept
-----------------------------

The same ten changed nets were routed once more on another copy of r11's
routed database with every other wire kept (a copy of the ECO script that
skips the loop destroying the wires, 3 threads), to see whether the
router's own incremental mode could replace the full reroute. It does not,
for two reasons. First, each round still walks every tile of the die: the
first round took 33 minutes at 3 threads, about what the full reroute's
first round takes (15.6 minutes at 6 threads). Second, the kept wires
broke the rules around their pins, far from any change:

::

  [INFO DRT-0199]   Number of violations = 359.
  Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
  Metal Spacing      100    165      1      0      1      0      1      0      0
  Short                0      2      8      0     12      0      8      0     14
  eolKeepOut           0      3      3      0     24      0      3      0      0

The second round still had 351 at 40% of the die, 15 minutes in, and the
run was stopped there. These are the same M1 and M2 spacing misses that r9's
incremental ECO left (274, 266, then 564), so the full reroute from the kept
global routes stays. Routing only the changed nets would need the other
wires held as fixed shapes in a scratch session and the new wires copied
back, which has not been tried.
