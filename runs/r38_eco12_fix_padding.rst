=====================================================
R38 Release 1.2 Fix Stage, Padding and Shared Nets
=====================================================

R38 ran the fix stage (make eco12-fix NUM_CORES=8) at commit 291af94 from
21:45 to 23:16, on R33's database, with three changes from R37:

* each cell that the stage gives room beside a fault takes back the chip
  rule's padding of its master afterwards, in place of none;
* the repair of the new nets reads placement wire estimates, with 20%
  slew and capacitance margins;
* each net over a limit in those estimates that released and new cells
  share is split by a buf_4 beside its driver.

.. image:: r38_eco12_fix_padding.png
   :alt: R38's final database, cells only, with the change's copied cone
         cells, new flops, status and snapshot flops highlighted

Stage
=====

From its log::

   late leaves        the same moves as R37 (4 flops moved, 6 to another leaf)
   resets, port       122 new flops on 33 reset leaf nets; 35 loads of ring_upd
                      behind input81
   split nets         2 of the estimates' violators shared by released and new
                      cells: eco12_n1889 (new driver, 9 released loads to
                      eco12_fix_split_0), u_register_ring/address[0] (released
                      driver, 19 new loads to eco12_fix_split_1)
   repair             1,600 nets of new cells; 14 cells added, 23 resized
   room               17 cells given room, 6 of them back to the rule's one site
   route              3443 1280 1034 567 388 303 302 275 165 150 63 61 61 6 6 6 0
   antenna round 1    11 nets, 23 diodes:
                      1875 540 436 316 282 206 96 22 19 19 17 17 1 1 0
   antenna round 2    1 net, 1 diode: 93 4 3 0
   summary            18 faults before, 0 after, 17 new cells moved, 196 nets
                      routed again, 2 antenna rounds, 0 antenna nets (SRAM copy
                      and kit abstract), 0 without a wire, 336 trunks equal,
                      77 minutes

The placement estimates put the frame register's net at 0.15 pF where R37's
routed extraction read 0.49 pF, and a nor2_8 of the read multiplexer at
0.18 pF against 0.45, so the split and the repair reached only part of
what the route shows; the electrical stage (R40) splits on the routed
extraction.

The timing step, on its own extraction::

   func   ss  setup  +0.2173 ns  u_echo_tail/g_tap[28].coefficient[6]/D (a released path)
   func   ss  hold   +0.4156 ns
   func   ff  setup  +4.2281 ns
   func   ff  hold   +0.0710 ns  u_register_ring/u_status_cdc/status_step[10]/SCD
   shift  ss  setup  +8.9726 ns
   shift  ff  hold   +0.0710 ns

Its leaf table for the status load gate (latest arrival at ss: released,
planned, after)::

   clknet_3_2   1   2.439   2.455   2.488
   clknet_3_3   2   2.478   2.577   2.591
   clknet_3_0   1   2.447   2.452   2.493
   clknet_3_7   4   2.479   2.494   2.775
   clknet_3_4   3   2.444   2.551   2.529
   clknet_3_6   4   2.447   2.465   2.535
   clknet_3_5   5   2.444   2.478   2.513
   clknet_3_1   0   2.449   2.500   2.538

Checks read on its database
===========================

scripts/check_clock_tree.tcl alone (23:17)::

   clk_ring  ss  347 sinks   2.187 to 2.775 ns  skew 0.588 (cap 0.6)
   clk_ring  ff              0.822 to 1.125 ns  skew 0.302
   clk_sym   ss  9534 sinks  2.589 to 3.168 ns  skew 0.579
   clk_sym   ff              1.063 to 1.335 ns  skew 0.272
   check_clock_tree: 0 misses

check_padding and check_floorplan alone on 6_final.odb: 0 misses each
(R37: 2 each).

The skew cap holds, but with 12 ps to spare: the leaf clknet_3_7, with the
same four new flops as in R37, was routed this time to 2.775 ns (R37:
2.538), since the route of the stage's other changes differs. The leaf
moves do not hold the leaves' routes, and this is listed as open. No
signoff run was made on R38's database, which is the electrical stage's
input (R40).
