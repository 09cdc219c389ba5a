=========================
R25 Closure pass
=========================

R25 is the closure pass of the fixes found on R23's databases: the clk_sym
tree of R24 with its taps cut by load and the far SRAM drivers chosen from
their route length (L-15, L-16), trunk wires held through every route
session (L-14), the route on a copy of the SRAM master that carries the
access as pin metal with the kit's master swapped back as the last edit
(L-17), the kit's dont-use cells in every repair session of the project's
own (L-18), and the ECO's antenna rounds and supply check (L-19). It was
built from a clean checkout, from synthesis on, with `make signoff` in an
empty build folder under /var/cache.

Three builds were started, each from a clean checkout with `make signoff`
in an empty build folder under /var/cache:

.. table:: Builds of R25

   =====  =======================  =======  ==========================================================
   Build  Commit                   Threads  Outcome
   =====  =======================  =======  ==========================================================
   1      4381c2b                  12       first detailed route stopped on 15 shorts under an SRAM's
                                            pins (fixed in c18e572)
   1b     c18e572, from build 1's  8        routed with no fault; the ECO stopped on 7 trunk diodes
          global route                      against padded clock gates (fixed in 10f9db9 and 9cab98a)
   1c     9cab98a, from build 1's  7        trunk pass clean; stopped in detailed route to give
          global route                      build 2 the cores
   2      10f9db9, fast-forwarded  8        the final build, from synthesis to signoff
          to 9cab98a
   =====  =======================  =======  ==========================================================

Build 2 was cloned at 10f9db9 and fast-forwarded to 9cab98a while it was in
global placement. 9cab98a changes only flow/clock_trunk_route.tcl, which
the route step reads first, so build 2 is the build of 9cab98a from an
empty folder. Its placement and tree equal build 1's (3_place.odb and
4_1_cts.odb have the same sha1), and its global route step and repair
logged the same figures as build 1's. Every figure below is build 2's
unless it names another build. Build 2 is also the release run of release
1.0.

Synthesis to global route
=========================

The placement was not compared with R23's in this session. The tree step
built the following (4_1_cts.log)::

   clock_tree: 7508 registers, 72 gates, 8 SRAM pins at the band, 8 beyond it
   clock_tree: g_table[0..3] clk1 band-edge nets 1414.9 to 1670.2 um, clkinv_16 pairs
   clock_tree: g_table[4..7] clk1 band-edge nets 462.3 to 517.5 um, clkbuf_16 pairs
   clock_tree: 72 gates in 151 groups (79 copies), 133 branch and 618 leaf buffers,
               252 leaf buffers below gates; tap loads 329 to 384 fF (estimate)

.. table:: Global route of R25 (5_1_grt.log, 5_1_grt_repair.log)

   ======================================  ==========================
   Item                                    Value
   ======================================  ==========================
   Overflow (met1 to met4)                 0
   Setup WNS, TNS on the first route       -1.91 ns, -1,063.12 ns
   Setup WNS, TNS after the step           -0.52 ns, -48.34 ns
   Setup WNS, TNS after the repair         -0.12 ns, -1.00 ns
   Hold after the repair                   +0.05 ns
   Slew, capacitance misses (flow)         441, 25 before; 27, 0 after
   Antenna violations left                 13 nets
   ======================================  ==========================

The setup slack after the repair is 0.9% of the 13.333 ns period, inside
the 5% at which the plan judges a global route.

The project's clock-tree check on 5_1_grt.odb (global-route parasitics) and
the slew measure of scripts/clock_slew.tcl at tt on the same database read::

   clk_ring   slow      327      2.318      2.635      0.318    3.5/0.6
   clk_ring   fast      327      0.870      1.011      0.141          -
   clk_sym    slow     9409      2.729      3.273      0.544    3.5/0.6
   clk_sym    fast     9409      1.134      1.457      0.322          -
   check_clock_tree: 0 misses in 5_1_grt.odb
   clock_slew: clk_ring func     328 pins  worst  109.59 ps  0 over 150 ps
   clock_slew: clk_sym  func    9394 pins  worst  101.75 ps  0 over 150 ps
   clock_slew: all      shift   9722 pins  worst  109.59 ps  0 over 150 ps

clk_sym meets its caps of 3.5 ns and 0.6 ns, but not the 3.0 ns and
0.4 ns that the tree is built for (latest sink 3.273 ns, skew 0.544 ns). The latest sinks are echo-tail
coefficients, the earliest read-data registers of echo table 5.

First route: shorts under an SRAM's pins
========================================

The trunk pass routed all 336 trunks on met3 and met4 with no fault, and
the detailed route then stopped improving at 15 faults from its eighth
iteration on (60,236, 27,149, 20,258, 4,232, 579, 97, 21, 21, 15, then 15
to the end). All 15 were met3 shorts between the trunk
clk_sym_sram_3_branch_net and the SRAM driver nets of g_table[0], on the
met3 track 0.49 um below the north SRAM's pin edge::

   violation type: Short
     srcs: net:clk_sym_sram_3_branch_net net:g_table\[0\].u_echo_table/u_sram/sram_driver_net_21797
     bbox = (566.5500, 1328.2300) - (566.8500, 1328.5300) on Layer met3

That trunk runs from the band-edge clkinv_16 in the read channel
(828.92, 1330.08 um) west along that met3 track under the whole macro,
up the write channel on met4 and back east on met3 to the cell beside the
clock pin, about 1.4 mm. The pin nets reach the macro's band-side met3 pins
from below across that track, and since the trunk is FIXED the router could
only short them. R23's tree had no trunk along that edge.

Fix: each trunk session blocks met3 along the band-side edge of every SRAM
over the macro's width, 1.6 um (two met3 tracks) deep, and takes the
blockages out before it writes, so that the block's route sees none of
them (flow/clock_trunk_hold.tcl, edge_keepouts). With them, the trunk pass
again routed all 336 trunks with no fault, with 9 diodes.

Second route: trunk diodes against padded gates
===============================================

The second route (commit c18e572) ended with no fault after its first
detailed route (60,146, 26,283, 19,959, 3,922, 534, 111, 32, 0) and three
antenna rounds (0 faults after each), with all 336 trunks equal to the
trunk pass, all 864 side pins given their via3 and stub, and every SRAM
swapped back to the flow's master. The ECO stage then stopped at its own
placement check::

   [WARNING DPL-0011] Padding check failed (7).
    g_table\[4\].u_echo_table/u_rdata_gate/u_cell_2
    ...
   [ERROR DPL-0033] detailed placement checks failed.

Each of the seven is a clock gate (sdlclkp_4) abutted by a diode of the
trunk pass, for example clock_trunk_diode_4 at 235.06 um against
u_rdata_gate/u_cell_2 at 235.98 um in row 126. repair_antennas sets its
diodes beside the gate pin without the chip's padding and leaves them
FIRM, the trunk pass then makes every trunk cell FIRM, so neither the route
step nor the ECO could move them, and the ECO's legalization of everything
else left them in place.

Fix: in each trunk-pass round the new diodes are made PLACED and legalized
with every other cell locked and the padding in force, then locked, and
the pass ends on check_placement (commits 10f9db9 and 9cab98a; the first
legalized none, because the diodes were still FIRM). The third route's
trunk pass moved its 5 and 4 new diodes by up to 2.7 and 5.0 um, passed
the placement check, and routed all 336 trunks with no fault and 9
diodes, 1,272 trunk cells FIRM.

Detailed route
==============

Build 2's trunk pass legalized its 5 and 4 new diodes, passed the placement
check and routed all 336 trunks on met3 and met4 with no fault (9 diodes,
1,272 trunk cells FIRM). The block's detailed route ended with no fault,
and so did each of the three antenna rounds, every one starting from the
trunk wires of the pass (5_2_route.log)::

   iteration      0       1       2      3    4    5   6  7  8
   faults    60,064  26,342  20,041  4,254  609  125  20  5  0

   antenna round          1      2     3
   violations found      88     10     1
   route faults     3,319 ... 0   279 ... 0   0

   clock_trunk: 336 trunks equal to the trunk pass
   sram_pin_access: 864 side pins given their via3 and met3 stub
   sram_pin_access: 8 SRAMs swapped from sky130_sram_1kbyte_1rw1r_32x256_8_access to sky130_sram_1kbyte_1rw1r_32x256_8

The third round found one violation and repaired it. The route step
checks no further, and the ECO's own rounds check again.

ECO stage
=========

The ECO stage read its own extraction (setup +0.22 ns, hold +0.06 ns, TNS
0), inserted 27 buffers for 28 slew misses and found no setup or hold
violation. It routed again the 87 nets of edited cells, 27 nets without a
wire (the new buffers') and 4 nets split on a pin at a gcell line, with no
fault after its route (368, 51, 35, 3, 0) and after its one antenna round
(2 violations; 77, 26, 24, 0). All 336 trunks were equal to the trunk
pass, no SRAM stub needed drawing again, the SRAMs went back to the flow's
master as the last edit, the placement check passed, and both supply nets
were in one piece (6_0_eco.log).

The picture of the final layout is r25_final_layout.png.

Signoff and checks
==================

`make signoff` ran signoff and then the project's checks on the ECO's
database. Its own signoff run was killed by the kernel for lack of memory
(make's status 137) while two more signoff runs of the same database ran
beside it, a recorded one and a release one, started by hand to save time;
the checks ran to their end. Before it had stopped it had failed
antenna and electrical, with the same items as below, and passed 18 checks.

signoff run signoff/pma_rx.toml -D variant=eco --record -j 4 read the ECO's
database and GDS at commit 9d33f8b (9cab98a with the emptied pending list)
and wrote runs/signoff.csv. Its verdict was SIGNOFF FAIL with 27 checks
passed, antenna and electrical failed::

   FAIL  antenna      0 of 1 items passed
           fail nets: 2 nets break an antenna rule: net46 on met4 at
           g_table[6].u_echo_table/u_sram/u_macro/wmask0[2] (ratio 2223.07, at most
           400.00), net45 on met4 at g_table[6].u_echo_table/u_sram/u_macro/wmask0[1]
           (ratio 2023.07, at most 400.00)
   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 1 pins over; worst _558_/B 1.516 ns (at most 1.5)
           fail slew/shift/ss_100C_1v60: 1 pins over; worst _558_/B 1.516 ns (at most 1.5)
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed       (density not checked)
   PASS  ir           2 of 2 items passed       (0.90% on VDD and on VSS)
   SIGNOFF FAIL pma_rx (not signed off): 27 passed; failed: antenna, electrical

signoff run signoff/pma_rx.toml -D variant=eco --release -j 3 on the same
database, beside the recorded run, applied the release bars and ended in
SIGNOFF FAIL with 28 checks passed (its record check compared 17 figures
and passed, where the recorded run wrote them) and the same two failed, antenna and electrical, with the same
items. Release 1.0 therefore stands with these two open.

.. table:: R23 against R25 (signoff on the ECO's database, and make checks)

   ===========================  ===========================================  ===========================================
   Check                        R23 (commit 8d43c07)                         R25 (commit 9d33f8b)
   ===========================  ===========================================  ===========================================
   Verdict                      FAIL, 22 passed                              FAIL, 27 passed
   clocks                       open: 393.65 ps at 2,268 of 9,722 pins       pass, 13 of 13
   macros                       fail: 108 side pins differ from the LEF      pass, 7 of 7
   lvs                          fail: 108 faults at the SRAM edge            pass, 10 of 10
   drc                          fail: 8 m3.2 at the stub notches             pass, 3 of 3
   grid                         fail: VDD and VSS cut off                    pass, 7 of 7
   ir                           not read                                     pass, 0.90% on VDD and VSS
   antenna                      fail: 5 nets on met3 at addr1[3], to 2,040   fail: 2 nets on met4 at wmask0, to 2,223
   electrical                   pass                                         fail: 1 pin at 1.516 ns against 1.5 ns
   Setup, hold (worst)          +0.125 ns, +0.089 ns                         +0.224 ns, +0.070 ns
   Power                        160.33 mW                                    170.51 mW
   Reserved tracks              4 misses                                     0 misses
   Clock trunks                 138 misses                                   0 misses
   Padding, floorplan           0 misses                                     0 misses
   clk_sym at ss (project)      2.696 to 3.186 ns, skew 0.491 ns             2.587 to 3.168 ns, skew 0.581 ns
   clk_sym at ff (project)      1.109 to 1.433 ns, skew 0.323 ns             1.063 to 1.331 ns, skew 0.268 ns
   clk_ring at ss (project)     2.202 to 2.489 ns                            2.161 to 2.480 ns
   Scan shift                   12 x 810, in order                           12 x 810, in order (826 shifts, 103 s)
   Four-state reset             0 misses                                     0 misses
   ===========================  ===========================================  ===========================================

The R23 column is the README's as it stood before this run. Every figure
that differs names its run in that table.

Open
====

* The two antenna nets drive wmask0[1] and wmask0[2] of g_table[6] on
  met4. OpenROAD's check_antennas, with the same 0.06 um2 gate area on
  those pins in the flow's LEF and in the routing copy, found no violation
  after the route step's rounds and after the ECO's one, and signoff finds
  ratios over 2,000. Why the two checks differ on these nets was not read;
  the route was on the copy, whose pins carry the stub as pin metal, which
  may count as pin in one check and as wire in the other.
* _558_/B is 16 ps over the slew limit on signoff's extraction; the ECO's
  repair_design on its own extraction did not list it. No second ECO round
  was run.
* clk_sym's skew (0.581 ns) is within its cap by 19 ps, and the tree still
  misses the 3.0 ns and 0.4 ns that it is built for.
* The release run's own signoff was killed for lack of memory, as said
  above; the recorded and the release runs were separate runs of the same
  database.
