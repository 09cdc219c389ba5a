======================================================
R49 ECO Stage of the Present RTL, Finished from R48
======================================================

R48's first session (make eco12 at commit 2a160e9, from 05:21 UTC on
2026-12-27's session) ended its detailed route with 0 violations after 17
passes and wrote 6_0_eco12_routed.odb (06:41) before that session
stopped; its antenna rounds, fill and reports never ran. Commit 57d4154
splits the stage at that database: flow/eco12.tcl ends with it, and
flow/eco12_final.tcl runs the antenna rounds, stubs, fill and summary in
a session of its own. The first session's operations up to its routed
database are unchanged by the split (its inline split_nets and diode
renumbering moved into flow/eco12_antenna.tcl and flow/eco12_start.tcl
as they stood), so R48's routed database is what the committed first
session writes at 8 threads; that was not confirmed by running it again.

R49 is `make -o .../eco12/6_0_eco12_routed.odb eco12 NUM_CORES=8` at
commit 57d4154, from 07:11 to 08:02: the second session (31 minutes),
the final report, GDS and each mode's timing. The -o keeps make from
placing and routing the change again for the split's newer scripts.

Second session
==============

From 6_0_eco12_final.log::

   eco12_final: 549318 start cells, 1655 new cells, 2115 nets routed again by the first session
   antenna round 1    53 nets over a rule; 7 wires split on a pin routed again
                      1058 342 332 189 146 100 15 10 10 0
   antenna check      0 nets on the SRAM routing copy, 0 on the kit's abstract
   eco12: 1786 cells added (1655 of the change), 0 start cells moved, 717 resized,
          2155 removed, 2122 nets routed again, 0 without a wire,
          1 antenna rounds, 0 router faults, 31 minutes

The start cells were counted wrongly in this session: it read them from
the change's database with its fill cells, which the first session had
removed before it recorded them, so fill cells that filler_placement
named again with another master or not at all counted as resized (717)
or removed (2,155). Commit 369f6c6 drops them (as remove_fillers does,
by the master's filler class). Read again with that change on R49's
6_1_fill.odb by a scratch script: 149,475 start cells (R48's first
session: 149,475), 1,786 added, 0 moved, 0 resized, 0 removed. The count
feeds only the summary line and its moved check, so the database is the
same. The first session's own list of nets routed again was 2,112 with
new pins and 2 split (R48); the second session, which reads them as the
nets without a wire in the repaired database, found 2,115; the one more
was not identified.

The first session's route, after its 17 passes (R48's log)::

   9069 4175 3841 1558 680 377 343 246 101 101 46 14 14 3 3 3 0

Final report and timing
=======================

6_report.json: 151,261 cells (399,191 fill cells apart), 2,384,010 um2 of
cell area, 8,065 diodes, 9,871 sequential cells, 0.439 W in the flow's
view. The project's timing step (flow/eco12_timing.tcl, both corners'
extraction of the stage)::

   eco12_timing: func  slow setup  -0.8657 ns at u_link_quality/window_sum[18]$_DFF_PN0_/D
   eco12_timing: func  slow hold    0.3975 ns at u_register_ring/u_status_cdc/snapshot[0]$_DFF_P_/SCD
   eco12_timing: func  fast setup   4.2286 ns at g_table[3].u_echo_table/rdata[23]$_DFF_PN0_/D
   eco12_timing: func  fast hold    0.0568 ns at u_register_ring/u_status_cdc/snapshot[0]$_DFF_P_/SCD
   eco12_timing: shift slow setup   9.0077 ns at u_register_ring/u_status_cdc/status_mse[8]$_DFF_PN0_/D
   eco12_timing: shift fast hold    0.0568 ns at u_register_ring/u_status_cdc/snapshot[0]$_DFF_P_/SCD

The setup miss is the one that the fix stage is there for (R33: the
repair of the new nets saw no wire on them). The status load gate's
leaves, latest arrival at ss (released, planned, after): none rose by
more than 0.128 ns, under the fix stage's 0.15 ns, so the fix stage is
to move no new flop to another leaf this time::

   clknet_3_2   1   2.439   2.455   2.505
   clknet_3_3   3   2.478   2.577   2.591
   clknet_3_0   1   2.447   2.452   2.508
   clknet_3_7   3   2.479   2.494   2.594
   clknet_3_4   3   2.444   2.523   2.529
   clknet_3_6   3   2.447   2.471   2.521
   clknet_3_5   3   2.444   2.477   2.521
   clknet_3_1   3   2.449   2.575   2.577

make -o build/r12/change/r12_1_netlist.odb eco12-check (the -o for the
same reason)::

   eco12_netlist: 320 of 320 new and changed inputs proven equal to the new netlist
   eco12_netlist: 39405 other inputs keep their release 1.1 cone, 9896 clock pins keep their source
   eco12_netlist check: 0 misses (169 s)

make r12-frozen wrote signoff/pma_rx_r12_frozen.toml again from this
stage's lists: 516 swept cells, 147 new flops (the two of
u_sym_ring_reset added to R46's list), 2 new lockup latches.

The picture (r49_eco12_final.png, scripts/layout_picture.tcl on the
stage's 6_final.odb) highlights the change's cells (eco12_*), the link
quality unit and the symbol reset's synchronizer in clk_ring.

.. image:: r49_eco12_final.png
   :alt: R49's final database with the change's cells highlighted

Checks read on the stage's database
===================================

Three of make checks' steps were run by hand on this intermediate
database (it is not release 1.2's final one): scripts/extract_corners.tcl
at 4 threads into build/checks/eco12, then scripts/check_sram_slew.tcl
and scripts/check_clock_tree.tcl on those extractions::

   info  440 signal inputs: 400 switching, 40 tied, 0 over 0.15 ns
   info  worst 0.147 ns at g_table[4].u_echo_table/u_sram/u_macro/addr0[7]
   check_sram_slew: 0 misses in 6_final.odb
   clk_ring   slow      349      2.278      2.698      0.420    3.5/0.6
   clk_ring   fast      349      0.809      0.977      0.168          -
   clk_sym    slow     9534      2.666      3.245      0.578    3.5/0.6
   clk_sym    fast     9534      0.994      1.211      0.218          -
   check_clock_tree: 0 misses in 6_final.odb

The 27 buf_8 of flow/eco12_sram_slew.tcl bring every switching SRAM
input under 0.15 ns on the routed max-RC extraction (release 1.1, R47:
27 over, 0.843 ns worst); the worst input keeps 3 ps. clk_ring has two
sinks more than release 1.1 (u_sym_ring_reset's stages).
