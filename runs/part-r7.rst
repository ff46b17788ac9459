==========================================
part-r7  Both partitions, final port step
==========================================

1 Run
=====

Both partitions were placed as in part-r6, from the RTL of commit b64b91c,
with the port step of commit 894b01a. The port step drew in 55 registers
in the bank and 44 in the root. The bank's target took 316 s and the
root's 325 s, from synthesis to the views, with both running side by side
at four threads each.

2 Results
=========

The placed figures of both partitions are listed in the following table.

==============================  ============  ============
Quantity                        ttc_bank      ttc_root
==============================  ============  ============
Synthesized cells               67,704        44,270
Placed cells                    77,033        54,137
Outline (um)                    119.56 x      107.62 x
                                342.36        342.36
Utilization                     63%           64%
WNS (ps)                        +23.1         -1.4
TNS (ps)                        0.0           -2.0
Failing endpoints               0             2
Hold WNS, ideal clocks (ps)     8.8           9.8
Gcell edges without free track  0             0
==============================  ============  ============

From these outlines the top's die is 651.5 um by 399.3 um (1.63:1) with a
20.25 um north band, and 654.9 um by 409.3 um (1.60:1) with a 30 um band.

The crowding at the macros' pin edges stays. Global routing of the placed
bank reports 23% of the die above what detailed routing can fill, up to
148% near (84.4, 145.9) um at the east column, and the root 28%, up to
147% near (73.0, 80.9) um. No gcell edge is short of free tracks.

3 Worst paths
=============

The worst paths of each partition run inside it and are the RTL's. They
are listed below with their slack in ps.

::

  ttc_root  u_macros.g_tag[1].u_tag.u_macro  ->  decide_column[55]$_DFFE_PP_        -1.4
  ttc_root  u_macros.g_tag[1].u_tag.u_macro  ->  decide_column[10]$_DFFE_PP_        -0.6
  ttc_root  u_miss.mq_line[8]$_DFFE_PP_      ->  mq_line[8] (output)                 2.3
  ttc_root  u_macros.g_tag[0].u_tag.u_macro  ->  u_writeback.header_pending$_DFFE_PP_  3.3
  ttc_bank  u_write_buffer.older$_DFFE_PP_   ->  u_miss.install_way[0]$_DFF_P_      23.1
  ttc_bank  u_miss.place_index[21]$_DFFE_PP_ ->  u_miss.replay_request[3]$_DFF_P_   25.0

In the root the tag macro's read reaches the column select of the decision
station in one cycle. In the bank the write buffer's ``older`` register
reaches the miss table's install choice.

4 Scan chains
=============

The floorplan check of the placed bank failed on its scan chains, and so
did the root's.

::

  FAIL  scan_chains  1 of 4 chains end at their port, 3165 of 12550 scan flops chained, 0 flops without scan; broken: {chain 0 after 2497 flops} {chain 2 after 1907 flops} {chain 3 after 268 flops}
  FAIL  scan_chains  2 of 4 chains end at their port, 5967 of 11926 scan flops chained, 0 flops without scan; broken: {chain 1 after 2548 flops} {chain 2 after 1070 flops}

The chains were already broken in the database written right after the
port step. When a moved register was taken out of its chain, its own scan
input stayed on its predecessor's output. Where the predecessor was moved
as well and taken out later, the search for the predecessor's successor
could find that stale input, and the chain was then joined around the
wrong register, leaving one output with two scan inputs and the rest of the
chain cut off. The same fault was present in every run from part-r2 on;
the check of the saved part-r3 database also failed (chain 2 after 1,425
flops). The timing figures of these runs therefore left some scan links
out.

A moved register's scan input is now left open until it joins its new
chain (part-r8).
