====================================================
flat-f1  First flat timing across the hierarchy
====================================================

1 Run
=====

The first flat timing of the routed hierarchy ran with ``make flat-timing``
on the layouts of commit a927b7d (partitions at 62%, routed and repaired)
and of commit ab95a6b (top, routed on the partitions' routed views). Every
session reads the netlists of the top, the bank and the root, the top's
extracted parasitics, and each partition's own parasitics under its
instance name (all four bank copies and the root), with the top's
constraints of the mode, in one corner's libraries. The four sessions took
one minute in all.

2 Results
=========

The worst slack of the whole design is listed below in ps.

========  ======  ==========  ==========
Mode      Corner  Setup       Hold
========  ======  ==========  ==========
func      SS      -410.7      +13.2
func      FF      -51.2       -31.0
shift     SS      -11.6       +13.2
shift     FF      +305.3      -31.0
========  ======  ==========  ==========

The setup miss at SS is the root's own (-408.1 ps alone, run part-b5), and
the bank copies' own misses (about -130 ps) lie below it. The hold miss of
-31.0 ps at FF is on no partition port group, since every group below holds
at least +19.2 ps. The script reports only the worst figure of the whole
design, so the path was not read in this run, and it is open. Each
partition held hold at FF alone (+10.0 ps bank, +10.1 ps root), and the
top on the views held +1.6 ps.

The slack at each port group of each instance is listed below in ps. A
group is the pins of one prefix and one direction, and its slack is that of
the worst path through any of its pins, top wires and partition logic
included. This table is the input of the one rebudget that follows.

========== ====== ==== ========= ======== ======== =============
Instance   Group  Dir   Setup SS  Hold SS  Hold FF Shift hold FF
========== ====== ==== ========= ======== ======== =============
ttc        all    -       -410.7     13.2    -31.0         -31.0
u_bank0    ak     out      282.8    122.2     68.4          68.4
u_bank0    cl     inp      177.8    316.2    143.8         143.8
u_bank0    cl     out      172.3    172.2    108.2         108.2
u_bank0    ctl    inp      229.6    285.2    120.2         120.2
u_bank0    ecc    inp      137.7    289.1    121.3         121.3
u_bank0    ecc    out      275.3    248.9    147.0         147.0
u_bank0    idle   out      358.9    184.2    108.8         108.8
u_bank0    init   out      272.1    253.5    141.8         141.8
u_bank0    lk     inp       59.9    343.5    160.5         160.5
u_bank0    lk     out      172.9    358.2    200.9         200.9
u_bank0    mf     inp      197.4    227.9     98.8          98.8
u_bank0    mf     out       22.8    483.0    280.1         280.1
u_bank0    mq     inp      176.1    331.0    176.7         176.7
u_bank0    mq     out      -81.1    291.3    136.2         136.2
u_bank0    rs     out      255.5    120.4     67.1          67.1
u_bank0    rst    inp      171.2    398.8    158.8         158.8
u_bank1    ak     out      274.2     50.8     30.2          30.2
u_bank1    cl     inp      226.1    276.6    115.9         115.9
u_bank1    cl     out      352.2     21.6     19.2          19.2
u_bank1    ctl    inp      344.5    182.1     69.7          69.7
u_bank1    ecc    inp      147.9    202.4     64.0          64.0
u_bank1    ecc    out      400.5    160.6     90.6          90.6
u_bank1    idle   out      529.5     62.0     34.5          34.5
u_bank1    init   out      493.5     86.7     46.4          46.4
u_bank1    lk     inp       78.6    303.4    128.9         128.9
u_bank1    lk     out      349.2    205.8    118.6         118.6
u_bank1    mf     inp      197.3    132.3     38.4          38.4
u_bank1    mf     out      167.1    335.8    166.7         166.7
u_bank1    mq     inp      195.7    245.1    116.0         116.0
u_bank1    mq     out      -97.1    245.1    119.3         119.3
u_bank1    rs     out      372.9     51.3     30.2          30.2
u_bank1    rst    inp      188.4    366.4    138.2         138.2
u_bank2    ak     out      493.2     59.9     52.8          52.8
u_bank2    cl     inp      222.7    300.7    119.0         119.0
u_bank2    cl     out      262.7     51.7     45.1          45.1
u_bank2    ctl    inp      325.4    219.7     69.9          69.9
u_bank2    ecc    inp      184.4    216.8     52.8          52.8
u_bank2    ecc    out      367.2    183.8    117.4         117.4
u_bank2    idle   out      560.4     59.7     52.3          52.3
u_bank2    init   out      404.4    169.4    110.6         110.6
u_bank2    lk     inp       94.3    251.1     83.9          83.9
u_bank2    lk     out      291.4    275.0    169.0         169.0
u_bank2    mf     inp      224.3    130.9     36.2          36.2
u_bank2    mf     out      247.6    271.3    149.8         149.8
u_bank2    mq     inp      232.2    275.0    117.0         117.0
u_bank2    mq     out      -81.3    211.2    109.0         109.0
u_bank2    rs     out      224.9    178.6    119.5         119.5
u_bank2    rst    inp      181.5    408.4    145.8         145.8
u_bank3    ak     out      420.8     81.5     60.3          60.3
u_bank3    cl     inp      182.0    333.3    147.2         147.2
u_bank3    cl     out      238.9    124.8     81.2          81.2
u_bank3    ctl    inp      288.4    247.8     90.0          90.0
u_bank3    ecc    inp      181.0    258.2     86.3          86.3
u_bank3    ecc    out      307.9    260.0    159.5         159.5
u_bank3    idle   out      489.8    108.4     77.6          77.6
u_bank3    init   out      432.2    153.5     99.2          99.2
u_bank3    lk     inp       79.7    299.8    131.2         131.2
u_bank3    lk     out      256.4    317.9    191.7         191.7
u_bank3    mf     inp      151.2    220.2     92.5          92.5
u_bank3    mf     out      141.8    377.6    233.0         233.0
u_bank3    mq     inp      199.6    311.9    145.5         145.5
u_bank3    mq     out      -44.2    254.2    118.2         118.2
u_bank3    rs     out      163.5    192.6    118.6         118.6
u_bank3    rst    inp      136.8    439.5    180.1         180.1
u_root     cl     inp      283.6    154.7     54.0          54.0
u_root     cl     out      496.3     99.4     43.8          43.8
u_root     ctl    inp      339.9    241.5     84.1          84.1
u_root     ecc    inp      364.9    164.7     55.5          55.5
u_root     ecc    out      273.3    123.2     75.7          75.7
u_root     fw     inp      341.2    173.5     60.3          60.3
u_root     fw     out       59.9    251.1     83.9          83.9
u_root     idle   out      483.9    105.0     54.8          54.8
u_root     init   out      429.0    154.2     89.6          89.6
u_root     mf     inp      341.9    107.7     52.6          52.6
u_root     mf     out       28.8    449.4    176.0         176.0
u_root     mq     inp      380.7    147.3     80.5          80.5
u_root     mq     out      -91.6    215.2    132.7         132.7
u_root     ra     out      299.7     84.1     25.9          25.9
u_root     rq     inp      339.6    160.0     57.5          57.5
u_root     rq     out      539.4     60.1     25.2          25.2
u_root     rr     out      301.0    149.2     61.2          61.2
u_root     rst    inp      342.4    245.1     96.9          96.9
========== ====== ==== ========= ======== ======== =============

The line port's outputs (``mq``) miss at SS in every copy, by 44 to 97 ps,
and the root's ``fw`` and ``mf`` outputs keep 28.8 to 59.9 ps. The lookup
inputs (``lk``) keep 60 to 94 ps in the banks.

3 Open
======

The rebudget from this table, the hold path of -31.0 ps at FF, and flat
timing on closed partitions are open.
