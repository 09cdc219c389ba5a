================================================
R34 Release 1.2 Fix Stage on R33's Database
================================================

R34 ran the fix stage (make eco12-fix NUM_CORES=8, flow/eco12_fix.tcl,
variant eco12fix) at commit fe87733 with the recipe's copy of the change's
new flops list added (the run's own working tree; the recipe line is in
the commit that records this run), from 14:29, on R33's filled database
and its extractions. Seven earlier starts of the same afternoon stopped
before a database (listed at the end).

What the stage did
==================

From its log (6_0_eco12_fix.log)::

   faults read                 18 (R33's last route)
   late leaves                 clknet_3_3 (status load) 0.422 ns after its released arrival,
                               clknet_3_1 0.233 ns; each gives its 3 new flops to a new
                               clkbuf_16 (eco12_fix_leaf_1, _2) on the trunk
                               clknet_0_u_register_ring/u_status_cdc/load_clk
   resets                      123 new flops take the reset net of a released neighbour,
                               on 34 leaf nets
   port                        35 new loads of ring_upd moved behind its buffer input81
   repair                      on 1,598 nets of new cells (94,150 nets and 149,485
                               released cells held): 34 slew and 6 capacitance misses,
                               34 cells resized, 3 buffers; worst slack at ss with the
                               corner extraction -0.74 ns before, +0.22 ns after
                               (the release's own worst path); hold +0.06 ns
   cells beside the faults     17 new cells given two sites of room and moved
   nets routed again           204

Route
=====

Faults after each pass of each detailed route::

   route            3280 1015 879 459 173 169 165 132 132 33 0
   antenna round 1  (9 nets, 16 diodes)
                    1362 548 484 321 257 217 213 192 98 55 26 26 0
   antenna round 2  (1 net, 1 diode)
                    53 ... 12 10 0

After the rounds (the stage counts 3), 0 nets break an antenna rule on the
SRAM routing copy and 0 on the kit's abstract; the stage saved its routed
database before the rounds (6_0_eco12_fix_routed.odb).

The trunk that feeds the two new leaf buffers
(clknet_0_u_register_ring/u_status_cdc/load_clk) differs from the held one,
as it must, and the trunk pass routed it again on met3 and met4 in a
session of its own (5_2_trunks_reroute_1.log): 138 113 106 88 87 80 80 and
then 50 faults in each of its later passes, and it ended with the trunk
faulty. The stage then stopped at 15:37 on its trunk check ("1 of 336
trunks differ from the trunk pass"), as it should, so R34 wrote no filled
database, and has no final report, timing, clock or check figures, and no
signoff probe.

What it shows
=============

* The repair on the routed extraction clears R33's setup miss in the
  stage's own timing (-0.74 ns to +0.22 ns at ss, the release's own worst
  path), with 34 resized cells and 3 buffers.
* R33's router faults, the moved resets and port loads, and every antenna
  net route clean (0 faults after each route).
* A new leaf buffer placed among its flops, about 100 um from the trunk's
  nearest leaf buffer, asks the trunk pass for a new met3/met4 branch
  across the crowded region beside the status crossing, which it could not
  route clean.

Next
====

Place each new leaf buffer beside the leaf buffer it relieves, so that the
trunk gains a branch of a few um, and let the new leaf net (three flops,
about 100 um) route as a leaf on every layer; then make eco12-fix again,
make checks FINAL_VARIANT=eco12fix SYNTH_VARIANT=r12, and signoff.

Earlier attempts
================

Seven earlier starts of the stage the same afternoon ended before a
database; each fix went into the next start:

* 13:27: repair_design stopped (RSZ-3006) on an SRAM address net that
  carried a new diode, since a net with any new pin was taken for the
  change's.
* 13:36: the leaves were judged on the slow-corner extraction against
  arrivals planned on the nominal one, so 14 leaves read as late; and
  repair_design stopped on ring_rst_n, whose loads are released flops.
* 13:39: stopped by hand to repair nets whose driver is released (a frame
  register drove 453 fF) as well.
* 13:44: set_placement_padding was given database instances in place of the
  timer's (STA-0126).
* 13:50: routed to 0 faults and left 9 antenna nets, with no antenna rounds
  in the stage yet; stopped by hand.
* 14:20: stopped by hand to add the reset leaves and the port buffer move.
* 14:22: the recipe did not copy the new flops list into the variant.

No layout picture is kept: R34 wrote no filled database; its routed
database before the antenna rounds does not show what stopped it.
