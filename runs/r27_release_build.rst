=========================
R27 Release Build
=========================

R27 is the release run of release 1.1: `make signoff NUM_CORES=8` in a
clean clone with an empty build folder under /var/cache, which builds the
block from synthesis to GDS, runs the ECO stage, then signoff and the
project's checks. The clone was made at commit 8cd0185 and fast-forwarded
twice before its ECO stage began: to c927cb0 during global placement
(signoff/pending emptied) and to 50c4de9 during detailed route (a comment
in flow/sram_ties.tcl). Neither changes what a stage before the ECO reads,
and the ECO's script changed only in that comment, so R27 is the build of
50c4de9 from an empty folder.

Rebuilt bit for bit
===================

The table compares R27's databases with those of R25's build 2 (the base
variant) and of R26 (the ECO variant), by sha1 of the files.

.. table:: R27 against R25 and R26

   ===================  ==============  ==============  ======
   File                 R25 or R26      R27             Equal
   ===================  ==============  ==============  ======
   base/3_place.odb     0f6e6ee83954    0f6e6ee83954    yes
   base/4_1_cts.odb     a348c9a3e504    a348c9a3e504    yes
   base/5_1_grt.odb     1be622fff015    9cfa238a8a89    no
   base/5_2_route.odb   9b910f96eff3    9b910f96eff3    yes
   base/6_final.odb     b44fe0ce1305    b44fe0ce1305    yes
   base/6_final.def     c7c37fbc55d1    c7c37fbc55d1    yes
   eco/6_final.odb      15ab15c4aa4c    15ab15c4aa4c    yes
   eco/6_final.def      16e7e290c6a0    16e7e290c6a0    yes
   eco/6_final.v        4c3d85726bc9    4c3d85726bc9    yes
   eco/6_final.gds      205d23340d69    0231d436b238    no
   ===================  ==============  ==============  ======

5_1_grt.odb differs while the route that reads it is equal; what differs
inside it was not read. The two GDS files have the same length, and all
1,986 bytes that differ lie in the time fields of the BGNLIB record and of
BGNSTR records, which the writer stamps with the time of the run (read by
walking the records of both files). The released
database of R26 and R27's are therefore the same database, and signoff's
verdicts on R26 stand for R27's, and R26's layout picture
(r26_final_layout.png) is R27's too; no picture of its own was made.

Signoff and checks
==================

make signoff ran signoff run signoff/pma_rx.toml -D variant=eco on R27's
ECO database, with runs/signoff.csv as it stood at 50c4de9 (R25's record,
since R26's was committed later, in a1ea6ce), and then the project's
checks. Its log ends with no make error::

   PASS  antenna, electrical, slack, clocks, routing, drc, lvs, macros,
         grid, ir, power, mutants and the rest
   PASS  record       17 of 17 items passed
   figures: ... power_mw=170.5 period_ns=13.333 setup_slack_ns=0.22353
            hold_slack_ns=0.069745 ...
   SIGNOFF PASS pma_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

   check_floorplan: 0 misses in 2_floorplan.odb
   check_floorplan: 0 misses in 6_final.odb
   check_reserved_tracks: 0 misses in 6_final.odb
   check_clock_trunks: 0 misses in 6_final.odb
   check_padding: 0 misses in 6_final.odb
   clk_ring   slow      327      2.160      2.479      0.319    3.5/0.6
   clk_ring   fast      327      0.811      0.954      0.143          -
   clk_sym    slow     9409      2.587      3.168      0.581    3.5/0.6
   clk_sym    fast     9409      1.063      1.331      0.268          -
   check_clock_tree: 0 misses in 6_final.odb
   scan_shift: every chain shifts in order (12 x 810, 2 lockup latches)
   check_reset_x: 0 misses

Its figures equal those of R26's recorded run (setup +0.22353 ns, hold
+0.069745 ns, 170.5 mW), as do its clock and scan figures. The whole run
took 3 h 9 min from 20:09 to 23:18 UTC at 8 threads, beside R26's ECO,
signoff runs and views and a CI run.

The figures of the ECO stage (6_0_eco.log) equal R26's: the slew step
buffered _558_/B alone, 40 tie cells moved, 132 nets of edited cells, 28
without a wire and 4 split routed again, two antenna rounds, 0 nets on the
kit's SRAM abstract, 336 trunks equal to the trunk pass, both supply nets
in one piece.
