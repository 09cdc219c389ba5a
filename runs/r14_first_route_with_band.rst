=============================================
R14 Detailed route with the SRAM edge band
=============================================

R14 takes the frozen netlist through the flow of commit 0c6b7fa: the
reserved-track blockage of the chip wire's width, lifted for global route
(R12), the met4 band between the SRAM pins' clear windows (R12, idea b),
antenna repair on the global route, and the clock tree of R11. It ran in a
worktree on 8 threads, side by side with R15 on 6.

Global route
============

The global route step gave the figures of R12 again, to the digit: no
overflow, setup -2.02 ns on the first route and -0.38 ns (TNS -11.31 ns)
after the step, hold +0.02 ns, and no antenna violation left after five
rounds of repair with 7,471 diodes. The band blockages lie inside the
SRAMs, where met4 was already blocked, and do not change the resource.

Detailed route
==============

The route came down as R11's did and levelled off at about 300 faults, all
met4 at the SRAM side edges::

   iteration    0      1      2      3     4    5    10   15   20
   faults     58,023 26,105 24,339 4,275  853  376  318  290  312

.. table:: Faults after 15 iterations by kind and place

   ===============================================  ======
   Kind                                             Faults
   ===============================================  ======
   met4 spacing to the band, 0 to 0.27 um inside    196
   met4 spacing to the macro, 0.27 to 0.62 um       70
   met4 shorts to the band                          20
   met3 spacing in the logic                        4
   ===============================================  ======

The band did what it was meant to do: no wire runs along the edge past a
pin any more. The faults are now at the ends of the clear windows. A wire
or via3 pad on the edge track reaches 0.49 um beyond the pin's edge, 0.11 um
from the band and from the corner of the macro's obstruction, for example::

   violation type: Metal Spacing
     srcs: obstruction:  net:g_table\[0\].u_echo_table/u_sram/sram_driver_net_22084
     bbox = (429.1500, 1436.6500) - (429.4200, 1436.7600) on Layer met4
   violation type: Metal Spacing
     srcs: inst:g_table\[0\].u_echo_table/u_sram/u_macro net:g_table\[0\].u_echo_table/u_sram/sram_driver_net_22084
     bbox = (429.4200, 1436.6500) - (429.7700, 1436.7600) on Layer met4

Holding the band back from the windows (R12, idea d) made the trial worse,
so the cause of these ends is open. The routed shapes at the window ends
were not read, because the run was stopped before it wrote its database.

Antenna repair after detailed route
===================================

With the repair on the global route, the check after detailed route found
123 violations, against 950 in R11, and 207 diodes were inserted. The route
after it ended at 617 faults, twice the 312 before it, all at the SRAM side
edges, and the check then found 7 violations, which would have started a
second repair and route. The run was stopped there, and the repair after
detailed route is now skipped (config.mk), so that what is left is reported
by signoff's antenna check.

DRT-1231 did not occur. The stop of R11 was read again: its pin access after
the repair found every SRAM access point (3,008, none missing, as before the
repair), so no cell or diode had taken a pin's window. The router raises
DRT-1231 in a routing worker whose box cuts a pin but holds none of its
access points, which happened in the twelfth iteration of that route, when
the nets at those pins were routed again.

Not run
=======

No routed database was written, so there is no final database, GDS,
layout picture, signoff run or check of R14. R15 takes the same netlist with the new clock
tree through to the end.
