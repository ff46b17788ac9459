.. =============================================================================
.. gs-1.rst  Bank gate-level runs after the reset-gating fix
.. =============================================================================

==============================================
gs-1  Bank gate-level runs from random starts
==============================================

1 Run
=====

``signoff run signoff/ttc_bank.toml --only gatesim -j 4`` ran on the int-2
bank (the build of run so-b2) with the RTL of commit dc91a95, whose two
reset-gated assertions wait for a reset seen low at six edges in a row. The
netlists are those of so-b2; the change is outside synthesis.

2 Cause
=======

In so-b2 every bench run from random start seed 2 stopped at the write-back
station's one_input assertion at 1 ns, on the final netlist only. The
station's reset, dram_rst_n, leaves the synchronizer and three distribution
registers, all of which start random in those runs. With seed 2 they held a
low value followed by a high one, so the station saw a short reset, enabled
the check, and then compared two bank outputs that no reset had reached yet.
The real reset arrived a few cycles later. The synthesized netlist passed
with the same seed only because its flip-flops draw other random values.

The specification (section 7.2) counts up to six unknown registers ahead of
a partition's units, so such a pulse lasts at most five edges, while the
shortest core reset reaches every unit as at least seven low edges. Both
assertions that wait for a first reset now start after six low edges in a
row. The station's own bench adds a five-edge pulse with both inputs valid:
the former check fails it and the new one passes, and both still fire when
both inputs are valid after a full reset.

3 Results
=========

The results of so-b2 and of this run are compared below.

==============================  ============  ============
Item                            so-b2         gs-1
==============================  ============  ============
gatesim, synthesized netlist    12 of 12      12 of 12
gatesim, final netlist          0 of 12       12 of 12
==============================  ============  ============

The run printed::

  PASS  gatesim      24 of 24 items passed, 670 s

Only gatesim ran. The pending row of the bank's gate-level runs was removed
at commit a8a31ce, and the whole runs of release 1.0 judge every check
again.
