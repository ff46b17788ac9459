=============================================
ttc-views  Top placement on partition views
=============================================

1 Setup
=======

The top was synthesized from the RTL of commit 1d9addd with ``ttc_bank``
and ``ttc_root`` as black boxes (25,679 cells, 8,897 of them registers) and
placed by ``make place-ttc`` on the views that the partition flow had
written into ``build/ttc_bank/views`` and ``build/ttc_root/views`` (LEF and
slow, fast and typical Liberty, from the placed partitions without a clock
tree). The run includes the scan exception of mode func and the
feedthrough settings of run ttc-feedthrough. The top took 2 min 16 s at
four threads, with the report and picture.

2 Results
=========

The figures of the run are listed in the following table. Slack is at the
slow corner with ideal clocks.

==================================  ===================
Figure                              Value
==================================  ===================
Cells after placement               35,457
SLVT share                          3.8%
Utilization of the core             78% (with macros)
Setup WNS, placement estimate       -270.8 ps
Setup TNS, placement estimate       -825.8 ps
Endpoints failing, placement        9
Hold WNS, both corners              +3.6 ps
Setup WNS, global routes            -68.8 ps
Setup TNS, global routes            -1,515.9 ps
Endpoints failing, global routes    74
Worst feedthrough, global routes    +234.4 ps
Gcell edges over capacity           988 (none short of a track)
==================================  ===================

The worst slack of each port group on the global routes is given below.

=====  ==========  ===========
Group  Input (ps)  Output (ps)
=====  ==========  ===========
fe     +114.8      +180.2
dram   +102.0      +206.8
rrb    +53.6       +187.9
csr    +1,579.2    +1,630.9
scan   not timed   not timed
=====  ==========  ===========

Scan data from the 23 ``scan_in`` ports reaches 20 partition ``scan_in``
pins and the SI pins of the 3 top chains' first flops, and nothing else.
In the placed partitions of run part-r3 the 4 ``scan_in`` ports of each
partition reach only SI pins of scan flops. This is what the setup
exception on the scan ports in mode func rests on.

3 Failing paths
===============

At placement the worst endpoint is the DRAM port's idle flag, followed by
the table base registers of the register port:

::

  u_dram_port.idle$_DFF_P_/D                 -270.80
  u_register_port.leaf_base[5]$_DFF_P_/D     -130.82
  u_register_port.root_base[0]$_DFF_P_/D     -120.25

On the global routes these pass, and the 74 failing endpoints are fill
data inputs of the far banks (``u_bank3/mf_data[37]`` at -68.8 ps), which
the DRAM port drives from the band under the root.

4 Open points
=============

- Neither the clock tree nor routing was run. The partition views carry no
  clock insertion delay.
- The M7 overflow lies over B2, one track an edge, as in run
  ttc-feedthrough f5.
- The results of ``make floorplan-check-ttc`` and of the early sign-off run
  on ``3_place.def`` are given in the run table's notes where they
  finished.

The picture is ``ttc_placed.png``.
