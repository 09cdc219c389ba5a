=========================
R26 ECO Round on R25
=========================

R26 runs the ECO stage again on R25's routed block (the base variant's
6_final.odb of R25's build 2, commit 9cab98a), with three changes to the
stage made for R25's two signoff misses (commit 8cd0185). The base variant
was not built again: `make eco NUM_CORES=8` in R25's build folder copied
its final database and ran the stage from there.

Causes read on R25's databases
==============================

Antenna
-------

Both failing nets are tie nets. net45 runs from the conb_1
g_table[6].u_echo_table/u_sram/u_macro_46 at (1650.48, 601.12) um to
wmask0[1] of g_table[6] at (1606.87, 404.26) um, 240 um away, with 75 um of
met4 near the tie cell; net46 is the same for wmask0[2] at 220 um. Their
eleven and five diodes lie beside the SRAM pin.

The floorplan puts each tie cell at its pin: at 2_floorplan.odb u_macro_46
stood at (1607.28, 404.26) um. Global placement then spread the 40 tie
cells of the SRAM inputs (csb1 and wmask0 of each SRAM, one cell a pin,
with no other load) into the band, 21.8 to 394.5 um from their pins
(3_3_place_gp.odb: u_macro_46 at (1647.72, 597.14) um). flow/sram_drivers.tcl,
which places the buffers of the other SRAM inputs, skips tied pins on the
assumption that their tie cell already sits at the pin.

OpenROAD's check_antennas on R25's ECO database with the kit's SRAM master
(as written, and as signoff reads it) lists the same two nets as signoff.
With the SRAMs swapped to the routing copy, whose side pins carry the via3
and met3 stub as pin metal, it lists none, on the same wires. The flow's
antenna rounds all run on the copy, so none of them saw the two nets. On
the kit's master the check gives a required side-area ratio of 400 at the
met4 pin, the figure with no diffusion area, so the diodes on those nets
were not counted there. Why the checker counts them on the copy and not on
the kit's master was not read in its source.

Slew
----

_558_/B is driven by the buf_6 place16165 at (2836, 140) um over 1,365 um
of wire (net16164, 310 fF). On signoff's extraction the slew is 0.847 ns at
the driver and 1.516 ns at the pin, 0.681 ns of wire delay. The ECO's own
extraction of its input (6_0_eco_slow.spef, OpenRCX with the kit's max
rules, written in a session of its own) gives the net the same 310 fF.
Read by read_spef into an OpenROAD session on the ECO's input with both
corners, as the ECO reads it, it puts _558_/B at 1.516133 ns, and the
timing report lists the pin over the limit. repair_design then ran in that
session, found 28 slew violations, inserted 27 buffers and left _558_/B at
1.516133 ns; it logs EST-0027 (no estimated parasitics, wire load models),
so it judged the nets without their wires. The cut resistances, which the
platform's LEF leaves out of the flow's extraction and signoff takes from
the kit's nominal LEF, are not the cause: an extraction of R25's ECO
database of the flow's kind read _558_/B at 1.516133 ns, signoff's at
1.516173 ns.

Changes (commit 8cd0185)
========================

* flow/sram_ties.tcl: each tie cell of an SRAM input more than 20 um from
  its pin goes back beside the pin, just outside the edge that holds it,
  or round the nearer side where that edge is less than a row from the
  core's edge; the point is taken onto the nearest row, and the ECO's
  legalization places it. The first version sent the csb1 ties of the
  south row below it, where no row is, because that row stands 0.15 um
  inside the core's edge and so did not count as flush with it.
* flow/eco_slew.tcl: after repair_design, every standard-cell pin that the
  session's timing report still puts over its slew limit gets a buf_6
  halfway between the net's driver and the pin, moved out of any macro by
  10 um. Clock nets are left to the tree.
* flow/eco.tcl: after its antenna rounds the ECO counts antenna nets on the
  kit's SRAM master as well and logs the count. No round is run on the
  kit's master, since the diodes were not counted at the SRAM's met4 pin.

Both were tried on R25's ECO input before the run: the tie move and a
legalization with every other cell locked placed all 40 within 8 um of
their points, and the slew step buffered _558_/B alone, at (2056.8, 139.9)
um in the channel between g_table[6] and g_table[7].

ECO stage
=========

From 6_0_eco.log::

   worst slack max 0.22 / min 0.06, tns max 0.00
   [INFO RSZ-0034] Found 28 slew violations.
   [INFO RSZ-0038] Inserted 27 buffers in 28 nets.
   eco_slew: _558_/B at 1.5161 ns against 1.5000, buffer at 2056.8 139.9
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   sram_ties: 40 tie cells moved to their SRAM pins
   eco: 132 nets of edited cells, 0 nets with router faults and 4 nets split
        on a pin at a gcell line are routed again (28 nets without a wire)

   detailed route       444, 59, 43, 3, 0 faults
   antenna round 1      6 nets, 8 diodes; route 140, 46, 35, 0
   antenna round 2      1 net, 1 diode; route 0
   after the rounds     0 nets on the copy
   eco: 0 nets break an antenna rule on the kit's SRAM abstract
   clock_trunk: 336 trunks equal to the trunk pass
   sram_pin_access: 34 side pins given their via3 and met3 stub
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The placement check passed, and the design area is 2,373,985 um2 (R25:
2,373,956). On the final database every one of the 40 tie cells stands
within 20.8 um of its pin, where R25's stood 21.8 to 394.5 um away.

The picture of the final layout is r26_final_layout.png.

Signoff and checks
==================

signoff run signoff/pma_rx.toml -D variant=eco --record -j 4 read R26's ECO
database and GDS at commit c927cb0 (8cd0185 with the pending rows of R25's
two misses taken out) and wrote runs/signoff.csv. Its verdict was SIGNOFF
PASS with 29 checks passed; frozen, rebuilt, levels, faults and record were
not applicable (record: the figures were written, not compared)::

   PASS  antenna      1 of 1 items passed       (0 nets break an antenna rule)
   PASS  electrical   19 of 19 items passed     (slew at ss: 0 pins over, worst an SRAM
                                                 addr1 pin at 0.843 ns of 1.5)
   PASS  slack        42 of 42 items passed     (setup +0.2235 ns, hold +0.0697 ns)
   PASS  clocks       13 of 13 items passed     (clock slew at tt 105.27 ps of 150)
   PASS  routing      6 of 6 items passed       (0 opens, 0 shorts, 0 violations)
   PASS  drc          3 of 3 items passed       (density not checked)
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed       (0.896% on VDD and on VSS)
   PASS  power        4 of 4 items passed       (170.50 mW at tt on test=workload)
   SIGNOFF PASS pma_rx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first recorded run at commit 8cd0185 was stopped after its antenna and
electrical checks had failed only with "nothing fails under the pending
row ...: remove the row", 19 of 20 and 1 of 2 items passed, and every other
check it had reached had passed. The rows were taken out (commit c927cb0)
and the run was started again from the beginning.

.. table:: R25 against R26 (signoff on the ECO's database, and make checks)

   ===========================  ===========================================  ===========================================
   Check                        R25 (commit 9d33f8b)                         R26 (commit c927cb0)
   ===========================  ===========================================  ===========================================
   Verdict                      FAIL, 27 passed                              PASS, 29 passed
   antenna                      fail: 2 nets on met4 at wmask0, to 2,223     pass, 0 nets
   electrical                   fail: 1 pin at 1.516 ns against 1.5 ns       pass, 19 of 19
   Setup, hold (worst)          +0.224 ns, +0.070 ns                         +0.2235 ns, +0.0697 ns
   Power                        170.51 mW                                    170.50 mW
   IR drop, VDD and VSS         0.90%, 0.90%                                 0.896%, 0.896%
   Wire length                  4,124,030 um                                 4,119,300 um
   Clock trunks, reserved       0 misses, 0 misses                           0 misses, 0 misses
   tracks, padding, floorplan
   clk_sym at ss (project)      2.587 to 3.168 ns, skew 0.581 ns             2.587 to 3.168 ns, skew 0.581 ns
   clk_sym at ff (project)      1.063 to 1.331 ns, skew 0.268 ns             1.063 to 1.331 ns, skew 0.268 ns
   clk_ring at ss (project)     2.161 to 2.480 ns                            2.160 to 2.479 ns
   Scan shift                   12 x 810, in order                           12 x 810, in order (826 shifts, 151 s)
   Four-state reset             0 misses                                     0 misses
   ===========================  ===========================================  ===========================================

signoff run signoff/pma_rx.toml -D variant=eco --release -j 4 on the same
database (commit c927cb0, with this record in runs/signoff.csv) gave::

   PASS  record       17 of 17 items passed
   SIGNOFF PASS pma_rx: 30 passed; not applicable: frozen, rebuilt, levels, faults

make checks on the same database read 0 misses in every check::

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
   scan_shift: 12 chains of 810 flops, 2 lockup latches, 826 shifts in 151 s
   scan_shift: every chain shifts in order
   check_reset_x: 0 misses

Open
====

* The cause is fixed in the ECO, not where it arises: global placement
  still spreads the tie cells, and flow/sram_drivers.tcl still skips tied
  pins. Moving them there changes the placement, which needs a full pass.
* flow/sram_ties.tcl writes again the edge rule of flow/sram_drivers.tcl
  (which side of the macro, round the corner at the core's edge) with a
  different flush test, since sram_drivers.tcl is an input of the
  placement and was left unchanged.
* flow/eco_slew.tcl reads the violators from the text of OpenSTA's slew
  report. A report line that ends in "(VIOLATED)" but does not match its
  pattern is passed over without an error, so a change in the report's
  layout would leave a miss unbuffered; signoff's electrical check would
  still show it. The right depth is to give repair_design the extracted
  parasitics, which was not found how to do in the ECO session.
* The header of flow/sram_ties.tcl says "up to 390 um"; the measured
  farthest tie cell was 394.5 um from its pin.
* The flow's antenna rounds check on the SRAM copy, and the kit's master
  is only counted after them. A net that only the kit's master shows is
  logged, not repaired.
* repair_design in the ECO still judges nets without their wires; the
  slew step covers only what the timing report lists at the time.
* clk_sym's skew is 0.581 ns at ss against the 0.6 ns cap, 19 ps left, and
  the tree misses the 3.0 ns and 0.4 ns it is built for.
