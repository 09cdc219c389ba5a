=====================================================
R12 Reserved-track blockage and SRAM side-pin trial
=====================================================

R12 changes the met4 blockage on each reserved track from the whole
keep-out (0.90 um wide) to the chip wire (0.30 um on the centre line), and
routes the frozen netlist globally again from the placement of R11. The
placement is the same, because global placement does not read met4
blockages (3_place.odb has the same size and the same tree as R11). The
SRAM side-pin access is then settled on a trial of one SRAM column pair
(make sram-trial).

Global route
============

The blockage change alone left the global router's met4 resource where it
was. The router reads the chip's met4 tracks (three of every four, on a
3.68 um pattern) as a uniform grid of 1.227 um pitch::

   [INFO GRT-0088] Layer met4    Track-Pitch = 1.2270  line-2-Via Pitch: 0.6150

and on that assumed grid each blockage between two real tracks takes a
track. Routes of the same database with the blockages removed, and with the
kit's regular tracks, gave the original (underated) met4 resource below.

.. table:: Global router's met4 resource on the R11 placement

   ==============================================  ===========  ==========
   Case                                            Original     Derated
   ==============================================  ===========  ==========
   Chip tracks, reserved blockages                 204,789      141,568
   Chip tracks, blockages removed                  359,339      282,555
   Kit tracks (0.92 um), reserved blockages        350,416      273,707
   met3, for comparison                            739,767      661,949
   ==============================================  ===========  ==========

The reserved lines hold no track, so the blockages cost the detailed router
nothing but its spacing. The project's global route step now lifts them
while the global router works and puts them back before the database is
written (flow/reserved_blockages.tcl). met4's derated resource is then 43%
of met3's, which is what its pitch, the reserved tracks and the straps leave.

.. table:: Global route of the frozen netlist, before and after

   ===============================  ===================  ===================
   Item                             R11                  R12
   ===============================  ===================  ===================
   met4 resource (derated)          141,568              282,555
   Overflow met3 / met4             109 / 427            0 / 0
   Setup WNS, first route           -3.20 ns             -2.02 ns
   Setup WNS, TNS after the step    -0.90 ns, -294.8 ns  -0.38 ns, -11.31 ns
   Hold after the step              +0.04 ns             +0.02 ns
   Antenna violations left          not repaired         0
   ===============================  ===================  ===================

With no overflow, the stock step's incremental routes would pass, but the
project's step is kept, because it lifts and restores the blockages and
legalizes the antenna diodes with the chip's padding. The antenna repair
(repair_antennas -iterations 5 -ratio_margin 30) found 1,633 violations and
left 14 after five rounds, with 7,471 diodes. The check after the last
incremental route found no violation. The setup of -0.38 ns is within 5%
of the 13.333 ns period (0.667 ns), so no spreading setting was tried.

The layout picture (r12_global_route.png) shows the placement that was
routed: the logic in the middle of the band between the SRAM rows, the
band's ends and the channels between the SRAM columns nearly empty.

SRAM side-pin trial
===================

The trial holds the block's south column pair (g_table[4] in R270 and
g_table[5] in MYR90), moved west by 100 reserved pitches so that the edges
keep their phase to the reserved tracks. Every signal pin has a buffer, the
inputs beside the pin as in the block and the outputs in a band north of
the macros, with ports on the north edge, so that the pins' nets run
through the read and write channels as in the block. The chip's tracks,
the block's track script, the reserved blockages, the power grid with the
SRAM supply stubs and the global-route settings are the block's own. A
route takes 3 to 5 minutes on 3 or 4 threads.

A single macro with short nets routed clean in 7 iterations with the old
and the new blockage alike, so the pair's channel traffic is what makes the
trial show the block's faults.

.. table:: Trial routes, 20 iterations unless stated

   =================================================  ========  ==============================
   Access                                             Faults    Kind
   =================================================  ========  ==============================
   Edge track 0.12 um inside (R11's flow)             3         met4 spacing at the west edge
   (a) Kit tracks, no moved track                     193       NS Metal (3 iterations)
   (b) Edge track and met4 band between the windows   1         met4 spacing, adjacent pins
   (c) As (b), via-in-pin on met3 and met4            1         the same fault
   (d) As (b), band held 0.05 um back from windows    175       met4 spacing and shorts
   (e) Kit tracks less the one at each edge           170       169 NS Metal (7 iterations)
   =================================================  ========  ==============================

The faults of the first row are the block's: a wire on the moved track
0.27 to 0.62 um inside the west edge beside the macro's obstruction::

   violation type: Metal Spacing
     srcs: inst:u_macro_west net:pin_u_macro_west_addr1_4
     bbox = (61.4200, 76.3500) - (61.7700, 76.9200) on Layer met4

Idea (a) brought back the non-sufficient metal of R07 and R08. With L-5 the
router still ends a met4 wire on the pin from the track 0.03 um inside the
edge and takes no access along the pin's axis (193 NS Metal after three
iterations; 204 faults after nine, when the run was stopped at its 30
minute limit).

Idea (b) blocks met4 in the band 0.62 um deep along each pin edge, in line
with the macro's obstruction between the pins (flow/floorplan.py, 224
blockages for the pair). No wire runs along the edge past a pin any more.
The one fault left lies between two pins 0.30 um apart (din0[14] and
dout0[8] of the west macro), whose clear windows meet. dout0[8] leaves its
pin by a wrong-way met4 jog 0.15 um off the pin's centre, 0.19 um from the
next pin::

   NEW met4 ( 60260 304300 ) ( 61270 * )
   violation type: Metal Spacing
     srcs: net:pin_u_macro_west_din0_14 net:pin_u_macro_west_dout0_8
     bbox = (61.1500, 304.4500) - (61.4200, 304.6400) on Layer met4

The same fault is the third of the first row. Each macro has 14 such pairs
on its read-write edge (gaps of 0.30 or 0.98 um), and one of them faulted.
Idea (c) adds the router's via-in-pin setting for met3 and met4, which
changed nothing. The router's pin-access code (FlexPA, where it builds the
access points of a pin) applies that setting to standard-cell pins only.

Idea (d) held the band 0.05 um back from each window, so that a via3 on a
met3 track 0.34 um off a pin's centre would clear it. It left a slit that
the router filled, and 175 faults. Idea (e) removed the track 0.03 um inside
each side edge, so that only the access along the pin's axis would be left,
and the router still ended its wires on the pins with too little overlap
(169 NS Metal after seven iterations, when the run was stopped). Both ran
with a local change to flow/floorplan.py or flow/make_tracks.tcl that was
not kept, so make sram-trial offers only the accesses edge_track, kit and
edge_band.

Idea (b) is taken into the block's floorplan, and the whole block's
detailed route is the test of it (runs R14 and R15).

Not run
=======

The trial has no timing, clock tree or antenna repair. The orientation
fallback of the design review was not tried.
