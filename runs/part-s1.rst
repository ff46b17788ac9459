.. =============================================================================
.. part-s1.rst  Bank scan and fill-beat port paths
.. =============================================================================

===========================================
part-s1  Bank scan and fill-beat port paths
===========================================

1 Cause
=======

Partial sign-off of the routed bank of run int-2 failed three groups of
port paths, all of them scan or shift paths.

The chains were cut from one snake over bands of 10 um, south to north, so
chain 0 filled the south quarter of the core. Its first register
(u_fill.beat_data[231]) stood next to the line port at the south edge, while
scan_in[0] is on the north edge, and about 240 ps of repeaters joined them.
Mode func times the chain input against the 540 ps port budget, which is
fixed in ps, and at TT and FF the clock arrives earlier than at SS, so the
path failed there and not in the flow, which times SS and FF only.

The port-register step splices a moved register in after the nearest
register that stays. The line port register mq_line[10] was drawn to the
south edge next to the last register of chain 0 and became the chain's new
end, so it drove scan_out[0] across the whole core height.

Mode shift gives every input 0 ps early, the tester's figure, while the
flow's constraints gave 20 ps. The fill beat inputs (mf_data) and the chain
inputs reach their registers through little more than the port wire, so the
flow's hold repair left them short at 0 ps.

2 Fix
=====

Every chain now starts and ends at the north edge. The flops are split west
to east into one strip for each chain, and a chain runs down the west half
of its strip and back up the east half, in the same bands of 10 um. The scan
pins are placed within 5 um of the chain ends, and the last register of a
chain is no anchor for a moved port register. The layout flow takes 0 ps
early on the mf and scan_in inputs, as the root does on its fw_credit
inputs. Sign-off's own budgets and the locked limits are unchanged.

A first build with these changes failed the floorplan check, with the
register of mq_line[9] 282 um from its pin::

  FAULT port_registers  mq_line[9]: register u_request.mq_line\[9\]$_DFFE_PP_ 282 um from the pin

Timing-driven placement had put a repeater tree of more than 8 nets on that
register's output, and the port-register step, which searched 8 nets for the
scan link, left the register where it stood. The search now covers 32
nets, and the second build drew in 85 port registers.

3 Results
=========

The bank was rebuilt from global placement with the flow of commit ca66e56,
in the build folder of run int-2, on its netlist of commit bccf83f. The figures
of the port paths and the bank's worst slack are listed below in ps, before
(int-2) and after (part-s1), from ``signoff run signoff/ttc_bank.toml
--only slack,electrical`` and from the flow's final report.

====================================================  =========  =========
Path or figure                                        int-2      part-s1
====================================================  =========  =========
scan_in[0] to a chain's first SI, setup func TT       -41.0      met
scan_in[0] to a chain's first SI, setup func FF       -1.2       met
Last register to scan_out[0], output setup func SS    -84.9      met
Last register to scan_out[0], output setup func TT    -8.6       met
mf_data to fill beat registers, hold shift FF         -6.9       met
mf_data to fill beat registers, hold shift TT         -2.7       met
scan_in[2] to a chain's first SI, hold shift SS       -3.3       met
Worst setup, sign-off func SS                         -252.4     -273.3
Worst setup, sign-off func TT                         -41.0      -78.0
Worst output setup, sign-off func SS                  -84.9      -7.3
Worst hold, sign-off shift TT                         -2.7       -0.7
Worst setup, flow SS                                  -262.7     -289.1
Worst hold, flow FF                                   +10.1      +10.0
====================================================  =========  =========

Every scan and fill-beat port path now meets its check, and the pending
rows of setup at FF, output setup at TT and shift hold at SS and FF are
gone. The remaining misses are those of the new placement::

  setup/func/SS: -0.2733 ns, inject_column[1]$_DFFE_PP_/QN to u_storage.g_data[0].u_data.u_macro/wd_in[135]; 3729 of 29811 endpoints miss
  setup/func/TT: -0.078003 ns, inject_column[1]$_DFFE_PP_/QN to u_storage.g_data[0].u_data.u_macro/wd_in[135]; 21 of 29811 endpoints miss
  output_setup/func/SS: -0.00733 ns, u_request.mq_line[7]$_DFFE_PP_/QN to mq_line[7]; 1 of 350 endpoints miss
  hold/shift/TT: -0.000682 ns, lk_line[19] to u_input.input_request[47]$_DFF_P_/D; 1 of 29811 endpoints miss
  slew/func/SS: 4 pins over; worst rebuffer5525/A 0.4087 ns (at most 0.32)

The internal path from the ECC injection registers into a data macro moved
by 21 ps at SS with the new placement, as the bank has moved between
placements before (run int-2), and it now fails at TT too. The lk_line[19]
input still takes 20 ps early in the flow, so its shift hold at TT is left
0.7 ps short. Four repeaters exceed the slew limit, where run int-2 had
none. These stay in the pending list with their figures.

The floorplan check passed (665 ports with a register within 150 um,
farthest 132.8 um, and 4 of 4 chains with all 13,644 scan flops), and the
scan shift simulation passed on every chain. The router left no violation
after the repair step (55 before it).

4 Not checked
=============

The root uses the same stitch, pin and port-register scripts but was not
rebuilt, so its layout of run int-2 still has the old chains. Sign-off ran
only its slack and electrical checks on the bank. The top was not rebuilt
on the new bank, and flat timing was not run.
