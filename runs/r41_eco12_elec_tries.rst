==========================================================
R41 Release 1.2 Electrical Stage on R38, Fault Kept
==========================================================

R41 ran the electrical stage (make eco12-elec NUM_CORES=8) at commit
d76c3b0 from 01:29 to 03:21, on R38's final database, with the retry that
commit eb3540a added: a fault that the route and the antenna rounds leave
gets its signal nets routed again from a new global route, up to twice. It
stopped at its last check with the same router fault as R40, so it wrote
no filled database, and no timing, checks or signoff run exist for it.
Its routed database (6_0_eco12_elec_routed.odb) was kept for the trial
R42, and the layout picture is of that database (r41_eco12_elec_routed.png,
scripts/layout_picture.tcl, with the 61 split buffers and the two cells
beside the fault, eco12_c1027 and eco12_c1033, in green in the status
region at the centre; no fill, since the stage stopped before it).

From its log (/var/cache/pma_rx/r41_elec.log on the machine, not kept in
the repository)::

   over a limit    80 nets, as in R40
   splits          61 nets, 19 left as they are, as in R40
   route           122 nets routed again:
                   2023 642 530 315 244 203 159 145 145 79 1 1 1 1 1 1 1 1 1 1 1 1 1
   antenna round 1 1924 794 622 344 227 203 174 171 171 170 117 71 14 6 6 6 1 1 1 1 1 1 1 1 1
   antenna round 2 294 124 56 9 2 2 1 1 1 1 1 1 1 1 1 1 1 1 1
   try 1           u_register_ring/detect[13] routed again from a new
                   global route: 1 fault in each of 17 passes
   try 2           the same: 1 fault in each of 17 passes
   summary         61 nets split, 1 router fault, 2 antenna rounds, 0 antenna
                   nets, 0 without a wire, 111 minutes, then the stage's own
                   stop on the fault

Every pass count up to the end of the second antenna round equals R40's,
so the stage repeats exactly at 8 threads.

The fault is the one that R40 kept::

   violation type: Metal Spacing
       srcs: net:VSS net:u_register_ring/detect\[13\]
       bbox = (1263.5400, 899.9600) - (1263.7500, 900.1550) on Layer met3

Read on the routed database (a probe script outside make): the box is the
lower left corner of the met3 pad (1263.75 to 1265.33, 900.155 to 900.485)
of VSS's via stack where the met4 stripe at x = 1263.74 to 1265.34 meets
the row rail at y = 900.32. u_register_ring/detect[13] is a released net
that was not split; among its loads is the D pin of the new nand4_1
eco12_c1027 (at 1261.32, 900.32), which ends right beside that stripe, and
the new nand2_1 eco12_c1033 stands under the stripe next to it. Routed
again from a new global route, the net takes the same access to that pin
and meets the same corner, so a reroute alone cannot remove the fault.

Commit 975cc3e replaces the reroute-only tries: each try moves the new
cells within 2 um of a fault (not a release 1.1 cell, not a clock cell) by
their width and 2 um away from the fault along their row, legalizes them
alone, and routes their nets and the fault's signal nets again, followed
by antenna rounds.
