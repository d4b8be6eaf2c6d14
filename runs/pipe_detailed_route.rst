Partition detailed route: pins off the track grid
=================================================

The first detailed route of the partition stopped in its first round::

  [ERROR DRT-0255] Maze Route cannot find path of net _05793_ in worker of
  routeBox ( 47880 71820 ) ( 51870 75810 ).

Net ``_05793_`` was a single TIEHI driving the 64 write-mask pins of the
register file ``u_store.bank_pair[0].u_export``. With one tie cell for each
constant pin (``repair_tie_fanout`` after stitching, 512 TIEHI in all) the
second run failed in the same way on ordinary nets, and every failing box
lay on x = 47.9 to 51.9 um, the pin edge of the mirrored export copies. The
router had also warned, once for each pin of a memory::

  [WARNING DRT-0419] No routing tracks pass through the center of Term
  u_store.bank_pair\[1\].u_update.u_macro/wdata_in[9]

A memory's pins stand at 0.012 + 0.048k um from its origin, the M4 track
pattern, but the macros had been placed on the 0.27 um row grid (y = 45.78
and 1.08 um), half a track off. The floorplan now puts every macro and every
partition origin on a multiple of 0.048 um inside the core.

====================================  ==========================================
Run                                   Detailed route
====================================  ==========================================
Macros on the row grid, one tie net   DRT-0255 on the tie net, stopped
One tie cell for each pin             DRT-0255 on 9 nets along the mirrored edge
Macros on the 0.048 um track grid     routed, see the runs table
====================================  ==========================================
