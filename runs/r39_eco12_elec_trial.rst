=====================================================
R39 Release 1.2 Electrical Stage, Trial on R37
=====================================================

R39 is a trial of the electrical stage (flow/eco12_elec.tcl as committed
in 2fc472a) outside make, from 22:00 to 22:46 on 6 threads, on a copy of
R37's final database with its slow and fast extraction (written by
flow/eco12_timing.tcl from that database). It ran in a separate worktree
and build folder, with one change to the script for the trial alone: its
two check_placement calls were caught and logged, since R37's database
carries the two padding misses of its fix stage (runs/r37_eco12_fix_near_leaf.rst)
and the first call stopped the unmodified stage on them (DPL-0033). Its
database is not release 1.2's and was not signed off.

Stage
=====

From its log::

   over a limit   27 nets (the same 27 as R37's sign-off read)
   splits         27 nets, each by a buf_8 beside its driver: 12 released
                  drivers giving 1 to 35 new loads, 15 new drivers giving all
                  their loads (1 to 35)
   route          54 nets routed again: 1577 420 333 224 195 162 114 65 39 39
                  32 29 15 15 1 1 0
   antenna round  7 nets, 8 diodes: 459 99 89 22 21 21 0
   summary        27 nets split, 0 router faults, 1 antenna round, 0 antenna
                  nets (SRAM copy and kit abstract), 0 without a wire, 336
                  trunks equal to the trunk pass, 45 minutes

Its filled database, extracted by flow/eco12_timing.tcl and read by
report_check_types -max_slew -max_capacitance -violators under
constraints/func.sdc at ss and ff (SRAM pins aside, which
[[timing.macro_pin]] holds)::

   func  ss  setup  +0.2170 ns   func  ff  hold  +0.0562 ns
   5 nets still over a limit, of 27:
   eco12_n1889   nor3b_1  6.69 ns   six diodes of the released loads left on the driver's side
   eco12_n839    sdfrtp_1 2.39 ns   one diode left on the driver's side
   net17696      buf_2    1.87 ns   twelve diodes left on the driver's side
   eco12_n1413   sdfrtp_1 1.83 ns   diode left on the driver's side
   eco12_elec_split_21_net  buf_8  1.67 ns at u_link_quality/error_square[14]/SCD,
                 a single new load far from its released driver

Four of the five kept the long wire on the driver's side because the
diodes that stand beside the moved loads stayed on the original net, so
commit 8e9beab moves each diode with the group of loads nearest to it. The
stage also splits nets over 1.2 ns of slew in place of the 1.5 ns design
limit, so that a net that the route makes a little slower is split too.
The fifth, a single load far from its driver, needs a buffer along the
wire rather than beside the driver; the stage does not place one there,
and this is listed as open.

No layout picture is kept: the trial's database is not a result of make.
