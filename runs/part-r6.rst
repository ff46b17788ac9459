==========================================
part-r6  Both partitions at commit b64b91c
==========================================

1 Run
=====

``make place-ttc_bank`` and ``make place-ttc_root`` ran side by side from a
clean build folder, four threads each, with the flow and RTL of commit
b64b91c, which includes the bank's two-cycle fill and the root's retimed
stations. Each target ran synthesis, placement, the report and both views,
in 261 s (bank) and 281 s (root). The port step drew in 21 registers in
the bank and 18 in the root.

2 Results
=========

Both partitions met the target of -42 ps, as the following table shows.

==========  ============  ============  =================
Level       WNS (ps)      TNS (ps)      Failing endpoints
==========  ============  ============  =================
ttc_bank    -29.1         -186.1        29
ttc_root    -4.4          -9.5          4
==========  ============  ============  =================

The bank's worst paths were still port paths.

::

  mq_line[1] (output)                                268.30  297.40  -29.10 (VIOLATED)
  u_miss.header_line[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  773.94  785.68  -11.74 (VIOLATED)
  rs_tags[1] (output)                                268.30  277.85   -9.55 (VIOLATED)
  inject_column[1]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_SL)  788.43  797.48   -9.05 (VIOLATED)

3 Cause
=======

Two kinds of port register were not drawn in. The register of
``mq_line[1]`` stood 297 um from its pin, but the timing-driven placement
had put a buffer between its output and the next scan link, so the step
found no scan link to move and left it. The registers of
``ecc_inject_column`` take their pin through an enable multiplexer
(``AO32x1``), and the trace stopped at the first gate that was not a
repeater. Both stood about 295 um from their pins.

4 Fix
=====

The scan link is looked for behind repeaters, the last register of a
chain counts with the buffer of its ``scan_out`` port, and an input may
pass up to six gates to its register, which then move along (part-r7).
