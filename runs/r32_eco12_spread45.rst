===================================
R32 Release 1.2 ECO, Spread at 45%
===================================

R32 ran the release 1.2 ECO stage at commit 6ce2b0a (06:43 to 07:55), with the
new cells spread to 20 um bins under 45% of their area. No start cell
moved; the 145 new flops went on 73 leaf nets; the chains hold 822 and 823
flops with 2 new lockup latches; 2,025 nets were routed again. Its new flops
still join the reset tree at a leaf, as in R31.

Global route
============

The stage's incremental global route again ended with congestion
(GRT-0115). The same probe as in R31, on R32's repaired database, routed
only the nets without a wire:

.. table:: Global route probe, R31 against R32

   ====  ==========  ===============  ============  ===============
   Run   Spread to   Overflow, total  Max H / V     Demand (gcells)
   ====  ==========  ===============  ============  ===============
   R31   60%         4,845            13 / 14       62,793
   R32   45%         1,419            9 / 8         86,157
   ====  ==========  ===============  ============  ===============

Of R32's 1,197 congested gcells, 1,144 carry a net of the change. The most
overflow (415) lies at x 1,600 to 1,800 um, y 400 to 600 um, along the top
edge of g_table[6], where the spread found bins of little cell area beside
the SRAM's pins; the nets in most congested gcells are a new net
(eco12_n225, 42), net83 at the root of the scan enable (33) and the reset
leaf net16366 (22).

Detailed route
==============

The faults after each pass of the detailed route, against R29 and R31::

   R29 (bins as seeded)   44152
   R31 (60% bins)         32683 14478 12804 9533
   R32 (45% bins)         23965 8351 7076 4054 2720 2387 1960 1755

The passes took 3 to 10 minutes each on 8 threads, beside CI and a second
ECO run. After eight passes, at 07:55, 1,755 faults were left and the count
fell by about a tenth a pass; the run was stopped with the session, so
R32 has no routed database, antenna rounds, fill or timing after the route.
The spread at 45% took the route's first pass from 32,683 to 23,965 faults
and its eighth to 1,755, but a route that ends clean needs the remaining
overflow gone from the global route first.

Next
====

Two changes are committed for the next run and not yet run: the new flops
join the reset tree at its root (the netlist check still reads 0 misses),
and the spread counts the bins within 30 um of an SRAM as full. The new
flops' scan enable still joins net83, the root of the scan enable tree, and
moving it to each flop's chain neighbour is left open.

No layout picture is kept: the run was stopped before a routed database, and a picture of the placed cells does not tell the new cells from the released ones.
