Bench: surviving mutants
========================

The first mutant run of the slice (``signoff run signoff/qtm_slice.toml --only
design,bench,coverage,mutants``, RTL da1e7cc) passed its bars with nine
survivors. We answered each with a test where the ports can show it:

========================================================  ==========================================================
Survivor                                                  Test added
========================================================  ==========================================================
debug read meeting a write of the same X word             ahb: three debug reads in every bank of every pipe
export-copy write enable stuck at 1                       reset runs: no stale record after the walk, also through the first export
counter bit 11 stuck                                      parity: SAT_COUNT and PARITY_COUNT run past 4,096
epoch age bit 13 inverted                                 flip: one epoch of 9,500 cycles
========================================================  ==========================================================

The export-copy write enable was not benign, as we first thought. The bank
write registers have no reset, so the stuck enable copied the record from
before a core reset back over the walked word.

The rerun (RTL 4d7c5e9 with the bench of ac451ca) left 3 of 30 general and 4
of 20 control mutants, against bars of 4 and 6. These we could not reach from
the ports:

- The exporter's round-robin pointer (two mutants). The sweep order is free,
  and any arbiter that serves a bank every cycle stays within the bound. A
  hand-made mutant swept in 530 cycles against 529.
- Bit 15 of a histogram bin's count in the forward path. A half counts at
  most 512 snapshots, so the bit is never set.
- The ERROR_FIRST arm of the AHB front end's data-phase state. In that state
  ``ahb_hreadyout`` is low, so a legal master starts nothing.
- The saturation branch of the epoch age counter, which is reached only after
  16.7 million cycles without a flip.
- The reset of the touched vectors' clear, since stale touched bits after a
  reset meet only zero records and the first flip drops them.
- The reset of the burst log's drop register, which takes 0 during reset
  anyway because the FIFO is empty.

The round-robin and touched-clear survivors are weaknesses of the bench, and
the others are logic that no legal input reaches.

The partition's own draw (``signoff run signoff/qtm_pipe.toml --only
lock,design,bench,mutants``, RTL 4d7c5e9) passed its bars with seven
survivors. Two of them now have a test in the saturation run:

========================================================  ==========================================================
Survivor                                                  Test added
========================================================  ==========================================================
index bit 3 stuck at 0, so index 11 reads SAT_COUNT       indices 9 to 15 of every pipe read 0 while SAT_COUNT and
                                                          FLIP_COUNT are nonzero
bit 48 of a debug read that meets a write (bypass data)   six debug reads of a queue written every cycle while its
                                                          depth and watermark ramp down from 262,143
========================================================  ==========================================================

The rerun (RTL d83025a with the widened scan ports) catches 28 of 30 general
and 17 of 20 control mutants, against 26 and 17 before. Five remain open as
weaknesses of the bench:

- an inverted write clock of an export-copy macro behind a counter's clock gate,
- the exporter's round-robin pointer (as above),
- the debug read's wait for the exporter, and a register read strobe stuck at
  1, which only change ``cfg_rdata`` outside the cycle of ``cfg_done``,
- bit 23 of a counter, which no run takes past 8 million.

The slice's draw on the same RTL and bench is unchanged, with the 3 general
and 4 control survivors above.

Survivors at the RTL freeze
---------------------------

Both draws were repeated on the frozen RTL (82d1702, unchanged since). Before
this round the partition's draw caught 28 of 30 general mutants, with 2 more
set aside by sign-off's rule, and 17 of 20 control mutants. The slice's caught
27 of 30, with 1 more proved equivalent, and 17 of 20. So seven mutants of
each draw were not caught, and we went through each.

The bench's run list is in ``designs/qtm_slice.json`` and
``designs/qtm_pipe.json``, and already holds twelve runs, the most sign-off
allows. The one survivor that a test can reach shows only at the partition's
own config port, which the slice hides, so its test is in the partition bench
(``tb/qtm_pipe_tb.sv``, registered in ``signoff/qtm_pipe.toml`` as an
``[[extra_bench]]``). The same bench carries the snapshot monitor
(``runs/bench_snapshot_monitor.rst``).

=====  =========  ===========================================================  ===============================================
Draw   Number     Mutant                                                       Outcome
=====  =========  ===========================================================  ===============================================
pipe   91         ``!debug_wait`` stuck at 1 in ``debug_start``                caught by the partition bench
pipe   96         ``request_valid`` stuck at 1 in ``register_read``            caught by the partition bench
pipe   7          write clock of bank 1's export-copy macro inverted           no port can see it
pipe   20         exporter's ``last_grant[0]`` at 1 on a flip                  no port can see it
pipe   104        bit 23 of a partition counter stuck at 0                     needs 8.4 million events
pipe   2, 8       shadow gate and shadow macro enables stuck at 1              set aside by sign-off (a RAM's idle pins)
slice  0, 92      pipe 1's ``last_grant[0]`` stuck at 0                        no port can see it
slice  3          reset of pipe 0's burst-log ``dropped`` register lost        no legal reset can show it
slice  20         bit 15 of a histogram bin's count stuck at 0                 no input reaches it
slice  91         pipe 0's touched vectors never cleared                       no port can see it
slice  93         AHB ``ERROR_FIRST`` arm never taken for ``data_pending``     no legal master can show it
slice  4          ``rst_n`` of pipe 1's flip register stuck at 1               proved equivalent by sign-off
=====  =========  ===========================================================  ===============================================

Tests added
~~~~~~~~~~~

With ``!debug_wait`` stuck, a debug read that does not meet a write reads
the export copy a second time in its capture cycle, so ``cfg_done`` stays high
for two cycles. The slice has cleared its request by then and ignores the
second cycle. The partition bench counts ``cfg_done`` against its requests and
fails on one with no request open.

With ``request_valid`` stuck in the read strobe, the read register's clock
gate stays open after a read until the next write, and ``cfg_rdata`` follows
the register last read. The slice takes ``cfg_rdata`` only with ``cfg_done``,
so the answers are right. The partition bench fails when ``cfg_rdata`` moves
without the answer to a read. This goes beyond ``doc/interface.rst``, which
defines ``cfg_rdata`` only with ``cfg_done``, and holds the gated register to
what it was built for.

Mutants that no port can show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inverted write clock writes bank 1's export copy half a cycle early. A
read differs only when it meets a write of the same word, where the macro's
data is undefined. The debug read takes the write data in that case and the
exporter skips the word, so the design never reads an export copy as it is
written. In a scratch copy of the macro model that counted such reads, the
partition bench met none on the four export copies in four seeds (and up to
300 on an update copy, which forwards instead), and a hand-made version of the
mutant passed all four.

The exporter's round-robin pointer chooses only the order of banks in a
sweep. The order is free, and any order that serves a bank every cycle keeps
to the sweep bound. A hand-made copy of the partition's mutant passed both
runs of the partition bench.

The partition's counters are 32 bits, and bit 23 is first set by the
8,388,608th event. At one saturated event per cycle that is 7.6 ms of core
time, over 80 s of the partition bench alone, against sign-off's 40 s for all
runs.

The burst log's ``dropped`` register takes ``event_valid && fifo_full`` on
every edge, and both are reset by the first edge of a core reset. It can
differ only for the first reset edge, while ``LOG_DROP`` is held at zero, so a
reset of the specified 16 cycles never shows it.

A histogram half counts 512 snapshots of one pipe in an epoch, so a bin's
count never reaches bit 15.

Stale touched bits after a core reset meet only walked records, which are
zero. A zero record with a stale bit exports the same snapshot as an idle
one, an event that is not taken as a first touch starts peak, watermark and
bursts from the same zeros, and the first flip drops the stale bits. A
hand-made copy (``clear_n`` held at 1 in all four partitions) passed the
slice's ``reset_core``, ``reset_both`` and ``workload`` runs.

In ``ERROR_FIRST`` the slave drives ``ahb_hreadyout`` low, so ``ahb_hready``
is low on a legal bus and no transfer can start in that state.

Figures
~~~~~~~

Both levels were run with ``signoff run signoff/qtm_pipe.toml --only
lock,design,bench,mutants`` and the same for ``qtm_slice``, each into an
output folder of its own, and both ended ``SIGNOFF PARTIAL`` with lock,
design, bench and mutants passed. The figures before are from the last full
runs of both levels, on the same RTL and slice bench.

=========  =======  =============  ============  =============================================
Level      Draw     Caught before  Caught after  Not caught after
=========  =======  =============  ============  =============================================
qtm_pipe   all      28 of 30       28 of 30      7 and 20, with 2 and 8 set aside
qtm_pipe   control  17 of 20       19 of 20      104
qtm_slice  all      27 of 30       27 of 30      0, 3 and 20, with 4 proved equivalent
qtm_slice  control  17 of 20       17 of 20      91, 92 and 93
=========  =======  =============  ============  =============================================

The partition's survivors went from 5 to 3 and the slice's stayed at 6. From
the partition's run::

  PASS  mutants      2 of 2 items passed, 324 s
  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
  note: control: 85.0% by the design's own bench alone, which is what binds at a release
  91,control,caught,"qtm_pipe_tb.test=workload,seed=22,ready_percent=45", ... '!debug_wait' stuck at 1 ...
  96,control,caught,"qtm_pipe_tb.test=workload,seed=22,ready_percent=45", ... u_control.request_valid stuck at 1 ...

The two mutants failed the partition bench on ``cfg_done with no request
open`` and ``cfg_rdata changed from 00000002 to 00000003 without the answer to
a read``. Sign-off runs an ``[[extra_bench]]`` in the mutant and coverage
checks but not at a release, where the partition's control figure stays at 17
of 20 (85%, bar 70). Coverage, gate-level simulation and a release run were
not part of this round.

Two one-line faults outside the draw
------------------------------------

Two hand-made faults, each one line of the RTL, passed every run of the bench
in all three configurations (``signoff run signoff/NAME.toml --only
design,bench`` for ``qtm_slice_eco``, ``qtm_slice`` and ``qtm_pipe``, each in
a scratch copy of the project at cee5e78 with the fault in ``rtl/``). Both
show at the slice's ports. The faults are in ``tests/cases/mutants``.

=================================  ===============================================  ==================================================
Fault                              What it does                                     Test added
=================================  ===============================================  ==================================================
``epoch_len_bit24.patch``          EPOCH_LEN takes bit 24 into the test for a       flip: a write of 0x01000000 (bits 23:11 clear,
(``qtm_slice_regs.sv``)            length below 2,048, so a write with bits 23:11   bit 24 set) must read back 2048, before the
                                   clear and bit 24 set stores bits 23:0            write of 100 that the run already made
``parity_span_bit30.patch``        The macro word's parity check of bit 62 leaves   saturation: queue 222 of pipe 2 climbs to 16,383
(``qtm_pipe_update.sv``)           out bit 30 (peak bit 12), so a clean record      in events six cycles apart, each reading the
                                   with peak bit 12 set fails its check             macro word, and takes one more event; its record
                                                                                    and PARITY_COUNT are then read
=================================  ===============================================  ==================================================

Before the tests, no run showed a clean record read from the macro with
peak bit 12 set: the saturation ramp on queue 5 forwards every event from the
one a cycle ahead, and the parity run's records stay far below a depth of
4,096. The flip run's EPOCH_LEN writes of 100 and 0x01000C00 each give one
length under both forms of the test.

With the tests (bench at 1d89fa3, RTL unchanged), the same three
configurations passed their bench on the project's RTL and failed it with
each fault, in one run each:

=====================  ===================  ====================================================================
Fault                  Run that fails       First mismatches, ``qtm_slice_eco``
=====================  ===================  ====================================================================
epoch_len_bit24        ``test=flip``        ``EPOCH_LEN (0x0008): expected 0x800 seen 0x0``
parity_span_bit30      ``test=saturation``  ``HIST_CHECKSUM lane 2 epoch 0``, then ``export copy of pipe 2
                                            queue 222: expected 0x80000000fffc3ffe seen 0x40000000fffc3ffe``
                                            and ``PARITY_COUNT pipe 2 (0x1210): expected 0x0 seen 0xc4``
=====================  ===================  ====================================================================

The partition's configuration fails in the same runs, since its bench is the
slice's. Its own bench (``qtm_pipe_tb``) was not given a test for either
fault. The added runs' simulation time is within sign-off's 40 s for all
runs (9.3 s for the twelve runs of ``qtm_slice_eco``, ``rtl_simulation_s``).
