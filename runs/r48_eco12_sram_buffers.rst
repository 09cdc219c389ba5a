=================================
R48 ECO Stage of the Present RTL
=================================

R48 is `make eco12 NUM_CORES=8` at commit 2a160e9, started at 05:21 UTC on
R47's release 1.1 database. It is the first ECO stage of release 1.2's
present RTL (the coefficient crossing's mend, commit af880be) and the
first with the SRAM input step (flow/eco12_sram_slew.tcl, commit 02a3e49).
It was in its detailed route when this session landed, and the stage
stops with the session. No database of its route was read.

Netlist change
==============

make derived the change from R47's synthesized netlist and the patched
copy's (build/r12/change/change.txt)::

   Registers matched                             9720
   Registers added                                147
   Registers changed                               36
   Clock gate enables changed                       2
   Cone cells copied                             1508

The two new flops against R46's change are the stages of u_sym_ring_reset,
the symbol reset's synchronizer in clk_ring; the done synchronizer's two
flops are among the changed registers (their reset).

Stage
=====

From 6_0_eco12.log::

   eco12: 149475 start cells, 8 not as released, 524 released cells removed, 1655 new cells
   eco12: 1655 new cells placed, no start cell moved
   eco12_clock: 147 new flops hung on 62 leaf nets
   eco12_clock: farthest new flop 91.5 um outside its leaf's span (limit 100.0 um)
   eco12_scan: 12 chains of 823 822 823 823 822 822 822 822 822 822 822 822 flops, 4 lockup latches (2 new)
   eco12: repair on 2053 nets, 93696 held
   eco_slew: g_table[4].u_echo_table/u_sram/u_macro/addr1[1] of sky130_sram_1kbyte_1rw1r_32x256_8 at 0.8330 ns against 0.1500 is left
   ...
   eco12_sram_slew: g_table[4].u_echo_table/u_sram/u_macro/addr1[1] at 0.833 ns, driven by g_table\[4\].u_echo_table/u_sram/wire22655 (sky130_fd_sc_hd__clkbuf_1), buffer at 425.7 28.7
   ...
   eco12_sram_slew: 27 of 440 SRAM signal inputs over 0.15 ns buffered
   eco12: repair resized 0 and removed 0 start cells
   eco12: 2112 nets with new pins, 0 more nets of edited cells, 0 without a wire, 0 with router faults and 2 split on a pin at a gcell line are routed again

Its detailed route, up to the last line read at 06:41, counted
these violations after its passes::

   9069 4175 3841 1558 680 377 343 246 101 101 46 14 14 3 3 3

The stage's slow-corner view of the 27 inputs equals the project check's
on R47 (0.833 ns at g_table[4] addr1[1] in both). Release 1.1's own ECO
session, by contrast, had read the same pins at 0.175 to 0.202 ns (R47's
6_0_eco.log): its repair had put the clkbuf_1 wire buffers on those nets,
and the new nets carried placement estimates, not the extraction. That is
how release 1.1 passed its own repair with these pins over the limit.

The picture shows the placed change (6_0_eco12_placed.odb, before the
repair and the SRAM buffers), new cells in green, beside the register
ring in the middle of the logic band: r48_eco12_placed.png.

Not reached
===========

The stage's route, antenna rounds and final report, the fix and electrical
stages, signoff, make checks and the views. Whether the 27 new buf_8 bring
the inputs under 0.15 ns on the routed extraction is therefore not known;
the trial on R47's global route (commit 02a3e49) read 0.110 ns at worst on
the placement estimate.

Found in the next session
=========================

The route ended before the session stopped: the last lines of
6_0_eco12.log, written at 06:41 after the ones read then, show a 17th pass
with 0 violations and DRT-0198 (complete detail routing), and the stage
had written 6_0_eco12_routed.odb. Its antenna
rounds, fill and reports never ran. R49 finishes the stage from that
database.
