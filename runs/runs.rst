.. ===========================================================================
.. runs.rst  Table of flow runs of the block
.. ===========================================================================

========================
Rudderfish-FBC Run Table
========================

Every run is of the full design, with fourteen macros, scan and 909 ps on
core_clk. Slack is at SS with 5% OCV (10% on the SRAM view) and 27 ps of
setup uncertainty, hold at FF with 8 ps. Before the clock tree the clocks
are ideal. Each run that decided something has a record beside this table.

=====  ==========  ===========  =========  =========  ========  ========  =====  ==========  =======================
Run    Commit      Stage        WNS (ps)   TNS (ps)   Hold      Overflow  DRC    Cells       Record
                                                      (ps)                                   
=====  ==========  ===========  =========  =========  ========  ========  =====  ==========  =======================
1      b07ca86     synthesis    n/a        n/a        n/a       n/a       n/a    65,515 (8)  lanes.rst
                                                                                 64,930 (4)
2      dceab81     placement    -3,802.6   -24,951.5  -8.6      n/a       n/a    65,324      placement_reset_bypass.rst
3      0657de7     placement    -115.5     -1,754.4   -8.6      n/a       n/a    64,302      placement_arready.rst
4      4d1efb5     placement    +1.1       0.0        -8.5      n/a       n/a    65,264      placement_arready.rst
5      4d1efb5     clock tree   -71.7      -7,015.9   -52.1     n/a       n/a    78,148      cts_arready_queue.rst
6      8e79053     placement    0.0        0.0        -7.8      n/a       n/a    64,385      flow_ar_queue.rst
6      8e79053     clock tree   -0.0       -0.0       +6.0      n/a       n/a    75,899      flow_ar_queue.rst
6      8e79053     global rt.   +0.1       0.0        -2.0      0 gcells  n/a    76,076      flow_ar_queue.rst
6      8e79053     route, RC    -23.7      -605.9     -8.0      n/a       0      76,076      flow_ar_queue.rst
6      8e79053     sign-off     -30.9      n/a        -10.0     n/a       0      76,076      signoff_run6.rst
7      34f4fed     synthesis    n/a        n/a        n/a       n/a       n/a    64,161      flow_run7.rst
7      34f4fed     placement    +0.5       0.0        -9.6      n/a       n/a    64,212      flow_run7.rst
7      34f4fed     clock tree   -0.2       -0.2       +2.9      n/a       n/a    76,640      flow_run7.rst
7      34f4fed     global rt.   +6.4       0.0        +10.5     0 gcells  n/a    84,269      flow_run7.rst
7      34f4fed     route, RC    +5.5       0.0        -3.5      n/a       0      84,269      flow_run7.rst
7      34f4fed     sign-off     +5.5       0.0        -5.5      n/a       0      84,269      signoff_run7.rst
7      321c9da     ECO edits    +5.5       0.0        +6.0      n/a       n/a    84,368      signoff_run7.rst
7      321c9da     ECO route    n/a        n/a        n/a       n/a       498    84,368      signoff_run7.rst
7      e3d08c4     ECO route    +5.5       0.0        +6.0      n/a       0      84,368      signoff_eco7.rst
7      ee32865     sign-off     +5.5       0.0        +0.7      n/a       0      84,368      signoff_eco7.rst
8      66ade65     synthesis    n/a        n/a        n/a       n/a       n/a    63,792      flow_run7.rst
8      66ade65     placement    +1.2       0.0        -10.5     n/a       n/a    63,840      flow_run7.rst
8      66ade65     clock tree   -0.4       -0.7       +8.0      n/a       n/a    75,948      flow_run7.rst
8      66ade65     global rt.   -40.9      -350.7     +10.7     0 gcells  n/a    83,972      flow_run7.rst
10     15ef309     synthesis    n/a        n/a        n/a       n/a       n/a    64,046      flow_run10.rst
10     15ef309     placement    +0.8       0.0        -10.4     n/a       n/a    64,234      flow_run10.rst
10     15ef309     clock tree   -19.0      -37.0      +7.8      n/a       n/a    76,181      flow_run10.rst
10     15ef309     global rt.   -7.8       -15.2      +10.0     0 gcells  n/a    83,732      flow_run10.rst
10     15ef309     route        n/a        n/a        n/a       n/a       0      83,732      flow_run10.rst
10     15ef309     route, RC    -29.7      -63.0      -18.3     n/a       0      83,732      flow_run10.rst
10     93dc36e     ECO route    +5.6       0.0        +9.2      n/a       411    84,149      flow_run10.rst
10     93dc36e     sign-off     +11.0      0.0        +3.8      n/a       0      84,149      flow_run10.rst
11     f1677b0     synthesis    n/a        n/a        n/a       n/a       n/a    63,712      flow_run11.rst
11     f1677b0     placement    -1.3       -1.3       -10.1     n/a       n/a    64,142      flow_run11.rst
11     f1677b0     clock tree   -0.1       -0.2       +0.1      n/a       n/a    68,958      flow_run11.rst
11     f1677b0     global rt.   +4.1       0.0        +10.0     0 gcells  n/a    69,893      flow_run11.rst
11     f1677b0     route        n/a        n/a        n/a       n/a       0      69,893      flow_run11.rst
11     f1677b0     route, RC    +9.3       0.0        -7.4      n/a       0      69,893      flow_run11.rst
11     33f0d6a     ECO route    +9.7       0.0        +8.4      n/a       0      70,041      flow_run11.rst
11     33f0d6a     sign-off     +9.7       0.0        +1.1      n/a       0      70,041      flow_run11.rst
12     f07ec16     synthesis    n/a        n/a        n/a       n/a       n/a    63,712      flow_run12.rst
12     f07ec16     placement    -1.3       -1.3       -10.1     n/a       n/a    64,142      flow_run12.rst
12     f07ec16     clock tree   -0.1       -0.2       +0.1      n/a       n/a    68,958      flow_run12.rst
12     f07ec16     global rt.   +4.1       0.0        +10.0     0 gcells  n/a    69,893      flow_run12.rst
12     f07ec16     route        n/a        n/a        n/a       n/a       0      69,893      flow_run12.rst
12     f07ec16     route, RC    +9.3       0.0        -7.4      n/a       0      69,893      flow_run12.rst
12     f07ec16     ECO route    +9.7       0.0        +8.4      n/a       0      70,041      flow_run12.rst
12     f07ec16     sign-off     +9.7       0.0        +1.1      n/a       0      70,041      flow_run12.rst
13     ed77dee     ECO route    +8.7       0.0        +10.0     n/a       0      70,093      flow_run13.rst
13     ed77dee     sign-off     +8.7       0.0        +1.6      n/a       0      70,093      flow_run13.rst
14     55e3697     bridge ECO   +8.6       0.0        +10.0     n/a       0      70,087      flow_run14.rst
14     55e3697     sign-off     +8.6       0.0        +2.1      n/a       0      70,087      flow_run14.rst
15     87235a4     sign-off     +8.7       0.0        +1.6      n/a       0      70,093      flow_run15.rst
15     87235a4     bridge ECO,  +8.6       0.0        +2.1      n/a       0      70,087      flow_run15.rst
                   sign-off
15     8dfff90     sign-off,    +8.6       0.0        +2.1      n/a       0      70,087      flow_run15.rst,
                   later bench                                                                 section 6
16     1f547f2     synthesis    n/a        n/a        n/a       n/a       n/a    64,704      flow_run16.rst
16     1f547f2     placement    +1.4       0.0        -7.8      n/a       n/a    64,830      flow_run16.rst
16     1f547f2     clock tree   -1.0       -2.2       +0.6      n/a       n/a    69,285      flow_run16.rst
16     1f547f2     global rt.   -0.4       -0.4       +9.8      0 gcells  n/a    70,413      flow_run16.rst
16     1f547f2     route        n/a        n/a        n/a       n/a       0      70,413      flow_run16.rst
16     1f547f2     route, RC    -21.4      -425.0     -10.3     n/a       0      70,413      flow_run16.rst
16     1f547f2     ECO route    +11.1      0.0        +6.6      n/a       428    70,709      flow_run16.rst
16     79cd1b8     ECO cleanup  +3.6       0.0        +9.6      n/a       0      70,709      flow_run16.rst
16     e2209ed     sign-off     +4.0       0.0        +7.6      n/a       0      70,709      flow_run16.rst
17     be782a8     synthesis    n/a        n/a        n/a       n/a       n/a    65,370      flow_run17.rst
17     be782a8     placement    +1.1       0.0        -9.3      n/a       n/a    64,999      flow_run17.rst
17     be782a8     clock tree   -0.7       -0.9       0.0       n/a       n/a    69,364      flow_run17.rst
17     be782a8     global rt.   -7.3       -21.7      +9.5      0 gcells  n/a    70,909      flow_run17.rst
17     be782a8     route        n/a        n/a        n/a       n/a       0      70,909      flow_run17.rst
17     be782a8     route, RC    -11.7      -83.2      -3.6      n/a       0      70,909      flow_run17.rst
17     be782a8     ECO route    +6.4       0.0        +4.4      n/a       0      71,265      flow_run17.rst
17     be782a8     ECO setup    +6.3       0.0        +10.0     n/a       0      71,265      flow_run17.rst
17     5e06bae     sign-off     +6.3       0.0        +7.0      n/a       0      71,265      flow_run17.rst
17     f570728     ECO route    +5.4       0.0        +4.4      n/a       67     71,356      flow_run17.rst
17     f570728     ECO cleanup  +9.9       0.0        +8.9      n/a       255    71,356      flow_run17.rst
17     f570728     sign-off,    +9.9       0.0        +6.8      n/a       255    71,356      flow_run17.rst,
                   timing                                                                      section 4
18     9ec3bc8     synthesis    n/a        n/a        n/a       n/a       n/a    65,292      flow_run18.rst
18     9ec3bc8     placement    +0.9       0.0        -10.4     n/a       n/a    64,701      flow_run18.rst
18     9ec3bc8     clock tree   -0.4       -0.4       +0.2      n/a       n/a    69,603      flow_run18.rst
18     9ec3bc8     global rt.   -5.3       -7.3       +9.8      0 gcells  n/a    71,068      flow_run18.rst
18     9ec3bc8     route        n/a        n/a        n/a       n/a       0      71,068      flow_run18.rst
18     9ec3bc8     route, RC    -29.7      -703.0     -8.6      n/a       0      71,068      flow_run18.rst
18     2ee90fc     ECO route    +3.5       0.0        +10.0     n/a       66     71,470      flow_run18.rst
18     2ee90fc     ECO cleanup  -7.3       -11.3      +0.7      n/a       0      71,470      flow_run18.rst
18     2ee90fc     ECO setup    +6.5       0.0        +0.7      n/a       0      71,470      flow_run18.rst
18     6fb68f5     sign-off     +4.1       0.0        -3.3      n/a       0      71,470      flow_run18.rst
18     4d00392     ECO setup    +6.5       0.0        +6.6      n/a       0      71,470      flow_run18.rst
18     4d00392     sign-off     +3.6       0.0        +3.1      n/a       0      71,470      flow_run18.rst
18     0fc3863     release      +3.6       0.0        +3.1      n/a       0      71,470      flow_run18.rst
19     9e0449d     synthesis    n/a        n/a        n/a       n/a       n/a    65,292      flow_run19.rst
19     9e0449d     placement    +0.9       0.0        -10.4     n/a       n/a    64,701      flow_run19.rst
19     9e0449d     clock tree   -0.4       -0.4       +0.2      n/a       n/a    69,603      flow_run19.rst
19     9e0449d     global rt.   -5.3       -7.3       +9.8      0 gcells  n/a    71,068      flow_run19.rst
19     9e0449d     route        n/a        n/a        n/a       n/a       0      71,068      flow_run19.rst
19     9e0449d     route, RC    -29.7      -703.0     -8.6      n/a       0      71,068      flow_run19.rst
19     9e0449d     ECO route    +3.5       0.0        +10.0     n/a       66     71,470      flow_run19.rst
19     9e0449d     ECO cleanup  -7.3       -11.3      +0.7      n/a       0      71,470      flow_run19.rst
19     9e0449d     ECO setup    +6.5       0.0        +6.6      n/a       0      71,470      flow_run19.rst
19     d63a2d6     sign-off     +3.6       0.0        +3.1      n/a       0      71,470      flow_run19.rst
19     461a2bb     release      +3.6       0.0        +3.1      n/a       0      71,470      flow_run19.rst
=====  ==========  ===========  =========  =========  ========  ========  =====  ==========  =======================
