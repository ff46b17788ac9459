=============================================
part-b4  Trial outline of the bank at 57%
=============================================

1 Run
=====

The bank was floorplanned again at a utilization target of 57% (core
127.1 um by 340.2 um, 58.1% as placed), in the same way as the 52% trial of
part-b3, and taken through detailed routing with a limit of 20 minutes.

2 Results
=========

The bank at 57% routes globally with 25,508 tracks of overflow and no edge
short of free tracks, up to 141% of what detailed routing can fill. Its
timing on the global routes was -217.1 ps and -70,302.8 ps. Detailed
routing stopped after 16 rounds and 755 s with 65 violations, since the
count no longer fell, and the final report's extraction then refused the
layout for 55 shorts.

::

  [WARNING DRT-9910] 65 violations are left after 16 rounds; this call does not close the route.
  [ERROR RCX-0577] 55 faults of the layout; no parasitics are kept.

The bank therefore needs a core between 127 and 139 um wide with the
present floorplan, against 117 um at 62%.

3 Open
======

No utilization between 52% and 57% was tried. The timing on the global
routes was not repaired further.
