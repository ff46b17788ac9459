.. =============================================================================
.. part-i1.rst  Predecoded ECC injection registers in the bank
.. =============================================================================

=====================================================
part-i1  Predecoded ECC injection registers, the bank
=====================================================

1 Change
========

In run int-2, 1,134 of the bank's 2,097 failing setup endpoints at SS
start at the ECC injection registers (inject_bit and inject_column), and
the worst, -252.4 ps, runs from inject_bit[1] into a data macro's write
data. The bit and column are decoded behind those registers into the
512-bit injection mask, which is XORed into the install's write data on
its way to every data macro. Of the path's 920 ps, 465 ps lie between the
register and the last gate before the wire to the macro.

Two versions decoded the injection as it is loaded, so that registers hold
the decoded terms, on branch ``inj`` (commit f4371b5, from commit 051fb39, not merged). The first held the
whole 64-bit column mask, a one-hot column and the 32-bit tag mask. The
second held predecoded terms (a one-hot column, and the one-hot low and
high thirds of each of the two error bits). The bench passed at the bank
level with both. The flow was otherwise that of int-2, at four threads.

2 Results
=========

Both layouts were stopped by global routing, as listed below against
int-2. Slack is at SS in ps, and the crowding is the placement report's
count of tracks asked above 115% of what detailed routing can fill.

===============================  =============  =============  =============
Quantity                         int-2          whole masks    predecoded
===============================  =============  =============  =============
Synthesized cells                70,330         70,098         70,022
Slack at placement               -65.2          -143.7         -45.8
Slack after the tree             -67.7          -35.3          -56.0
Tracks over 115% at placement    2,962          32,008         29,388
Global route                     routes         678 edges      966 edges
                                                short          short
===============================  =============  =============  =============

The slack after the tree improved, but both placements were ten times as
crowded as int-2's, around (77 to 87, 123 to 138) um in the central column,
and neither global route converged. The cause of the crowding was not
isolated from the placement's own variation at 62%, which runs int-1 and
int-2 had already shown. The RTL keeps the freeze's injection registers.

3 Not checked
=============

No layout was routed, so no sign-off check ran. The bank's mutants and
coverage were not run on either version.
