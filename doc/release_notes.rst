.. =============================================================================
.. release_notes.rst  Release notes of Kintamani-TTC
.. =============================================================================

=============================
Kintamani-TTC Release Notes
=============================

1 Release 1.0
=============

Release 1.0 is commit 7947414 (79474140cc73937ebe183ce049a1dd7ac2bb386f).
It holds the RTL of every level at full size, the testbench and models, the
layout flow that builds every level from synthesis through GDS, the sign-off
configurations, the hand-off views and the documents in ``doc/``. Commits
after it change documents, run records, ``runs/signoff.csv``, the manifest
in ``views/`` and ``signoff/pending``, and from commit db0e3a2 the RTL of
the root and the top for finding R20 in the root (section 3).

**The block is not signed off.** No level passes its whole sign-off run, and
flat timing misses setup at SS inside the banks. The release goes out with
these misses, which are listed in section 3.

The release was made with ``make -j2 signoff`` and ``make handoff`` in a
clean checkout of the release commit (run rel-1). The layouts that it built
are those of run int-2: their netlists, parasitics and DEFs have the same
checksums. Their GDS files differ only in the names of the partitions' via
cells, which now carry the level's name (section 2).

2 Changes since the layouts of run int-2
========================================

- Gate-level simulation of every level passes from every random start. Two
  simulation assertions that wait for their unit's reset now wait for a
  reset seen low at six edges in a row, since a random start can leave a
  short reset pulse in the distribution registers (runs gs-1 and rel-1;
  Kintamani-TTC Specification, section 7.2). The synthesized logic is
  unchanged.
- The partitions' via cells in the GDS take their level's name as a prefix.
  Before, the top's GDS merge gave the root's power-grid vias the bank's
  larger M6 pads, and the top's LVS failed (run rel-1).
- ``make layouts`` builds every level that has no final GDS, and ``make
  signoff`` uses it, so both run from a clean checkout. ``make -j2 signoff``
  runs the partitions beside the top.
- The integration notes give the figures of the int-2 layouts, and ``make
  integration-figures`` rebuilds their clock arrivals, scan chains and pin
  spans (run integ-1).

3 Verdicts
==========

The verdicts of run rel-1 are listed below.

==============  ====================  ===============================================
Level           Verdict               Misses
==============  ====================  ===============================================
ttc_bank        SIGNOFF OPEN          setup at SS -252.4 ps, scan port paths in mode
                                      func and shift hold up to -6.9 ps, static drop
                                      1.85% and 1.88% against the 1.0% share
ttc_root        SIGNOFF FAIL          setup at SS -174.9 ps; port skew 43.5 ps at SS
                                      against 41.7 ps
ttc             SIGNOFF FAIL          4 DRC markers of the minimum M8 feature length
                                      in the top's own grid; the minimum period that
                                      the bank's view gives its clock pin; static
                                      drop 2.61% and 2.54% against the 1.5% share;
                                      neither partition signed off below it
flat timing     setup missed          -257.7 ps at SS in func inside the banks; every
                                      port group and every hold figure met
==============  ====================  ===============================================

4 Open items
============

Every open item stands in ``signoff/pending`` with its figure and run. In
plain words:

- Setup at SS inside the bank, -252.4 ps over 2,094 endpoints. The worst
  paths run from the ECC injection registers and from the write buffer into
  the data macros' write data (review finding R28). Predecoded injection
  registers and write registers beside the macros were tried and did not
  route at 62% (runs part-i1 and part-w1).
- Setup at SS inside the root, -174.9 ps over 2,382 endpoints, spread over
  the tag macros and the read station into the column decision, the write
  buffer into the data macros and the pass decision into the pending data.
- The root's port skew at SS, 43.5 ps against 41.7 ps over 7 of 718 port
  registers, the worst at fw_zero_fill.
- The top's minimum period check, which reads the bank's worst internal path
  through the bank's timing view (-262.7 ps at SS, -35.8 ps at TT).
- The bank's scan and fill-beat port paths: scan_in to the first scan
  register at TT and FF, mq_line[10] to scan_out[0] at SS and TT in mode
  func, and shift hold up to -6.9 ps at FF at the fill beat registers behind
  their pins. A trial met all of them on the bank alone (run part-s1).
- Static IR drop: the bank 1.85% (VDD) and 1.88% (VSS) against its 1.0%
  share at tag macro 2; the top 2.61% (VDD) and 2.54% (VSS) against its 1.5% share at the
  feedthrough's repeaters between the root and B2. The root's 0.46% and
  0.44% are within its share.
- Four DRC markers of the 40 nm minimum M8 feature length in the top's own
  grid near x = 533.4 um, in the 550 of 2,747 windows that the deck drew.
  They have not been read further.
- The top's level check, since neither partition passes its own run.
- Review findings R20 in the root (a double error in a dirty root line's
  tag word loses its writes without a flag) and R28 (the bank's write
  paths), open in the design review table. R20 in the root is closed after
  the release by the root's lost-set flags (commit db0e3a2), whose RTL is
  in no layout of this release. That change is not an ECO of this release
  and goes out with the next one (Kintamani-TTC Specification, section
  12.1).

5 Hand-off
==========

``make handoff`` writes 32 files into ``build/handoff/``, listed in the
Kintamani-TTC Integration Notes, section 11, and in ``views/manifest.csv``
with their sizes and checksums. Two builds of the release commit gave the
same checksum for every file, the GDS files with their dates zeroed (run
rel-1).
