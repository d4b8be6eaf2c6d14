Slice views at every scan input (r14)
=====================================

The view comparison in ``make signoff`` times three of the slice's 49 scan
inputs in shift mode (``scan_in[0]``, ``scan_in[40]`` and ``scan_in[48]``).
r14 found ``scan_in[0]`` reading hold 9.9 ps optimistic at SS from the
slice's views, because its first buffer lies far from the pin and the view
writer puts that wire's 26.7 fF on the pin as a lumped load. The other
inputs of pipe 0's chains have long pin wires too, so we ran the same
comparison over all 49 scan inputs on r14's files to see how far the miss
reaches.

The probe was ``scripts/compare_views.tcl`` at 6837054 with
``LEVEL=qtm_slice VIEW_MODE=shift``, ``VIEW_PORTS`` set to ``scan_in[0]`` to
``scan_in[48]`` and r14's final netlists, parasitics and hand-off views, at
SS, TT and FF. It is not part of ``make signoff``, and r15 does not run it.

Results
-------

The view reads each path's slack less the flat slack, in ps (positive reads
optimistic). Pin load is the capacitance that the slice's SS setup view
gives the pin.

==============  ==========  ============  ============  ============
Input           Pin (fF)    SS hold       TT hold       FF hold
==============  ==========  ============  ============  ============
``scan_in[0]``  26.7        +9.9 listed   +8.0 listed   +6.6 listed
``scan_in[1]``  12.5        +2.0          +1.4          +1.5
``scan_in[2]``  26.0        +10.4 miss    +9.0 miss     +7.4 miss
``scan_in[3]``  15.5        +3.3          +3.0          +2.9
``scan_in[4]``  25.5        +10.3 miss    +8.7 miss     +7.4 miss
``scan_in[5]``  18.1        +3.5          +2.9          +2.9
``scan_in[6]``  11.8        +3.9          +3.5          +3.4
``scan_in[7]``  10.7        +3.4          +2.6          +2.5
``scan_in[8]``  17.2        +5.2 miss     +4.7          +4.2
others          1.2 to 1.7  at most +1.6  at most +0.9  at most +0.5
==============  ==========  ============  ============  ============

Setup moves the other way, by -7.5 ps at ``scan_in[4]`` and -7.1 ps at
``scan_in[2]`` at SS (pessimistic). The comparison failed five paths at SS,
four at TT and two at FF outside the listed ``scan_in[0]``::

  min  scan_in[2] to u_pipe0/u_store.bank_pair[3].data[52]$_DFF_P_/SI      127.7   138.1  +10.4 FAIL
  min  scan_in[4] to u_pipe0/u_update.s4_record[0]$_DFF_P_/SI                96.5   106.8  +10.3 FAIL
  min  scan_in[8] to u_pipe0/u_store.bank_pair[1].shadow_data[16]$_DFF_P_/SI  95.0   100.2   +5.2 FAIL
  VIEW COMPARISON FAIL: views qtm_slice shift SS: 98 paths, setup -7.5 to +1.1 ps, hold +0.4 to +10.4 ps, 2 listed misses, 5 missing or off by more than 5 ps

Cause and fix
-------------

Every miss is on a chain of pipe 0 (``scan_in[0]`` to ``scan_in[8]``),
whose pins sit on the slice's edge well away from the partition, and the
error grows with the pin's wire load: about 10 ps of hold at SS from 25 fF
and below 4 ps under 16 fF. The view is right about the slack inside the
slice but has no wire resistance in front of the pin, so a reader's driver
sees the wire as a lumped load and reaches the first buffer early. Hold at
these inputs is therefore the one place where the slice's views cannot be
used as they stand. The integration notes asked a chip for 10 ps of extra
hold margin at ``scan_in[0]`` to ``scan_in[8]``, which the 10.4 ps at
``scan_in[2]`` exceeds, so they now ask for 12 ps.

The cure is a buffer placed at each of these pins in the top's layout, which
takes the wire behind the pin and leaves a load of a few fF. That changes
the top's layout, so it belongs in a later release, and the comparison can
then take every scan input with no listed miss. We did not add
``scan_in[2]``, ``scan_in[4]`` or ``scan_in[8]`` to ``make signoff`` or to
the list of misses, since ``scan_in[8]`` misses by 0.2 ps and a listed path
that comes within the tolerance fails the comparison.
