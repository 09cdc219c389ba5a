==========================================================
R42 Release 1.2 Electrical Stage Fault Try, Trial
==========================================================

R42 is a trial outside make: the fault tries of commit 975cc3e's
electrical stage (the loop of flow/eco12_elec.tcl from "for {set try 1}"
up to the routed database's write, evaluated as committed, with
flow/eco12_faults.tcl), run at 4 threads on R41's routed database with
R41's route report, from 03:25 to 04:34 beside the release build and, from
04:14, R43. A first start stopped at once on an error in
eco12_faults::move (a dbBox method named wrongly), which the trial caught
before the stage ran in make. No filled database, timing or signoff was
made from it, and no layout picture is kept, since its database is not a
result of make.

From its log::

   try 1           1 fault left; 2 new cells moved away: eco12_c1027
                   (nand4_1, whose D pin the fault's wire enters) and
                   eco12_c1033 (nand2_1 under the VSS stripe); 8 signal nets
                   routed again, among them u_register_ring/detect[13]
   route           426 140 162 92 91 91 13 8 8 0
   antenna round   1 net: 141 24 13 0
   summary         0 router faults, 1 antenna round, 0 antenna nets

The legalizer takes each moved cell to the nearest free sites of its
shifted place with every other cell locked (total displacement 6.8 um,
largest 3.4 um): eco12_c1027 ended at x = 1260.40, 0.92 um left of where
it stood, and eco12_c1033 at its old place, x = 1264.54. The 0.92 um was
enough for the route to reach the D pin without the corner of the via
stack's pad. The route began with 426 faults, since the moved cells' pins
now stood under wires of other nets, and took 10 passes.

The trial shows that moving the cell whose pin the fault's wire enters
clears a fault that a reroute alone kept in R40 and R41. It does not show
that a move of a few sites always suffices: where no free site lies near,
the legalizer can put the cell back, as it did with eco12_c1033.
