============================================
so-r1  Whole sign-off run of the routed root
============================================

1 Run
=====

The first whole sign-off run of ``ttc_root`` read the routed, repaired and
filled root of commit a927b7d (62%, rows 2.16 um from the macros, run
part-b5) with ``signoff run signoff/ttc_root.toml -j 4``, in both modes at
every corner. It took 48 minutes and was run without ``--record``.

2 Results
=========

The run ends as follows.

::

  SIGNOFF FAIL ttc_root (not signed off): 22 passed; failed: structure, ir, slack, clocks, electrical, record

Bench, coverage (100% of lines, 99.7% of branches), mutants (26 of 30 and
15 of 20), gate-level simulation from four start states, equivalence,
crossings, routing, DRC and LVS passed. The failed items are listed below.

::

  fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": mf_entry[4]
  fail slew/func/SS: 21 pins over; worst _050462_/A 0.5271 ns (at most 0.32), _069618_/A 0.4887 ns (at most 0.32)
  fail setup/func/SS: -0.37866 ns (at least 0), u_write_buffer.halves[2][1]$_DFFE_PP_/QN to decide_column[32]$_DFFE_PP_/D; 3192 of 26737 endpoints miss
  fail output_setup/func/SS: -0.19599 ns (at least 0), u_miss.mq_line[12]$_DFFE_PP_/QN to mq_line[12]; 282 of 357 endpoints miss
  fail setup/func/TT: -0.16882 ns (at least 0), u_write_buffer.set[0][1]$_DFFE_PP_/QN to u_macros.g_data[0].u_data.u_macro/wd_in[215]; 275 of 26737 endpoints miss
  fail setup/func/FF: -0.056267 ns (at least 0), scan_in[1] to u_write_buffer.pending_data[0][151]$_DFF_P_/SI; 8 of 26737 endpoints miss
  fail hold/shift/FF: -0.003672 ns (at least 0), fw_credit[2] to credit_returned[2]$_DFF_P_/D; 28 of 26737 endpoints miss
  fail drop/VDD: 2.431 % (at most 1), 17 mV at u_macros.g_tag[1].u_tag.u_macro (105.517, 272.64)
  fail drop/VSS: 2.3099 % (at most 1), 16.2 mV at u_macros.g_tag[2].u_tag.u_macro (105.517, 260.208)
  fail port_skew/func/SS/clk: 0.042031 ns (at most 0.041665), u_writeback.mq_data[103]$_DFFE_PP_/CLK at 0.4349, mean 0.3928; 5 of 717 port registers over
  error run: runs/signoff.csv has no row for ttc_root: run once with --record, and commit it

Power on the workload run is 85.2 mW at TT.

3 Diagnosis and fixes
=====================

The unread input is bit 4 of the line port's entry field, which is 5 bits
wide for a bank's 32 miss entries while the root has 16. It is listed under
``[[allow]]`` from commit 339392a, and the structure check then passes
(``--only structure``). Setup misses by 378.7 ps at SS on the long detours
of the root's narrow central column (run part-b5), and the same paths give
the slew misses. The port skew exceeds the limit by 0.4 ps on five line port
registers. The IR drop peaks at the tag macros in the north-east corner. The
remaining items are listed in ``signoff/pending``.
