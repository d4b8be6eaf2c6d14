Partition clock tree: memory clock pins
=======================================

The tree builder gives macros a tree of their own, and the kit notes warn
that it clocked a top's memories 150 ps before their registers. The clock
tree stage therefore takes the twelve memories' clock pins off the net before
it builds the tree and hangs them on the register tree afterwards. Four ways
of hanging them were tried on the same placement (SS for setup, FF for hold,
estimated wires):

========================================================  ===========  ==========  ================================
Memory clock pins                                         Setup WNS    Hold WNS    Memory arrival against registers
========================================================  ===========  ==========  ================================
On the nearest register's leaf net                        -34.7        -69.7       166 ps of wire on one leaf, late
BUFx4 beside the pins, fed one level above the leaves     met          -21.6       73 ps in the buffer, late
BUFx12 at the feed, fed two levels above the leaves       met          -9.1        60 ps of wire after it, late
BUFx12 halfway, fed two levels above the leaves           met          -7.4        about level
========================================================  ===========  ==========  ================================

The first two runs also found that a leaf net can belong to a gated branch
(touched-last's clock gate): a memory hung there would stop whenever that
gate closed. The feed is now traced back through buffers alone to the
``core_clk`` pin before it is used, and it must feed leaf buffers that drive
registers, since the tree's first level also feeds the clock gates and
arrives about 180 ps early.

The memories' 50 ps input hold time sets the worst hold paths: the per-bank
address and data registers sit on gated branches that arrive before the
memory's clock. The remaining hold misses are left to the repairs after global
routing and to the ECO stage.
