Four-state simulation: Icarus and the peak parity
=================================================

The four-state simulation of the slice (``scripts/four_state.sh``, Icarus,
memories and unreset registers starting unknown) did not compile on the RTL
of d83025a::

  rtl/qtm_pipe_update.sv:301: error: Array index expressions must be constant here.
  rtl/qtm_pipe_update.sv:302: error: Array index expressions must be constant here.
  16 error(s) during elaboration.
  FOUR-STATE FAIL

Icarus rejects a part select (``[12:0]``, ``[17:13]``) of an unpacked array
element whose index is a loop variable. The S4 parity of the forwarded peak
now copies the element into a plain vector and selects from that. The logic
is unchanged: sign-off's ``rtl`` check, which proves the final netlist equal
to the RTL, passed on the partition's final netlist (built from d83025a)
against the new RTL, and the bench and coverage passed again::

  PASS  rtl          6 of 6 items passed, 147 s
  PASS  bench        15 of 15 items passed, 152 s

After the change::

  four_state: 7165 samples of 36 signals, 0 with an unknown, 0 unknown reads, 0 refused transfers
  FOUR-STATE PASS

No control output is unknown after reset. The layouts of both levels were not
rebuilt from the new RTL in this session.
