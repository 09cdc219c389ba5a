=====================================================
R40 Release 1.2 Electrical Stage on R38, Stopped
=====================================================

R40 ran the electrical stage (make eco12-elec NUM_CORES=8) at commit
f47b029 from 23:16 to 01:03, on R38's final database and the slow and fast
extraction of R38's timing step. It stopped at its last check with one
router fault, so it wrote no filled database, and no timing, checks,
signoff run or layout picture exist for it.

From its log::

   over a limit    80 nets at 1.2 ns of slew or the cells' capacitance
                   limits, on R38's routed extraction
   splits          61 nets, each by a buf_8 beside its driver: 12 released
                   drivers giving their new loads (among them net80, input81's
                   16 released and 35 new loads, and sym_rst_n's 2 new loads),
                   49 new drivers giving all their loads; 19 nets with a
                   released driver and no new load left as they are (their
                   slews lie under the 1.5 ns design limit, as in release 1.1)
   route           122 nets routed again:
                   2023 642 530 315 244 203 159 145 145 79 1 1 1 1 1 1 1 1 1 1 1 1 1
   antenna round 1 19 nets, 33 diodes:
                   1924 794 622 344 227 203 174 171 171 170 117 71 14 6 6 6 1 1 1 1 1 1 1 1 1
   antenna round 2 2 nets, 7 diodes:
                   294 124 56 9 2 2 1 1 1 1 1 1 1 1 1 1 1 1 1
   antennas        0 nets on the SRAM routing copy and on the kit's abstract;
                   336 trunks equal to the trunk pass
   summary         61 nets split, 1 router fault, 2 antenna rounds, 0 antenna
                   nets, 0 without a wire, 106 minutes, then the stage's own
                   stop on the fault

The fault, from the route's report::

   violation type: Metal Spacing
       srcs: net:VSS net:u_register_ring/detect\[13\]
       bbox = (1263.5400, 899.9600) - (1263.7500, 900.1550) on Layer met3

u_register_ring/detect[13] is a released net whose driver gives a new load
to a split buffer; its new wire passes a VSS shape on met3 in the crowded
status region, and the router's passes kept the fault from the main
route's eleventh pass through both antenna rounds. Commit eb3540a makes
the stage route the signal nets of a fault that the route and the antenna
rounds leave again from a new global route, up to twice, and write the
routed database before it judges it; that version has not run.
