Design review
=============

Before any design work, the plan was reviewed by reviewers who had no part in
it and were given only the requirements and the plan. Each fault below was
shown with a concrete case, and the plan was then fixed. Rows R1 to R12 come
from that review. Rows S1 to S5 come from a second reading of the plan. Those
faults held for the plan, and their fixes are in the Karun-QTM interface.

Runs named ``test=...`` are runs of the testbench, chosen by that plusarg.
The two Murphi models (the snapshot message model and the snapshot pipeline
model) run with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Queue 37 is busy (depth 100) at a flip. Its next event (+5) is in S1
       in the flip cycle and belongs to the new epoch, but its lookup still
       reads the old touched bit. No shadow copy is made, and the exporter
       sends 105 from X.
     - serious
     - The event in S1 in the flip cycle is always a first touch. At the end
       of that cycle touched-last takes touched-this and touched-this keeps
       only that event's bit. Bits are set on the edge that ends S1.
     - Murphi pipeline model, flip cycle included. ``test=rehit``,
       ``test=flip``.
   * - R2
     - S samples the same write register as U and X. Queue 5 at depth 100
       gets a first touch of +5, S(5) becomes 105, and 105 is exported.
     - serious
     - Each bank has its own S data register, loaded in S4 with the
       forwarded record before the update.
     - Murphi pipeline model. ``test=workload`` checks each epoch's export
       checksums. ``test=rehit``.
   * - R3
     - The pipeline registers don't hold the results 3 and 4 cycles ahead.
       Two +10 events on queue 8, three cycles apart, leave D0 + 10 instead
       of D0 + 20.
     - serious
     - A four-deep history of queue and result follows S3. Its compares are
       made in S2 and registered, so the S3 loop stays select and add.
     - ``test=rehit``, at every distance from 1 to 6, in one bank and across
       banks.
   * - R4
     - Reading one half of each of four lanes takes 4 × 128 AHB reads of
       about 12 core cycles, 6,144 cycles, longer than a half lives. A read
       that straddles a flip can't be seen.
     - serious
     - An epoch stamp per half. A 64-bit word is read whole into a holding
       register with one crossing. The readout rate is stated, and four lanes
       need 4,096-cycle epochs.
     - ``test=hist``.
   * - R5
     - With a toggle handshake, a core reset alone clears the acknowledge
       after a write, and the core repeats the held write. Or, with a second
       transfer pending, the reset makes the acknowledge equal the request,
       and the write gets OKAY without being done.
     - serious
     - Four-phase handshake. Each reset is synchronised into the other
       domain, request, acknowledge and their synchronisers are reset by
       either reset, and the slave answers ERROR while the core is in reset.
       Minimum reset lengths are stated.
     - ``test=reset_core``, ``test=reset_ahb``, ``test=reset_both``.
   * - R6
     - With ``hresetn`` resynchronised, a write in the first ``hclk`` cycle
       after its release gets OKAY while the front end is still held in reset,
       and is lost.
     - serious
     - The front end uses ``hresetn`` as it arrives, timed as an AHB input.
       It is synchronised only into the core domain.
     - ``test=reset_ahb``, a write and read back in the first cycle after the
       release.
   * - R7
     - U and X are never initialised. The first event on a queue fails parity
       three times in four, idle queues export garbage, and a four-state run
       shows unknown burst events.
     - serious
     - A 128-cycle walk writes the zero record to U and X after reset. Events
       are accepted from edge R + 134.
     - ``test=reset_core`` checks the first accepted event. Sign-off gatesim
       from random and all-ones starts. The four-state Icarus run
       (``make signoff``, ``runs/four_state.rst``).
   * - R8
     - First touches of queues 0 to 3 in consecutive cycles block all four
       banks under the first skip rule. Repeated, the sweep takes 6 + 1.5Q =
       774 cycles plus stalls, not the 630 stated.
     - serious (the bound was wrong, the limit held)
     - The exporter reads X while a first touch is in S1 to S4 and skips a
       bank only on its S5 edge or when S is busy. The bound is 7 + 1.25Q
       plus one stall in nine, 719 cycles at 512 queues. The constant is 7
       because a snapshot read at edge e reaches the lane at e + 2.
     - ``test=sweep`` with the adversarial pattern. ``FIGURE sweep_cycles``
       from every run, held to 1,024.
   * - R9
     - A bit of U2 word 10 flips. The next event sees the parity error, adds
       its delta and writes back good parity, so the snapshot shows no error
       and a wrong depth.
     - serious
     - A failed record is written back with both parity bits inverted,
       counted, and flagged in each snapshot until the next reset walk.
     - ``test=parity``.
   * - R10
     - The macros alone are 2.1 W/mm² over the die. Scaled from a stock ASAP7
       case with 50 um bumps, the top drops 1.7% to 3.5% before the logic,
       against the 1.5% it was given.
     - serious
     - The drop is split 0.4% to a partition and 2.1% to the top. Bumps lie on
       a 35 um grid, each given as a 16 um pad on the M9 straps. The top's
       grid over each partition is laid out for the way the analysis feeds a
       partition, at the middle of each of its M6 supply pins.
     - Sign-off ir at both levels. ``scripts/ir_sum.tcl`` for the sum of
       the two drops (``make signoff``).
   * - R11
     - With the clock root midway between the columns, the branches are 51
       and 190 um. Unbuffered, insertion comes to about 850 ps against 595,
       and the channels have no room for buffers.
     - serious
     - The root is at the centroid of the four partition clock pins, with
       four equal branches of about 120 um and buffer regions declared in the
       channels.
     - ``scripts/clock_flat.tcl`` for flat insertion and skew (``make
       signoff``). Sign-off clocks.
   * - R12
     - The parts span 331 × 168 um in a 345 × 172 um die. The 10 um strip
       left over counts as top area, and the top starts at 43%, not 53%.
     - serious
     - The outline is sized from its parts, with partitions of about 141 ×
       77 um, a 41 um top column and a die of about 339 × 170 um.
     - Floorplan check script in CI, starting utilisation per level.
   * - S1
     - Queue 5 gets events at cycles 0 and 4. The second one's U read and the
       first one's write both fall on edge 6, and the read data is undefined.
       Forwarding replaces it, but S2 still checks its parity, so a good
       record is written back with inverted parity and flagged until reset.
     - serious
     - Each history entry carries its result's parity-error flag. An event
       that forwards takes that flag and ignores the macro's parity. Only an
       event that uses macro data checks parity.
     - ``test=parity``, events 4 cycles apart with a macro model that mixes
       bits on a colliding read.
   * - S2
     - A histogram stamp was set only at the end of the sweep, so it still
       showed the old epoch after the flip that clears the half. A read that
       straddles the refill looks good.
     - serious
     - The flip that clears the half clears the stamp's valid bit in the same
       cycle. The new epoch number is written at the end of the sweep.
     - ``test=hist``.
   * - S3
     - The zero record had armed = 0, so each queue missed its first burst
       after reset.
     - moderate
     - Bit 59 stores disarmed, set by a crossing and cleared at the fall
       threshold. The zero record is armed and its parity stays 0.
     - ``test=log``, ``test=saturation``.
   * - S4
     - An AHB write is launched at ``hclk`` edge 0, with core edges at 0.5,
       1.4, 2.3 and 3.2 ns. ``hresetn`` falls at 1.0 ns and the edge at 2.0 ns
       clears the held address and data, but the core writes them at 2.3 ns.
     - serious
     - Only request, acknowledge and their synchronisers are reset. Held
       address, write data and read data have no reset and change only when a
       new transfer loads them.
     - ``test=reset_core``, ``test=reset_ahb``, ``test=reset_both``, with a
       reset in each cycle of a transfer. The write takes full effect or none.
   * - S5
     - With 256 unread entries, the burst log could either overwrite or stop.
       Its behaviour was undefined.
     - moderate
     - A ring with 256 unread entries accepts no write. The FIFOs fill and
       their drop counters record the loss. The unread count is 9 bits.
     - ``test=log``.
   * - M1
     - Found by the Murphi pipeline model. With the flip port registered, a
       first-touch decision taken on the S1 edge itself writes the event
       sampled at f + 1 with the old epoch's tag.
     - serious
     - The decision is taken from the S1 register and registered in S2, so
       the event sampled at f + 1 is the first of the new epoch.
     - Murphi pipeline model (``make model``, variant
       ``pipeline_flip_cycle``). ``test=flip``, ``test=rehit``, and every
       epoch's checksum, which a wrong tag would flag.
   * - M2
     - Found by the Murphi pipeline model. The sweep bound 6 + 1.25Q is one
       cycle short, because a snapshot read at edge e reaches the lane at
       e + 2.
     - minor (the limit held)
     - The bound is 7 + 1.25Q plus stalls, 719 cycles at 512 queues.
     - Murphi pipeline model (variant ``pipeline_bound``). ``FIGURE
       sweep_cycles`` from every run, at most 546.

The twelve testbench runs, both Murphi models (with their broken variants),
the floorplan check script and the four-state run exist and pass. Both
levels have had full sign-off runs, with gatesim, clocks and ir. On those
runs the flat-clock script reads 440.8 to 572.8 ps of insertion at SS with
the levels' means 34.6 ps apart (R11), which passes. R10 is not met: the
top drops 7.45% with the partitions' currents, and the IR-sum script fails
at 7.91% against 2.5% (``runs/full_pass.rst``).

Release 1.2 ECO
---------------

Release 1.2 changes the signed-off top after freeze, as an ECO on release
1.1's routed database (the drop interrupt, the held LOG_DROP counters and the
new ID in the Karun-QTM interface). Rows E1 to E5 come from the review of
the ECO plan. Rows E6 to E8 were found while the bench was extended for the
change. Where the covering run has not been made yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Drop pending breaks release 1.1 behaviour with the new enable off.
       After reset CTRL bit 2 is 0, one burst is dropped, and IRQ reads 0x2
       where release 1.1 reads 0x0. Release 1.1 software never clears bit 1.
     - serious
     - IRQ bit 1 is set only while CTRL bit 2 is 1. LOG_DROP counts every
       drop whatever the enable.
     - ``test=log``: bursts into full FIFOs with CTRL bit 2 at 0 leave IRQ
       at 0 and ``irq_burst`` low in every cycle. Every drop count check
       also reads IRQ bit 1 against the model.
   * - E2
     - Saturation can't be reached by the sign-off bench. The bench may not
       reach inside the design, and 2^32 drops take about 3.9 s of core time
       against 40 s of bench time for all twelve runs.
     - serious
     - A formal property on the patched burst log: LOG_DROP never wraps from
       all ones, and a drop at the top still sets IRQ bit 1 when enabled. It
       must be seen to fail on the release 1.1 RTL. Sign-off coverage has
       no point of its own for the held count, since it is a term of the
       counting condition rather than a branch, so no exclusion is needed.
       A mutant that only a held count could show would survive the bench.
       The draw on the patched RTL holds none.
     - ``make check-proof-drop``, an item of ``make check``: the
       properties are proved by k-induction on the patched burst log, and
       the wrap property fails on the release 1.1 RTL with a counterexample.
       Sign-off coverage and mutants on the patched RTL.
   * - E3
     - The bench is at its limit of twelve runs, and a thirteenth run for
       the drop interrupt fails the design check.
     - serious
     - The directed tests go into existing runs. ``test=log`` already fills
       the FIFOs, and the reset runs raise a drop with a short storm. The
       one workload run stays.
     - Sign-off design, bench and mutants on the patched RTL.
   * - E4
     - The ``[frozen]`` placement check fails on swept cells. Removing the
       old incrementers, read-mux cones and ``irq_burst`` gate removes start
       cells, which placement counts.
     - serious
     - The swept cells are listed under ``except`` with the reason, or
       placement is carried by goals on ``cells_moved`` (0) and
       ``cells_removed``.
     - The swept cells and the new flops are listed under ``except``, with
       goals on ``cells_moved`` (0), ``cells_added`` and ``cells_removed``.
       The table and the bounds on ``cells_removed`` are written in the
       build from the logic stage's report (``make eco-table``), since the
       swept placement buffers differ from one build of release 1.1's top
       to the next. Sign-off's frozen check passed on e1's ECO'd top
       (``runs/eco_release_1_2.rst``), and ``make check`` runs the generator
       on two builds' reports (``runs/eco_table.rst``).
   * - E5
     - Release 1.1's ECO stage reroutes every wire once anything changes.
       Hold buffers on the new scan links make it destroy every wire, and
       its repair may resize and move release 1.1 cells by up to 60 um.
     - serious
     - The functional ECO has a stage of its own. New cells are sized and
       buffered on estimated parasitics with every release 1.1 cell locked.
       After extraction only the nets that repair touched are routed, by
       the same method as the first route, and ``nets_rerouted`` counts
       both.
     - e1 (``runs/eco_release_1_2.rst``): no release 1.1 cell moved and
       frozen passed. The stage still routes every wire again, because the
       changed nets routed alone left misses against the held wires
       (``runs/eco_changed_nets.rst``), so ``nets_rerouted`` has no goal.
       Sign-off slack passed on the ECO'd top.
   * - E6
     - A drop counted at the edge at which a write of 1 to IRQ bit 1 reaches
       the core. If the clear wins, that drop goes unseen until the next
       one, and a stream of drops shows a one-cycle gap in ``irq_burst``.
     - serious
     - The drop wins: bit 1 stays set. The interface tells software to clear
       the bit before reading LOG_DROP.
     - ``test=log``: a drop in each of 120 cycles across the clearing
       write, with ``irq_burst`` checked high in every cycle.
   * - E7
     - A CTRL write made for timer mode or ``irq_enable`` that does not
       carry bit 2 turns the drop interrupt off. The release 1.1 bench wrote
       CTRL that way.
     - moderate
     - The interface gives bit 2 in CTRL, and the bench's timer mode writes
       keep it as it stands.
     - ``test=reset_core`` and ``test=reset_both``: CTRL reads 7 before
       the core reset and 2 after it.
   * - E8
     - A pending drop or the enable that survives a core reset would show
       IRQ 0x2 or raise ``irq_burst`` after reset.
     - moderate
     - Both are reset by the core reset, and an ``hresetn`` alone keeps
       them.
     - ``test=reset_core`` and ``test=reset_both``: IRQ reads 0 after a
       core reset with a drop pending. ``test=reset_ahb``: IRQ and CTRL
       keep their values through every write cut short.

On the patched RTL, ``signoff run signoff/qtm_slice_eco.toml --only
lock,design,bench,coverage,mutants`` ended ``SIGNOFF PARTIAL`` with all five
checks passed. The twelve runs took 20.6 s of simulation against 40 s.
Coverage reached 99.8% of lines and 99.7% of branches, and the one point not
reached is the epoch age's saturation, as in release 1.1. The mutant draws
caught 27 of 30 (one more proved equivalent) and 17 of 20. The first pass of
that draw left a mutant in the new CTRL decode alive. With register index
bit 4 stuck in the compare, a write to 0x0044 set CTRL bit 2. ``test=ahb``
now also writes 0x0044 and 0x0084, which differ from CTRL's address in
one bit of the index, and then reads CTRL back. The six survivors are those of
release 1.1's draw (``runs/bench_mutants.rst``). The release 1.1 bench still
passes on the frozen RTL (``signoff run signoff/qtm_slice.toml --only
lock,design,bench``).
