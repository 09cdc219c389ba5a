===========================================================
R52 Electrical Stage of the Present RTL, and Probes on R49, R51
===========================================================

R52 is `make -o .../eco12/6_0_eco12_routed.odb -o .../eco12/6_final.odb
eco12-elec NUM_CORES=8` at commit 1216845 (the commits after c8de2e3
change only records and the README), from
10:46 to 12:33, on R51's final database. Its first session ended at 12:05,
its second at 12:18, the final report, GDS and timing at 12:33. This is
release 1.2's final database of the present RTL
(build/.../eco12elec/6_final.odb). Signoff has not run on it: the
session's time ran out first.

Stage
=====

From 6_0_eco12_elec.log and 6_0_eco12_elec_final.log::

   eco12_elec: 66 nets over a slew or capacitance limit
   eco12_elec: 64 nets split, 2 over a limit left as they are: test_mode {g_table\[1\].u_echo_table/_0000_}
   eco12_elec: 128 nets routed again
   session 1 route    1715 415 350 208 161 94 57 55 55 1 1 0, then two antenna
                      rounds (1097 ... 0, 79 24 4 0)
   eco12_elec: 64 nets split, 135 nets routed, 2 antenna rounds, 0 router faults left in this session, 79 minutes
   eco12_elec_final: 135 nets routed by the stage, 0 router faults, 0 antenna rounds, 0 antenna nets, 0 without a wire, 12 minutes

The released drivers with far released loads (commit d3396e0) ran for the
first time: for example u_ffe/_00004_, 3 released loads beyond 50 um moved to the
split buffer with its diode. g_table[1].u_echo_table/_0000_ has a released
driver and only released loads within reach and is left; test_mode has no
cell driver. Whether either is over a limit in signoff's view was not read.

6_report.json: 151,358 cells, 2,385,360 um2. The project's timing step on the stage's corner extractions::

   eco12_timing: func  slow setup   0.2191 ns at u_echo_tail/g_tap[28].coefficient[6]$_DFF_PN0_/D
   eco12_timing: func  slow hold    0.3883 ns at u_register_ring/u_status_cdc/snapshot[0]$_DFF_P_/SCD
   eco12_timing: func  fast setup   4.2331 ns at g_table[3].u_echo_table/rdata[23]$_DFF_PN0_/D
   eco12_timing: func  fast hold    0.0525 ns at u_register_ring/u_status_cdc/snapshot[0]$_DFF_P_/SCD
   eco12_timing: shift slow setup  11.3511 ns at u_register_ring/u_status_cdc/status_valid$_DFF_PN0_/D
   eco12_timing: shift fast hold    0.0525 ns at u_register_ring/u_status_cdc/snapshot[0]$_DFF_P_/SCD

Probes with signoff on intermediate databases
=============================================

Not records: each ran with a copy of signoff/pma_rx_r12.toml in build/probe
whose [files] odb and gds name an earlier stage's database, without
--record.

On R49's database (the ECO stage), --only
size,equiv,rtl,structure,crossings,frozen,gatesim -j 4, 09:35 to 09:45:
all 7 passed, among them crossings (10 of 10, with the new reset crossing
rst_sym_n to u_sym_ring_reset) and frozen (7 of 7, with the regenerated
table). The later stages add buffers and diodes and move no released cell.

On R51's database (the fix stage), the layout, decks and timing checks,
-j 4, 10:46 to 11:51: 16 passed (placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, slack 42 of 42, clocks
13 of 13, sdc, constrained, exceptions); electrical failed, 7 of 19::

   fail slew/func/ss_100C_1v60: 267 pins over; worst u_register_ring/u_status_cdc/snapshot[99]$_DFF_P_/SCD 8.674 ns (at most 1.5), u_link_quality/window_sum[13]$_DFF_PN0_/Q 7.908 ns (at most 1.498)
   fail capacitance/func/ss_100C_1v60: 26 pins over; worst u_link_quality/window_sum[13]$_DFF_PN0_/Q 614.2 fF (at most 115.4), eco12_c900/Y 428.2 fF (at most 154.7)

These are the nets that the electrical stage exists for; its own report
on R51's extraction (6_0_eco12_elec_before.rpt) lists the same pins
(snapshot[99]/SCD 8.66 ns, window_sum[13]/Q 0.61 pF). clocks passing on
R51 shows the status load leaves without R38's detour.

Signoff on R52's final database
===============================

Added in the next session. signoff run signoff/pma_rx_r12.toml --record
-j 10 --out build/signoff/pma_rx-r12 at commit b0ffb74 (the documents of
a67f008 were edited beside it), 16:32 to 17:58: SIGNOFF FAIL, 29 passed (drc 4,409 s, lvs,
routing, ir, slack 42 of 42, clocks 13 of 13, crossings 10 of 10, frozen 7
of 7, gatesim 24 of 24, equiv, rtl, mutants, coverage, among them);
electrical failed, 17 of 19::

   fail slew/func/ss_100C_1v60: 42 pins over; worst eco12_c873/B 1.535 ns (at most 1.5), ANTENNA_8011/DIODE 1.535 ns (at most 1.5)
   fail slew/shift/ss_100C_1v60: 42 pins over; worst eco12_c873/B 1.535 ns (at most 1.5), ANTENNA_8011/DIODE 1.535 ns (at most 1.5)

All 42 pins are on one net, the port net test_mode (max_slew.rpt: the
port itself at 1.504 ns, input97/A 1.526 ns, the 36 diodes beside input97
and the two new loads). The netlist change hangs the new reset bypass of
u_sym_ring_reset (eco12_c873, nand2_1, and eco12_c874, inv_1, at about
x = 1,043 to 1,079 um, y = 1,004 to 1,009 um) on the port net, where
release 1.1 has only its input buffer input97 (clkdlybuf4s15_1, at 1,337,
971 um), whose output feeds the bypass of both released reset
synchronizers. The port net grew from 1,181 um of wire (release 1.1's
final DEF) to 1,656 um (R49's, R51's and R52's), and its total
capacitance on the max RC extraction of make checks from 0.201 pF to
0.305 pF. The stage's own report had listed test_mode as over its 1.2 ns
trigger and left it, since no cell drives it. The figures that --record
wrote to runs/signoff.csv were not committed, since the run did not pass.

make checks FINAL_VARIANT=eco12elec SYNTH_VARIANT=r12 NUM_CORES=4 beside
it: 0 misses in every check. Clock tree (max RC at ss, min RC at ff)::

   clock      corner  sinks   earliest     latest       skew      limit
   clk_ring   slow      349      2.267      2.691      0.424    3.5/0.6
   clk_ring   fast      349      0.806      0.975      0.169          -
   clk_sym    slow     9534      2.657      3.243      0.586    3.5/0.6
   clk_sym    fast     9534      0.993      1.210      0.217          -
   check_sram_slew: 440 signal inputs: 400 switching, 40 tied, 0 over 0.15 ns; worst 0.147 ns at g_table[4] addr0[7]
   scan_shift: 12 chains of 823 822 823 823 822 822 822 822 822 822 822 822 flops, 4 lockup latches; every chain shifts in order
   check_reset_x: 0 misses

The fix (commit 45aaf0e) is in the electrical stage, which runs again from
R51 as run R53.
