=================================================
R50 Fix Stage on R49, Stopped on a Net Left Open
=================================================

R50 is `make -o .../eco12/6_0_eco12_routed.odb -o .../eco12/6_final.odb
eco12-fix NUM_CORES=8` at commit 7a3eed4, from 08:03 to 09:07 UTC, on
R49's database (the -o keeps make from running R49's stage again for its
newer scripts). The stage ran to its summary and stopped there, as it
must, on a signal net without a wire; no final database was written.

From 6_0_eco12_fix.log::

   eco12_fix: 0 faults in the stage's last route
   eco12_fix: leaf clk_sym_tap_7_branch_1_leaf_3_net at 3.033 ns, 0.191 ns after its released 2.842 ns, its 3 new flops placed again
   eco12_fix: 2 new flops moved beside a released sink of their leaf
   eco12_fix: 125 new flops take the reset of a released neighbour, on 34 leaf nets
   eco12_fix: 38 new loads moved behind port buffers
   eco12_fix: net eco12_n1900 split by eco12_fix_split_0: new driver, 9 released loads moved to the buffer
   eco12_fix: net u_register_ring/address\[0\] split by eco12_fix_split_1: released driver, 19 new loads moved to the buffer
   eco12_fix: repair on 1634 nets of new cells, 94151 nets and 149483 released cells held
   eco12_fix: the repair added 17 cells, resized 20 and moved 0 new cells, removed 0
   eco12_fix: 120 nets routed again
   route              2151 527 406 270 173 87 37 37 19 14 14 0
   antenna round 1    5 diodes; 131 9 4 0
   eco12_fix: 0 nets break an antenna rule on the SRAM routing copy
   eco12_fix: eco12_fix_split_0_net has no wire
   eco12_fix: 0 faults before, 0 after, 0 new cells moved, 129 nets routed again, 1 antenna rounds, 0 antenna nets, 1 without a wire, 64 minutes
   Error: eco12_fix.tcl, 693 eco12_fix: 1 nets without a wire

No status load leaf rose by more than 0.15 ns in R49, so unlike R38 the
stage moved no flop of the status load gate; the one late leaf was a
clk_sym leaf of the link quality unit.

Cause
=====

A scratch script read the stage's routed database
(6_0_eco12_fix_routed.odb, written after the first detailed route): the
net eco12_fix_split_0_net had no wire and no guide. Its pins are the new
buf_4's output and the GATE pins of nine released clock gates of
u_register_ring/u_status_cdc/u_snapshot_gate, which never move. The split
made the net and placed the buffer before global_route -start_incremental,
so the incremental route took it as a net that it had at the start, and no
later event in the session made it route the net. Two trials in scratch
sessions on the same database (4 threads, global route only):

* start_incremental, the buffer's output disconnected and connected
  again, end_incremental: 0 guides;
* start_incremental, the net destroyed and made again with the same pins,
  end_incremental: 101 guides.

R38's split (eco12_n1889 in R33's change) had routed; why it did was not
read. Commit c8de2e3 starts the incremental route before the split, so
that the split's nets are made after it, as the repair's own buffers and
nets are. R51 runs the stage again with it.
