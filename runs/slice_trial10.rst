Top trial build trial10: the new floorplan, grid and boundary through routing
=============================================================================

The top's floorplan, pin plan, repeater rows, event strip, power grid and
boundary changes (``slice_floorplan``, ``slice_grid``, ``slice_boundary``)
had been judged at placement and global route only. trial10 takes them
through routing and a partial sign-off run, while the partition was being
rebuilt (r10), so that the top's next build starts from known faults.

Build
-----

``make slice`` in a work tree of its own at 1ac7b90 (with the epoch change
of ``slice_epoch``); its route and later stages ran at 8b69711 and
f0f0b30, whose changes touch the partition only, except the ECO. The
partition was held at r9's hand-finished database and views
(``make -o build/qtm_pipe/6_final.odb``), so this is not the top of any
partition run, and its figures are not the README's. 6 threads.

====================  ============  ==========================================
Stage                 Time          Result
====================  ============  ==========================================
synthesis             30 s          22,298 cells (1ac7b90; 22,213 before)
floorplan, grid       78 s          grid stage's M6 check passes
place                 335 s
cts                   306 s         setup met, hold +8.1 ps (estimated wires)
route                 12,200 s      global route: 0 overflow, setup -16.0 ps,
                                    hold +3.7 ps; detailed route: 21
                                    violations after 64 rounds
eco                   71 s          extracted: setup +4.0 ps, hold +2.9 ps,
                                    nothing to change (the ECO of that commit
                                    did not read slews)
finish                58 s
====================  ============  ==========================================

Partial sign-off
----------------

``signoff run signoff/qtm_slice.toml --only
placement,grid,macros,routing,lvs,ir,electrical,slack,clocks,power,drc``,
with r10's partition sign-off folder as the partition's run:

============  ======  ==========================================================
Check         Result  Figure
============  ======  ==========================================================
placement     pass
grid          pass
slack         pass    setup, output setup and hold met at every corner and mode
                      (-113.2, -6.9 and -19.4 ps at 82d1702)
clocks        pass
macros        pass    built against the routed partition's abstract
power         pass
ir            pass    1.04% on VDD and 1.03% on VSS against 2.1% (7.45% at
                      82d1702)
lvs           open    one short, VDD to ``net3192``; the short of 82d1702
                      (VDD, VSS and two clock nets through the M6 straps) is gone
routing       fail    21 router violations, below
drc           open    2 markers of M5.AUX.3 (M5 may not bend) at (282.43,
                      176.32), the place of the M5 short below; the 117 M6
                      markers of 82d1702 are gone (130 of 648 windows run)
electrical    fail    48 pins over 0.32 ns at SS, worst ``channel_entry_147/A``
                      0.442 ns; port buffers pass (68 unbuffered at 82d1702)
============  ======  ==========================================================

Router violations
-----------------

- 18 shorts on M6 against obstructions at x = 211.39 to 211.69 um, the west
  outline of the east column's partitions and the 0.1 um band before it, on
  7 column channel branch nets (``channel_branch_7``, ``_8``, ``_9``,
  ``_292``, ``_294``, ``_304``, ``_307``), each an M6 piece running into the
  band (for example at y = 77.0 um, ``slice_trial10_west_edge.png``: the
  partition on the right, the piece at the middle). The pins there are on
  M4, which the band leaves open on the west edges. Read on
  ``channel_branch_307`` (corner buffer at x = 206.3 um to ``cfg_wdata[30]``
  of pipes 2 and 3): the route leaves the channel on M6, runs down the band
  on M7 from y = 83.4 to 77.0 um, and comes back to M6 through a VIA67
  inside the band (x = 211.45) before M5 and M4 take it to the pin at
  y = 78.67. The band is open on M7. Why the router took M7 in the band
  for the vertical part, and not M3 or M5 in the column channel, was not
  read. Not yet fixed.
- 3 on M5 at (282.3, 176.3) um, ``net3191`` and ``net3192`` against VDD at
  the north edge of pipe 2 (spacing, end of line and the short that LVS
  reports). The nets join the event strip's input buffers to
  ``u_pipe2/evt_queue[4]`` and ``[5]``, M5 pins on the north edge at
  x = 282.24 and 282.43 um. The core grid's M6 VDD strap runs 0.28 um above
  that edge (y = 176.32 to 176.61), and its via stack down to the strip's
  M1 rail puts an M5 VDD stub at x = 282.31 to 282.43, flush with the
  ``evt_queue[5]`` pin. The grid's stubs over the strip have to keep off
  the event pins' columns. Not yet fixed.

Slew
----

``channel_entry_147`` at x = 64.4 um is driven by ``channel_corner_147`` at
x = 204.3 um, 140 um away; the repeater study's 150 um spacing was an
estimate on M4 and M6, and the routed net reads 0.442 ns at SS. The repeater
spacing or the corner buffers' size has to change. The ECO of f0f0b30 did
not read slews; the ECO of cc3ce6c repairs them on extracted wires.

The run's power figure is 40.0 mW, against 428.1 mW at 82d1702 with the
partitions in; whether this partial run counted the partitions (4 x 66.4 mW
in r10) was not read.

Not done
--------

Gatesim, the bench, equivalence, crossings, structure and the levels check
were not run on this trial.
