.. =============================================================================
.. rel-1.rst  Release 1.0 run from a clean checkout
.. =============================================================================

===============================================
rel-1  Release 1.0 run from a clean checkout
===============================================

1 Run
=====

Commit 7947414 was cloned into an empty folder and, with an empty HOME,
``make -j2 signoff`` and then ``make handoff`` were run as a new user would.
``make signoff`` built every level from synthesis through GDS (``make
layouts``), wrote the hand-off views and ran the whole sign-off of the three
levels with ``--record``, the partitions (bank, then root) beside the top.
``make flat-timing`` then ran on the same layouts. A second clone of the same
commit built the layouts and the hand-off views again.

The release run was started twice before. At commit a8a31ce ``make
signoff`` stopped at the hand-off for want of a layout, which led to ``make
layouts``. At commit 7f7c8dc the top's whole run failed LVS (section 3)
and was then stopped by the kernel's out-of-memory killer, while a CI run of
its own ran beside it. No other run shared the machine with the runs below,
apart from the second build.

2 Results
=========

The verdict of each level is given below.

==========  ============  =======  =================================================
Level       Verdict       Time     Failed or open
==========  ============  =======  =================================================
ttc_bank    SIGNOFF OPEN  53 min   slack and ir, every item on the pending list;
                                   27 checks passed
ttc_root    SIGNOFF FAIL  43 min   clocks (port skew at SS in func, not on the
                                   pending list); slack open; 27 checks passed
ttc         SIGNOFF FAIL  157 min  drc (4 markers of one M8 rule, not on the
                                   pending list); slack, ir and levels open; 26
                                   checks passed
==========  ============  =======  =================================================

``make signoff`` took 177 minutes from the clean checkout, of which the
layouts and hand-off views took about 21. The top's run took 157 minutes
against about 110 for so-t1, since flat timing, the second build and a CI
run of commit 61427c0 (48 of 48 checks passed in 32 minutes) shared the
machine with it for part of the time. Every item that
failed is listed below.

========  ===========================  ==================================================
Level     Item                         Result
========  ===========================  ==================================================
ttc_bank  slack setup/func/SS          -252.4 ps, inject_bit[1] to a data macro's wd_in,
                                       2,094 of 29,811 endpoints
ttc_bank  slack setup/func/TT, FF      -41.0 and -1.2 ps, scan_in[0] to a scan flop's SI
ttc_bank  slack output_setup SS, TT    -84.9 and -8.6 ps, mq_line[10] to scan_out[0]
ttc_bank  slack hold/shift SS, TT, FF  -3.3, -2.7 and -6.9 ps, scan_in[2] and mf_data to
                                       the registers behind the pins
ttc_bank  ir drop VDD, VSS             1.85% and 1.88% against the 1.0% share, at tag
                                       macro 2
ttc_root  slack setup/func/SS          -174.9 ps, read_pass[49] to decide_column[30],
                                       2,382 of 26,737 endpoints
ttc_root  clocks port_skew/func/SS     43.5 ps against 41.7 ps, fw_zero_fill at 481.3 ps
                                       against a mean of 437.8 ps, 7 of 718 port
                                       registers over
ttc       drc rule/M8.L.1              4 markers of the 40 nm minimum M8 feature length
                                       in the top's own grid near x = 533.4 um, in 550 of
                                       the die's 2,747 windows that the deck drew
ttc       slack min_period SS, TT      -262.7 and -35.8 ps, the bank's worst internal
                                       path through its view's clock pin
ttc       ir drop VDD, VSS             2.61% and 2.54% against the 1.5% share, at the
                                       feedthrough's repeaters between the root and B2
ttc       levels                       no run of its own has judged either partition's
                                       GDS; the partitions' runs wrote to folders of
                                       their own (LEVEL.whole), and neither passed
========  ===========================  ==================================================

Every figure of the bank and the root equals that of the partial runs of
int-2 and of so-b2. The root's drop, which no earlier whole run had kept
for the int-2 layout, is 0.46% (VDD) and 0.44% (VSS) against its 1.0%
share. Gate-level simulation passed 24 of 24 items at every level. Mutants
caught 27 of 30 and 17 of 20 in the bank, 26 and 17 in the root and 28 of 30 and 14 of 20 (bar 14)
at the top. The figures of all three levels were recorded in ``runs/signoff.csv`` (18
for each partition and 20 for the top).

Flat timing of the same layouts gave the following worst slacks, in ps, the
same as run int-2.

========  ======  ========  ======  =====================================
Mode      Corner  Setup     Hold    Note
========  ======  ========  ======  =====================================
func      SS      -257.7    +14.6   inject_bit[1] to a data macro in
                                    u_bank0; every port group met, the
                                    least by 4.2 ps (u_bank0 mq out)
func      FF      +97.8     +10.1   least port group hold +54.4 ps
shift     SS      +115.0    +14.6
shift     FF      +403.0    +10.1
========  ======  ========  ======  =====================================

The interior rows of the flat paths file (``build/flat/MODE_CORNER.paths``)
leave out paths that end at a macro, so they give -185.3 ps for each bank,
while the whole design's worst path ends at a bank's data macro.

3 The top's LVS
===============

In the run of commit 7f7c8dc the top's LVS failed one item::

  fail gds/cells: 1 cells differ between the GDS and the database: ttc_root is not drawn as in its library

The top's GDS merge joins cells of one name. The bank and the root each
define a power-grid via VIA_VIA56_2_2_66_58 of their own, with an M6
enclosure of 0.226 um2 in the root and 0.293 um2 in the bank, so every such
via in the root took the bank's larger M6 pad inside the top's GDS. The
layout check's via test (``layout_ttc_vias``) compares the top's vias with
each partition's, but not the partitions' with each other, so it missed the
clash. From commit 7947414 the partition GDS step gives every via cell of a
partition its level's name as a prefix (``scripts/gds_level_cells.py``).
With it the top's LVS passed 7 of 7 items in a run of that check alone, and
again in this run, and the bank's LVS passed as before.

4 Hand-off views
================

``make handoff`` wrote 32 files. The two builds of commit 7947414 gave the
same SHA-256 checksum for all 32, the GDS files with their dates zeroed
(``scripts/compare_manifests.py``). Against the committed views of the
int-2 layouts, which ``.ci/run`` built from commit 6e2ee77, 29 files are
equal and the three GDS files differ by the via cells' names alone. The
first digits of the checksums are given below.

==================  ==============  ==============  =============================
File                Release build   Second build    Committed before (6e2ee77)
==================  ==============  ==============  =============================
ttc_bank.gds        80b5fd7ae813    80b5fd7ae813    afbdadecccee
ttc_root.gds        d2203bb1a248    d2203bb1a248    3e1db44330a5
ttc.gds             68bb267b8945    68bb267b8945    077dbc1a9dd0
ttc_bank.v          7efd4b1ed95a    7efd4b1ed95a    7efd4b1ed95a
ttc_root.v          220831545402    220831545402    220831545402
ttc.v               07fff925f841    07fff925f841    07fff925f841
==================  ==============  ==============  =============================

The manifest in ``views/`` is that of the release build.

5 Not run or not checked
========================

- The release bars of sign-off (``--release``) were not run, since every
  level has open or failed items.
- The top's DRC drew 550 of the die's 2,747 windows, as the deck does, so
  the other windows were not checked. The four M8 markers were not read
  further, and the top's whole run was not repeated.
- The top's level check looks for each partition's own run where sign-off
  writes it by default; ``make signoff`` gives each level a folder of its
  own, so the check found none, besides both partitions missing a pass.
- Sign-off's ``record`` check had nothing to compare in this run, since it
  wrote the figures (not applicable).
