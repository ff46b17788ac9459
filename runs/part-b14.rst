.. =============================================================================
.. part-b14.rst  Bank tag macro grid at 2.7 um
.. =============================================================================

=======================================
part-b14  Bank tag macro grid at 2.7 um
=======================================

1 Cause
=======

The bank's whole sign-off runs failed static drop at its tag macros in the
north-east corner (run so-b4)::

  fail drop/VDD: 1.8477 % (at most 1), 12.9 mV at u_storage.g_tag[2].u_tag.u_macro (113.911, 272.832)
  fail drop/VSS: 1.8836 % (at most 1), 13.2 mV at u_storage.g_tag[2].u_tag.u_macro (113.911, 272.448)

Run part-ir1 found the cause in the common macro grid, whose M5 straps at
5.4 um leave a tag macro three strap pairs for its current, and its 96 nm
M4 pins to carry it sideways. The tag macros' own grid of 0.216 um M5
straps at 1.35 um, which brought the root within its share, took 39% of the
M5 tracks over the bank's tag macros, and the bank's detailed route did not
converge with it (runs part-ir1 and part-b10). The same analysis gave
5.7 mV, within the 7.0 mV share, for the same straps at 2.7 um, which take
20% of those tracks.

2 Change
========

``flow/common/pdn.tcl`` takes the tag grid's pitch from
``TTC_TAG_PITCH_UM`` (1.35 um unless set), and the bank sets
``TTC_TAG_GRID = 1`` and ``TTC_TAG_PITCH_UM = 2.7`` (commit 3ac72a1). The
root's grid is unchanged. The bank was built again from synthesis of the
unchanged RTL at four threads (``make layout-ttc_bank``). The bank's flow
has changed much since run part-ir1 (port registers, rows 6.48 um from the
macro sides, chains stitched again on the final placement, the routed
repair in six rounds), and its central column now routes with room.

3 Results
=========

The figures are compared with run part-b12 in the following table. Slack is
the flow's final report on extracted wires at SS (setup) and FF (hold), and
the drop is sign-off's (``signoff run signoff/ttc_bank.toml --only
power,ir``).

===================================  ==============  ==============
Figure                               part-b12        part-b14
===================================  ==============  ==============
Router violations, first pass        51,364          47,306
Router iterations to none            28              17
Router violations left               0               0
Setup at SS after the tree (est.)    +2.8 ps         +3.2 ps
Setup at SS, global route            -308.6 ps       -260.6 ps
Setup at SS, final                   -138.5 ps       -103.1 ps
Total negative slack at SS, final    -189.3 ns       -127.6 ns
Hold at FF, final                    +10.2 ps        +10.1 ps
Design area, utilization             26,884 um2 66%  27,091 um2 66%
Drop VDD (share 1.0%)                1.85%           0.81% (5.7 mV)
Drop VSS                             1.88%           0.80% (5.6 mV)
Power, sign-off                      100.97 mW       100.84 mW
===================================  ==============  ==============

The drop check now reads, still at tag macro 2::

  pass drop/VDD: 0.81314 % (at most 1), 5.69 mV at u_storage.g_tag[2].u_tag.u_macro (114.343, 272.832)
  pass drop/VSS: 0.80443 % (at most 1), 5.63 mV at u_storage.g_tag[2].u_tag.u_macro (114.343, 272.448)
  fail pending/drop/VDD: nothing fails under the pending row ttc_bank:ir:drop/VDD: remove the row
  fail pending/drop/VSS: nothing fails under the pending row ttc_bank:ir:drop/VSS: remove the row

so both of the bank's drop rows go from ``signoff/pending``. The worst
setup path moved with the placement, which follows the grid, to the ECC
injection registers into data macro 0's write data::

  inject_bit[1]$_DFFE_PP_ to u_storage.g_data[0].u_data.u_macro, -103.1 ps

The gain in setup comes from the new placement and not from the grid. As
runs int-1, int-2, part-s1 and part-b9 showed, the bank's worst slack moves
by 50 to 100 ps from one placement to the next at 62%.

4 Not run
=========

The whole sign-off run of this bank is recorded in run int-7, with the top
built on its views.
