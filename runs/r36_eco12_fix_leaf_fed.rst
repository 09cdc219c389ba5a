==================================================
R36 Release 1.2 Fix Stage, New Buffers Off Leaves
==================================================

R36 ran the fix stage (make eco12-fix NUM_CORES=8) at commit 8ad00b5 from
16:39, on R33's database, with the one change from R35: each new buffer for
a late status load leaf is fed from that leaf, not from its trunk, so that
no clock trunk changes.

.. image:: r36_eco12_fix_change.png
   :alt: R36's final database, cells only, with the change's copied cone
         cells, new flops and the fix stage's two new buffers highlighted

From its log::

   late leaves        clknet_3_3 (+0.422 ns) and clknet_3_1 (+0.233 ns) of the
                      status load gate, each giving its 3 new flops to a new
                      clkbuf_16 fed from the leaf and placed beside its buffer
   resets, port       123 new flops on 34 reset leaf nets; 35 loads of ring_upd
                      behind input81
   repair             1,598 nets of new cells; 6 cells added, 34 resized
   nets routed again  205; 0 trunks left to the trunk pass
   route              3334 1076 960 485 181 145 102 77 74 47 41 41 3 1 1 1 1 11 2 2 2 1 1 0
   antenna round 1    8 nets, 10 diodes: 1105 342 333 249 78 71 71 1 0
   summary            18 faults before, 0 after, 17 new cells moved, 212 nets
                      routed again, 1 antenna round, 0 antenna nets (SRAM copy
                      and kit abstract), 0 without a wire, 336 trunks equal to
                      the trunk pass, 48 minutes

The stage ended at 17:31 and make went on to the final report, the GDS
and the timing step (rc 0, 17:39). The timing step, on its own
extraction::

   func   ss  setup  +0.218 ns  u_echo_tail/g_tap[28].coefficient[6]/D (a released path)
   func   ss  hold   +0.383 ns
   func   ff  setup  +4.229 ns
   func   ff  hold   +0.026 ns  u_register_ring/u_status_cdc/status_mse[15]/SCD
   shift  ss  setup  +8.884 ns
   shift  ff  hold   +0.026 ns

The project's clock-tree check alone (scripts/check_clock_tree.tcl on
eco12fix/6_final.odb, 17:40)::

   clk_ring  ss  347 sinks   2.183 to 2.983 ns  skew 0.800  MISS (cap 0.6)
   clk_ring  ff              0.821 to 1.166 ns  skew 0.346
   clk_sym   ss  9534 sinks  2.589 to 3.168 ns  skew 0.579
   clk_sym   ff              1.063 to 1.335 ns  skew 0.272

The timing step's leaf table (latest arrival at ss: released, planned,
after) shows the two relieved leaves back near their plan::

   clknet_3_3__leaf_..._status_cdc/load_clk   3   2.478   2.577   2.577
   clknet_3_1__leaf_..._status_cdc/load_clk   3   2.449   2.500   2.511

The latest clk_ring sink is status_mse[15], one of the six flops moved
behind a new buffer: the added stage and its wire put it at 2.983 ns, later
than R33's 2.900, so feeding the new buffers from the leaves removed the
trunk failure but made the skew worse (0.716 to 0.800 ns). The other
checks, the views and a signoff run were not run on R36's database, for
lack of time in the session.

Next: the six status load flops need an arrival near their leaf's, which
neither a long leaf wire (R33) nor a buffer stage (R36) gives. What is left
to try: place those flops, and their data cells, where the status load
leaves have room (moving new cells only), or a new leaf on the trunk placed
beside an existing leaf buffer and with the trunk's new branch drawn into
its held wire instead of routing the whole trunk again.
