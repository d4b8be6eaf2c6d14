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
