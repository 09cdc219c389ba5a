=====================================================================
R45 Release 1.2 Electrical Stage: a Fault of the Router's Session Only
=====================================================================

R45 runs the electrical stage (make eco12-elec NUM_CORES=8) at commit
1071bce, whose flow is that of 4ef4d47 (R44's, with the stepped fault
moves), from 08:04 to 09:58, on R38's final database. R44 had stopped with
the last session, 21 minutes into its first detailed route. A first start
of R45 at 07:30 was stopped at 08:04 by a kill meant for a stray dry run of
make in the release build's clone, which took the stage's process with it;
it had not reached its route. Log: /var/cache/pma_rx/r45_elec.log on the
machine.

Read from the log::

   over a limit     80 nets at ss and ff (slew read at 1.2 ns), 61 split,
                    19 left (released driver and no new load, or an SRAM)
   nets routed      122
   route            2023 642 530 315 244 203 159 145 145 79 1 ... 1
   antenna round 1  1924 794 622 344 227 203 174 171 171 170 117 71 14 6
                    6 6 1 ... 1
   antenna round 2  294 124 56 9 2 2 1 ... 1
   try 1            eco12_c1027 from (1261.32, 900.32) to (1247.06, 903.04)
                    and eco12_c1033 from (1264.54, 900.32) to
                    (1271.44, 897.60), both clear of the fault's 2 um box;
                    8 signal nets routed again:
                    461 236 162 161 120 113 113 81 40 40 22 22 1 ... 1
   try 2            no cell within 2 um, no net routed: 1 ... 1 (17 passes)
   end              1 router fault, 0 antenna nets on either SRAM
                    abstract, 0 nets without a wire; the stage stopped on
                    its own check after 114 minutes, with no filled
                    database

The fault after both tries is the one of R40, R41 and R43, with the same
box: met3 spacing, VSS against u_register_ring/detect[13], (1263.54,
899.96) to (1263.75, 900.155). That box is the gap to the lower left
corner of the met3 pad of the VSS via stack under the met4 stripe at x
1263.74 to 1265.34.

Probes of R45's routed database (6_0_eco12_elec_routed.odb, written after
try 2, kept by hard link under /var/cache/pma_rx/r45_keep), outside make:

* The wire of detect[13] within 5 um of the box is met1 and met2 only
  (met2 at x 1265.62 to 1265.76 and 1263.32 to 1263.46, met1 at y 900.83
  and 902.53, three M1M2_PR vias); its only met3 is near (1281, 875.5).
  No met3 shape of any net has its corner at (1263.54, 899.96).
* detailed_route on the stored database in a new session (4 threads, one
  pass): 0 violations. Again with the stage's own setup (its load, dont-use
  list, layer settings, reserved tracks and trunk list, as a trial variant
  elec45trial): 0 violations; then detect[13] alone destroyed, routed
  globally and again in detail: 29, 10, 0.
* The router's checker alone (drt::check_drc) over 1250 to 1280 by 890 to
  910 um: nothing, on R45's routed database and on R41's. Over the whole
  block on R45's: 6 items on li1 (2 "NS Metal" on sram_driver_net_21987 and
  _22087 at y 243.52, 4 spacing items each within one net: net19194,
  net21102, net20635), none of which the router's route pass reports. They
  are left to signoff's layout check, which reads the GDS.

So the router of the stage's session holds a met3 shape for detect[13]
that the stored database does not, and it keeps it through every pass of
that session; the fault is not one of the layout. R42's trial, which
cleared the fault after moving eco12_c1027 0.92 um, also read R41's routed
database in a new session, which now explains its result better than the
move does. Where the session's shape comes from was not found.

Commit 7c6ddfc splits the stage: flow/eco12_elec.tcl ends with its routed
database and the names of the nets that it routed, and
flow/eco12_elec_final.tcl reads that database in a new session, routes it
again in full, tries a fault of that route as before, judges it, and
fills. R46 is that stage.

Report lines of the stage's first session and the fault report after try 2, as printed::

   eco12_elec: 80 nets over a slew or capacitance limit
   eco12_elec: 61 nets split, 19 over a limit left as they are: {g_table\[2\].u_echo_table/net20949} net21591 {g_table\[4\].u_echo_table/u_sram/net18671}
   eco12_elec: 122 nets routed again
   eco12_faults: eco12_c1027 from 1261.32 900.32 to 1247.06 903.04, clear of its fault
   eco12_faults: eco12_c1033 from 1264.54 900.32 to 1271.44 897.60, clear of its fault
   eco12_elec: 1 faults left, 2 new cells moved away: eco12_c1027 eco12_c1033; 8 signal nets routed again (try 1): net22687 net22688 eco12_elec_split_24_
   eco12_elec: 1 faults left, 0 new cells moved away: ; 0 signal nets routed again (try 2): 
   eco12_elec: 61 nets split, 1 router faults, 2 antenna rounds, 0 antenna nets, 0 without a wire, 114 minutes
   violation type: Metal Spacing
       srcs: net:VSS net:u_register_ring/detect\[13\]
       bbox = (1263.5400, 899.9600) - (1263.7500, 900.1550) on Layer met3

The layout picture (r45_eco12_elec_routed.png, scripts/layout_picture.tcl on the
routed database after try 2) highlights the two moved cells and the 61 split
buffers.
