===================================
R30 Release 1.2 ECO, Dense Bins
===================================

R30 ran the release 1.2 ECO stage at commit 0b10616 (04:51 to 05:29,
stopped in the detailed route), with R29's two fixes: the new flops on the
released reset tree, and no seeding through scan, clock or wide nets. The
stage placed 1,646 new cells (1,501 cone cells and 145 flops) with no start
cell moved, hung the flops on 60 leaf nets, and stitched chains of 822 and
823 flops with 2 new lockup latches. The quality unit now stood beside the
detector, but the detailed route's first pass again ran into thousands of
faults::

   [WARNING GRT-0115] Global routing finished with congestion.
       Completing 30% with 9704 violations.
       Completing 60% with 20585 violations.

Cause
=====

The repaired database (6_0_eco12_repaired.odb) was read in 40 um bins. The
new cells sat where their seeds put them, and the legalizer packed them into
the nearest free sites:

.. table:: The fullest 40 um bins with new cells, R30

   ===============  =========  =======  ===================
   Bin (um)         New cells  New um2  Utilization of bin
   ===============  =========  =======  ===================
   1280, 1000       94         415      0.89
   1560, 760        84         648      0.88
   1520, 760        83         567      0.99
   1520, 800        82         652      0.92
   1280, 960        80         365      0.95
   ===============  =========  =======  ===================

In 20 um bins, the released logic band stands at 0.43 of its area at the
median, 0.65 at the 90th percentile and 0.71 at the 95th.

Fix
===

Commit 52b21ad: after seeding, each new cell whose 20 um bin would pass 60%
of its area moves to the nearest bin with room, searched ring by ring
(eco12_place::spread), and only then is legalized. On R30's placement this
moves 1,571 of the 1,648 cells by 69.7 um on average and 166.5 um at most;
a target of 70% would have moved 1,264 cells by 31.2 um. The run that
follows is R31.

No layout picture is kept: the run was stopped before a routed database, and a picture of the placed cells does not tell the new cells from the released ones.
