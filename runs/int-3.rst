.. =============================================================================
.. int-3.rst  Rebuild of every level after the bank, root and grid changes
.. =============================================================================

==================================================
int-3  Rebuild of every level, partial sign-off
==================================================

1 Build
=======

Every level was built from synthesis with ``make -j2 layouts`` at 4 threads
a level, in an empty build folder, from commit 993ed06. That commit holds
the bank's north-edge chains and routed input hold (runs part-s1 and
part-b9), the root's clock tree, chain and routing changes (run part-r10)
and the top's channel grid (run ttc-g1). The RTL is that of release 1.0.

The machine's disk filled while the bank's final stage wrote its
parasitics, so that stage stopped and the top was first placed on views
written without them. The bank's final stage, its views and the top were
run again from the bank's routed database, which has the same SHA-256 as
the routed database of run part-b9 (``5_route.odb``). The figures below
are those of the second pass. The routed pictures
``ttc_bank_routed.png``, ``ttc_root_routed.png`` and ``ttc_routed.png``
are those of this run. ``.ci/run`` in a fresh clone of commit 1ed7072
built the same final DEF at every level (same SHA-256).

2 Results
=========

Partial sign-off ran ``signoff run signoff/LEVEL.toml --only GROUPS`` on
each routed level with its own output folder, and ``make flat-timing`` ran
on the three final netlists. The figures are listed below in ps, against
release 1.0 (run rel-1). The bank's database equals that of run part-b9,
so its figures are those of that run and were not read again.

==============================  ==================  ==================
Item                            rel-1               int-3
==============================  ==================  ==================
Bank setup func SS              -252.4              -167.0 (part-b9)
Bank output setup func SS       -84.9               -9.4 (part-b9)
Bank hold, every mode           -6.9                +7.2 (part-b9)
Root setup func SS              -174.9              -162.9
Root hold, every mode           +4.6                met
Root port skew SS               43.5 (limit 41.7)   met
Root clock slew TT              met                 63.7 (limit 60),
                                                    2 pins
Top setup func SS               +17.1               -15.8, 463
                                                    endpoints
Top minimum period SS           -262.7              -187.5
Top hold, every mode            +9.6                +10.1
Top drop VDD / VSS              2.61% / 2.54%       1.33% / 1.41%
                                                    (share 1.5%)
Electrical, every level         met                 met
Flat setup func SS              -257.7              -182.5
Flat hold FF                    +10.1               -4.1
Least port group setup, flat    +4.2                +32.8
Flow setup SS, bank / root /    -262.7 / -187.4 /   -187.5 / -172.8 /
top                             +3.6                -16.7
Router markers left             0                   0 at every level
==============================  ==================  ==================

The groups run were slack, electrical and clocks on the root, slack,
electrical, ir and clocks on the top, and slack and electrical on the bank
in run part-b9. The top's clocks group passed all 16 of its items, its
port skew included. The root's failed only its clock slew at TT::

  fail slew/func/TT: 63.736 ps (at most 60), u_write_buffer.g_slot[0].g_half[1].slot_data[234]$_DFF_P_/CLK; 2 of 12038 pins over

3 Top setup and flat hold
=========================

The top's misses are all on the feedthrough. Its inputs rrb_in_data reach
the south stage through about 300 ps of hold buffers, and that stage
clocks 58 ps before the register that sign-off takes as the mean, from
which the input budget of 420 ps counts::

  fail setup/func/SS: -0.015805 ns (at least 0), rrb_in_data[384] to u_feedthrough.south_data[384]$_DFF_P_/D; 463 of 22944 endpoints miss

After the tree the port registers lay within -7.3 to +10.3 ps of the mean
on the placement estimate, so the 58 ps came with the routed clock wires.
The routed repair met the paths at +0.4 ps on its own parasitics, while
the final report read -16.7 ps on the full extraction. A second build
whose routed repair aimed at +20 ps stopped at +0.4 ps again and read
-16.6 ps in the final report, so it was not taken. Flat timing's hold miss
(-4.1 ps at FF) is on the same stage's north side, from out_data to
rrb_out_data, where the flat tree's mean lies later than in the top's own
run. The cause to fix is the clock arrival of the feedthrough's stages
after routing.

4 Not run
=========

Sign-off's drc, lvs, placement, the whole runs with --record, gate-level
simulation and the bank's and root's drop were not run on these layouts.
The top's drc ran only on the layout of run ttc-g1, where it was stopped
unfinished.
