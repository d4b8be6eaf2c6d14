Epoch controller: the increment moved off the flip decision
============================================================

The top's one setup miss inside a unit was ``u_epoch.epoch_age[23]`` to
``u_epoch.epoch_number[31]``, -6.9 ps at SS in the sign-off run of the top
of 82d1702. ``slice_floorplan`` reads the path: the timer-mode flip decision
(``window_open``, then ``flip_set``) entered at the head of the carry chain
of the 31-bit ``epoch_number + 1``, which synthesis had mapped as six OR5,
three OR3 and one OR2 gates on the registers' inverted outputs, since the
enabled increment ``flip_set ? n + 1 : n`` is ``n + flip_set``. Placement
did not fix it: two placement regions made it worse (-20.3 ps), and the
later floorplans moved it from -2.3 to +27.9 ps after global route with no
change to the controller, a margin that sign-off's extraction and clock
spread had already taken once. That report is the reason for the RTL
change.

Change (1ac7b90)
----------------

``qtm_slice_epoch`` holds ``epoch_following``, a 32-bit register that is
loaded with ``epoch_number + 1`` every cycle. A flip loads ``epoch_number``
from it, and ``flip_tag`` from its two low bits. The increment now starts
and ends at registers, with no flip decision in it, and the flip only
selects. The value is one cycle behind after each change of
``epoch_number``, which is safe because flips are at least 2,048 cycles
apart: in timer mode ``window_open`` needs ``epoch_age`` at 2,048 or more,
and in counter mode the register block raises any ``epoch_length`` below
2,048 to 2,048 (``qtm_slice_regs``, ``length_written``). The cost is 32
scan flops.

Runs
----

The slice bench (``signoff run signoff/qtm_slice.toml --only
lock,design,bench``) passes on 1ac7b90, 16 of 16 items, with the same
figures as before (write latency 6, flip latency 2, sweep 524 cycles).

The top of the trial build ``trial10`` (1ac7b90 and 8b69711, built by make
against the partition views of r9 with the partition held as it was) reads,
after global route with the built tree, at SS:

==========================================  ==============  ==============
Endpoint                                    fp3             trial10
==========================================  ==============  ==============
``u_epoch.epoch_number[31]`` (worst bit)    -2.3 ps         +201.7 ps
``u_epoch.epoch_following[31]``             \-              +19.6 ps
``u_epoch.early_count[31]``                 not read        +12.4 ps
``u_epoch.length_reached``                  not read        +34.3 ps
==========================================  ==============  ==============

The worst path into ``epoch_number`` is now the flip select, with 200 ps to
spare. ``early_count`` keeps the old form (an increment enabled by a
condition on ``epoch_age``) at +12.4 ps; it is met and was left as it is.
Column fp3 is the floorplan run of ``slice_floorplan``. These are
global-route figures; the top has not been routed and signed off
with this change.
