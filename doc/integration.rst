Karun-QTM integration notes
===========================

The slice is delivered as one hard block, ``qtm_slice``, with its four
``qtm_pipe`` partitions already placed inside it. A chip team places it
beside the four buffer managers, feeds it ``core_clk`` at 1.1 GHz and
``hclk`` at 500 MHz, connects AHB-Lite, the chip timer, the interrupt and
scan, and drops supply bumps on its M9 straps. The ports and registers are
given in the Karun-QTM interface, and this page covers what the layout adds
to them.

Layout figures come from release 1.1, run r14 (run record
``runs/make_signoff_r14.rst``), which is ``make signoff`` in one go from a
clean clone at 4093ea5, with release 1.0's stages and constraints. Both
levels read SIGNOFF PASS in their full sign-off and release runs, and the
project's own flat checks pass on the same databases. The outline and pin tables are
regenerated from each final run with::

  openroad -exit -no_init -threads 2 scripts/pin_map.tcl

which reads ``build/qtm_slice/6_final.odb`` (or ``PIN_MAP_DB``), prints the
outline, the blocks, the pins grouped by edge and the supply straps, and
checks the bump file against the straps. ``PIN_MAP_ALL=1`` adds every pin.
The tables here were printed from trial11 at d910667. r13 printed the same
outline, blocks, pins and straps, line for line. The floorplan and pin
placement of r14 come from the same scripts and were not printed again.

Changes in release 1.2
----------------------

Release 1.2 is a functional change made as an ECO on release 1.1's routed
top. The partitions, the outline, the pins, the power grid and the clock
tree are those of release 1.1, and no release 1.1 cell has moved, so a chip
floorplanned around release 1.1 takes release 1.2 as it stands. The
register changes are given in the Karun-QTM interface, marked "release
1.2", and in short they are:

==============  ======================================  ================================================
Item            Release 1.1                             Release 1.2
==============  ======================================  ================================================
ID              0x51540001                              0x51540002
CTRL bit 2      reads 0, writes ignored                 drop_enable, reset 0
IRQ bit 1       reads 0                                 drop pending (RW1C), set only while CTRL bit 2 is 1
LOG_DROP[k]     wraps from 0xFFFFFFFF to 0              holds at 0xFFFFFFFF
``irq_burst``   register of IRQ bit 0 and CTRL bit 1    register of (IRQ bit 0 and CTRL bit 1) or
                                                        (IRQ bit 1 and CTRL bit 2)
==============  ======================================  ================================================

Software written for release 1.1 leaves CTRL bit 2 at 0 and sees the same
IRQ and ``irq_burst`` as before, and it can tell the releases apart by ID.
``irq_burst`` is still the output of one register
(``u_burst_log.irq_burst``), and its 410 ps budget is unchanged.

Three scan flops were added to the top's chains (chain 41 now holds 372
flops and chain 43 holds 371), so a tester's chain lengths and flop order
must be taken from the release 1.2 chain list. The scan inputs of pipe 0's
chains, ``scan_in[0]`` to ``scan_in[8]``, now have a buffer on the row site
nearest their pin, which takes the long wire to the old port buffer behind
it. In release 1.2's sign-off run (r18, ``runs/make_signoff_r18.rst``)
the slice's views agree with flat timing within 1.6 ps of hold at every one
of the 49 scan inputs, so release 1.2 needs no extra hold margin there,
where release 1.1 asks for 12 ps. The hand-off set of the slice was
written again from the ECO'd top, and ``make views`` writes it to
``build/qtm_slice_eco/handoff``. The partition's hand-off set is release
1.1's.

Outline and pins
----------------

The die is 358.290 × 178.200 um (63,847 um²), and the core is inset 1.08 um
on every side. Coordinates are in um from the die's south-west corner. The
partitions stand in a 2 × 2 array in the east, all in orientation R0, and
the top's own cells and its six macros fill a column about 52 um wide along
the west edge. A strip of four rows over the array holds the event ports'
buffers.

=========  ==================  ====================  ==================
Partition  Lower left          Upper right           Place
=========  ==================  ====================  ==================
u_pipe0    (53.904, 95.040)    (199.596, 176.040)    Column A, north
u_pipe1    (53.904, 2.160)     (199.596, 83.160)     Column A, south
u_pipe2    (211.488, 95.040)   (357.180, 176.040)    Column B, north
u_pipe3    (211.488, 2.160)    (357.180, 83.160)     Column B, south
=========  ==================  ====================  ==================

Every signal pin is on the west, north or south edge, on M4 at the west edge
and on M7 at the others. None is on the east edge. A pin's position is its
centre along its edge (y on the west edge, x on the others), and the bits of
one port are listed as one row. Bits of different ports interleave where
their ranges overlap.

=====  ==============  ======  ====  =====  =======  =======
Edge   Port            Dir     Bits  Layer  From     To
=====  ==============  ======  ====  =====  =======  =======
west   core_clk        input   1     M4     2.076    2.076
west   core_rst_n      input   1     M4     3.036    3.036
west   ahb_haddr       input   16    M4     75.564   90.924
west   ahb_hrdata      output  32    M4     75.756   99.372
west   tmr_time        input   32    M4     76.140   98.988
west   ahb_hwdata      input   32    M4     76.332   96.684
west   hresetn         input   1     M4     77.100   77.100
west   ahb_hsize       input   3     M4     77.676   91.692
west   ahb_hresp       output  1     M4     79.788   79.788
west   ahb_htrans      input   2     M4     82.284   174.828
west   ahb_hready      input   1     M4     82.476   82.476
west   ahb_hreadyout   output  1     M4     83.244   83.244
west   ahb_hwrite      input   1     M4     86.508   86.508
west   irq_burst       output  1     M4     88.620   88.620
west   ahb_hsel        input   1     M4     91.500   91.500
west   tmr_epoch       input   1     M4     93.804   93.804
west   hclk            input   1     M4     96.876   96.876
west   ahb_hprot       input   4     M4     175.020  175.596
west   ahb_hburst      input   3     M4     175.788  176.172
north  evt0_delta      input   7     M7     120.336  121.488
north  evt0_queue      input   9     M7     121.680  123.216
north  evt0_valid      input   1     M7     123.408  123.408
north  evt1_delta      input   7     M7     126.672  127.824
north  evt1_queue      input   9     M7     128.016  129.552
north  evt1_valid      input   1     M7     129.744  129.744
north  evt2_delta      input   7     M7     277.968  279.120
north  evt2_queue      input   9     M7     279.312  280.848
north  evt2_valid      input   1     M7     281.040  281.040
north  evt3_delta      input   7     M7     284.304  285.456
north  evt3_queue      input   9     M7     285.648  287.184
north  evt3_valid      input   1     M7     287.376  287.376
south  scan_in         input   49    M7     5.136    221.328
south  scan_en         input   1     M7     49.104   49.104
south  test_mode       input   1     M7     49.296   49.296
south  scan_out        output  49    M7     49.488   220.944
=====  ==============  ======  ====  =====  =======  =======

Pins stand on a 0.192 um pitch. The event bits of a pipe run in order from
west to east (delta[0] first, valid last), over the middle of column A for
pipes 0 and 1 and of column B for pipes 2 and 3. On the south edge each
partition's scan pins sit nearest its own: pipes 0 and 1 under the west end
of column A, pipes 2 and 3 beside the column channel under column B (up to
221.3), and the top's own chains and the two enables under the top's
column.
The inputs that the slave never reads (``ahb_htrans[0]``, ``ahb_hprot`` and
``ahb_hburst``) were left by the pin placer near the north-west corner. They
may be tied or connected as the bus requires.

Clocks
------

``core_clk`` enters at the west edge 2.076 um above the south-west corner.
From there the top's tree runs up its column to the row channel and out in
four equal branches to the partitions' clock pins, and the top's own
registers hang on a branch balanced to the partitions' internal insertion.
``hclk`` has a small tree of its own in the top's column beside the AHB pins.
``runs/qtm_slice_cts.png`` draws the ``core_clk`` tree over the placement
after the tree stage of r13: the trunk in green, the arms from the root in
cyan, the feeds to the partitions' clock pins in magenta, and the burst
log's gates and gated nets in yellow and red (``scripts/tree_picture.tcl``).

The insertion below is measured from the ``core_clk`` pin to every register
of the slice, across both levels, by the flat clock check (``make
own-clock-SS`` and ``own-clock-FF``, ``scripts/clock_flat.tcl``) on
r14's sign-off netlists and extracted parasitics. A register's
insertion is the middle of its early and late arrival. The TT figure is
sign-off's mean at the top's port registers, since the flat check runs at SS
and FF only.

=================================  ==============  ==============  =====
Insertion (ps)                     SS              FF              TT
=================================  ==============  ==============  =====
Top's registers, mean              491.0           319.4           382.3
Top's registers, range             470.4 to 530.9  302.6 to 344.1  \-
Registers of pipe 0, mean          514.6           337.0           \-
Registers of pipe 1, mean          514.9           337.3           \-
Registers of pipe 2, mean          485.7           312.9           \-
Registers of pipe 3, mean          487.8           314.7           \-
Every register of the slice        455.2 to 543.1  296.2 to 354.0  \-
SRAM clock pins                    431.4 to 497.9  284.5 to 339.1  \-
Spread of the partitions' means    29.2            24.4            \-
Spread of all five means           29.2            24.4            \-
=================================  ==============  ==============  =====

The specification allows 595 ps of insertion, to balance with the buffer
managers, and 100 ps of skew across the partitions. The latest register
(543.1 ps at SS, in pipe 1) leaves 51.9 ps.

The buffer managers balance against the top's mean. Every port budget in the
constraints counts from the register of the top that is nearest its clock's
mean arrival, about 491.0 ps at SS and 319.4 ps at FF (sign-off's mean at the
top's port registers), so a buffer manager whose launching registers see
that insertion gets exactly the 360 ps of the event budget. The events are
captured in the partitions' port registers, which follow their partition's
mean (within 28.9 ps at SS), and the partitions' means lie between 5.3 ps
before and 23.9 ps after the top's at SS. ``hclk`` reaches the top's port
registers at a mean of 137.3 ps at SS, 100.3 ps at TT and 79.4 ps at FF
(sign-off's figures), and the AHB budgets count from there.

Port budgets
------------

The functional constraints give each interface the time below outside the
slice, as an input delay for inputs and an output delay for outputs, from
the mean clock arrival above. Every input is driven by a
BUFx4_ASAP7_75t_L and every output loaded with 4 fF. In shift mode every
port gets 30% of the 10 ns period (3,000 ps) on its own clock.

=============================================  ========  ===========  ================================
Ports                                          Clock     Max, min     Note
=============================================  ========  ===========  ================================
evt{k}_valid, evt{k}_queue, evt{k}_delta       core_clk  360, 0 ps    Buffer managers beside the slice
tmr_epoch, tmr_time                            core_clk  500, 0 ps    Chip timer far away
irq_burst                                      core_clk  410, 0 ps    Output
ahb_* inputs, hresetn                          hclk      1,000, 0 ps  hresetn is timed as an AHB input
ahb_hreadyout, ahb_hresp, ahb_hrdata           hclk      1,000, 0 ps  Outputs
scan_in, scan_out 0 to 47, scan_en, test_mode  core_clk  272.7, 0 ps  30% of the period
scan_in[48], scan_out[48]                      hclk      600, 0 ps    30% of the period
core_rst_n                                     none      \-           At most 909 ps to every register
=============================================  ========  ===========  ================================

Setup uncertainty is 27.3 ps on ``core_clk`` and 60 ps on ``hclk`` (300 ps in
shift), and hold uncertainty 8 ps. ``core_rst_n`` has no input delay and no
hold relation, since it is asserted asynchronously. The paths from
``hresetn`` into the core domain are bounded to 1,909 ps, and the crossing
between the clocks to one core period each way.

Each event port drives one BUFx2 in the event strip over its partition, and
the buffer drives the partition's event pin below it. The events of pipes 1
and 3 cross pipes 0 and 2 on M7. All other inputs and outputs are buffered
by the top as well.

r14 meets every budget in both modes at SS and FF in sign-off's run
(worst setup +5.4 ps, worst hold +3.0 ps), and flat timing across both
levels agrees within the port reference (setup +4.9 ps at SS, hold +3.2 ps
at FF).

Resets
------

Both resets are active low and may be asserted together or apart, in any
cycle. Each must stay low for at least 16 ``core_clk`` cycles and 8 ``hclk``
cycles (16 ns at the nominal clocks), so that the other domain sees it
through its synchroniser and any transfer in flight is cleared on both
sides. The lengths and the outcome of each reset are given in the Karun-QTM
interface, section Resets.

``core_rst_n`` is asserted asynchronously and released through a two-flop
synchroniser (``u_reset.u_core_reset_sync``) that resets at once and
releases after two ``core_clk`` edges. Two more register stages per
partition carry the release to the four partitions on the same edge. A
two-flop synchroniser in the AHB front end (``u_ahb.u_core_reset_sync``)
carries it into the ``hclk`` domain. ``hresetn`` is used as it arrives by the
AHB front end, so it must be released in step with ``hclk``, and a
two-flop synchroniser in the register block (``u_regs.u_hresetn_sync``)
carries it into the core domain.

After ``core_rst_n`` rises, with edge R the first ``core_clk`` edge that
samples it high:

=============  ==============================================================
Edge           What happens
=============  ==============================================================
R + 1          The slice's core reset is released (its registers run from R + 2)
R + 3          The partitions' ``rst_n`` is released
R + 4          Each partition starts writing the zero record to its live copies
R + 131        The walk's last write, after which pipe STATUS bit 0 (ready) reads 1
R + 134        The first event that is accepted is sampled
R + 1 + 4,096  First epoch flip in counter mode after reset
=============  ==============================================================

Events presented before R + 134 are ignored and not counted, so the buffer
managers' first counted event comes about 122 ns after the release. With
``test_mode`` high, ``core_rst_n`` bypasses the synchroniser and resets the
core registers directly. ``test_mode`` and ``scan_en`` must be held low in
functional operation.

Supplies and power grid
-----------------------

The slice's supply pins are its M9 straps, 1.7 um wide and running the full
height of the die (y = 1.071 to 177.129). VSS has 66 straps at x = 1.2 +
5.4n and VDD 66 at x = 3.9 + 5.4n (left edges), so the two nets alternate
every 2.7 um. With M8 they form a mesh over the whole die, which M5 to M7
in the top's column carry down to the rails. Over each partition a pair of
M7 straps of each net, at the partition's 10.8 um pitch, ties the mesh to
the partition's M6 supply pins through via arrays at every crossing.

Sign-off takes the supply bumps as its power sources from
``signoff/qtm_slice.bumps.toml``, which ``scripts/bump_sources.tcl`` writes
from the top's power grid. Each rail's bumps lie on a 35 um grid, and the
VSS grid is shifted half a pitch along x, so the two rails alternate along
each row:

- VDD: 50 bumps, at x = 17.5 + 35i (i = 0 to 9) and y = 17.5 + 35j (j = 0 to 4)
- VSS: 50 bumps, at x = 35 + 35i (i = 0 to 9) and the same y

Each bump is a 16 um pad, given to the analysis as points every 2 um along
each M9 strap of its net under the pad (1,400 points on VDD, 1,200 on VSS).
``scripts/pin_map.tcl`` finds every one of its points on a strap of its net
in the databases of trial11, trial12 and r13. r14's grid comes from the same scripts. The file must be written again whenever the die
changes, and a chip team that places bumps differently should rerun the IR
analysis with its own sources.

The static drop is limited to 2.5% per rail, shared between the levels
because their drops add, with 0.4% inside a partition and 2.1% at the top.
Sign-off counts each macro's Liberty power (Karun-QTM plan, section Power).
In r14 the partition drops 0.316% on VDD and 0.325% on VSS, and the top
1.29% on VDD and 1.74% on VSS, worst at pipes 3 and 1. The sum is 1.61% on
VDD and 2.07% on VSS (``make own-ir-sum``). The slice draws 305.9 mW on the
workload, 66.5 mW of it in each partition.

Scan
----

The slice has 49 scan chains, each of one clock and starting and ending on a
scan flop. They were stitched by location after placement, so the order of
the flops changes with each layout, and the order of each chain is listed
from ``scan_in`` to ``scan_out`` in ``build/qtm_slice_eco/scan_chains.txt`` and
``build/qtm_pipe/scan_chains.txt``. Chain i of a partition is chain 9k + i
of the slice in pipe k, with ``u_pipek/`` before its flop names.

=========  ========  ===============  ==============================
Chains     Clock     Flops per chain  Scan flops
=========  ========  ===============  ==============================
0 to 35    core_clk  354              Nine chains in each partition
36 to 47   core_clk  370 to 372       The top's core logic
48         hclk      121              The AHB front end
=========  ========  ===============  ==============================

In r13 the slice held 17,306 scan flops, and release 1.2 adds three, so
the longest chain is 372 against the specification's 400. The shift mode holds ``scan_en`` and
``test_mode`` at 1
and runs both clocks at 10 ns, chain 48 on ``hclk`` and the rest on
``core_clk``, shifting on the rising edge. ``scan_en`` opens every clock
gate. ``test_mode`` opens the partitions' gates as well, but none of the
top's, and bypasses the core reset synchroniser. The ASAP7 scan flop has only
an inverted output, and each flop's SI takes the QN of the flop before it,
so the bits of a chain alternate in polarity. The tester reads the value of
each flop from its position in the chain. The shift simulation (``make
own-scan-qtm_slice``) shifts a pattern through all 49 chains of the final
netlists. Only the functional and shift modes are constrained.

Hand-off views
--------------

``make views`` writes the hand-off files of each level from its final
database into ``build/LEVEL/handoff``, the partition first. The chip team
needs the ``qtm_slice`` set. The partition's set is for reference, since the
slice's views already hold its timing.

================================  =====================================================
File                              Content
================================  =====================================================
LEVEL.gds                         Layout with fill, from the finish stage
LEVEL.lef                         Abstract written from the final database, every
                                  layer that the level uses blocked
LEVEL.v                           Final netlist
LEVEL_power.v                     Final netlist with supply connections
LEVEL_SS_setup.lib, _TT_, _FF_    Setup view at each corner
LEVEL_SS_hold.lib, _TT_, _FF_     Hold view at each corner
LEVEL_SS.spef, _TT, _FF           Parasitics for each corner
LEVEL.func.sdc, .shift.sdc        Constraints of each mode
manifest.rst                      Commit, hash of the final database and the file list
================================  =====================================================

Each corner has a pair of views. Both carry the same setup and hold checks
at every input. The setup view gives each output the latest clock-to-output
delay and the hold view the earliest. A reader loads the pair of its corner
as a minimum and a maximum library, for instance in OpenSTA::

  read_liberty -max qtm_slice_SS_setup.lib
  read_liberty -min qtm_slice_SS_hold.lib

=========  ===========================  ==========================
Corner     Setup, late paths            Hold, early paths
=========  ===========================  ==========================
SS         ``qtm_slice_SS_setup.lib``   ``qtm_slice_SS_hold.lib``
TT         ``qtm_slice_TT_setup.lib``   ``qtm_slice_TT_hold.lib``
FF         ``qtm_slice_FF_setup.lib``   ``qtm_slice_FF_hold.lib``
=========  ===========================  ==========================

The views carry the slice's on-chip variation in their own arcs (5% early
and late on cells and wires, 10% on the macros), so a reader sets no derate
on the slice's cell. Scan shift is timed with the same views and
``qtm_slice.shift.sdc``. A view written in the shift mode is not needed,
since the comparison below agrees in both modes with the functional views.

Each view is written by sta with one corner loaded, with propagated clocks
and the extracted parasitics. The top is timed flat, with the partition's
netlist and SPEF in each of its four instances. A first session takes each
corner's delays from the functional constraints with their input drivers
and without their output loads, and scales them by the constraints'
derates. A second reads the constraints without either, reads those delays
back and writes the setup view. The hold view is the setup view with each
clock-to-output table moved by the earliest arrival at that output less the
latest, both taken from the same session. With several corners loaded,
every view would get the slow corner's clock-to-output. A driver on an
input would be counted into every arc, and an output load into the arc as
well as at the reader. The kit has one set of extraction rules, so the three
SPEF files are copies of one extraction. The flow refuses a netlist that
holds the withdrawn 256x64 macro.

The checks at the inputs are single numbers, taken with the constraints'
BUFx4 on each pin. A chip that drives a pin with a slower edge than that
should allow for it. At the slice's own ports the first cell behind each
pin is a buffer, and the compared paths agree within the figures below.

``make signoff`` compares every view with flat timing of its own level, in
both modes at all three corners, on at least one path through each port
group in each direction (``scripts/compare_views.tcl``). A path passes
within 5 ps. On release 1.1's layout (r14) the slice's views agree within
1.4 ps and the partition's within 3.0 ps, setup and hold, in both modes at
SS, TT and FF, but for two paths of the slice, which the comparison keeps as
listed misses (``runs/views_release_1_1.rst``):

- ``hresetn``'s worst setup path is its crossing bound into the core domain
  (``set_max_delay 1909 -ignore_clock_latency`` in the functional
  constraints). The view writer turns it into a setup check on ``core_clk``
  that counts the internal clock latency, and the view reads it 29.8 to 35.5
  ps optimistic. A view cannot carry such a bound, so it should be checked
  on the netlist and SPEF, where it has 712.5 ps of slack at SS.
- ``scan_in[0]``'s first buffer lies far from the pin, and the view puts
  that wire's 26.7 fF on the pin, which a reader's driver then drives as a
  lumped load. Hold into the first scan flop reads 9.9 ps optimistic at SS
  (8.0 at TT, 6.6 at FF). ``scan_in[1]`` to ``scan_in[8]`` carry 10.7 to
  26.0 fF at their pins, and a comparison over every scan input on r14's
  files read their hold up to 10.4 ps optimistic at SS (``scan_in[2]``),
  10.3 ps (``scan_in[4]``) and 5.2 ps (``scan_in[8]``), and the other 40
  inputs within 1.6 ps (``runs/views_scan_inputs_r14.rst``). A chip should
  keep 12 ps of extra hold margin on ``scan_in[0]`` to ``scan_in[8]``.

Partition views
~~~~~~~~~~~~~~~

The partition has three sets of timing views, each with a purpose.

============================  ============================  ===================================
Set                           Read by                       Written
============================  ============================  ===================================
``qtm_pipe/handoff``          the partition's hand-off      as the slice's, with OCV, a pair a corner
``qtm_pipe/views``            the top's layout stages       by the partition's finish stage,
                                                            no OCV in the checks, ideal pins
``qtm_pipe/context``          the top's sign-off run        in the top's context, see below
============================  ============================  ===================================

The hand-off set is the partition's hand-off, and it serves the same way as
the slice's. The ``views`` set is what the top was built from in release 1.0,
and it stays so, because a change there would change the top's layout. Its
checks carry no OCV, so the top's stages read them up to 50 ps optimistic at
SS at the partitions' pins. The top's timing repair did not rely on that
margin, as flat timing across both levels meets every path.

The top's sign-off reads one Liberty file of the partition per corner for
both checks. ``make context`` writes that set from the partition's final
netlist and SPEF with the top's own slew on the partition's clock pin. Each
check at an input becomes a table over the pin's slew, from views written
with 10, 50, 110 and 200 ps on every data input, because the top's long nets
give the partitions' pins slews up to 180 ps and a single number taken at a
BUFx4's 13 ps read up to 37 ps optimistic there. Sign-off reads the setup
view at SS and TT and the hold view at FF. ``signoff/qtm_slice.partitions.sdc``
then takes the constraints' derates off the four instances, as the views
carry their own OCV, and bounds the clock-to-output delay that the corner's
view does not give. At SS and TT the early derate is the least ratio of
earliest to latest delay in any of the partition's output tables, and at FF
the late derate is the greatest inverse, so the check that the view does
not serve reads pessimistic. On the worst setup and hold path through each
of the partitions' port groups, sign-off's slack is now at most 3.0 ps
optimistic against flat timing at SS and FF in both modes, where release
1.0's ``views`` read up to 50.1 ps at SS. Hold at SS and setup at FF through
the partitions' outputs read up to 11.4 and 6.3 ps pessimistic.

Known limits
------------

- The kit's SRAM macros have typical views only. Their delays carry a 10%
  derate at every corner, so every path through a macro, and every arc of
  the slice's timing views that passes one, is an estimate.
- The kit ships no layout for its fakeram and fakeregfile macros, so the
  54 macros are empty cells in the GDS.
- Each check of the hand-off views is a single number, taken with the
  constraints' BUFx4 on the pin. A slower edge at a pin makes the check
  optimistic, as it did by 37 ps at the partitions' pins before the top's
  sign-off got its own views.
- The crossing bound from ``hresetn`` into the core domain, and hold at
  ``scan_in[0]`` to ``scan_in[8]``, read optimistic from the slice's views,
  as the section on the views says.
- The top's layout stages were built with the partition's ``views``, whose
  checks carry no OCV. Sign-off and flat timing meet every path, so nothing
  relied on that margin, but a later layout change should move the stages to
  the context set.
- The port budgets count from the register nearest each clock's mean
  arrival. Sign-off finds it among the top's own registers and the flat
  checks among every register of both levels, 7.5 ps later at SS, so flat
  timing reads the slice's inputs that much pessimistic and its outputs that
  much optimistic against sign-off.
