=====================================================================
R46 Release 1.2 Electrical Stage in Two Sessions, and Its Signoff Run
=====================================================================

R46 runs the electrical stage (make eco12-elec NUM_CORES=8) on R38's final
database. Its first session (flow/eco12_elec.tcl, commit 7c6ddfc) ran from
10:45 to 12:06; the first start of its second session
(flow/eco12_elec_final.tcl, same commit) crashed at 12:08 in swapMaster at
the antenna check on the kit's SRAM abstract, because this session had not
read the SRAM routing copy's Liberty, after its route had read 0 faults.
Commit 267f705 reads it and makes the two sessions two make targets; make
eco12-elec then ran the second session alone (12:14 to 12:24) and the
final report, GDS and timing. Logs: /var/cache/pma_rx/r46_elec.log and
r46b_elec.log on the machine.

Read from the logs::

   over a limit       80 nets at ss and ff (slew read at 1.2 ns), 61 split,
                      19 left (released driver and no new load, or an SRAM)
   session 1 route    2023 642 530 315 244 203 159 145 145 79 1 ... 1
   antenna rounds     2, the same passes as R45; 131 nets routed in all;
                      1 router fault left in that session (R45's)
   session 2 route    the stored routed database routed again in full:
                      0 violations in its first pass; 0 antenna rounds,
                      0 antenna nets on the SRAM routing copy and on the
                      kit's abstract, 0 nets without a wire, 9 minutes
   area               2,384,953 um2 (R38: 2,383,937)
   project timing     func ss setup +0.2174 ns, func ff hold +0.0580 ns
   (eco12_timing)     (R38: +0.2173, +0.0710); shift ss setup +11.35 ns,
                      shift ff hold +0.0580 ns

make checks FINAL_VARIANT=eco12elec SYNTH_VARIANT=r12 NUM_CORES=4 on its
database read 0 misses in every check: floorplan (both databases),
reserved tracks, clock trunks, padding, clock tree, scan shift (12 chains
of 822 to 823 flops, 4 lockup latches, every chain shifts in order) and
four-state reset. Clock tree at ss: clk_ring 2.194 to 2.786 ns, skew
0.592 ns (cap 0.6); clk_sym 2.588 to 3.168 ns, skew 0.580 ns; at ff
clk_ring 0.303 ns and clk_sym 0.272 ns of skew.

signoff run signoff/pma_rx_r12.toml --record --out
build/signoff/pma_rx-r12 (from 12:32) failed two checks:

* electrical, 15 of 19: slew at ss over 1.5 ns on 28 pins in each mode,
  worst u_register_ring/u_config_cdc/config_transfer[50]$_DFF_P_/D and
  the diode ANTENNA_2682 on its net, 1.701 ns; capacitance at ss on 1 pin,
  u_register_ring/u_registers/detect[22]$_DFF_PN0_/Q, 131.8 fF (at most
  115.4). Both are on net u_register_ring/detect[22], which the stage
  split (eco12_elec_split_14 took its new loads): the released sdfrtp_1
  driver kept its released loads, frame[0] beside it and
  config_transfer[50] with the diode ANTENNA_2682 at (1217.6, 867.7),
  about 160 um away. How signoff counts 28 pins was not read further.
* clocks, 11 of 13: clock-pin slew at typical 319.09 ps (at most 150) at
  u_register_ring/u_status_cdc/status_mse[10]$_DFF_PN0_/CLK, 21 of 9,869
  pins over, in both modes. Its leaf, clknet_3_7 of the status load clock
  (a clkbuf_16 and 14 flops within 121 by 52 um), has 1,086 um of wire in
  R46 and 1,088 um in R38, against 260 um in R37: the fix stage's route in
  R38 took the leaf on a long detour, which is also why clk_ring's skew
  rose from 0.374 to 0.588 ns. R37's signoff passed clocks.

The run ended at 13:23 in SIGNOFF FAIL with 28 checks passed: lock,
design, size, bench, structure, equiv, coverage, crossings, mutants,
antenna, gatesim, grid, macros, frozen, parasitics, slack, corners,
placement, power, sdc, constrained, exceptions, rtl, routing, ir, lvs, drc
(2,793 s; density not checked, SRAMs black boxes) and goals; rebuilt,
levels, faults and record were not applicable. Its figures: setup
+0.21739 ns, hold +0.063005 ns, 171.52 mW, 89,003 synthesized cells,
799,278 um2 of cells, 4.2188e+06 um of wire. The 15 figures that --record
wrote to runs/signoff.csv were not committed, since the run failed; the
record there stays release 1.1's. drc and routing passing on this
database agree with R45's finding that the electrical stage's session
fault was not one of the layout.

make views FINAL_VARIANT=eco12elec HANDOFF=build/pma_rx/handoff12
NUM_CORES=2 (12:44 to 13:00) built all ten views from R46's final database
and GDS, each read back with no warning or error in its log (make's exit
status 0). They are not release views, since R46 is not signed off.

The layout picture (r46_eco12_elec_final.png, scripts/layout_picture.tcl
on R46's final database) highlights the new cells (eco12_c*) and the 61
split buffers (eco12_elec_split_*).

Report lines, as printed (signoff run, make checks, the stage's second session)::

   PASS  frozen       7 of 7 items passed, 628 s
   FAIL  electrical   15 of 19 items passed, 672 s
           fail slew/func/ss_100C_1v60: 28 pins over; worst u_register_ring/u_config_cdc/config_transfer[50]$_DFF_P_/D 1.701 ns (at most 1.5), ANTENNA_2682/DIODE 1.701 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_register_ring/u_registers/detect[22]$_DFF_PN0_/Q 131.8 fF (at most 115.4)
           fail slew/shift/ss_100C_1v60: 28 pins over; worst u_register_ring/u_config_cdc/config_transfer[50]$_DFF_P_/D 1.701 ns (at most 1.5), ANTENNA_2682/DIODE 1.701 ns (at most 1.5)
           fail capacitance/shift/ss_100C_1v60: 1 pins over; worst u_register_ring/u_registers/detect[22]$_DFF_PN0_/Q 131.8 fF (at most 115.4)
   PASS  slack        42 of 42 items passed, 675 s
   FAIL  clocks       11 of 13 items passed, 842 s
           fail slew/func/tt_025C_1v80: 319.09 ps (at most 150), u_register_ring/u_status_cdc/status_mse[10]$_DFF_PN0_/CLK; 21 of 9869 pins over
           fail slew/shift/tt_025C_1v80: 319.09 ps (at most 150), u_register_ring/u_status_cdc/status_mse[10]$_DFF_PN0_/CLK; 21 of 9869 pins over
   PASS  routing      6 of 6 items passed, 1061 s
   PASS  drc          3 of 3 items passed, 2793 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL pma_rx-r12 (not signed off): 28 passed; failed: clocks, electrical; not applicable: rebuilt, levels, faults, record
   check_floorplan: 0 misses in 2_floorplan.odb
   check_floorplan: 0 misses in 6_final.odb
   check_reserved_tracks: 0 misses in 6_final.odb
   check_clock_trunks: 0 misses in 6_final.odb
   check_padding: 0 misses in 6_final.odb
   clk_ring   slow      347      2.194      2.786      0.592    3.5/0.6
   clk_ring   fast      347      0.825      1.128      0.303          -
   clk_sym    slow     9534      2.588      3.168      0.580    3.5/0.6
   clk_sym    fast     9534      1.063      1.335      0.272          -
   check_clock_tree: 0 misses in 6_final.odb
   scan_shift: 12 chains of 822 822 823 822 822 822 822 822 822 822 822 822 flops, 4 lockup latches, 839 shifts in 133 s
   scan_shift: every chain shifts in order
   check_reset_x: 0 misses
   eco12_elec_final: 131 nets routed by the stage, 0 router faults, 0 antenna rounds, 0 antenna nets, 0 without a wire, 9 minutes
