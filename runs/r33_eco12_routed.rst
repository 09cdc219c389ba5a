==========================================
R33 Release 1.2 ECO, First Routed Database
==========================================

R33 ran the release 1.2 ECO stage (make eco12 NUM_CORES=8) at commit
881e3e3, from 10:34 to 13:21, on release 1.1's ECO database as make
rebuilds it (R28). It is the first run of the stage that routed, filled
and extracted the change; its database still misses timing, a clock cap
and 18 router faults, so it is not release 1.2. The figures below come
from its log (6_0_eco12.log), its fault report, the timing step of the
stage (eco12_timing.tcl, func and shift modes), and queries of its final
database and extraction.

.. image:: r33_eco12_change.png
   :alt: R33's final database, cells only, with the change's copied cone
         cells and new flops highlighted

The picture shows the cells only (no wires), the change's 1,501 copied cone
cells and 145 new flops highlighted: they stand in the middle of the
released band, west of the register ring's status crossing.

What changed since R32
======================

Two earlier attempts stopped at the new flops' leaf check before any route
(at commit 8f7f55e, and at the working tree that became 881e3e3): with the flops moved into their
leaf's span before the spread, the legalizer, placing every new cell at
once, put 59 flops 28 to 91 um outside their leaves, and with the leaves
chosen after the spread and far flops moved to them, 31 stood more than
20 um outside. The check now counts that distance into each leaf's expected
arrival instead (1 ps a um) and fails only past 100 um or within 10 ps of a
cap.

* Spread: a global placement of the new cells alone at the block's density
  of 0.55, every start cell locked, in place of moving cells to 20 um bins.
* Leaves: chosen after the spread, within 20 um of the flop first.
* Scan enable: each new flop joins the scan-enable net of its nearest
  released scan flop, not the tree's root.
* Antenna rounds: the 8 highest-numbered released diodes take the numbers
  of the 8 swept ones before the first route; nets split on a pin at a
  gcell line are routed again before each round.
* Netlist: u_link_quality is a module instance of the edited database, and
  a SPEF read back finds all its nets (1,631 STA warnings before, 0 after,
  on the trial database that showed them).

Placement, clocks and scan
==========================

::

   start cells                      149,475 (524 released cells removed: 516 swept, 8 diodes)
   new cells                        1,646, seeded in 14 rounds, no start cell moved
   new flops                        145 on 58 leaf nets; 59 moved to their leaf (3,756 um)
   flops by um outside their leaf   inside 42, 0-5 28, 5-20 45, 20-50 23, over 50 7 (farthest 91.5)
   scan                             12 chains of 822 and 823, 4 lockup latches (2 new)
   scan enable                      145 flops on 33 leaf nets, 9.0 um from their neighbour on average
   repair before the route          2,034 nets, 93,706 held; 3 resized, 6 buffers; no setup or hold miss seen

Route
=====

Faults after each pass of each detailed route::

   first route      8965 4252 4012 1824 1168 534 297 210 94 87 69 43 43 5 5 5 1 25 4 1 1 1 1 1 1
   antenna round 1  (53 nets, 102 diodes)
                    4418 1655 1312 713 515 423 407 370 370 215 181 179 143 98 15 15 5 14 11 11 11 5 5 5 5 12
   antenna round 2  (8 nets, 18 diodes)
                    650 262 186 163 144 134 130 130 130 130 124 124 33 30 30 30 22 22 22 17 17 17 17 17 18

Stage summary (its last line): 1,774 cells added (1,646 of the change), 0
start cells moved, 0 resized, 0 removed, 2,051 nets routed again, 0
without a wire, 2 antenna rounds, 18 router faults, 151 minutes. After the
rounds, 0 nets break an antenna rule on the SRAM routing copy and 0 on the
kit's abstract, and all 336 clock trunks equal the trunk pass.

The 18 faults: one met1 short between two released nets of u_tx_history
(x 1,374, y 856 um), and 17 met1 shorts and spacing faults in one cluster at
x 1,239 to 1,245, y 901 to 905 um, between new nets (eco12_n1007,
eco12_n1230, eco12_n1236, eco12_n587) and the clock leaf
clk_sym_gated_72_branch_6_leaf_1_net, u_register_ring/loop_value[15] and
u_register_ring/detect[23].

Timing after the route
======================

From the stage's timing step on its own extraction::

   func   ss  setup  -0.741 ns  u_link_quality/window_sum[33]/D
   func   ss  hold   +0.354 ns
   func   ff  hold   +0.024 ns  u_register_ring/u_status_cdc/status_mse[15]/SCD
   shift  ss  setup  +8.864 ns
   shift  ff  hold   +0.024 ns

The setup path runs from window_position[2] through a nand2_2 that drives 34
loads (0.233 pF, 1.90 ns of slew) and an inv_1 that drives 31 (0.206 pF,
2.53 ns of slew, 2.80 ns of delay). The stage's repair ran before the
route with the release's extraction on the released nets and no wire on
the new ones, so it saw neither load. Those slews also exceed the kit's
1.5 ns transition limit.

Clock leaves
============

The stage's timing step gives each leaf that took new flops its latest
arrival at ss before, as planned and after. The two worst are leaves of the
status load gate (clk_ring)::

   leaf                                  flops  before  planned  after   wire before / after
   clknet_3_3__leaf_..._status_cdc/load_clk  3   2.478   2.577   2.900   254 / 1,794 um (53.7 / 320.7 fF)
   clknet_3_1__leaf_..._status_cdc/load_clk  3   2.449   2.500   2.682   152 / 864 um

clk_ring's released arrivals span 2.160 to 2.479 ns at ss, so the first leaf
takes clk_ring's skew to about 0.74 ns, over the 0.6 ns cap; every clk_sym
leaf stays within 0.11 ns of its released arrival. The new status flops on
that leaf stand 85 to 135 um east of its clkbuf_16 in a region that the new
logic crowds, and the global route took the leaf net seven times its
released length around the congestion. The 1 ps a um of the plan counts
the direct distance and misses such a detour.

Project checks and a signoff probe
==================================

make checks FINAL_VARIANT=eco12 SYNTH_VARIANT=r12 on R33's database::

   check_floorplan (floorplan and final), check_reserved_tracks,
   check_clock_trunks, check_padding                   0 misses each
   check_clock_tree   clk_ring ss  347 sinks  2.184 to 2.900 ns  skew 0.716  MISS (cap 0.6)
                      clk_ring ff             0.821 to 1.214 ns  skew 0.393
                      clk_sym  ss  9534 sinks 2.595 to 3.168 ns  skew 0.573
                      clk_sym  ff             1.063 to 1.336 ns  skew 0.273
   scan_shift         12 chains of 822 and 823, 4 lockup latches, 839 shifts, every chain in order
   check_reset_x      0 misses

signoff run on a copy of signoff/pma_rx_r12.toml pointed at R33's database
(build/r12_probe.toml, not committed; no --record, so a probe and not a
sign-off) ended SIGNOFF FAIL with 23 checks passed. Passed: lock, design,
size, bench (16 of 16), structure, equiv, crossings, grid, mutants
(93.3%, control 100%), coverage, placement, gatesim (24 of 24),
parasitics, macros, corners, antenna, power (171.5 mW), constrained,
exceptions, sdc, rtl, ir (0.90%, 16.1 mV) and goals (cells_moved 0,
cells_added 1,654, cells_removed 516). Failed::

   slack       setup func ss -0.741 ns, window_position[2] to window_sum[33]; 9 of 20,340 endpoints
   electrical  e.g. slew shift tt 475 pins over, worst eco12_c1434/B 6.536 ns (at most 1.5);
               capacitance 20 pins over, worst eco12_c914/Y 421.5 fF,
               u_register_ring/u_frame/frame[32]/Q 453 fF
   clocks      clock slew tt 474 ps at u_register_ring/u_status_cdc/status_mse[15]/CLK, 28 of 9,869 pins over 150 ps
   routing     4 met1 shorts and 1 met3 short, 1 met1 spacing (the cluster above and one beside it)
   drc, lvs    the same shorts
   frozen      placement 516 removed cells and clock_tree 147 added cells, not yet excepted

The 16 diode names that the renaming and repair_antennas moved did not
count: frozen placement names only the 516 removed cells, and cells_moved
reads 0.

What is next
============

* The faults and the missed setup: a fix stage on this database
  (flow/eco12_fix.tcl, make eco12-fix, variant eco12fix) repairs the new
  cells' nets on the routed extraction, gives the new cells beside each
  fault room, and routes the nets of the faults and of the edited cells
  again. Its run is R34.
* The status load gate's leaves: the new status flops can't reach a leaf of
  that gate without a long wire in a crowded region. A new leaf buffer fed
  from the gate's trunk and placed among the new flops (the trunk pass
  routes a trunk whose pins changed) is the change to try; it adds a clock
  cell, which [frozen] clock_tree must list.
