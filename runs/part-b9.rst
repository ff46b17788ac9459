.. =============================================================================
.. part-b9.rst  Bank with north-edge scan chains and routed input hold
.. =============================================================================

=======================================================
part-b9  Bank with north-edge chains, routed input hold
=======================================================

1 Build
=======

The bank was built from synthesis at 4 threads with the flow of commit
72c1926, which brings the scan chains of run part-s1 onto the main line:
every chain starts and ends beside its pins at the north edge, and the flow
takes 0 ps early on the fill-beat and chain inputs. The RTL is that of the
release. The route then ran again with the routed input hold of commit
c74744f (section 2). The routed bank is the one of run int-3 (``ttc_bank_routed.png``).

Partial sign-off read the routed bank with ``signoff run
signoff/ttc_bank.toml --only slack,electrical`` before and after the input
hold. Every electrical item passed both times (13 of 13), so the four slew
misses of run part-s1 are gone.

2 Input hold
============

The first sign-off run found hold misses at every input that loads a
register with little more than the port wire::

  fail hold/func/SS: -0.007096 ns (at least 0), ecc_inject_column[2] to inject_column[2]$_DFFE_PP_/D
  fail hold/shift/SS: -0.027096 ns (at least 0), ecc_inject_column[2] to inject_column[2]$_DFFE_PP_/D; 5 of 29811 endpoints miss

The injection inputs load their registers through the enables, an
exception of the port rule, and the flow read these paths as meeting hold
with 10 ps to spare. The input delays of both count from a reference
register near the mean clock arrival. Sign-off takes the register nearest
the mean of each corner (u_writeback.line_data[415] at FF in shift), while
the flow keeps the one that it chose after the clock tree
(s3_word_syndrome[12]), which on the routed bank clocks 16 ps later at FF.
Inputs therefore arrive later in the flow, and it read their hold about 20
to 25 ps better than sign-off.

The routed repair of the bank now reads the bank's constraints again with
every input earlier than the tester's 0 ps (``TTC_ROUTED_HOLD``). With 15
ps it inserted 31 hold buffers, and func hold met, but five endpoints still
missed shift hold by up to 12.8 ps. With 35 ps (commit c74744f and the
margin that followed it) it inserted 63, and every hold check met, with no
router marker left and the flow's setup unchanged.

3 Results
=========

The items of the partial runs are listed below in ps, against the release
(run rel-1, layout of run int-2). A dash marks an item that passes.

==============================  ==============  ==========  ==========  ==========
Item                            int-2 / rel-1   part-b9,    15 ps       35 ps
                                                first
==============================  ==============  ==========  ==========  ==========
Setup func SS                   -252.4          -166.9      -167.0      -167.0
Endpoints over, func SS         2,094           2,430       2,431       2,435
Setup func TT                   -41.0           \-          \-          \-
Setup func FF                   -1.2            \-          \-          \-
Output setup func SS            -84.9           -9.4        -9.4        -9.4
Output setup func TT            -8.6            \-          \-          \-
Hold func SS                    \-              -7.1        \-          \-
Hold func TT                    \-              -4.8        \-          \-
Hold func FF                    \-              -0.9        \-          \-
Hold shift SS                   -3.3            -27.1       -6.9        \-
Hold shift TT                   -2.7            -24.8       -12.8       \-
Hold shift FF                   -6.9            -20.9       -12.1       \-
Electrical                      \-              \-          \-          \-
Flow, setup SS                  -262.7          -187.5      -187.5      -187.5
==============================  ==============  ==========  ==========  ==========

The least hold slack is now +7.2 ps. The worst setup path is the one of
run rel-1 in another copy of the data macros: the injection register
inject_column into a data macro's write data (u_storage.g_data[5],
wd_in[39]). The output miss is the end of chain 1, s2_op[26], to
scan_out[1]. The setup figures of the part-s1 placement (-273.3 ps) and of
this one (-167.0 ps) differ by over 100 ps with the same RTL and nearly the
same flow, which shows how far the crowded central column moves the result
between placements.

4 Not run
=========

Only the slack and electrical groups ran. The bank's whole sign-off, its
drop and its DRC were not run on this layout.
