=============================
pma_rx Integration Notes
=============================

1 Block
=======

pma_rx is delivered as a hard block with its GDS, LEF, Liberty views,
netlist, SPEF and SDC. It uses met1 to met4. met5 over the block belongs to
the chip, and the block's supply pins are its met4 straps.

.. table:: Outline

   ==================  ==========================
   Item                Value
   ==================  ==========================
   Die                 2894.78 x 1821.72 um
   Core offset         10.12 um (x), 13.60 um (y)
   Top signal layer    met4
   Top supply layer    met4
   Supplies            VDD, VSS (1.8 V nominal)
   ==================  ==========================

2 Power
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

Signoff's power sources are these crossings, written by the power-source
script from the routed database. The static IR drop of each rail must stay
within 3% at the workload's power with 5 mW counted for each SRAM. Straps
further apart than these raise the drop.

3 Clocks and Timing
===================

clk_sym arrives with the AFE's samples at the west edge and clk_ring at the
north edge. The AFE and PCS interfaces are clocked from the same clk_sym root
as the block, so their own clock insertion should match the block's, which
is at most 3.5 ns with at most 0.6 ns of skew at the slow corner. Port
budgets are given in the pma_rx Interface and count from the mean clock
arrival at the block's registers.

4 Reserved Tracks
=================

Every fourth met4 track (x = 0.46 + 3.68 k um from the die origin) is kept
free of block shapes outside the SRAMs, for the chip's port-to-port control
and test routing. The chip may route met4 on those tracks across the block.

5 Test
======

Twelve scan chains run from scan_in to scan_out on the south edge. In shift
mode both clocks are driven from one 25 MHz tester clock, scan_en and
test_mode are high, and both resets are held inactive.

6 Hand-off Views
================

The hand-off views are built from the final database and its GDS into
build/pma_rx/handoff/, which is not committed. Each view is first written to
the work folder below it and read back by the tool that uses it, and it is
moved into place only when the read-back passes with no warning or error in
its log. The logs of every step stay in the work folder.

::

   make views
   make views FINAL_DB=build/.../6_final.odb FINAL_GDS=build/.../6_final.gds HANDOFF=build/...

FINAL_DB defaults to the 6_final.odb of the variant that sign-off reads
(FINAL_VARIANT, base unless set, or eco for the ECO stage's), FINAL_GDS to the GDS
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

The views were last built from the final database of run R15 (make views
FINAL_VARIANT=base), which is not signed off: its route has 290 router
faults at the SRAM side edges and seven shorts between SRAM pin nets, and
the ECO stage did not complete (run R16). Every read-back passed, in 7
minutes on 4 threads. The clock arrivals that the hand-off SDCs hold, the
early and late arrival at the reference register, are as follows.

.. table:: Clock arrival at the port registers, run R15

   ========  ======  ===============  ===============
   Clock     Mode    ss, max RC (ns)  ff, min RC (ns)
   ========  ======  ===============  ===============
   clk_sym   func    2.662 to 2.942   1.038 to 1.147
   clk_sym   shift   2.662 to 2.942   1.038 to 1.147
   clk_ring  func    2.231 to 2.465   0.796 to 0.879
   clk_ring  shift   2.231 to 2.465   0.796 to 0.879
   ========  ======  ===============  ===============

The SRAM has only a typical view (TT, 1.8 V, 25 C), which stands in at both
corners. Every figure that rests on the SRAM's timing is therefore an
estimate, and the SDCs derate the SRAM's cell delays by 10% early and late
for this reason.

6.1 Layout and Abstract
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

6.2 Timing Models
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

6.3 Netlists and Parasitics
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

6.4 Constraints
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

7 Chip-Rule Script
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
across the block as the abstract shows them open (section 6.1), places the
met5 straps and via4 arrays of section 2, and applies the rules to its own
logic up to the block's pins.
