===================================
R28 Release 1.1 ECO Rebuilt
===================================

R28 runs release 1.1's ECO stage again at commit ae9edc4 (`make eco
NUM_CORES=8`, 02:30 to 02:59), on R27's routed block hard-linked into a
new build folder. The stage's slew step (flow/eco_slew.tcl) now stops on a
timing report line that names a violation in a form that it does not read,
where it passed over such a line before. The rest of the stage is
unchanged, and release 1.2 starts from this stage's database, so the stage
must still give release 1.1 exactly.

Result
======

The step read all 29 violations of its report (28 SRAM pins, which it
leaves, and _558_/B, which it buffers), as in R26. The databases are equal
to R26's and R27's by sha1.

.. table:: R28 against R26

   ====================  ==============  ==============  ======
   File                  R26, R27        R28             Equal
   ====================  ==============  ==============  ======
   eco/6_1_fill.odb      15ab15c4aa4c    15ab15c4aa4c    yes
   eco/6_final.odb       15ab15c4aa4c    15ab15c4aa4c    yes
   eco/6_final.def       16e7e290c6a0    16e7e290c6a0    yes
   eco/6_final.v         4c3d85726bc9    4c3d85726bc9    yes
   ====================  ==============  ==============  ======

The stage's own lines::

   eco_slew: _558_/B at 1.5161 ns against 1.5000, buffer at 2056.8 139.9
   eco_slew: 1 pins over the slew limit buffered
   eco: 132 nets of edited cells, 0 nets with router faults and 4 nets split on a pin at a gcell line are routed again
   eco: 2 antenna rounds
   eco: 0 nets break an antenna rule on the kit's SRAM abstract

The stop itself is shown by `make eco-slew-bad` (part of ci-flow) on
tests/cases/eco_slew_bad, a report whose second violation has its pin name
wrapped onto a line of its own::

   eco_slew: line of .../slew_wrapped.rpt not read:    1.5000    1.5161   -0.0161 (VIOLATED)
   eco_slew_bad: the wrapped line stopped the parser

Not run on R28: signoff and the project's checks, since the database is
R26's, which both passed.
