=============================================
so-t1  Whole sign-off run of the routed top
=============================================

1 Run
=====

The first whole sign-off run of ``ttc`` read the top of commit ab95a6b,
routed on the partitions' routed views (run ttc-r1), with the partitions'
GDS, LEF and timing views of commit a927b7d, using
``signoff run signoff/ttc.toml -j 4``, in both modes at every corner. It
took about 110 minutes, most of it in DRC on 550 of the die's 2,747
windows, and was run without ``--record``.

2 Results
=========

The run ends as follows.

::

  SIGNOFF FAIL ttc (not signed off): 22 passed; failed: structure, crossings, placement, drc, slack, electrical, levels, record

Bench, coverage (99.9% of lines, 99.8% of branches), mutants (26 of 30 and
16 of 20), gate-level simulation from four start states, equivalence with
the synthesized netlist and the RTL, the grid, clocks (16 items),
constraints, routing, LVS and the drop analysis passed. Power on the
workload run is 425 mW at TT, with each bank counted at its own run's
101.8 mW and the root at its macros' stated power only. The failed items
are listed below.

::

  fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": csr_wdata[30], csr_wdata[31]
  error legal: check_placement gave no verdict; see /var/cache/so_full/ttc/placement/legal.log
  fail unlisted/func: 91 crossings with no [[crossing]] entry: scan_in[19] (asynchronous) to u_root.scan_in[3] (clk), u_register_port.done_level (clk) to u_register_port.u_done_sync.first_stage (cfg_clk), ...
  fail slew/func/SS: 536 pins over; worst u_feedthrough.out_data[477]$_DFF_P_/D 0.9181 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_rst_n
  fail setup/func/SS: -0.16496 ns (at least 0), dram_rsp_valid to u_dram_port.hold_count[0]$_DFF_P_/D; 1722 of 21818 endpoints miss
  fail min_period/func/SS: -0.41074 ns (at least 0), u_root/clk; 5 of 5 endpoints miss
  fail hold/func/FF: -0.000836 ns (at least 0), fe_req_id[5] to u_ingress.rq_id[5]$_DFF_P_/D; 2 of 21839 endpoints miss
  fail setup/shift/SS: -0.027854 ns (at least 0), rst_n to u_reset.u_core_sync.first_stage$_DFF_P_/D; 1 of 21841 endpoints miss
  fail rule/V6.S.1-2-3: 15250 of 'Min. spacing between V6 : 45nm' at (269.99, 18.86) in ttc, ...
  fail rule/M7.W.2: 1085 of 'Max. horizontal width of M7 : 640nm' at (186.84, 36.15) in ttc, ...
  fail rule/M6.AUX.3: 6618 of 'M6 may not bend' at (269.71, 13.80) in ttc, ...
  fail ttc_bank: /var/cache/so_full/ttc_bank/report.json says FAIL
  fail ttc_root: no run of its own has judged this GDS; see 'signoff help levels'
  error run: runs/signoff.csv has no row for ttc: run once with --record, and commit it

3 Diagnosis and fixes
=====================

The two unread inputs are write-data bits that no register of the map holds
(the register port keeps 30 bits), and the unlisted crossings are the
register port's handshake (request and done levels through synchronizers,
request fields and read data held until the other side has taken them) and
the scan inputs, which move only in mode shift. Both are listed in
``signoff/ttc.toml`` from commit f29d1b3, and ``--only structure,crossings``
then passes. The placement check's own tool stopped with
``vector::_M_range_check`` on this layout and gave no verdict, which is
listed as a fault of the tool.

This run fed the supplies at all 202 M9 pin shapes and read 1.22% of drop.
From commit 50b3905 the drop analysis feeds each rail at its bumps, 117 VDD
and 112 VSS points of the 50 um grids from the top's power-grid step, and
``--only ir`` then read 1.33% on VDD and 0.85% on VSS, within the top's 1.5%
share. The partitions' drops (1.88% and 2.43%) exceed their 1.0% share.

Setup misses at SS by 165 ps, above all on the partitions' own paths as the
routed views give them, and the root's view sets its clock pin's minimum
period to its worst internal path (410.7 ps over). The feedthrough's north
stage over B2 breaks the slew limit by up to 598 ps. The DRC markers lie in the power grid's via stacks from M9 down to the
partitions' M6 pins and their M7 landing pads, which the router's checks
did not report. They call for a wider cut pitch and narrower M7 pads in that
grid, and a new top layout. The remaining items are listed in
``signoff/pending``.
