Top global route: M7 closed over the partitions
===============================================

The top's placement ended with a global-route estimate of 9,230 overflow
(M5 4,351, M2 2,821). With the 49 scan ports the committed flow gave 12,426 in
the estimate and, in a real global route of 50 rounds, still 6,387 and
GRT-0116. Read by region, 7,846 of the 9,230 lay over the partitions, all in
tiles of capacity 0, 972 in the strip south of the array and only 16 in the
top's column.

Three causes were found:

- OpenROAD's global router closes the top routing layer over a macro that
  blocks the layer below it. The partition's abstract blocked M6, so M7, the
  top's last layer, was closed too: its capacity was 419k tracks with the
  partitions in and 1,543k without. The event nets of pipes 1 and 3 and every
  net across a partition then had no route. The abstract now leaves M6 out
  (the finish stage edits it and fails when there is no M6 obstruction to
  remove), and the top's grid stage closes M6 over each partition by an
  obstruction of its own. On the old placement this alone took the overflow
  from 9,173 to 1,390.
- 1,586 cells, mostly lane 2 and 3 registers drawn towards pipe 3, were
  placed in the 2.97 um strip under the array, whose wires packed it and were
  pushed over pipe 1. The strip is now a placement blockage and serves as a
  routing corridor. It still counts in the starting utilisation, so the column
  itself is filled to about 58%, and the placer raises its density from 0.60
  to 0.65 by itself (GPL-0302).
- The port buffers that the placement stage now inserts put the event
  buffers in the column, up to 250 um from the event pins, since no rows run
  under the top's north edge over the partitions. Every event net crossed the
  north margin twice. The event nets are left unbuffered at the top and go
  straight to the partitions' event pins, whose own port buffers drive them.

==============================================  ==========  ==========  ===========
Run (RTL with 49 scan ports)                    Estimate    Real, 50    Wirelength
==============================================  ==========  ==========  ===========
Committed flow                                  12,426      6,387       393k um
M6 out of the abstract, empty strip             52          0 (23)      324k um
Same, with port buffers                         2,084       0 (33)      351k um
Same, event nets not buffered at the top        26          0 (21)      320k um
==============================================  ==========  ==========  ===========

The number in brackets is the rounds the router needed. Setup at placement
stayed met in every run, the die stayed 355.86 × 177.93 um, and the floorplan
check passed with a starting utilisation of 52.90%. These runs used stand-in
partition views from placement; the final runs use the routed partition's.

Detailed route
--------------

With the final floorplan the top's global route ended with no overflow
(316,198 um of wire, 30 rounds) after the repairs after global route were
left out at the top (they had put buffers over the partitions, legalisation
moved them up to 200 um, and the incremental global route behind them had
not ended in 40 minutes). Its first detailed-routing round then took 29:49
on 8 threads, at a peak of 13.6 GB::

  [INFO DRT-0199]   Number of violations = 6599.

The run was stopped in its second round, for the session's time, so the top
has no routed database yet. The partition needed four rounds from 7,075
violations, about 100 minutes on 4 threads.
