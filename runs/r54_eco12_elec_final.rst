==============================================================
R54 Electrical Stage with a Buffer for test_mode's New Loads
==============================================================

R54 is `make -o .../eco12/6_0_eco12_routed.odb -o .../eco12/6_final.odb
-o .../eco12fix/6_final.odb -o build/r12/change/r12_1_netlist.odb
eco12-elec NUM_CORES=8` at commit 0d6c6f3, from 19:37 to 21:25 UTC, on
R51's final database, as R53 but with the new loads of an input port's
net given a buf_2 of their own beside the port's input buffer, on its
output. This is release 1.2's final database
(build/.../eco12elec/6_final.odb).

Why
===

R52's signoff failed on the port net test_mode (1.535 ns at the new
bypass of u_sym_ring_reset, hung on the port net 300 um past input97), and
R53's on input97/X (1.761 ns), once the new loads hung on the output of
that clkdlybuf4s15_1, which reads 1.016 ns with its released loads alone
(runs/r52_eco12_elec.rst, runs/r53_eco12_elec_final.rst). A buf_2 beside
input97 adds 1.7 fF to input97's output and drives the new loads itself.

Stage
=====

From 6_0_eco12_elec.log and 6_0_eco12_elec_final.log::

   eco12_elec: 66 nets over a slew or capacitance limit
   eco12_elec: port net test_mode: 2 new loads and 2 of 38 diodes moved to eco12_elec_port_0 beside its input buffer input97 (net net96)
   eco12_elec: net g_table\[1\].u_echo_table/_0000_ has a released driver and only released loads within reach, not split
   eco12_elec: 64 nets split, 1 port nets' new loads moved to a buffer beside the input buffer, 1 over a limit left as they are: {g_table\[1\].u_echo_table/_0000_}
   eco12_elec: 131 nets routed again
   session 1 route    1763 475 365 221 169 169 169 75 67 65 39 0, then two
                      antenna rounds (1228 ... 10 0, 407 115 ... 78 0)
   eco12_elec: 64 nets split, 138 nets routed, 2 antenna rounds, 0 router faults left in this session, 80 minutes
   eco12_elec_final: 138 nets routed by the stage, 0 router faults, 0 antenna rounds, 0 antenna nets, 0 without a wire, 11 minutes

eco12_elec_port_0 was legalized at (1338.14, 968.32) um, beside input97.
A probe of R54's database found no new cell on any input port's net.

Final report and timing
=======================

6_report.json: 151,361 cells, 2,385,370 um2 (550,435 standard cell
instances with fill and taps). The project's timing step on the stage's
corner extractions::

   eco12_timing: func  slow setup   0.2190 ns at u_echo_tail/g_tap[28].coefficient[6]$_DFF_PN0_/D
   eco12_timing: func  slow hold    0.3920 ns at u_register_ring/u_status_cdc/snapshot[0]$_DFF_P_/SCD
   eco12_timing: func  fast setup   4.2335 ns at g_table[3].u_echo_table/rdata[23]$_DFF_PN0_/D
   eco12_timing: func  fast hold    0.0538 ns at u_register_ring/u_status_cdc/snapshot[0]$_DFF_P_/SCD
   eco12_timing: shift slow setup  11.3473 ns at u_register_ring/u_status_cdc/status_valid$_DFF_PN0_/D
   eco12_timing: shift fast hold    0.0538 ns at u_register_ring/u_status_cdc/snapshot[0]$_DFF_P_/SCD

Sign-off
========

signoff run signoff/pma_rx_r12.toml --record -v -j 11 --out
build/signoff/pma_rx-r12 at commit 71a8c7a (the stage's script as at
0d6c6f3; records only after it), 21:25 to 22:40: SIGNOFF PASS pma_rx-r12,
30 passed; not applicable: rebuilt, levels, faults, record. Its figures
are in runs/signoff.csv. From its log::

   pass setup/func/ss_100C_1v60: 0.21901 ns (at least 0), u_combiner/error_update[10]$_DFF_PN0_/Q to u_echo_tail/g_tap[28].coefficient[6]$_DFF_PN0_/D
   hold_slack_func_ff_n40C_1v95_ns=0.058931 (worst hold over corners and modes)
   PASS  electrical   19 of 19 items passed; slew/func/ss_100C_1v60: 0 pins over; worst g_table[4] addr0[7] 0.1469 ns
   pass slew/func/tt_025C_1v80: 142.81 ps (at most 150), u_register_ring/u_status_cdc/status_mse[9]$_DFF_PN0_/CLK; 0 of 9871 pins over
   pass drop/VDD: 0.89606 % (at most 3); drop/VSS: 0.89589 %
   pass total: 171.5 mW on the run test=workload, mode func, corner tt_025C_1v80
   PASS  drc          3 of 3 items passed, 3883 s (density not checked; SRAMs black boxes)
   PASS  lvs          10 of 10 items passed
   PASS  crossings    10 of 10; frozen 7 of 7; equiv 6 of 6; gatesim 24 of 24; routing 6 of 6

A probe in OpenSTA on the sign-off's database, SPEF at ss and
constraints/func.sdc (not a sign-off check): test_mode at the port 0.547
ns, input97/A 1.113 ns, input97/X 1.227 ns (net96 0.08 pF),
eco12_elec_port_0/X 0.955 ns (0.13 pF).

Project checks
==============

make checks FINAL_VARIANT=eco12elec SYNTH_VARIANT=r12 NUM_CORES=3, 21:26
to 21:45, beside signoff: 0 misses in every check (floorplan on the
floorplan and final databases, reserved tracks, clock trunks, padding,
clock tree, SRAM slew, scan shift, four-state reset)::

   clk_ring   slow      349      2.270      2.692      0.422    3.5/0.6
   clk_ring   fast      349      0.807      0.976      0.169          -
   clk_sym    slow     9534      2.658      3.243      0.586    3.5/0.6
   clk_sym    fast     9534      0.993      1.210      0.217          -
   info  final utilization 46.22% (cells less fill and decap, SRAMs) in 6_final.odb
   info  440 signal inputs: 400 switching, 40 tied, 0 over 0.15 ns
   info  worst 0.147 ns at g_table[4].u_echo_table/u_sram/u_macro/addr0[7]
   scan_shift: 12 chains of 823 822 823 823 822 822 822 822 822 822 822 822 flops, 4 lockup latches, 839 shifts in 188 s
   scan_shift: every chain shifts in order
   check_reset_x: 0 misses

Views
=====

make -o .../eco12elec/6_final.odb -o .../eco12elec/6_0_eco12_elec_routed.odb
views FINAL_VARIANT=eco12elec HANDOFF=build/pma_rx/handoff12 NUM_CORES=2,
21:30 to 21:43: every view written and read back (no FAIL line, no
warning or error in the read-back logs). Arrival at the reference
register (arrival_slow.txt, arrival_fast.txt)::

   func   clk_ring   2.245 2.481      func   clk_ring   0.809 0.894
   func   clk_sym    2.685 2.968      func   clk_sym    1.020 1.128

pcs_rx_valid's clock-to-output at the smallest load: 3.376 ns in the slow
model, 1.236 ns in the fast one. Neither model has a port timed through an
SRAM. scripts/views/port_table.py gives the same table as on R26's
database.

Layout
======

.. image:: r54_eco12_elec_final.png

The final layout (scripts/layout_picture.tcl), with the cells of the change
(eco12_*, u_link_quality, u_sym_ring_reset) and input97 highlighted.
