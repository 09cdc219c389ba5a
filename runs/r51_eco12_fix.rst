==================================
R51 Fix Stage of the Present RTL
==================================

R51 is `make -o .../eco12/6_0_eco12_routed.odb -o .../eco12/6_final.odb
eco12-fix NUM_CORES=8` at commit c8de2e3, from 09:34 to 10:30 UTC, on
R49's database: R50's run again with the incremental global route started
before the shared-net split (runs/r50_eco12_fix_open_net.rst).

Stage
=====

From 6_0_eco12_fix.log (the stage's session, 40 minutes)::

   eco12_fix: 0 faults in the stage's last route
   eco12_fix: leaf clk_sym_tap_7_branch_1_leaf_3_net at 3.033 ns, 0.191 ns after its released 2.842 ns, its 3 new flops placed again
   eco12_fix: 2 new flops moved beside a released sink of their leaf
   eco12_fix: 125 new flops take the reset of a released neighbour, on 34 leaf nets
   eco12_fix: 38 new loads moved behind port buffers
   eco12_fix: net eco12_n1900 split by eco12_fix_split_0: new driver, 9 released loads moved to the buffer
   eco12_fix: net u_register_ring/address\[0\] split by eco12_fix_split_1: released driver, 19 new loads moved to the buffer
   eco12_fix: the repair added 17 cells, resized 20 and moved 0 new cells, removed 0
   eco12_fix: 120 nets routed again
   route              2145 517 379 163 105 55 39 0
   antenna round 1    248 45 11 0
   eco12_fix: 0 nets break an antenna rule on the SRAM routing copy
   eco12_fix: 0 nets break an antenna rule on the kit's SRAM abstract
   eco12_fix: 0 faults before, 0 after, 0 new cells moved, 127 nets routed again, 1 antenna rounds, 0 antenna nets, 0 without a wire, 40 minutes

Up to the split the session's lines equal R50's; its route then differs
(R50: 2151 527 406 ...), since the split's two nets now take part in the
incremental global route.

Final report and timing
=======================

6_report.json: 151,284 cells, 2,384,370 um2, 0.439 W in the flow's view.
The project's timing step on the stage's corner extractions::

   eco12_timing: func  slow setup   0.2199 ns at u_echo_tail/g_tap[28].coefficient[6]$_DFF_PN0_/D
   eco12_timing: func  slow hold    0.3960 ns at u_register_ring/u_status_cdc/snapshot[0]$_DFF_P_/SCD
   eco12_timing: func  fast setup   4.2285 ns at g_table[3].u_echo_table/rdata[23]$_DFF_PN0_/D
   eco12_timing: func  fast hold    0.0562 ns at u_register_ring/u_status_cdc/snapshot[0]$_DFF_P_/SCD
   eco12_timing: shift slow setup   9.0537 ns at u_register_ring/u_status_cdc/status_mse[8]$_DFF_PN0_/D
   eco12_timing: shift fast hold    0.0562 ns at u_register_ring/u_status_cdc/snapshot[0]$_DFF_P_/SCD

The worst setup path is a released one (as in R38: +0.2173 ns). The late
clk_sym leaf came back from 3.033 to 2.878 ns. The status load gate's
leaves, latest arrival at ss (released, planned, after the stage): none
was routed again by this stage, and clknet_3_7 stays at 2.596 ns (R38,
where this stage moved flops onto it: 2.775 ns)::

   clknet_3_2   1   2.439   2.455   2.509
   clknet_3_3   3   2.478   2.577   2.594
   clknet_3_0   1   2.447   2.452   2.511
   clknet_3_7   3   2.479   2.494   2.596
   clknet_3_4   3   2.444   2.523   2.535
   clknet_3_6   3   2.447   2.471   2.525
   clknet_3_5   3   2.444   2.477   2.525
   clknet_3_1   3   2.449   2.575   2.582

The long leaf of R38 is therefore not met in this change, and its cause
was still not read: R38's database is gone with the replaced machine.
