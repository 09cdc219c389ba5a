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

SIGNOFF_RESULT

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
* The flow's antenna rounds check on the SRAM copy, and the kit's master
  is only counted after them. A net that only the kit's master shows is
  logged, not repaired.
* repair_design in the ECO still judges nets without their wires; the
  slew step covers only what the timing report lists at the time.
* clk_sym's skew is 0.581 ns at ss against the 0.6 ns cap, 19 ps left, and
  the tree misses the 3.0 ns and 0.4 ns it is built for.
