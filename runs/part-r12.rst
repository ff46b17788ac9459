.. =============================================================================
.. part-r12.rst  Root slew ECO after the routed repair
.. =============================================================================

==========================================
part-r12  Root slew ECO on the routed root
==========================================

1 Cause
=======

Sign-off of the int-4 root failed two data pins on slew in every mode and
corner (run so-r2)::

  fail slew/func/SS: 2 pins over; worst _067896_/A2 0.5096 ns (at most 0.32), _067896_/A3 0.5096 ns (at most 0.32)

Both pins hang on net8717, driven by a repair inverter (CKINVDCx16) at
(53, 121) um, 85 um north of the gate at (46, 36) um. The extracted net
carries 56.3 fF of wire for 0.95 fF of pins, about three times what a
straight route of that length holds, because the route detours round the
crowded gcells of the root's logic band. The routed repair counted the two
pins at its end and could not mend them in its six rounds.

2 Fix
=====

A scripted ECO stage (``flow/common/eco_slew.tcl``, commit 48401fd) runs
after the routed repair of each partition. It extracts the routed
database, reads the pins over the slew limit from the check report, and for
each such net inserts one buffer (BUFx4, LVT) halfway between the driver and
the failing loads, which it then drives. Only the new buffers are
legalized, every other cell locked. The nets at each buffer lose their
wires and are routed again by the incremental global route and the
detailed router. A report line that the script can't read stops the stage.

On the int-4 root the stage found the two pins, placed eco_slew36761 at
(49.4, 78.3) um, and left no pin over the limit, with no router violation.
The stage took 48 s at 4 threads. On the bank, which has no slew miss, it
changes nothing: the final DEF of run part-b12 is the same with and without
it (same SHA-256).

3 Results
=========

Partial sign-off (``--only slack,electrical``) read the root after the
stage. The figures are listed below in ps against run so-r2 (the int-4
root, whole run). A dash marks an item that passes.

==============================  ==============  ==============
Item                            int-4           part-r12
==============================  ==============  ==============
Slew, 2 data pins               510 (320)       \-
Electrical                      7 of 13         13 of 13
Setup func SS                   -97.6           -97.7
Hold, every mode                \- (+6.8)       \- (+7.9)
Flow setup SS, ECO stage        -104.5          -104.7
==============================  ==============  ==============

The only electrical failure left was the pending row of the two pins, which
can go.

4 Not run
=========

Clocks, drop, DRC, LVS and gate-level simulation were not run again after
the stage. They passed on the int-4 root in run so-r2.
