Hand-off views of both levels
=============================

``make views`` was run on copies of both levels' final files, since place and
route was running in ``build/`` at the time::

  make BUILD=/var/cache/karun-qtm/h_views THREADS=3 views

The copies are ``build/qtm_pipe/6_final.odb`` (sha256 d2495baf...) and
``build/qtm_slice/6_final.odb`` (sha256 baffd352...) with the netlists, GDS,
SPEF and SDC that their finish stages wrote, and the partition's ``views/``,
which the top's floorplan read. The run wrote twelve files and a manifest into
each level's ``handoff/`` folder, the partition in 122 s and the top in
162 s in the last run. The rule names no stage product, so make started no
stage in the copy.

The first run wrote the views as ``write_timing_model`` gives them. Its
partition views equalled those in ``build/qtm_pipe/views`` line for line but
for the dates, so the SDC read without ``set_driving_cell`` gives what the
``::partition_view`` guard gives.

Views without on-chip variation
-------------------------------

The first top view read every input path optimistic, by 9.0 to 81.3 ps. The
view writer sets the SDC's derates aside while it times the block, so the
view's setup and hold margins carry no OCV, and a reader's derates reach its
delay arcs but never its checks. With the derates taken off on both sides
(``NO_DERATE=1``), the first view agreed within 1.5 ps on six of the seven
inputs below, so OCV was the whole of their error. Each view session now
writes the session's delays as SDF, scales them by the SDC's derates (0.95
early into the minimum, 1.05 late into the maximum, 0.90 and 1.10 on the two
macros with typical views only) and reads them back before the view is
written. All 89,799 cell
arcs of the top took the scaled delays. A reader sets no derate on the view's
cell, as the manifest says.

The partition's ``views/``, which the top's stages read with the top's
derates, were left as they are and carry no OCV in their checks either.
Sign-off times the top flat and does not read them.

Comparison with flat timing
---------------------------

``scripts/compare_views.tcl`` loads the flat top at SS through
``scripts/flat_timing.tcl``, as ``make own-flat-func-SS`` does, from
sign-off's netlists and SPEF of the same two databases (copied, the SPEF equal
to ``6_final.spef`` but for its header). It then loads the top's SS view
under a wrapper with the top's ports, reads ``qtm_slice.func.sdc`` in both and
takes the worst setup path through each named port. The view has no registers
to take a reference arrival from, so its slack counts from the flat side's
time at the port, the arrival for an input and the required time for an
output. A path passes within 5 ps. With ``H`` the copy's folder
(``/var/cache/karun-qtm/h_views``)::

  env VIEW_DIR=$H/qtm_slice/handoff SLICE_DIR=$H/flat/qtm_slice PIPE_DIR=$H/flat/qtm_pipe \
    MACRO_LIST=$H/qtm_pipe/macros/macros.txt COMPARE_DIR=$H/compare tclsh scripts/compare_views.tcl

  ahb_haddr[4] to u_ahb.u_address_gate.u_icg/ENA                                                 509.2     509.1     -0.1 ok
  evt1_valid to u_pipe1/u_update.s0_valid$_SDFF_PN0_/D                                           104.6     142.3    +37.6 FAIL
  VIEW COMPARISON FAIL: 5 of 11 paths missing or off by more than 5 ps

Setup slack in ps at SS, the first view's column from the run before the OCV
step:

=================================================================  ======  ==========  ======  ==========
Path                                                               Flat    First view  View    Difference
=================================================================  ======  ==========  ======  ==========
``ahb_haddr[4]`` to the address clock gate's enable                509.2   523.8       509.1   -0.1
``ahb_hwdata[17]`` to ``u_ahb.held_write_data[17]``                786.1   797.9       786.6   +0.5
``evt1_valid`` to ``u_pipe1/u_update.s0_valid``                    104.6   185.9       142.3   +37.6
``evt2_queue[3]`` to ``u_pipe2/u_update.u_read_address[1]``        117.3   159.5       116.9   -0.3
``tmr_time[5]`` to ``u_epoch.time_sample[5]``                      89.9    124.4       91.8    +1.8
``scan_in[40]`` to ``g_lane[3].u_lane.stamp[38]`` (SI)             351.0   381.0       351.9   +0.9
``scan_in[48]`` to ``u_ahb.held_write_data[7]`` (SI)               1236.9  1245.9      1237.5  +0.6
``u_regs.cfg_answer_data[30]`` to ``scan_out[40]``                 418.7   410.7       411.3   -7.4
``u_pipe3/u_control.debug_queue[8]`` to ``scan_out[31]``           57.6    46.4        47.8    -9.8
``u_burst_log.irq_burst`` to ``irq_burst``                         346.4   339.4       340.0   -6.5
``u_ahb.ahb_hrdata[9]`` to ``ahb_hrdata[9]``                       817.5   811.7       812.2   -5.2
=================================================================  ======  ==========  ======  ==========

Six of the seven inputs agree within 1.8 ps, two of them through the
partition's view. ``evt1_valid`` reads 37.6 ps optimistic. Its top net has no
buffer (20.6 fF on the SDC's BUFx4, a slew of 62 ps at the port) and the
partition's pin feeds a chain of hold buffers, while the views' checks are
single numbers taken at zero input slew. The four outputs read 5.2 to 9.8 ps
pessimistic. In a copy of the view with the outputs' pin capacitance set to
zero they read 3.7 to 7.5 ps, so part of the gap is the output net counted
again at the reader; the rest was not traced.

Failing inputs
--------------

Each was run with the same command on the six inputs that pass, one input
changed.

=========================================================  ==========================================================
Input                                                      Result
=========================================================  ==========================================================
the six inputs as they are                                 PASS, 6 paths within 5 ps
``TOLERANCE=0``                                            FAIL, 6 of 6 paths off
a copy of the view with ``tmr_time[5]``'s setup +20 ps     FAIL, ``tmr_time[5]`` off by -18.2 ps
``VIEW_LIB`` naming a file that does not exist             FAIL, the view side stops on the missing file
``ahb_haddr[16]`` (no such port) and ``scan_en``           FAIL, no such port, and no timed path (case analysis)
=========================================================  ==========================================================

The view sessions stop on their own faults too. These were run on the
partition's copy with a changed copy of the script or folder.

=========================================================  ==========================================================
Input                                                      Result
=========================================================  ==========================================================
the SDC read with its ``set_driving_cell``                 stops, the constraints of the view still drive the inputs
the scaled SDF without the BUFx2 cells' delays             stops, 931 cell arcs without scaled delays
a level folder without ``6_final.odb``                     stops, the database is missing
a level folder without ``6_final.spef``                    make has no rule for the manifest
=========================================================  ==========================================================

Comparison on trial11
---------------------

``make views`` and the same comparison were run again on the top's trial11
(``slice_trial11``) and r10b's partition, in trial11's own work tree at
59bc628, with the default folders of that tree:

=================================================================  ======  ======  ==========
Path                                                               Flat    View    Difference
=================================================================  ======  ======  ==========
``ahb_haddr[4]`` to the address clock gate's enable                493.9   494.2   +0.3
``ahb_hwdata[17]`` to ``u_ahb.held_write_data[17]``                787.5   787.3   -0.2
``evt1_valid`` to ``u_pipe1/u_update.s0_valid``                    121.7   142.1   +20.4
``evt2_queue[3]`` to ``u_pipe2/u_update.u_read_address[1]``        235.7   237.1   +1.4
``tmr_time[5]`` to ``u_epoch.time_sample[5]``                      133.5   134.3   +0.9
``scan_in[40]`` to ``g_lane[2].u_lane.stamp[61]`` (SI)             369.6   370.3   +0.7
``scan_in[48]`` to ``u_ahb.held_write_data[28]`` (SI)              1222.5  1223.4  +0.9
``u_burst_log.g_fifo[3]...entry[46]`` to ``scan_out[40]``          418.8   411.1   -7.7
``u_pipe3/u_control.debug_queue[8]`` to ``scan_out[31]``           404.1   389.3   -14.9
``u_burst_log.irq_burst`` to ``irq_burst``                         353.5   346.7   -6.8
``u_ahb.ahb_hrdata[9]`` to ``ahb_hrdata[9]``                       815.5   810.1   -5.4
=================================================================  ======  ======  ==========

The event port now has its buffer in the event strip, and ``evt1_valid``
reads 20.4 ps optimistic (37.6 ps before). The outputs still read 5.4 to
14.9 ps pessimistic. The comparison fails on the same five paths, and
neither error was traced further.

Withdrawn memory in the layouts
-------------------------------

``make own-withdrawn-LEVEL`` reads the level's ``3_place.odb`` and
``6_final.odb``, each in an openroad session of its own, and judges them by
the flow's ``refuse_withdrawn_macros``. The top's folder holds no placed
database, so its check read ``build/early/qtm_slice/3_place.odb``, the
placement from which the top was routed (its ``5_2_route.odb`` equals the one
beside the top's final database byte for byte).

=========================================  =========  ==============================================
Database                                   Instances  Result
=========================================  =========  ==============================================
``qtm_pipe/3_place.odb``                   18,942     none withdrawn
``qtm_pipe/6_final.odb``                   53,213     none withdrawn
``qtm_slice/3_place.odb`` (early)          25,812     none withdrawn
``qtm_slice/6_final.odb``                  68,055     none withdrawn
``tests/cases/withdrawn/qualified.def``    2          none withdrawn
``tests/cases/withdrawn/withdrawn.def``    2          fails, ``u_shadow_bank1`` is a fakeram_256x64
a database that does not exist             \-         fails, cannot read it
=========================================  =========  ==============================================

The test cases were run as ``make own-withdrawn-qtm_pipe
WITHDRAWN_FILES="tests/cases/withdrawn/qualified.def
tests/cases/withdrawn/withdrawn.def"``, which read the kit's macro LEFs in
place.

Not run or open
---------------

Neither ``make views`` nor the withdrawn check has run in ``build/`` itself,
and ``make signoff`` has not run with them. ``make own-withdrawn-qtm_slice``
will fail there until the top's folder holds its own ``3_place.odb``. Only
setup at SS was compared. Hold, the TT and FF views and the partition's own
views were not compared with flat timing. The event ports' slew and the
outputs' pessimism stay open, as do the partition's ``views/`` without OCV.
Paths through the macros rest on their typical views and are estimates.
None of the compared paths passes through one.
