============================================
so-b1  Whole sign-off run of the routed bank
============================================

1 Run
=====

The first whole sign-off run of ``ttc_bank`` read the routed, repaired and
filled bank of commit a927b7d (62%, run part-b5) with
``signoff run signoff/ttc_bank.toml -j 4``, in both modes at every corner.
It took 53 minutes. It was run without ``--record``, so the record check
has no row to compare with, and the run must be made again with it. An
earlier attempt at the default parallelism ran out of memory beside other
runs and was stopped by the system in the timing step.

2 Results
=========

The run ends as follows.

::

  SIGNOFF FAIL ttc_bank (not signed off): 24 passed; failed: ir, slack, electrical, record

Every other check passed, among them bench, coverage (100% of lines and
branches), mutants (26 of 30 and 19 of 20), gate-level simulation of the
synthesized and the final netlist from four start states, equivalence with
the synthesized netlist and the RTL, crossings, clocks, routing, DRC and
LVS. The failed items are listed below.

::

  fail output_setup/func/SS: -0.11703 ns (at least 0), u_request.mq_line[6]$_DFFE_PP_/QN to mq_line[6]; 25 of 350 endpoints miss
  fail setup/func/SS: -0.11573 ns (at least 0), u_write_buffer.entry_set[7]$_DFF_P_/QN to u_miss.evict_line[8]$_DFF_P_/D; 1207 of 29651 endpoints miss
  fail setup/func/TT: -0.025456 ns (at least 0), ecc_inject to inject_armed$_DFFE_PP_/D; 3 of 29651 endpoints miss
  fail output_setup/func/TT: -0.000757 ns (at least 0), u_request.mq_line[6]$_DFFE_PP_/QN to mq_line[6]; 1 of 350 endpoints miss
  fail port_buffers: 1 ports meet logic with no buffer or pad between: ecc_inject
  fail drop/VDD: 1.8477 % (at most 1), 12.9 mV at u_storage.g_tag[2].u_tag.u_macro (113.911, 272.832)
  fail drop/VSS: 1.8836 % (at most 1), 13.2 mV at u_storage.g_tag[2].u_tag.u_macro (113.911, 272.448)
  error run: runs/signoff.csv has no row for ttc_bank: run once with --record, and commit it

Hold passed at every corner in both modes (worst +4.3 ps). The clock tree
passed with 43.5 ps of slew and port registers within 28 ps of the mean
arrival at SS. Power on the workload run is 101.8 mW at TT.

3 Diagnosis and next steps
==========================

Setup at SS misses by 115.7 ps on the same paths that the flow reports
(part-b5): the miss table's fields from the write buffer, the write data
to the data macros, and the line port's outputs against their budget. The
``ecc_inject`` input still reaches logic without a port buffer and lies
305 um from its register. The IR drop peaks at the tag macros in the
north-east corner, which are fed from the M6 pins at the partition's edge.
All items are listed in ``signoff/pending``.
