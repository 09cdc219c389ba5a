===================================
R15 First full pass to GDS
===================================

R15 takes the frozen netlist through the clock tree built from the
floorplan (R13, merged at commit e119c2e), the project's global route step,
detailed route, fill and GDS. It started from the placed database of R14,
which the clock tree does not change. The tree and global route ran on 6
threads beside R14; detailed route and the rest ran at commit d74a345 on 14
threads (15 iterations, no antenna repair after detailed route). The signoff
run and the project's checks read the base variant's 6_final.odb and
6_final.gds, with the parasitics that each extracts itself.

Global route
============

.. table:: Global route step of R15

   ======================================  ==========================
   Item                                    Value
   ======================================  ==========================
   Overflow (met1 to met4)                 0
   Setup WNS, TNS on the first route       -2.14 ns, -1,357 ns
   Setup WNS, TNS after the step           -0.39 ns, -16.42 ns
   Hold after the step                     +0.06 ns
   Antenna violations, first round         1,632
   Diodes in five rounds                   7,599
   Antenna violations left                 2 nets
   ======================================  ==========================

Detailed route
==============

The picture of the routed block is r15_detailed_route.png.

The route took 32 minutes and ended with 290 faults, all met4 at the SRAM
side edges but 5 met3 spacing faults in the logic::

   iteration    0      1      2      3     4    5    8    10   15
   faults     55,694 25,653 24,084 4,710  849  479  327  299  290

.. table:: Router faults after 15 iterations

   ==============================================  ======
   Kind                                            Faults
   ==============================================  ======
   met4 spacing to the edge band                   141
   met4 spacing to the macro's obstruction         71
   met4 spacing between two nets at an edge        48
   met4 shorts at an edge                          25
   met3 spacing in the logic                       5
   ==============================================  ======

These are the window-end faults of R14: a met4 shape on the edge track
that reaches about 0.49 um beyond its pin, 0.11 um short of the band and of
the corner of the macro's obstruction. Their cause is open.

Clock tree on extracted parasitics
==================================

The project's clock-tree check read the flow's extraction of the final
database (6_final.spef)::

   clock      corner  sinks   earliest     latest       skew      limit
   clk_ring   slow      327      2.208      2.523      0.315    3.5/0.6
   clk_ring   fast      327      0.838      0.977      0.140          -
   clk_sym    slow     9409      2.713      3.403      0.690    3.5/0.6
   MISS  clk_sym skew 0.690 ns (g_table[5].u_echo_table/read_index_q[5]$_DFF_PN0_/CLK to g_table[6].u_echo_table/rdata[25]$_DFF_PN0_/CLK) is over 0.6 ns
   clk_sym    fast     9409      1.147      1.648      0.501          -

The insertion delay holds its 3.5 ns cap and the skew misses 0.6 ns by
0.09 ns. The latest sinks are the read-data registers of echo table 6 that
the placer put far from their group (R13).

Project checks
==============

.. table:: make checks on the final layout of R15

   ==========================  =========================================================
   Check                       Result
   ==========================  =========================================================
   Floorplan, at floorplan     0 misses
   Floorplan, final            0 misses after the padding fix (13,434 before, all fill)
   Reserved tracks             0 misses, 94,130 routed nets
   Clock trunks                1,163 misses: 1,650 um of met1 and 4,757 um of met2
                               beyond pin access on the 122 trunk nets
   Padding                     0 misses, 13,434 padded cells
   Clock tree                  1 miss, clk_sym skew 0.690 ns at ss
   Final utilization           45.61% (44.04% at the floorplan)
   Scan shift                  every chain shifts in order (12 x 810 flops)
   Four-state reset            0 misses, no X sample after 400 symbol edges
   ==========================  =========================================================

The floorplan check had counted a fill cell beside a padded cell as a fault,
where the chip rule allows fill, decap and tap cells. It now leaves those
out, and it still fails its bad case (11 misses).

The clock trunks break the layer rule because the detailed router takes
met1 and met2 on trunk nets far from their pins, for example 273 um of met2
on clk_ring. The global route holds them to met3 and met4, and no setting
holds the detailed router to them yet.

Signoff
=======

signoff run signoff/pma_rx.toml -D variant=base read R15's final database
and GDS. The crossings were listed by scheme during the run (commit after
d74a345) and checked again alone on the same layout (9 of 9). lock, design,
size, bench, coverage, structure, equiv, mutants, gatesim, rtl, placement,
macros, grid, parasitics, corners, power, constrained, sdc and exceptions
passed. The other checks are as follows.

.. table:: Signoff of R15 by check

   ===========  =======  =====================================================
   Check        Result   Figure
   ===========  =======  =====================================================
   ir           pass     0.90% on VDD, 0.88% on VSS
   crossings    fail     224 crossings not listed; 9 of 9 once listed
   slack        fail     setup -0.480 ns at 1 of 19,986 endpoints (func, ss); hold met
   electrical   fail     330 pins over slew (2.808 ns), 25 over capacitance at ss
   clocks       fail     clock slew 510.88 ps at tt against 150 ps, 2,315 pins
   antenna      fail     99 nets, worst ratio 5,528 on met4 at an SRAM wmask0 pin
   routing      fail     260 met4 spacing, 25 met4 shorts, 5 met3 spacing
   lvs          fail     7 shorts between nets of adjacent SRAM pins
   drc          fail     21 m3.2 at the north row's bottom edge, 27 m4.2 at SRAM edges
   goals        pass     die 5,274,274 um2, power 160.58 mW
   record       error    runs/signoff.csv has no row
   ===========  =======  =====================================================

The verdict was SIGNOFF FAIL, with 21 checks passed and crossings, routing,
antenna, drc, lvs, slack, clocks, electrical and record failed. The run took
36 minutes (drc alone 2,139 s).

Not run
=======

The ECO stage on this database is R16.
