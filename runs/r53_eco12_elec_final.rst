=========================================================
R53 Electrical Stage with test_mode's New Loads Moved
=========================================================

R53 is `make -o .../eco12/6_0_eco12_routed.odb -o .../eco12/6_final.odb
-o .../eco12fix/6_final.odb -o build/r12/change/r12_1_netlist.odb
eco12-elec NUM_CORES=8` at commit 45aaf0e, from 17:09 to 18:53 UTC, on
R51's final database (the fix stage's, rebuilt by nothing: the -o options
keep every earlier stage as it stands in the build folder). It is R52's
stage with one change: a new load on an input port's net goes to the
output of the port's released input buffer. Its signoff failed on that
output, and R54 runs the stage again with a buffer of its own for the new
loads.

Why
===

Signoff on R52's final database failed electrical on the port net
test_mode alone (runs/r52_eco12_elec.rst): the netlist change hangs the
new reset bypass of u_sym_ring_reset (eco12_c873, eco12_c874) on the port
net, 300 um past the input buffer input97, which carried 1,656 um of wire
and read 1.535 ns at ss. The fix stage moves a port's new loads behind its
input buffer (38 in R51), but it takes only buf and clkbuf masters, and
input97 is a clkdlybuf4s15_1, so test_mode kept its two new loads. The
electrical stage now recognises the buffer by its Liberty function
(is_buffer) and moves the new loads, with the diodes nearest them, to the
buffer's output net96, which already feeds the bypass of both released
reset synchronizers. No cell is added.

Stage
=====

From 6_0_eco12_elec.log and 6_0_eco12_elec_final.log::

   eco12_elec: 66 nets over a slew or capacitance limit
   eco12_elec: port net test_mode: 2 new loads and 2 of 38 diodes moved to the output of its input buffer input97 (net net96)
   eco12_elec: net g_table\[1\].u_echo_table/_0000_ has a released driver and only released loads within reach, not split
   eco12_elec: 64 nets split, 1 port nets' new loads moved to the input buffer, 1 over a limit left as they are: {g_table\[1\].u_echo_table/_0000_}
   eco12_elec: 130 nets routed again
   session 1 route    1786 479 417 259 166 79 66 32 32 0, then one antenna
                      round (1587 535 430 301 257 206 123 115 85 49 9 9 0)
   eco12_elec: 64 nets split, 137 nets routed, 1 antenna rounds, 0 router faults left in this session, 74 minutes
   eco12_elec_final: 137 nets routed by the stage, 0 router faults, 0 antenna rounds, 0 antenna nets, 0 without a wire, 12 minutes

The 64 splits are R52's (the stage reads the same database with the same
thread count). test_mode's wire in the final DEF is 1,324 um to input97
and its 36 diodes (release 1.1: 1,181 um; R52: 1,656 um).

Final report and timing
=======================

6_report.json: 151,374 cells, 2,385,400 um2. The project's timing step on
the stage's corner extractions::

   eco12_timing: func  slow setup   0.2184 ns at u_echo_tail/g_tap[28].coefficient[6]$_DFF_PN0_/D
   eco12_timing: func  slow hold    0.3861 ns at u_register_ring/u_status_cdc/snapshot[0]$_DFF_P_/SCD
   eco12_timing: func  fast setup   4.2335 ns at g_table[3].u_echo_table/rdata[23]$_DFF_PN0_/D
   eco12_timing: func  fast hold    0.0518 ns at u_register_ring/u_status_cdc/snapshot[0]$_DFF_P_/SCD
   eco12_timing: shift slow setup  11.3765 ns at u_register_ring/u_status_cdc/status_valid$_DFF_PN0_/D
   eco12_timing: shift fast hold    0.0518 ns at u_register_ring/u_status_cdc/snapshot[0]$_DFF_P_/SCD

Project checks
==============

make checks FINAL_VARIANT=eco12elec SYNTH_VARIANT=r12 NUM_CORES=4, 19:00
to 19:30, beside signoff: 0 misses in every check (floorplan on the
floorplan and final databases, reserved tracks, clock trunks 336 of 336,
padding, clock tree, SRAM slew, scan shift, four-state reset)::

   clock      corner  sinks   earliest     latest       skew      limit
   clk_ring   slow      349      2.270      2.691      0.421    3.5/0.6
   clk_ring   fast      349      0.807      0.975      0.168          -
   clk_sym    slow     9534      2.658      3.243      0.586    3.5/0.6
   clk_sym    fast     9534      0.993      1.210      0.217          -
   info  final utilization 46.22% (cells less fill and decap, SRAMs) in 6_final.odb
   info  440 signal inputs: 400 switching, 40 tied, 0 over 0.15 ns
   info  worst 0.147 ns at g_table[4].u_echo_table/u_sram/u_macro/addr0[7]
   scan_shift: 12 chains of 823 822 823 823 822 822 822 822 822 822 822 822 flops, 4 lockup latches

The clock caps are met at ss on the max RC extraction, clk_sym's skew with
14 ps to spare. scripts/views/port_table.py gives the same port table on
R53's database as on R26's.

Sign-off
========

signoff run signoff/pma_rx_r12.toml --record -j 10 --out
build/signoff/pma_rx-r12 at commit 45aaf0e, from 19:00; stopped at 19:36,
once electrical had failed, with drc and lvs still running. Until then 26
checks had passed (slack 42 of 42, clocks 13 of 13, crossings, frozen,
equiv, gatesim, routing, ir, among them). No figure was recorded.
Electrical, 17 of 19::

   fail slew/func/ss_100C_1v60: 9 pins over; worst eco12_c873/B 1.761 ns (at most 1.5), ANTENNA_8011/DIODE 1.761 ns (at most 1.5)
   fail slew/shift/ss_100C_1v60: 9 pins over; worst eco12_c873/B 1.761 ns (at most 1.5), ANTENNA_8011/DIODE 1.761 ns (at most 1.5)

The nine pins are input97/X and its loads: the bypass of u_ring_reset and
u_sym_reset, the two moved loads and their diodes. A probe in OpenSTA
(the sign-off's database, SPEF at ss and constraints/func.sdc, not a
sign-off check) read::

                       R26 (max RC, make checks)    R53 (signoff SPEF)
   test_mode port      0.514 ns                     0.553 ns
   input97/A           1.034 ns                     1.283 ns
   input97/X           1.016 ns, net96 0.07 pF      1.760 ns, net96 0.12 pF

The delay buffer is too weak for the extra 300 um. The make views run
beside the sign-off was stopped too; its views are not used.

Layout
======

.. image:: r53_eco12_elec_final.png

The final layout (scripts/layout_picture.tcl), with the cells of the change
(eco12_*, u_link_quality, u_sym_ring_reset) and input97 highlighted.
