=============================
pma_rx Integration Notes
=============================

These notes are the datasheet of pma_rx release 1.2 as a hard block. Every
measured figure comes from the released database, the electrical stage's
final database of run R54, unless its row names another run. That database
is release 1.1's final database (run R26) with release 1.2's ECO stage
(runs R48 and R49), fix stage (R51) and electrical stage (R54) on it.
Signoff's recorded run on it gave SIGNOFF PASS, and every project check
reads 0 misses. Release 1.1's figures are given where a chip that carries
it needs them; release 1.1 misses the SRAM input slew of section 10.
Section 10 says what was run for these figures and what was not.

1 Block
=======

pma_rx is delivered as a hard block with its GDS, LEF, Liberty views,
netlists, SPEF and SDC (section 8). It uses met1 to met4. met5 over the
block belongs to the chip, and the block's supply pins are its met4 straps.

.. table:: Outline

   ==================  ===============================================
   Item                Value
   ==================  ===============================================
   Die                 2895.24 x 1821.72 um (5,274,274 um2)
   Core                2875.00 x 1795.20 um at (10.12, 13.60) um
   Top signal layer    met4
   Top supply layer    met4
   Supplies            VDD, VSS (1.8 V nominal; timed at 1.60 V, ss)
   SRAMs               8 x sky130_sram_1kbyte_1rw1r_32x256_8
   Standard cells      550,435 instances with fill and taps; 151,361 without fill
                       (final report)
   Utilization         44.04% at the floorplan, 46.22% final (project clock-tree check)
   Signed off          signoff: SIGNOFF PASS, 30 checks passed (run R54); project
                       checks: 0 misses (run R54)
   ==================  ===============================================

2 Ports
=======

The table gives every signal port by edge, with its layer and the span of
its pin centres along the edge, in um from the die's lower-left corner
(x on the north and south edges, y on the west and east edges). It was
written by scripts/views/port_table.py from the released database, and
release 1.1's database (run R26) gives the same table. The
budget is the share of the clock period that the chip may use outside the
block: an input arrives at most that long after, and an output is
captured no earlier than that long after, the block's mean clock arrival
at its registers (section 3). The pma_rx Interface, section 2, gives each
port's function.

.. table:: Ports of the released database (runs R54 and R26)

   =====  ============  ======  ====  =====  ==================  ==================
   Edge   Port          Dir     Bits  Layer  Position (um)       Budget
   =====  ============  ======  ====  =====  ==================  ==================
   West   afe_adc0      input   10    met3   829.94 to 878.90    4.7 ns
   West   afe_adc1      input   10    met3   883.66 to 933.30    4.7 ns
   West   afe_phase     output  7     met3   938.74 to 970.70    4.7 ns
   West   afe_tx_sym    output  2     met3   976.14 to 982.26    4.7 ns
   West   clk_sym       input   1     met3   987.02              clock
   West   rst_sym_n     input   1     met3   993.14              async
   North  clk_ring      input   1     met2   1437.27             clock
   North  ring_sdi      input   1     met2   1441.87             20.0 ns (clk_ring)
   North  ring_sdo      output  1     met2   1446.47             20.0 ns (clk_ring)
   North  ring_upd      input   1     met2   1451.07             20.0 ns (clk_ring)
   North  rst_ring_n    input   1     met2   1455.67             async
   East   pcs_rx_sym    output  2     met3   894.54 to 900.66    6.0 ns
   East   pcs_rx_valid  output  1     met3   905.42              6.0 ns
   East   pcs_tx_ready  output  1     met3   911.54              6.0 ns
   East   pcs_tx_sym    input   2     met3   916.30 to 922.42    6.0 ns
   East   pcs_tx_valid  input   1     met3   927.18              6.0 ns
   South  scan_en       input   1     met2   1389.43             6.0 ns (static)
   South  scan_in       input   12    met2   1393.57 to 1444.63  6.0 ns (static)
   South  scan_out      output  12    met2   1449.23 to 1499.83  6.0 ns (static)
   South  test_mode     input   1     met2   1504.43             static
   =====  ============  ======  ====  =====  ==================  ==================

scan_en, test_mode, scan_in and rst_*_n hold their budgets in the
constraints, but are static or asynchronous in functional use. Every output
is driven from a register. In the shift mode every port is timed against
the 25 MHz tester clock on both clock ports.

2.1 Link Quality
----------------

Release 1.2 adds the read-only register QUALITY at ring address 0x015: the
mean square of the detector's error over each window of 65,536 symbols
(mse), a signal quality index in 3 dB steps (sqi), and a valid bit. The
pma_rx Interface, section 5.6, gives the fields. QUALITY is a figure of the
slice alone. The chip's link monitor must read it together with the PCS's
link status: valid needs a quarter of the window's decisions to be nonzero,
so a silent far end reads valid 0, but a window that the PCS has not locked
to can still read valid. valid also reads 0 while the symbol domain is in
reset or its table sweep runs (STATUS.sym_ready low), and mse and sqi then
keep the last window's values. The ID register's version field reads 2.

3 Clocks
========

clk_sym arrives at the west edge and clk_ring at the north edge. The AFE
and PCS interfaces are clocked from the same clk_sym root as the block, so
their own clock insertion should match the block's. The table gives the
insertion delay from the clock port to the register clock pins, measured
on the released database by the project's clock-tree check with the kit's
max RC extraction at ss and min RC at ff (the SRAM clock pins are included
for clk_sym).

.. table:: Clock insertion delay and skew (run R54)

   ========  =========  =======  ==================  =========  =================
   Clock     Period     Corner   Insertion (ns)      Skew (ns)  Cap
   ========  =========  =======  ==================  =========  =================
   clk_sym   13.333 ns  ss       2.658 to 3.243      0.586      3.5 ns, 0.6 ns
   clk_sym   13.333 ns  ff       0.993 to 1.210      0.217      -
   clk_ring  40.0 ns    ss       2.270 to 2.692      0.422      3.5 ns, 0.6 ns
   clk_ring  40.0 ns    ff       0.807 to 0.976      0.169      -
   ========  =========  =======  ==================  =========  =================

Release 1.1 (run R47, R26's database) reads clk_sym 2.656 to 3.240 ns at ss
(0.584 ns of skew) and clk_ring 2.248 to 2.580 ns (0.332 ns).

The port budgets count from the arrival at the register nearest the mean,
which the hand-off SDCs hold as figures (section 8.4):

.. table:: Arrival at the reference register (run R54)

   ========  ======  ===============  ===============
   Clock     Mode    ss, max RC (ns)  ff, min RC (ns)
   ========  ======  ===============  ===============
   clk_sym   func    2.685 to 2.968   1.020 to 1.128
   clk_sym   shift   2.685 to 2.968   1.020 to 1.128
   clk_ring  func    2.245 to 2.481   0.809 to 0.894
   clk_ring  shift   2.245 to 2.481   0.809 to 0.894
   ========  ======  ===============  ===============

The clock-pin slew at typical, which signoff caps at 150 ps, was met:
signoff's clocks check passed all 13 items on the released database, with
142.81 ps at worst over 9,871 register clock pins, at u_register_ring/u_status_cdc/status_mse[9] (run R54;
release 1.1, run R26: 105.27 ps over 9,722 pins).

clk_ring may stop between frames, with ring_upd low. The crossings hold
their state while it is stopped and complete when it returns, so the status
registers and COEF_STATUS are not brought up to date in that time. From
release 1.2 it must run through a symbol reset, whose minimum low time is
counted in clk_ring cycles as well (pma_rx Interface, section 6).

4 Resets
========

Both resets are asynchronous, active low, and are synchronized to their own
clocks inside the block, with asynchronous assertion and a release after two
edges of that clock. test_mode bypasses both synchronizers. The pma_rx
Interface, section 6, says what each reset clears.

.. table:: Resets

   ===========  ======  ==============================  ==================
   Reset        Edge    Minimum low time                Release
   ===========  ======  ==============================  ==================
   rst_sym_n    West    4 clk_sym cycles (53.3 ns)      free, either order
   rst_ring_n   North   4 clk_ring cycles (160 ns)      free, either order
   ===========  ======  ==============================  ==================

A symbol reset near this minimum can delay the adoption of a waiting
configuration word by a few edges. Release 1.2 raises the minimum (pma_rx
Interface, sections 6 and 8).

Release 1.1 can lose a coefficient access that is pending when rst_sym_n
falls: it is reported done during the reset and is not carried out (the
window is given in the pma_rx Interface, section 8). With release 1.1 the
master must repeat, after a symbol reset, every access that a COEF_STATUS
read had not shown complete before rst_sym_n fell. Release 1.2 carries such
an access out after the reset.

The constraints time each reset input to the first synchronizer stage
within one clk_sym period (13.333 ns) with no hold check.

5 Test
======

Every flop and clock gate is a scan twin. Twelve chains run from scan_in
to scan_out on the south edge, stitched after placement in the order of a
Hilbert curve over the flops.

.. table:: Scan chains

   ==========================  ================================================
   Item                        Value
   ==========================  ================================================
   Chains                      12, from scan_in[k] to scan_out[k]
   Test ports                  scan_en, test_mode, scan_in[11:0], scan_out[11:0]
   Shift clock                 25 MHz on clk_sym and clk_ring from one tester clock
   Shift set-up                scan_en and test_mode high, both resets high
   Chain lengths               823 flops in chains 0, 2 and 3, 822 in the others;
                               chain 2 holds two lockup latches (dlxtn) around
                               its block of 340 clk_ring flops (positions 150 to
                               489, latches at 149 and 490), and chain 3 two
                               around its 9 clk_ring flops (306 to 314, latches
                               at 305 and 315)
   Shift simulated             every chain shifts in order (scripts/scan_shift.py on the released database, 839 shifts)
   ==========================  ================================================

6 Power
=======

The block's met4 straps are 1.6 um wide and lie midway between reserved met4
tracks. VDD and VSS alternate every 14.72 um, so each net has a strap every
29.44 um. The chip feeds them from horizontal met5 straps, which must be
placed as follows over the block, with a via4 array at every crossing with a
block strap of the same net.

.. table:: Chip met5 straps over the block

   =====  ===========  ============================  ===============
   Net    Width        y of the centre line (die)    Pitch per net
   =====  ===========  ============================  ===============
   VDD    3.2 um       22.5 + 90 k um                90 um
   VSS    3.2 um       67.5 + 90 k um                90 um
   =====  ===========  ============================  ===============

Signoff's power sources are these crossings, written by
scripts/power_sources.py from the routed database into
signoff/power_sources.toml. The static IR drop of each rail must stay
within 3% at the workload's power with 5 mW counted for each SRAM. Straps
further apart than these raise the drop.

.. table:: Static IR drop (signoff, run R54)

   =====  ===============  ===============
   Net    Worst drop       Limit
   =====  ===============  ===============
   VDD    0.896%           3%
   VSS    0.896%           3%
   =====  ===============  ===============

Signoff fed VDD at 1,366 and VSS at 1,420 crossings with ideal supplies
(static analysis, 5 mW counted for each SRAM), at a block power of 171.5 mW
from the workload's activity (release 1.1, run R26: 0.896% on each rail
at 170.50 mW).

7 Keep-outs and Reserved Tracks
===============================

Every fourth met4 track (x = 0.46 + 3.68 k um from the die origin) is kept
free of block shapes within 0.45 um outside the SRAMs, for the chip's
port-to-port control and test routing. The chip may route met4 of 0.30 um
on those tracks across the block, outside the SRAM footprints, where the
SRAMs use met4. The project's reserved-track check reads 0 misses on the
released database.

The block has no other keep-out. It has no met5 and no via4, so the chip may
route met5 anywhere over it as long as the straps of section 6 are kept.

8 Hand-off Views
================

The hand-off views are built from the final database and its GDS into
build/pma_rx/handoff/, which is not committed. Each view is first written to
the work folder below it and read back by the tool that uses it, and it is
moved into place only when the read-back passes with no warning or error in
its log. The logs of every step stay in the work folder.

::

   make views
   make views FINAL_DB=build/.../6_final.odb FINAL_GDS=build/.../6_final.gds HANDOFF=build/...

FINAL_DB defaults to the 6_final.odb of FINAL_VARIANT (eco, release
1.1's, unless set; eco12elec for release 1.2's), FINAL_GDS to the GDS
beside the database, and HANDOFF to build/pma_rx/handoff. A single view is
built by naming its file as the target. The generators are in scripts/views/,
and the same database gives the same files on every run.

The views are listed below.

.. table:: Hand-off views

   ================  ==========================================  =============================================
   File              Contents                                    Read back by
   ================  ==========================================  =============================================
   pma_rx.gds        routed block with the SRAM layout merged    KLayout
   pma_rx.lef        abstract                                    OpenROAD, with the technology LEF
   pma_rx.v          flat netlist without supply pins            OpenSTA, linked to the cell and SRAM Liberty
   pma_rx.pg.v       flat netlist with supply pins               OpenSTA, linked to the cell and SRAM Liberty
   pma_rx_slow.lib   timing model at ss_100C_1v60, max RC        OpenSTA
   pma_rx_fast.lib   timing model at ff_n40C_1v95, min RC        OpenSTA
   pma_rx_slow.spef  parasitics with max RC                      OpenSTA, with pma_rx.v
   pma_rx_fast.spef  parasitics with min RC                      OpenSTA, with pma_rx.v
   pma_rx_func.sdc   functional mode constraints                 OpenSTA, with pma_rx.v at both corners
   pma_rx_shift.sdc  scan shift mode constraints                 OpenSTA, with pma_rx.v at both corners
   ================  ==========================================  =============================================

The views of release 1.2 were built by make views FINAL_VARIANT=eco12elec
NUM_CORES=2 from the final database and GDS of run R54 (commit 71a8c7a),
and those of release 1.1 by make views NUM_CORES=2 from R26's (commit
c927cb0). Every read-back passed (make's exit status 0, every log in the
work folder free of warnings and errors). No port is timed through an SRAM in either model.
The clock arrivals that the hand-off SDCs hold, the early and late arrival
at the reference register, are those of section 3.

The SRAM has only a typical view (TT, 1.8 V, 25 C), which stands in at both
corners. Every figure that rests on the SRAM's timing is therefore an
estimate, and the SDCs derate the SRAM's cell delays by 10% early and late
for this reason.

8.1 Layout and Abstract
-----------------------

The GDS is the flow's own stream of the final layout, in which the SRAMs'
layout is already merged, copied unchanged. The read-back requires a single
top cell named pma_rx, no cell that is empty or referenced without being
defined, and the SRAM cell placed with its layout.

The abstract is written by OpenROAD's write_abstract_lef with every occupied
layer closed over the outline. That closes met4 too, so met4 is rewritten
to leave the reserved tracks open as the chip sees them. Its contents are
as follows.

.. table:: Abstract

   ============  ======================================================================
   Item          Content
   ============  ======================================================================
   Outline       the die, with the origin at its lower-left corner
   Signal pins   met3 on the west and east edges, met2 on the north and south edges
   Supply pins   VDD and VSS, on the met4 straps
   Antenna       gate and diffusion area of the cells on each signal pin's net
   Obstructions  wells, li1 and met1 to met3 over the whole outline
   met4          closed, except 0.45 um to either side of each reserved track outside the SRAMs
   ============  ======================================================================

Within an SRAM's footprint the reserved tracks stay closed, because the SRAM
uses met4 there. The open channels hold only if the final layout has no met4
on them, which the project's reserved-track check judges (make checks). The
abstract does not check the layout. It leaves out the block's own wiring on
the port nets, so it gives no partial metal antenna area, and it has no
obstruction on via4 or met5, which belong to the chip.

The read-back takes the ports from pma_rx.pg.v. Each port must have a pin of
the same direction on its layers, each signal pin must reach the outline,
no reserved track may be closed over the whole height and at least one must
be open over it, and met4 must be closed midway between reserved tracks.

8.2 Timing Models
-----------------

Each model is written by write_timing_model in a session that loads one
corner only. With both corners loaded, the fast model would take the slow
corner's clock-to-output and hide hold misses at the chip. The session reads
the final database, the corner's cell Liberty, the SRAM's Liberty, the
corner's SPEF and the functional constraints without set_driving_cell,
because the writer counts a clock port's driving cell into every arc. scan_en
and test_mode are left free, so that the model holds the arcs of both modes.

A model gives the insertion delay of each clock port as its minimum and
maximum clock-tree path, the setup and hold of each input against its clock,
the clock-to-output delay of each output against its load, and the
capacitance of each pin. VDD and VSS are supply pins at the corner's nominal
voltage. An arc that reaches or leaves an SRAM is an estimate. Its pin
carries an "estimate" comment, and the library's comment attribute names
every such port, or none.

The models leave out the following, which the chip must allow for:

* derates, which the writer sets aside, so the chip's own derates apply to
  the model as to any cell
* paths inside the block, and the crossings between its clocks
* the slew at the input pins, since setup, hold and insertion delay are
  single figures taken with a sharp edge at the pin and clock-to-output is
  tabled against load only

The read-back reads each model in OpenSTA and requires its pins to be
exactly the ports of pma_rx.v.

8.3 Netlists and Parasitics
---------------------------

Both netlists are written by write_verilog from the final database. They
leave out the tap and fill cells, which hold no device and have no Liberty,
and any other cell without Liberty stops the build. The read-back links each
netlist against the slow cell Liberty and the SRAM's Liberty, and requires
the VDD and VSS ports in pma_rx.pg.v and none in pma_rx.v.

The SPEFs are extracted by OpenRCX from the final database with the kit's RC
rules, rules.openrcx.sky130A.max.calibre for the slow corner and
rules.openrcx.sky130A.min.calibre for the fast corner, as signoff extracts
them. Neither the rules nor the technology LEF give a via resistance, so
each cut layer takes the kit's typical contact resistance from its SPICE
parameters at both corners, as listed below.

.. table:: Via resistance

   =====  =========  =============
   Cut    Parameter  Ohm a cut
   =====  =========  =============
   mcon   rcl1       9.3
   via    rcvia      4.5
   via2   rcvia2     3.41
   via3   rcvia3     3.41
   via4   rcvia4     0.38
   =====  =========  =============

Coupling capacitance under 0.1 fF is grounded. The date in the SPEF header
is left empty, so that the same database gives the same file. No nominal RC
view is written. The read-back reads each SPEF with pma_rx.v and requires
parasitics on every net that drives a load.

8.4 Constraints
---------------

The hand-off SDCs are the project's functional and shift constraints,
written out to stand alone. The project's own SDCs count the port budgets
from the mean clock arrival through a helper of the sign-off tool, which
names the register nearest the mean as reference pin. The hand-off SDCs hold
that register's arrival as figures instead. They are measured on the final
database with each corner's extracted SPEF and with the mode's own drivers,
case analysis and derates. A -max delay adds the late arrival to an input
budget or subtracts it from an output budget, and a -min delay uses the
early arrival in the same way, as a reference pin would. The clocks are
propagated.

Each SDC holds the figures of both corners and takes those of the corner
whose cell Liberty is loaded. With both loaded, it stops unless
pma_rx_corner is set to slow or fast ahead of read_sdc. The read-back reads
each SDC with pma_rx.v at each corner and allows no warning, so every name
in it matches the netlist.

9 Chip-Rule Script
==================

The chip-rule script, flow/chip_rules.py, applies the chip's rules (pma_rx
Specification, section 5.3) to the installed kit and writes the files
through which the block's flow follows them. It is run as

::

   python3 flow/chip_rules.py build/pma_rx/flow/chip_rules

and the Makefile runs it through make sram-views, ahead of every flow stage,
whenever the script or the kit's SRAM LEF is newer than its output. The
output folder is not committed. The platform is taken from PLATFORM_DIR
(default $FLOW_HOME/platforms/sky130hd, with FLOW_HOME at /opt/orfs/flow)
and the kit from PDK_ROOT (default /opt/pdk).

The script reads the following files.

.. table:: Chip-rule script inputs

   ======================================  ========  =====================================
   File                                    From      Used for
   ======================================  ========  =====================================
   make_tracks.tcl                         platform  the kit's routing tracks
   lef/sky130_fd_sc_hd.tlef                platform  routing layer names
   lef/sky130_fd_sc_hd_merged.lef          platform  placeable cells
   lib/sky130_fd_sc_hd__tt_025C_1v80.lib   platform  signal pins of each cell
   sky130_sram_1kbyte_1rw1r_32x256_8.lef   kit       the SRAM's abstract
   ======================================  ========  =====================================

It writes the following files into the output folder.

.. table:: Chip-rule script outputs

   ======================================  ==========================================================  ==============================
   File                                    Contents                                                    Read by
   ======================================  ==========================================================  ==============================
   make_tracks.tcl                         the kit's tracks without every fourth met4 track            floorplan track set-up
   clock_trunks.tcl                        met3 and met4 for clock routing and its wire estimate,      clock tree and global route
                                           with procedures that list and report the trunk nets         hooks, clock-trunk check
   padding.tcl                             one site of padding to each side of every cell with five    placement, clock tree and
                                           or more signal pins, and of conb_1                          global route hooks, checks
   sky130_sram_1kbyte_1rw1r_32x256_8.lef   the kit's LEF with the met4 obstructions opened where the   the root Makefile, which adds
                                           supply stubs enter the four vertical supply stripes from    antenna gate areas for the
                                           the write side, 0.4 um clear beside each stub               flow's copy
   ======================================  ==========================================================  ==============================

The script stops with a message when a kit file is missing or when the kit
differs from what the rules assume: met4 tracks other than x = 0.46 +
0.92 k um, no met3 or met4, din0 off the bottom edge of the SRAM's LEF, other
than four vertical met4 supply stripes, or no obstruction to open.

The script shapes the block's flow only. The keep-out beside each reserved
track is placed by the floorplan script, the supply straps by the power grid
script, and the final layout is judged by the project's checks. It writes
nothing for the chip's own flow. The chip routes on the reserved tracks
across the block as the abstract shows them open (section 8.1), places the
met5 straps and via4 arrays of section 6, and applies the rules to its own
logic up to the block's pins.

10 What Was Run
===============

Release 1.2 is the electrical stage's final database of run R54, built at
commit 0d6c6f3 on the fix stage's database of run R51, which was
built on the ECO stage's database of run R49 (runs/r49_eco12_final.rst,
runs/r51_eco12_fix.rst, runs/r54_eco12_elec_final.rst). Each stage ran in
the same build folder with the stages before it kept as they stood, not
from an empty folder. On it were run:

* signoff run signoff/pma_rx_r12.toml --record (commit 71a8c7a): SIGNOFF
  PASS, 30 checks passed
* make checks FINAL_VARIANT=eco12elec SYNTH_VARIANT=r12: 0 misses in every
  check, from which come the clock figures of section 3 and the scan
  figures of section 5; the SRAM slew check reads 0 of the 400 switching
  SRAM signal inputs over 0.15 ns at ss on the max RC extraction (0.147 ns
  at worst)
* make views FINAL_VARIANT=eco12elec NUM_CORES=2: every view written and
  read back (section 8); each timing model is written in a session with
  only its own corner's Liberty, so the fast model's clock-to-output is
  the fast corner's (1.236 ns for pcs_rx_valid at the smallest load, against 3.376 ns in the slow model)
* scripts/views/port_table.py: the port table of section 2, the same on
  R26's and R54's databases

Release 1.1 is the ECO stage's final database of run R26: the ECO of
commit 8cd0185 on the routed block of run R25, which `make signoff` built
from an empty build folder at commit 9cab98a (runs/r25_closure_pass.rst,
runs/r26_eco_round.rst). On it were run signoff run signoff/pma_rx.toml -D
variant=eco --record and --release (commit c927cb0, SIGNOFF PASS, 29 and
30 checks passed), make views NUM_CORES=2, and make signoff NUM_CORES=8
from an empty build folder at commit 50c4de9 (run R27: the same database
bit for bit, SIGNOFF PASS). make checks (run R47, on the same database
rebuilt bit for bit at commit 029d252) reads 0 misses in every check but
the SRAM slew check: 27 of the 400 switching SRAM signal inputs read 0.319
to 0.843 ns at ss on the max RC extraction against the 0.15 ns to which
the SRAM view can be trusted (pma_rx Specification, section 5.6), so setup
at those inputs rests on a view used past its range. The miss stands in
signoff/pending. Release 1.1's configuration gave SIGNOFF PASS (30 passed)
on run R28's database, which equals R26's, after its settings moved into
signoff/pma_rx_common.toml.

Not run: a check of the views at a chip level (no chip top exists here),
a timing check of the models against flat timing, a density check (signoff
leaves density out), and any check inside the SRAMs, which signoff treats as
black boxes. The SRAM timing is typical only, so every arc through an SRAM
is an estimate.
