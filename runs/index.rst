=========
Runs
=========

Each run that decided something has a record beside this table. WNS and TNS
are setup at ss in the functional mode, hold is the worst hold slack at the
stage's corner, area is the flow's design area. "est." marks a figure
that a stage's repair read before its route, not one after it.

.. table:: Runs

   =====  =========  =======================  ==========  ==========  ===========  ==========  =====  ============  ========
   Run    Commit     Stage reached            WNS (ns)    TNS (ns)    Hold (ns)    Overflow    DRC    Area (um2)    Record
   =====  =========  =======================  ==========  ==========  ===========  ==========  =====  ============  ========
   R01    bdcb8af    synthesis (64 taps)      not run     not run     not run      n/a         n/a    2,215,449     r01
   R02    17b33df    detailed placement       -0.25       -0.25       not read     not run     n/a    not read      r02
   R03    eaa3cc7    detailed placement       +0.13       0           +0.42        not run     n/a    2,297,706     r03
   R04    72809f3    global route, stopped    -0.004      -0.004      met          136         n/a    not read      r04
   R05    72809f3    global route, stopped    not read    not read    not read     136         n/a    not read      r05
   R06    6437c6a    global route             -0.010      0.0         met          0           n/a    not read      r06
   R07    30214c7    detailed route, stopped  not read    not read    not read     0           782    not read      r07
   R08    217e8b9    global route, reverted   -0.173      -7.1        +0.008       0           n/a    not read      r08
   R09    7be79ac    detailed route trials    not read    not read    not read     0           228    not read      r09
   R10    7be79ac    detailed route, stopped  -0.212      -0.9        met          0           801    not read      r10
   R11    fdeedd0    detailed route, stopped  -0.90       -294.8      +0.04        5 cells     424    not read      r11
   R12    d090eb0    global route, trials     -0.38       -11.31      +0.02        0           1      not read      r12
   R13    3413402    global route             -0.77       -112.4      +0.05        0           n/a    not read      r13
   R14    0c6b7fa    detailed route, stopped  -0.38       -11.31      +0.02        0           312    not read      r14
   R15    d74a345    GDS, signoff             -0.480      -0.48       met          0           290    2,353,860     r15
   R16    a96c750    ECO, stopped             -0.48       -0.48       +0.06        0           n/a    not read      r16
   R17    3a8fdb2    detailed route trials    not run     not run     not run      0           0      n/a           r17
   R18    8e42562    global route, trial      -0.52       -63.51      +0.05        0           n/a    not read      r18
   R19    25aed3e    detailed route, stopped  not read    not read    not read     0           23384  not read      r19
   R20    4072405    ECO, GDS                 +0.031      0           +0.058       0           283    2,354,627     r20
   R21    eb1c970    global route, repair     -0.22       -2.12       +0.06        0           n/a    not read      r21
   R22    3a8fdb2    GDS, nets open           -0.27       -0.33       -0.02        0           0      2,351,452     r22
   R23    282e5b5    ECO, GDS, signoff        +0.125      0           +0.089       0           0      2,354,567     r23
   R24    839f807    global route, trial      -0.54       -18.38      +0.06        0           n/a    not read      r24
   R25    9cab98a    ECO, GDS, signoff        +0.224      0           +0.070       0           0      2,373,956     r25
   R26    8cd0185    ECO on R25, signoff      +0.224      0           +0.070       0           0      2,373,985     r26
   R27    50c4de9    GDS, ECO, signoff        +0.224      0           +0.070       0           0      2,373,985     r27
   R28    ae9edc4    ECO of release 1.1       +0.224      0           +0.070       0           0      2,373,985     r28
   R29    1efdb94    1.2 ECO, stopped         not read    not read    not read     congested   44152  not read      r29
   R30    0b10616    1.2 ECO, stopped         not read    not read    not read     congested   20585  not read      r30
   R31    52b21ad    1.2 ECO, stopped         +0.22       0           +0.06        4845        9533   not read      r31
   R32    6ce2b0a    1.2 ECO, stopped         not read    not read    not read     1419        1755   not read      r32
   R33    881e3e3    1.2 ECO, GDS             -0.741      not read    +0.024       congested   18     2,383,573     r33
   R34    fe87733    1.2 fix stage, stopped   +0.22 est.  not read    +0.06 est.   n/a         n/a    not read      r34
   R35    670025d    1.2 fix stage, stopped   +0.22 est.  not read    +0.06 est.   n/a         n/a    not read      r35
   R36    8ad00b5    1.2 fix stage, GDS       +0.218      not read    +0.026       n/a         0      not read      r36
   R37    3bb1768    1.2 fix stage, signoff   +0.218      0           +0.057       n/a         0      2,383,846     r37
   R38    291af94    1.2 fix stage, GDS       +0.217      not read    +0.071       n/a         0      2,383,937     r38
   R39    2fc472a    1.2 electrical, trial    +0.217      not read    +0.056       n/a         0      not read      r39
   R40    f47b029    1.2 electrical, stopped  not read    not read    not read     n/a         1      not read      r40
   R41    d76c3b0    1.2 electrical, stopped  not read    not read    not read     n/a         1      not read      r41
   R42    975cc3e    1.2 electrical, trial    not read    not read    not read     n/a         0      not read      r42
   R43    975cc3e    1.2 electrical, stopped  not read    not read    not read     n/a         1      not read      r43
   R44    b8343db    1.2 electrical, stopped  not read    not read    not read     n/a         n/a    not read      r45
   R45    1071bce    1.2 electrical, stopped  not read    not read    not read     n/a         1      not read      r45
   R46    267f705    1.2 electrical, signoff  +0.217      0           +0.058       n/a         0      2,384,953     r46
   R47    029d252    1.1 rebuilt, checks      +0.224      0           +0.070       0           0      2,373,985     r47
   R48    2a160e9    1.2 ECO, route ended     not read    not read    not read     n/a         0      not read      r48
   R49    57d4154    1.2 ECO (from R48)       -0.866      not read    +0.057       n/a         0      2,384,010     r49
   R50    7a3eed4    1.2 fix, stopped         not read    not read    not read     n/a         0      not read      r50
   R51    c8de2e3    1.2 fix                  +0.220      not read    +0.056       n/a         0      2,384,370     r51
   R52    1216845    1.2 electrical           +0.219      not read    +0.053       n/a         0      2,385,360     r52
   R53    45aaf0e    1.2 electrical           +0.218      not read    +0.052       n/a         0      2,385,400     r53
   R54    0d6c6f3    1.2 electrical, signoff  +0.219      not read    +0.059       n/a         0      2,385,370     r54
   =====  =========  =======================  ==========  ==========  ===========  ==========  =====  ============  ========
