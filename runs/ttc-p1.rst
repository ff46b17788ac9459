===============================================
ttc-p1  Top placement with fill register copies
===============================================

1 Setup
=======

All three levels were built from commit e7d3b66 by ``make place-ttc_bank``,
``make place-ttc_root`` and ``make place-ttc``, at four threads each, on the
partitions' own placed views (LEF and slow, fast and typical Liberty,
without a clock tree). The partition RTL is that of commit 9557dfb. Slack is
at the slow corner with ideal clocks, on wires estimated from the placement
and then on the global routes of the placed top. Run part-r9 is the
partition half of the same build.

2 Cause
=======

A first build of commit 51c13c7 (the top RTL of run ttc-views) gave the
following worst endpoints:

::

  placement      u_feedthrough.out_valid$_DFF_P_/D       -159.09
  global routes  u_bank3/mf_data[255] (ttc_bank)         -141.44
                 u_bank0/mf_entry[4] (ttc_bank)           -56.63

The DRAM port drove one fill data and entry register into all five caches.
Placed under the root, it could not reach the pins of both end banks within
the cycle, and 34 of the 35 failing endpoints on the global routes were fill
pins of bank 3 or bank 0.

The feedthrough's valid crossing is driven by an AND gate that also takes
the feedthrough reset. The reset register stood near the reset unit, so a
wire of 62 fF and the 60 fF crossing came in one cycle.

3 Fix
=====

- The DRAM port keeps one copy of the fill data and entry registers for
  each cache, each behind its own clock gate that opens only for that
  cache's beats (commit b4a323d). The placer puts each copy near its
  partition's pins. The top grew from 25,679 to 28,147 synthesized cells.
- The top flow moves the feedthrough reset register beside the valid
  crossing's driver after global placement (commit 5b2c73f), so only its
  input wire is long.
- Scan chain 22, which holds the cfg_clk registers, has its port delays
  against cfg_clk (commit e7d3b66). The early sign-off run had found its
  scan-in crossing into cfg_clk without a bound in mode func.

4 Results
=========

The figures before and after are compared in the following table.

=====================================  ===========  ===========  ==========
Figure                                 ttc-views    51c13c7      ttc-p1
=====================================  ===========  ===========  ==========
Setup WNS, placement (ps)              -270.8       -159.1       -33.4
Setup TNS, placement (ps)              -825.8       -159.1       -36.8
Setup WNS, global routes (ps)          -68.8        -141.4       -25.6
Endpoints failing, global routes       74           35           13
Hold WNS, both corners (ps)            +3.6         +3.7         +1.7
Gcell edges over capacity              988          487          294
Edges short of a track                 not read     6            2
Standard cells after placement         35,457       35,125       36,586
SLVT share                             3.8%         4.5%         20.1%
=====================================  ===========  ===========  ==========

The worst endpoint at placement is now a scan link, the SI pin of
``u_dram_port.idle`` at -33.4 ps, which the flow times because it leaves
``scan_en`` free. In mode func that pin is not selected, and in mode shift
the period is 10 ns. The worst functional endpoint is
``u_register_port.root_base[6]`` at -3.4 ps. On the global routes the 13
failing endpoints are request queue registers of the DRAM port
(``u_dram_port.queue_line[0][10]`` at -25.6 ps).

The worst slack of each port group on the global routes is given below.

=====  ==========  ===========
Group  Input (ps)  Output (ps)
=====  ==========  ===========
fe     +119.8      +261.2
dram   +72.9       +265.7
rrb    +159.6      +213.9
csr    +1,529.3    +1,680.6
=====  ==========  ===========

The floorplan check passes on the placed top (1.60:1, widest channel
10.58 um, 23 chains whole). The SLVT share rose because repair now works on
the fill copies and their wires.

5 Open points
=============

- No clock tree or detailed routing was run at the top.
- The 294 overflowing gcell edges lie over B2 on M7, as in run
  ttc-feedthrough.
- The scan links that the feedthrough spread lengthens were not timed in
  mode shift.

The picture is ``ttc_placed.png``.
