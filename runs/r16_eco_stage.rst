=======================
R16 ECO stage on R15
=======================

R16 runs the ECO stage (flow/eco.tcl, make eco) on the final database of
R15, on 8 threads. Both attempts stopped in the stage's detailed route, so
there is no ECO database and sign-off was taken from R15's base variant.

Repair
======

The stage extracted parasitics at both corners with the kit's max and min
RC rules and read them per corner::

   worst slack max -0.48
   worst slack min 0.06
   tns max -0.48

repair_design found 34 slew and 2 capacitance violations, resized 26 cells
and inserted 7 buffers. The setup repair took the one failing endpoint
(u_echo_tail/read_data[20]) from -0.475 ns to +0.070 ns by one upsize, and
the hold repair found nothing to mend. Legalization moved the 34 new and
resized cells by 29.4 um at most. 85 nets of edited cells and the nets that
R15's detailed route left a fault on lost their wires.

Detailed route
==============

Both attempts stopped while the router read the stored wires::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.5, 970.7) end=(1.38, 971.38), layer met3 on net afe_phase[6]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(214.59, 912.39) end=(227.01, 912.05), layer met2 on net net16729
   Error: eco.tcl, 127 DRT-1010

174 nets were named, most at the SRAM side pins and the ports, and most of
them untouched by the ECO. The second attempt first decoded every stored
wire to route again each one with a diagonal step. It found none, so that
scan was taken out of the stage again. In R15's final database the wire of
afe_phase[6] is a path from the port at (0.50, 970.70) to (1.38, 970.70)
and a new path from there to (1.38, 971.38), while the router's message
joins the first point to the last. The cause was not found.

Not run
=======

No ECO database, GDS, layout picture or sign-off run. The stage stays in the flow, and the
failure is listed in signoff/pending.
