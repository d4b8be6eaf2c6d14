ECO routing only the changed nets
=================================

The ECO stage repairs slews and hold on the extracted wires and then routes
every signal wire again from the kept global routes. That reroute is most of
the stage: 53 minutes for the partition at 12 threads (r12) and 77 minutes
for the top at 6 threads (trial12), for 10 and 16 changed nets. We tried to
route the changed nets alone, on copies of r11's routed partition and of
trial12's routed top, with the flow of cddd555. Neither attempt is in the
flow, which still reroutes every wire.

The router's incremental mode
-----------------------------

With the other wires kept as they were, the router walks every tile in each
round: its first round took 33 minutes at 3 threads, against 15.6 minutes at
6 threads for the first round of a full reroute. It also found 359
violations, most of them M1 and M2 spacing between kept wires, and its
second round still had 351 at 40% of the die (``runs/pipe_r11.rst``). This
is the same fault as r9's ECO.

Held wires
----------

In the second attempt every unchanged signal net was held as a special net
for the route. Each one's wire was copied shape by shape into special wires,
which the router takes as fixed shapes, and its global route was set aside,
since the router stops on guides of special nets (DRT-0218). Three faults
had to be worked round before the route ran through:

- the router's write-back of pin access crashed on the routed database
  (signal 11 in ``dbITerm::setAccessPoint``) until the stored access points
  were cleared;
- the router rewrote the wires of the special nets too and left them empty,
  so each held net's wire was detached from its net during the route and
  attached again afterwards;
- the held nets' guides were saved and rebuilt after the route.

With these, the detailed route was short:

============================  ======================  ======================
Figure                        partition (r11 copy)    top (trial12 copy)
============================  ======================  ======================
changed nets                  10                      16
held nets                     18,923                  26,586
router violations, rounds     30, then 0              13, then 0
ECO stage                     9.5 min at 4 threads    9.5 min at 4 threads
full reroute, for comparison  63 min at 6 threads     77 min at 6 threads
============================  ======================  ======================

Partial sign-off runs (not recorded) then read the layouts:

==================  ==================================  ==================================
Check               partition                           top
==================  ==================================  ==================================
setup at SS         +9.1 ps                             +9.6 ps
hold at FF          +1.0 ps                             +3.5 ps
slew at SS          worst 0.287 ns                      worst 0.269 ns
LVS                 pass                                not run
routing             2 M3 corner spacing misses          1 M2 and 2 M3 corner spacing, 4 M4
                                                        end-of-line misses
DRC                 the same 2 (M3.S.6)                 not run
==================  ==================================  ==================================

::

  rules/Corner_Spacing/M3 2: _12597_ and u_update.shadow_record[40] at 87.939 19.901 um,
    net3411 and u_store.x_read_data[193] at 109.863 38.910 um
  rules/Lef58EolKeepOut/M4 3: net4893 and u_burst_log.g_bank[0].u_ring.read_data[15] at 16.927 88.704 um, ...

Every miss lies between a changed net and a held one
(``u_update.shadow_record[40]`` and ``net3411`` gained a buffer in the
partition, ``net4892`` and ``net4893`` are the top's new nets). The router
keeps plain spacing to fixed shapes but did not flag corner spacing or the
end-of-line rules against them, so it reported no violation.

We then left the nets whose global routes share a 2 um square with a
changed net's as ordinary routed nets, so that the router would check the
new wires against them. On the partition that kept 5,177 nets and held
13,746, and the kept wires brought back the incremental mode's fault: 282
violations at 70% of the first round, 8.8 minutes in. That run was stopped.

Where this leaves the ECO
-------------------------

The full reroute stays. Routing only the changed nets saves about an hour at
each level, but we have no way yet to make the router judge new wires
against held ones by every rule, and a layout with rule misses cannot be
signed off. The next step would be to find why the router's incremental mode
finds M1 and M2 spacing misses between wires that sign-off passes, since
that mode would check every rule.
