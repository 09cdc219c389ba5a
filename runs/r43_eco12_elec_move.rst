==========================================================
R43 Release 1.2 Electrical Stage with Fault Moves, Stopped
==========================================================

R43 runs the electrical stage (make eco12-elec NUM_CORES=8) at commit
975cc3e, from 04:14, on R38's final database, beside the release build of
release 1.2 (the record of that build is still to come). Its log
(/var/cache/pma_rx/r43_elec.log on the machine) was read at 06:52, while
its second fault try ran, and the run was then stopped, since commit
4ef4d47 had replaced the single shift that both its tries make. It wrote
no routed or filled database.

Read so far::

   splits, route,  the same as R41: every pass count of the main route and
   antenna rounds  of both antenna rounds equal to R41's (the same sequence
                   of 69 passes), and the same fault left, VSS against
                   u_register_ring/detect[13] at (1263.54, 899.96) on met3
   try 1           2 new cells moved away (eco12_c1027, eco12_c1033),
                   8 signal nets routed again:
                   348 112 88 69 69 4 4 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1
   antenna round   144 31 24 13 10 10 1 1 1 1 1 1 1 1 1 1 1 1 1 1 1
   try 2           the same 2 cells and 8 nets, running

The fault after try 1 has the same box as before it. In R42 the same move
on R41's routed database took eco12_c1027 0.92 um from its place and the
fault went; here the route met the same corner again, which points at the
legalizer having put both cells back on their own sites, the nearest free
ones to where the single shift left them (R42 put eco12_c1033 back in
that way). R43's database was not read to confirm it.

Commit 4ef4d47 steps each mover by 1 to 4 times its width and 2 um, to
each side in turn, and legalizes it alone after each step until it stands
clear of the fault's 2 um box. A probe of that step outside make on R41's
routed database (no route) moved eco12_c1027 from (1261.32, 900.32) to
(1247.52, 903.04) in three steps and eco12_c1033 from (1264.54, 900.32) to
(1271.44, 897.60) in two, both clear of the box. R44, the stage with it
(make eco12-elec NUM_CORES=8 at commit b8343db, from 06:52), was running
at the end of this session.
