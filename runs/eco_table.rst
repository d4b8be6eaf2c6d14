The ECO'd top's table follows the build
=======================================

The ECO'd top's ``[frozen]`` list and its ``cells_removed`` bounds name cells
of release 1.1's top, the ECO's start, which ``make`` rebuilds in every clean
run. Up to 504052c both were committed from r18's build, and r19's rebuilt
top failed them (``runs/make_signoff_r19.rst``). They are now written in the
build from the ECO logic stage's report by ``scripts/eco_frozen.tcl`` (``make
eco-table``, ``build/qtm_slice_eco/eco_table.toml``), and
``signoff/qtm_slice_eco.toml`` includes that file through its ``eco_table``
entry:

- ``[frozen]`` ``except``: every cell that the sweep removed, and the new
  scan flops, as before;
- ``cells_removed``: at least the number swept, and at most 10% more,
  rounded up to the next ten.

``make signoff`` writes the file before the ECO'd top's run. A run without
it stops with SIGNOFF ERROR (``signoff validate`` in a build without the
file: ``No such file or directory: 'build/qtm_slice_eco/eco_table.toml'``). The
bench and early runs of ``make check`` judge neither and include
``/dev/null``.

The two bases' tables
---------------------

``tests/cases/eco_table`` holds two logic reports:

- ``base_r18.rpt``, written by ``report_from_table.py`` from the committed
  table at 504052c, which r18's logic stage gave: 585 removed cells and 3
  new registers.
- ``base_r19.rpt``, the report of r19's logic stage, unchanged: 581 removed
  cells and the same 3 registers. 567 removed names are common to both; r18
  alone removed 18 ``place`` cells and r19 alone 14.

From ``base_r18.rpt`` the generator writes the committed table of 504052c
line for line (``diff`` from its third line on, the first two being
comments) and the goal 585 to 650, the committed bounds. From
``base_r19.rpt`` it writes 581 names and the goal 581 to 640. Both tables
are committed beside their reports, and ``make check-eco-table`` (in
``make check``) writes them again, compares them and feeds the generator a
copy of r19's report with one removed line cut, which it must refuse.

The check was seen to fail on two planted faults in the generator, each
undone after its run:

- the bound rounded down (``$removed_min * 11 / 100 * 10``): ``check_eco_table:
  FAIL, the table of base r18 differs`` (``max = 640`` against 650);
- the count test taken out: ``check_eco_table: FAIL, the generator took a
  report with one removed cell missing``.

Sign-off on r19's ECO'd top
---------------------------

Two runs of ``signoff run signoff/qtm_slice_eco.toml --only frozen,goals``
in r19's build (its databases unchanged), with the configuration of this
change:

=====================  ===========================  ===========================
Item                   r18's table (``-D``)         r19's table (generated)
=====================  ===========================  ===========================
frozen                 FAIL, 7 of 9                 PASS, 9 of 9
frozen placement       14 changes not listed        0 changes
frozen listed          18 names with no change      0 names
cells_removed          581: fails min 585           581: within 581 and 640
cells_added            980: within 950 and 1,250    980: within 950 and 1,250
cells_moved            0                            0
=====================  ===========================  ===========================

The first run repeats r19's failure through the new entry; the second
passes both items. The other five goals of each run report that the run
measured no such figure, since ``--only`` left their groups out; that is
not a pass, and the full run is r20's.

The partition's two placements
------------------------------

The runs table has read the two results of the partition's placement
(141,287.5 and 141,287.7 um) as belonging to hosts. Four reruns of the
partition's place stage on r19's host, from r19's ``2_2_pdn.odb`` in fresh
folders at 12 threads, two at a time:

=====  ==========================================  ================
Run    Difference                                  Wire after
=====  ==========================================  ================
A      none                                        141,287.7 um
B      ``GLIBC_TUNABLES`` without AVX, AVX2, FMA   141,287.5 um
C      a database saved before the last step       141,287.5 um
D      as C                                        141,287.5 um
=====  ==========================================  ================

In all four, and in r19, the global placement (``3_1_gpl.odb``, compared in
A and B) equals r19's byte for byte, and the wire before the last step,
``optimize_mirroring``, reads 142,898.1 um; C's ``3_place.odb`` equals
r19's byte for byte. The two results thus come from one host and equal
inputs, and part at the mirroring step. ``optimize_mirroring`` alone, on C's
saved database in four fresh sessions, gave 141,287.7 um each time, where
the stage's own session had given 141,287.5 um from the same placement, so
the step's result depends on state that the database does not carry. It was
not traced further, and the flow was not changed: the ECO'd top's checks
now follow whichever top the build holds, and the partition's detailed
route does not repeat either (``runs/make_signoff_r18.rst``).
