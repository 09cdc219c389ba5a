===================================
R31 Release 1.2 ECO, Spread at 60%
===================================

R31 ran the release 1.2 ECO stage at commit 52b21ad (05:30 to 06:43,
stopped after four passes of the detailed route). After seeding, 1,619 of
the 1,646 new cells moved to the nearest 20 um bin under 60% of its area;
no start cell moved. The 145 new flops went on 66 leaf nets, planned to
land at 2.449 ns at the latest on clk_ring (released spread 2.160 to 2.479
ns) and 3.063 ns on clk_sym (2.587 to 3.168 ns). The chains hold 822 and
823 flops with 2 new lockup latches. The repair left setup +0.22 ns and
hold +0.06 ns on the stage's own extraction, with no start cell resized or
removed, and 2,017 nets were routed again.

Route
=====

The incremental global route again ended with congestion (GRT-0115), and
the detailed route's passes fell slowly::

   [INFO DRT-0199]   Number of violations = 32683.
   [INFO DRT-0199]   Number of violations = 14478.
   [INFO DRT-0199]   Number of violations = 12804.
   [INFO DRT-0199]   Number of violations = 9533.

At about 10 minutes a pass, that trend would not reach zero within the
session, and the run was stopped.

Global route probes
===================

Two global routes were run alone on the stage's repaired database
(6_0_eco12_repaired.odb, before its route), with the flow's layer
adjustments and the reserved tracks lifted:

.. table:: Global route probes on R31's repaired database

   ===============================================  ==============  ==================  ===================
   Probe                                            Nets routed     Overflow, total     Max H / max V
   ===============================================  ==============  ==================  ===================
   Only the nets without a wire, others as they     2,017           4,845               13 / 14
   stand (as in the stage)
   Every signal wire removed, clock wires kept      every signal    1,163               6 / 6
   ===============================================  ==============  ==================  ===================

In the second probe 748 of the 1,124 congested gcells carry a net of the
change, and the overflow lies in the middle of the band, at x 1,200 to
1,800 um and y 400 to 1,200 um, where the new cells stood beside the
detector, the status crossing and the ring. Of the 2,017 nets, 1,655 are
new and 362 are released nets that gained pins (2,757 pins), among them a
reset leaf net of 201 pins, net83 at the root of the scan enable with 147,
and 66 clock leaves.

Cause and next step
===================

The released band is full in its middle (design review L-8), and the new
logic's own nets add demand there that the released wires leave no room
for, even at 60% cell area. The next run, R32 (commit 6ce2b0a),
spreads the new cells to bins under 45% of their area, which on R30's
placement moved cells 152 um on average and 388 um at most. The new flops'
reset pins are still joined at a leaf of the reset tree, which makes it a
net of 201 pins routed again; joining them at the tree's root is left open.

No layout picture is kept: the run was stopped before a routed database, and a picture of the placed cells does not tell the new cells from the released ones.
