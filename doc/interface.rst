Karun-QTM interface
===================

Karun-QTM is seen from outside through the ports of ``qtm_slice``. This page
gives every port, every register and the order of events wherever two requests
meet on one address or resource. It is written so that a testbench can be built
from it alone. The partition ``qtm_pipe`` has its own ports and registers,
which are given after the slice's because the slice's registers reach them.

Release 1.2 adds a drop interrupt to the burst log, stops the LOG_DROP
counters at their top and changes the ID to 0x51540002. Each difference from release 1.1 is
marked "release 1.2" where it is given. With CTRL.drop_enable at 0 and no
LOG_DROP counter at 0xFFFFFFFF, the slice behaves exactly as release 1.1 did,
apart from the ID.

Cycles are counted in ``core_clk`` edges. When we say that something happens
"at edge n" we mean that a register is loaded on that rising edge. An input
"sampled at edge n" is the value set up before that edge.

Slice ports
-----------

================  =====  ======  ============================================================
Port              Dir    Width   Meaning
================  =====  ======  ============================================================
core_clk          in     1       Core clock, 909 ps
core_rst_n        in     1       Core reset, active low, asserted asynchronously
evt{k}_valid      in     1       Accounting event of pipe k (k = 0..3)
evt{k}_queue      in     9       Queue of the event
evt{k}_delta      in     7       Signed change of the queue's depth in cells
tmr_epoch         in     1       Epoch pulse from the chip timer (timer mode)
tmr_time          in     32      Chip time, sampled with every flip and every burst
hclk              in     1       AHB clock, 2.0 ns, asynchronous to core_clk
hresetn           in     1       AHB reset, active low, released in step with hclk
ahb_hsel          in     1       AHB-Lite slave select
ahb_haddr         in     16      Byte address
ahb_htrans        in     2       Transfer type
ahb_hwrite        in     1       Write
ahb_hsize         in     3       Size, only 2 (word) is accepted
ahb_hburst        in     3       Ignored, every beat is taken as a single transfer
ahb_hprot         in     4       Ignored
ahb_hwdata        in     32      Write data
ahb_hready        in     1       Previous transfer has ended
ahb_hreadyout     out    1       This slave's ready
ahb_hresp         out    1       0 OKAY, 1 ERROR
ahb_hrdata        out    32      Read data
irq_burst         out    1       Burst log interrupt, level, driven from a register
scan_en           in     1       Scan shift enable, 0 in functional mode
test_mode         in     1       Test mode, 0 in functional mode
scan_in           in     49      Scan chain inputs
scan_out          out    49      Scan chain outputs
================  =====  ======  ============================================================

Only the nominal clock periods in the table are supported, since the slice is
timed at them alone. The crossing between the clocks, for example, bounds its
held address, write data and read data to one core period in each direction,
and a much faster ``hclk`` is not covered by that bound. The reset lengths
below are given in cycles of both clocks and hold at any ratio of the two.

Scan chains 0 to 35 belong to the partitions, nine each (pipe k owns chains
9k to 9k+8), and chains 36 to 48 to the slice's own logic. Chain 48 holds the
``hclk`` flops. Each chain holds the flops of one clock and starts and ends on
a scan flop. ``scan_out`` is driven low in the RTL and takes the chains' last
flops at scan insertion. Because the ASAP7 scan flop has only an inverted
output, the bits of a chain alternate in polarity, and a tester reads the
scan-out value of each flop from its position in the chain.

In the partitions ``scan_en`` or ``test_mode`` opens every clock gate, and at
the top ``scan_en`` alone opens them. The top has 23 gates: four in the AHB
front end, two in the register block, the epoch capture gate and the 16
entry gates of the burst-log FIFOs. So with ``test_mode`` high and ``scan_en``
low, registers behind the top's gates (EPOCH_TIME, the crossing's held
address and data, the FIFO entries) load only when their own enables ask.
``test_mode`` also bypasses the core reset synchroniser, so ``core_rst_n``
resets the core registers directly, without the two-edge delay of the
synchroniser. ``test_mode`` and ``scan_en`` must be low in functional
operation.

Resets
------

``core_rst_n`` is asserted asynchronously and released synchronously inside the
slice. It must stay low for at least 16 ``core_clk`` cycles and for at least 8
``hclk`` cycles, so that the AHB front end sees it through its own synchroniser
and any transfer in flight is cleared on both sides. ``hresetn`` must stay low
for at least 8 ``hclk`` cycles and 16 ``core_clk`` cycles for the same reason.
Both may be asserted together or apart, in any cycle.

Let edge R be the first ``core_clk`` edge at which ``core_rst_n`` is sampled
high. The slice's synchronised core reset is released by edge R + 1, so its
registers run from edge R + 2. Two more register stages carry the reset to the
partitions, whose ``rst_n`` is released by edge R + 3. Each partition then
writes the zero record to every word of its update and export copies on edges
R + 4 to R + 131, and its event port accepts events sampled at edge R + 134 and
later. Events presented earlier are ignored
and not counted. Timer pulses are ignored while the core is in reset.

A core reset alone returns everything on ``core_clk`` to its reset value: the
live records are walked to zero again, the epoch number and all counters are
0, the burst log is empty, and both histogram halves read zero and their
stamps are not valid. While the core is in reset the AHB slave answers every
transfer with ERROR and makes no access. The front end learns of the core
reset through its own two-flop synchroniser, so an address phase at the first
or second ``hclk`` edge after ``core_rst_n`` falls may get one or two OKAY wait
states before its two ERROR cycles. At the end of the reset, address phases
up to the second ``hclk`` edge after edge R + 1 get ERROR, and later ones are
taken.

An ``hresetn`` alone resets the AHB front end and the request and acknowledge
of the crossing. The core's registers keep their values. A write whose data
phase was cut short by ``hresetn`` either takes full effect or none, and no
other register is written. The front end uses ``hresetn`` as it arrives, so a
transfer in the first ``hclk`` cycle after ``hresetn`` rises is taken.

The held address, write data and read data of the crossing have no reset and
change only when a new transfer loads them. A reset on one side can therefore
never change data that the other side is still using.

Events
------

Each pipe presents at most one event per cycle. An event with ``evt{k}_valid``
low is ignored. For an accepted event on queue q with delta d:

* the new depth is ``depth + d``, saturated to 0 and 262,143; a saturated
  event is counted in the partition's SAT_COUNT,
* peak becomes ``max(peak, new depth)`` and watermark ``min(watermark, new
  depth)``,
* if the old depth is below the profile's rise threshold, the new depth is at
  or above it and the queue is armed, the queue has a rising crossing: bursts
  is incremented (saturating at 31), the queue is disarmed and a burst event
  goes to the burst log,
* if the new depth is at or below the profile's fall threshold, the queue is
  armed again. The crossing is decided first, then arming.

The profile is ``q[8:6]``. Events on the same queue take effect in the order in
which they were presented, one per cycle, with no gap needed between them. An
event on a queue at or above the partition's QUEUES is dropped and counted in
DROP_COUNT. QUEUES is 512, so no 9-bit queue id is dropped in this build.

An event sampled at its port at edge n writes its record at edge n + 5, and a
burst that it raises carries the ``tmr_time`` sampled at edge n + 5. Counting
the cycle in which it is presented, the event reaches its write in 6 cycles.

Live record
-----------

=======  ==========  ============================================================
Bits     Field       Meaning
=======  ==========  ============================================================
17:0     depth       Cells in the queue
35:18    peak        Highest depth in the epoch
53:36    watermark   Lowest depth in the epoch
58:54    bursts      Rising crossings in the epoch, saturating at 31
59       disarmed    Set by a rising crossing, cleared at the fall threshold
61:60    tag         Epoch number modulo 4 of the last write
63:62    parity      Bit 62 is the even parity of bits 30:0, bit 63 of bits 61:31
=======  ==========  ============================================================

The zero record is the state after reset: depth 0, armed, parity 0.

Epochs
------

The epoch controller sets the slice's epoch register on a flip, at edge f. The
flip reaches every partition's flip register at edge f + 2. The epoch number
(EPOCH_NUM) counts flips from 0 after reset and the epoch tag is that number
modulo 4.

In counter mode (CTRL.timer = 0) flips come exactly EPOCH_LEN cycles apart, the
first at edge R + 1 + EPOCH_LEN. A write of EPOCH_LEN counts against the cycles
already passed in the current epoch, so a value at or below them flips on the
next edge. On a return to counter mode the count runs from the last flip. In timer mode
(CTRL.timer = 1) a flip follows each rising edge of ``tmr_epoch``: a pulse that
is first sampled high at edge T sets the epoch register at edge f = T + 1. A
pulse that would flip less than 2,048 cycles after the last flip (or after edge
R + 1) is ignored and counted in EARLY_COUNT. Pulses are ignored in counter
mode.

The epoch register captures ``tmr_time`` as sampled at edge f into EPOCH_TIME.

An event sampled at its pipe's port at edge f + 1 or later belongs to the new
epoch, and one sampled at edge f or earlier to the old. The first event of a
queue in the new epoch copies the queue's record, with every older event of
that queue applied, into the shadow copy before changing it, and starts the new
epoch's peak and watermark from its old depth and its bursts from 0.

The exported snapshot of queue q for epoch e is its record after the last event
of epoch e. If q had no event in epoch e, its snapshot reports peak = watermark
= depth and bursts = 0. The snapshot error flag is set when the stored record
fails its parity check, or when a queue that had events in epoch e holds a tag
other than e modulo 4. Once a record has failed its parity check it is flagged
in every later snapshot until a core reset.

Every snapshot of the epoch that has just ended goes to the histogram lane of
its pipe within 1,024 cycles of edge f. The order of the queues in a sweep is
free.

Histograms
----------

Each pipe has a histogram lane with two halves. The snapshots of epoch e go to
half e mod 2. A snapshot with depth D and peak P is counted in bin
``8 * bin(D) + bin(P)``, where bin(v) is 0 for ``v >> HIST_SHIFT`` equal to 0
and otherwise ``min(7, 1 + floor(log2(v >> HIST_SHIFT)))``. A bin holds the
number of snapshots (16 bits), the sum of their bursts (16 bits) and the sum of
their watermarks (32 bits).

The flip at edge f that starts epoch e + 1 clears half e mod 2 (it then reads
zero), clears its stamp's valid bit (bits 30:0 keep the old epoch) and zeroes
its checksum in the same cycle.
When the last snapshot of epoch e has been counted, the stamp is set to e with
its valid bit. The half then stays readable until the flip that starts epoch
e + 3. Software reads the stamp before and after reading a half and takes the
data only if both reads show the same valid stamp. A word-1 read has one
``hclk`` wait state. A word-0 read is one crossing, which starts only after
the acknowledge of the previous crossing has fallen, so in reads back to back
it has about seven wait states and a bin takes about 10 ``hclk`` cycles. Both
words of all 64 bins of all four lanes take 5,620 core cycles (5.1 us). This
is the testbench's figure (``test=hist``), which reads the 512 words of one
half of each lane in address order, lane after lane, with each address phase
overlapping the previous data phase, and counts ``core_clk`` edges from the
first read to the last data at the nominal clocks. Stamp reads are crossings
like word 0 and come on top. A half is readable for two epochs less a sweep,
at least 7,168 cycles at 4,096-cycle epochs, so a full readout fits there but
not at 2,048 cycles. Reading all four lanes in every epoch needs epochs longer
than the readout, about 6,000 cycles, and at 4,096 cycles software reads all
four lanes in every second epoch or two lanes in each.

The checksum of a half is the sum modulo 2^32 of the CRC-32 of every snapshot
counted into it. The CRC is the common one (reflected polynomial 0xEDB88320,
initial value and final XOR 0xFFFFFFFF) over the 12 bytes of the 96-bit
snapshot word below, byte 0 holding bits 7:0. It does not depend on the order
of the snapshots.

========  ==========
Bits      Field
========  ==========
8:0       queue
26:9      depth
44:27     peak
62:45     watermark
67:63     bursts
68        error
95:69     zero
========  ==========

SWEEP_CYCLES of a lane is the number of cycles from edge f to the edge at which
the lane took the last snapshot of the epoch that f ended. While a sweep runs,
it keeps the previous count until the sweep's last snapshot is taken.

Burst log
---------

A burst event is registered on arrival and enters its pipe's four-entry FIFO
in the next cycle. A burst that reaches a FIFO holding four entries is dropped
and counted in LOG_DROP of that pipe, even when an entry leaves that FIFO on
the same edge. The FIFOs are served round robin, one entry per cycle, into a
ring of 256 entries. The arbiter serves the next non-empty FIFO after the one
it served last, starting from FIFO 0 after reset. An entry whose event was
sampled at edge n is written to the ring, and counted in LOG_WRITE, at edge
n + 9 at the earliest. Entry n is the n-th entry written since reset, modulo
256. A ring that holds 256 unread entries takes no entry, so the FIFOs fill
and further bursts are dropped and counted.

===========  ======================
Bits         Field
===========  ======================
31:0         tmr_time at the write
49:32        depth after the event
58:50        queue
60:59        pipe
62:61        epoch tag
63           zero
===========  ======================

LOG_WRITE counts entries written, modulo 512. Software reads entries at its
head index and then writes LOG_HEAD. LOG_UNREAD is LOG_WRITE minus LOG_HEAD,
modulo 512, from 0 to 256. The level interrupt (IRQ bit 0) is set at the edge
after LOG_UNREAD reaches a nonzero LOG_LEVEL and stays set until a write of 1
to IRQ bit 0 clears it. If the level is still reached, it is set again at the
next edge. Take LOG_LEVEL at 1. One logged burst sets the bit, and it stays
set after software has read the entry and written LOG_HEAD, so that LOG_UNREAD
is 0 again, until software writes 1 to it.

A burst whose event was sampled at edge n and that finds its FIFO full is
counted in LOG_DROP at edge n + 8. In release 1.2 LOG_DROP holds at 0xFFFFFFFF
instead of wrapping to 0, so that a full count can be told from none.

``irq_burst`` is loaded on every edge with

    (IRQ bit 0 and CTRL.irq_enable) or (IRQ bit 1 and CTRL.drop_enable)

so it follows the IRQ bits and the enables one cycle later. In release 1.1 the
second term does not exist. The output budget of ``irq_burst`` is unchanged.

Drop interrupt (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

IRQ bit 1 (drop pending) tells software that a burst was lost. While
CTRL.drop_enable is 1, it is set at the edge at which any pipe's LOG_DROP
counts a drop, so a read shows it from the same cycle as the new count, and
``irq_burst`` rises one edge later. For a burst sampled at edge n that is edge
n + 8 for the bit and n + 9 for ``irq_burst``. A drop at a counter already
at 0xFFFFFFFF leaves the count where it is and still sets the bit.

A write of 1 to IRQ bit 1 clears it. The write reaches the core at an edge c
that the crossing decides. If a drop is counted at edge c as well, the bit
stays set, so that no drop goes unseen. Software therefore clears the bit
first and reads LOG_DROP after. Under a stream of drops in every cycle the
bit never clears and ``irq_burst`` never falls. Bits 0 and 1 are cleared
independently, and a write of 3 clears both.

With CTRL.drop_enable at 0 the bit is never set, and drops are still counted.
Clearing CTRL.drop_enable does not clear a pending bit 1. It only masks it
from ``irq_burst``, and setting the enable again with the bit still pending
raises ``irq_burst`` one edge after the CTRL write. Setting the enable does
not look back at drops counted before it.

Software written for release 1.1 never sets CTRL.drop_enable, since its CTRL
writes carry 0 in bit 2. It therefore reads IRQ bit 1 as 0 and sees
``irq_burst`` as before, however many bursts are dropped.

AHB-Lite slave
--------------

The slave takes single word transfers. A NONSEQ or SEQ transfer with
``ahb_hsel`` and ``ahb_hready`` high is answered with ERROR if its size is not
a word, its address is not word aligned or not mapped, or the core is in reset.
ERROR takes two cycles, the first with ``ahb_hreadyout`` low. IDLE and BUSY
transfers get a zero wait OKAY.

Every other transfer crosses into the core: ``ahb_hreadyout`` is low while the
request and acknowledge complete, about 4 ``hclk`` cycles. The read of word 1
of a 64-bit item (log entry or histogram bin) is the exception. It returns the
upper half of the holding register that the last read of word 0 of any 64-bit
item loaded, with no crossing and one wait state. Writes to read-only registers
are answered OKAY and change nothing.

Slice registers
---------------

All registers are 32 bits. Unlisted bits read 0.

=======  ==============  ======  ========  ============================================================
Address  Name            Access  Reset     Meaning
=======  ==============  ======  ========  ============================================================
0x0000   ID              RO      51540002  Block identifier (release 1.2, 51540001 in release 1.1)
0x0004   CTRL            RW      2         Bit 0 timer mode, bit 1 irq_enable, bit 2 drop_enable (release 1.2, reset 0)
0x0008   EPOCH_LEN       RW      4096      Bits 23:0, cycles between flips, at least 2048
0x000C   EPOCH_NUM       RO      0         Flips since reset
0x0010   EPOCH_TIME      RO      0         ``tmr_time`` at the last flip
0x0014   EARLY_COUNT     RO      0         Timer pulses ignored as early
0x0018   HIST_SHIFT      RW      0         Bits 3:0, shift before binning
0x001C   LOG_LEVEL       RW      0         Bits 8:0, interrupt level, 0 disables
0x0020   LOG_HEAD        RW      0         Bits 8:0, entries consumed modulo 512
0x0024   LOG_WRITE       RO      0         Bits 8:0, entries written modulo 512
0x0028   LOG_UNREAD      RO      0         Bits 8:0
0x002C   IRQ             RW1C    0         Bit 0 level pending, bit 1 drop pending (release 1.2)
0x0030   LOG_DROP[k]     RO      0         At 0x0030 + 4k, bursts of pipe k dropped, holding at 0xFFFFFFFF (release 1.2)
0x0040   HIST_STAMP      RO      0         At 0x0040 + 8 lane + 4 half, bit 31 valid, bits 30:0 epoch
0x0060   HIST_CHECKSUM   RO      0         At 0x0060 + 8 lane + 4 half
0x0080   SWEEP_CYCLES    RO      0         At 0x0080 + 4 lane, bits 15:0
0x1000   pipe registers  RW      \-        At 0x1000 + 0x100 k + 4 index, index 0..31 of pipe k
0x2000   log entry       RO      \-        At 0x2000 + 8 n + 4 word, entry n = 0..255
0x8000   histogram bin   RO      \-        At 0x8000 + 0x400 lane + 0x200 half + 8 bin + 4 word
=======  ==============  ======  ========  ============================================================

A write of EPOCH_LEN ignores bits 31:24 and stores a value of bits 23:0
below 2048 as 2048, so a write of 0x01000000 reads back 2048.

Word 0 of a histogram bin holds the count in bits 15:0 and the bursts sum in
bits 31:16, word 1 the watermark sum. Word 0 of a log entry holds bits 31:0 of
the entry and word 1 bits 63:32. Every address not in the table is unmapped,
offsets 0x80 to 0xFF of a pipe window included. Counters wrap, except the
four LOG_DROP counters, which hold at 0xFFFFFFFF from release 1.2.

Pipe registers
--------------

A pipe's registers are reached through the slice's window for that pipe. A
write takes effect in the partition a few cycles after the AHB transfer ends.
An event uses the profile in force when it is looked up, so the order of a
profile write against an event of that group is free.

=====  ==============  ======  ========  ============================================================
Index  Name            Access  Reset     Meaning
=====  ==============  ======  ========  ============================================================
0      STATUS          RO      \-        Bit 0 ready (walk done), bits 2:1 epoch tag, bit 3 sweep busy
1      PARITY_INJECT   RW      0         Bit 0: the next record written inverts bit 62; clears itself
2      DROP_COUNT      RO      0         Events on a queue at or above QUEUES
3      SAT_COUNT       RO      0         Events whose depth saturated
4      PARITY_COUNT    RO      0         Macro reads that failed their parity check in the update pipeline
5      FLIP_COUNT      RO      0         Flips seen by this partition
6      DEBUG_QUEUE     RW      0         Bits 8:0; a write reads that queue's export copy
7      DEBUG_LOW       RO      0         Bits 31:0 of the record that the last debug read returned
8      DEBUG_HIGH      RO      0         Bits 63:32 of it
16+p   RISE[p]         RW      262143    Bits 17:0, rise threshold of profile p = 0..7
24+p   FALL[p]         RW      0         Bits 17:0, fall threshold of profile p
=====  ==============  ======  ========  ============================================================

Other indices read 0 and ignore writes. STATUS bit 3 is set at the edge after
the partition's flip register sets (edge f + 3) and cleared at the edge at
which the sweep's last snapshot is taken. A debug read ends before the write's
AHB transfer does. A DEBUG_QUEUE write during the reset walk is answered when
the walk ends, and a queue at or above QUEUES reads the zero record. The export
copy holds the record of the last flip until the queue's first event of the new
epoch, and the live record after it.

Where requests meet
-------------------

=======================================================  ====================================================================
Case                                                     Outcome
=======================================================  ====================================================================
Event and flip in the same cycle at a partition          The event sampled at edge f + 1 and all later ones are new-epoch
Two events on one queue in consecutive cycles            Both applied in order; the second sees the first's result
Event and exporter on one queue                          The snapshot is the record at the flip, whether or not the queue's first new-epoch event is in flight
AHB read of a histogram half and the lane's update       The read waits for no update; the lane's link stalls for that cycle. A read of the half being filled returns a partial count, and its stamp is not valid
Log write and AHB read of one log bank                   The read waits at most one cycle
Profile write and an event of that group                 Order free
HIST_SHIFT write during a sweep                          The snapshot at which the new shift starts is free, and each snapshot is binned with one shift
Timer pulse less than 2,048 cycles after the last flip   Ignored and counted in EARLY_COUNT
CTRL or EPOCH_LEN write and a timer pulse or expiry      Either may take effect first, and flips stay at least 2,048 cycles apart
Event on a queue at or above QUEUES                      Dropped and counted in DROP_COUNT
Depth beyond 0 or 262,143                                Saturated and counted in SAT_COUNT
Burst into a full FIFO, or a full ring                   Dropped and counted in LOG_DROP, which holds at 0xFFFFFFFF (release 1.2)
Drop counted at the edge of a write of 1 to IRQ bit 1    IRQ bit 1 stays set (release 1.2)
Parity failure in the update pipeline                    Counted, written back with both parity bits inverted, flagged in every snapshot until reset
PARITY_INJECT on a record that has failed                Bit 62 is inverted once more, so bit 63 alone stays wrong and the record stays flagged. DEBUG_HIGH shows both bits
PARITY_INJECT write and the events in flight             Exactly one record takes the inject, and which one is free
Event that forwards from an event ahead on its queue     Takes that event's parity flag and ignores the macro read, which may collide with a write. It is not counted in PARITY_COUNT. A record written under PARITY_INJECT carries a set flag
AHB transfer while the core is in reset                  ERROR
=======================================================  ====================================================================

Release 1.1 tests under release 1.2
------------------------------------

Of the slice testbench's twelve runs, these read or write ID, CTRL or IRQ.
The others (``test=rehit``, ``test=sweep``, ``test=hist``, ``test=parity``
and ``test=saturation``) touch none of them and keep their expectations.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run
     - Access
     - Expectation in release 1.2
   * - ``test=ahb``
     - Reads ID after reset and in a back-to-back sequence
     - ID reads 0x51540002 in both reads
   * - ``test=ahb``
     - Writes 0xFFFFFFFC to CTRL and reads it back
     - CTRL reads 4, since bit 2 is now writable (0 in release 1.1)
   * - ``test=ahb``
     - Reads CTRL (2) and IRQ (0) after reset, IRQ after a write of all ones,
       and CTRL after refused writes
     - Unchanged
   * - ``test=log``
     - Reads IRQ at 0 and 1, writes 1 to IRQ and 0 and 2 to CTRL
     - Unchanged. CTRL bit 2 stays 0, so the FIFO overflows of the run leave
       IRQ bit 1 at 0
   * - ``test=reset_core``, ``test=reset_ahb``, ``test=reset_both``
     - Read ID only for its response, read CTRL (2) after a core reset or
       around a write cut short, and write CTRL for timer mode
     - Unchanged
   * - ``test=workload``, ``test=flip``
     - Write CTRL for timer mode and never read it
     - Unchanged. The writes carry 0 in bit 2

So only ``test=ahb`` changes, in its two checks of ID and its check of
CTRL's writable bits. Built with the release 1.2 RTL, the release 1.1 bench
fails exactly those three checks and passes its other eleven runs. The
release 1.2 bench adds the drop interrupt to ``test=log`` and to the three
reset runs, without adding a run.

Partition ports
---------------

``qtm_pipe`` has a parameter QUEUES (512). Every output is driven from a
register.

==============  =====  =====  ============================================================
Port            Dir    Width  Meaning
==============  =====  =====  ============================================================
core_clk        in     1      Core clock
rst_n           in     1      Synchronous reset, active low, from the slice
scan_en         in     1      Scan shift enable
test_mode       in     1      Test mode
scan_in         in     9      Scan chain inputs
scan_out        out    9      Scan chain outputs
evt_valid       in     1      Event
evt_queue       in     9      Queue
evt_delta       in     7      Signed delta
ep_flip         in     1      One-cycle flip pulse, registered at the partition's port
ep_tag          in     2      Tag of the new epoch, valid with ep_flip
exp_valid       out    1      Snapshot valid
exp_ready       in     1      Snapshot taken when valid and ready are both high
exp_queue       out    9      Snapshot fields
exp_depth       out    18
exp_peak        out    18
exp_watermark   out    18
exp_bursts      out    5
exp_error       out    1
exp_last        out    1      Last snapshot of the sweep
bst_valid       out    1      One-cycle burst event, no back pressure
bst_queue       out    9
bst_depth       out    18
bst_tag         out    2
cfg_valid       in     1      Register request for this partition, one cycle
cfg_write       in     1
cfg_index       in     5
cfg_wdata       in     32
cfg_done        out    1      One-cycle answer to each request
cfg_rdata       out    32     Read data, valid with cfg_done
==============  =====  =====  ============================================================

``bst_valid`` is loaded on the edge of the record write that raised it (n + 5
for an event sampled at n), so the slice stamps it with ``tmr_time`` of the
write edge. While ``exp_ready`` is low, ``exp_valid`` and the fields hold until
the snapshot is taken. A request on ``cfg_valid`` comes only after the previous
one has been answered.
