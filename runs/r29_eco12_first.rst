===================================
R29 Release 1.2 ECO, First Run
===================================

R29 is the first run of the release 1.2 ECO stage on the real change
(`make eco12 NUM_CORES=8` at commit 1efdb94, 04:01 to 04:47, stopped in the
detailed route). The netlist change held 145 new flops, 34 changed frame
registers, 2 changed clock gate enables and 1,509 copied cone cells; the
stage placed 1,654 new cells with no start cell moved, hung the new flops
on 53 leaf nets and stitched them into chains of 823 and 822 flops.

Fault
=====

The incremental global route took 20 minutes and ended with congestion
(GRT-0115), and the first pass of the detailed route left 44,152 faults,
nearly all shorts on met1 to met3::

   [INFO DRT-0199]   Number of violations = 44152.
   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        0      0   1443      0   1415      0   1459      0     30
   Short                0      1  13686    217  14023    219   7146     62   1732

The run was stopped there. The placed database (6_0_eco12_placed.odb) was
read in 40 um bins. The quality unit, which reads the detector's error
register at (1,500 to 1,575, 800) um, stood at the south edge, in the
channel between g_table[5] and g_table[6]:

.. table:: New cells by 40 um bin, R29 (the six fullest bins)

   ===============  =========  ===========  ===================
   Bin (um)         New cells  New um2      Utilization of bin
   ===============  =========  ===========  ===================
   1320, 40         144        897          0.67
   1360, 80         122        694          0.56
   1400, 40         98         1,025        0.78
   1400, 0          77         634          0.49
   1320, 0          70         352          0.29
   1360, 40         53         1,304        0.94
   ===============  =========  ===========  ===================

Of the cells in x 1,280 to 1,480 um below y 160 um, 631 were copied cone
cells and 105 the quality unit's flops.

Cause
=====

The placement seeds each new cell at the mean of its placed neighbours,
round by round. The new flops' data neighbours were all new, so in the
first round their only placed neighbours came through the scan enable,
whose root is the port buffer at the south edge, and through a copy of the
reset synchronizer's test multiplexer, which the derivation had copied
from the new netlist beside the test_mode port. The flops went south, and
their cones followed them.

Fix
===

Commit 0b10616:

- The derivation maps a cone net that also drives the reset pin of a
  matched, unchanged register onto that register's reset net in the
  database, so the new flops join the released reset tree. The copied
  cone fell from 1,509 to 1,501 cells, and the netlist check still proves
  314 of 314 new and changed inputs equal to the new netlist (0 misses).
- The placement ignores the scan and clock pins of a new cell and uses nets
  of more than 24 pins only in a round that would otherwise place nothing.

The run that follows is R30.

No layout picture is kept: the run was stopped before a routed database, and a picture of the placed cells does not tell the new cells from the released ones.
