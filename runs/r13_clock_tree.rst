===================================
R13 Clock tree from the floorplan
===================================

R13 builds the clk_sym tree from the floorplan (flow/clock_tree.tcl, commit
3413402) on the placed database of R11, in place of the stock tree and its
balancing script. The stock tree step now builds only the clk_ring tree.
The runs used 4 threads, side by side with other runs.

Cause
=====

The stock tree put its root in the middle of the sinks and the clock gates
and SRAM pins on a separate macro tree. The balancing script then moved the
root to the pin, hung gates and SRAM pins on taps of the register tree and
padded what stayed early, which left clk_sym at 2.784 to 3.531 ns with 0.748
ns of skew at ss (R11), over both caps.

At the slow corner a clkbuf_16 costs about 0.2 ns of its own and 1 ns per pF
that it drives, and the slew that it passes on adds about 0.4 ns per ns at
the next stage. A first trial tree of clkbuf_16 only, on the same plan as below,
gave stages of 0.55 to 0.77 ns and 3.12 to 3.79 ns at the free registers
(placement estimate before legalization). A
clkinv_16 drives the same load in little more than half the time, which took
0.6 ns off every path. The clock gates were the next cause: a sdlclkp_4
drives about 4 ns per pF, so a gate with its leaf takes two trunk stages
longer than a leaf buffer, and gates on taps of the register trunk ran
0.4 ns late.

The layout picture of the tree's database (r13_clock_tree.png, the
placement of R11 with the tree's cells) shows where the tree stands.

Fix
===

The register trunk is an inverter beside the pin, one at the centre of the
logic band, four spines and sixteen taps, all clkinv_16 at the centroids of
groups of equal register count, with clkbuf_16 leaves of at most 32
registers. The gates have a trunk of their own (an inverter beside the pin
and four spines) and drive leaf buffers that stand beside each gate. The
SRAM clock pins outside the band have a buffer each at the band edge. The
levels are tabled in the Specification, section 6.1.

The first build (commit ce74bcc) left the read-data registers of echo table
6 at 3.304 ns, behind a leaf of 0.48 pF, because four of them lie 1 mm from
the rest. With the gate's leaves beside the gate, and one more leaf for each
600 um of spread (commit 3413402), those registers hang on their own leaf
and the gate drives only short wire::

   clk_sym    slow     9409      2.590      3.215      0.626    3.5/0.6
   MISS  clk_sym skew 0.626 ns (u_echo_tail/g_tap[11].coefficient[16]$_DFF_PN0_/CLK to g_table[6].u_echo_table/rdata[25]$_DFF_PN0_/CLK) is over 0.6 ns
   clk_sym    fast     9409      1.098      1.423      0.325          -

The stock tree step's long-wire repair buffered the flat clk_sym net before
the hook could build its tree (162 buffers in one net), so it is left out.
The first builds also gave each tree buffer and its output net one name,
which a Verilog netlist cannot hold (iverilog stopped on them in the scan
shift simulation). The nets now carry the suffix _net (commit 619990d), and
the tree was built again from that commit with the same clock figures and
the same repair. The global route step ran on the build before the rename.

Results
=======

The clock figures come from the project's clock-tree check on 4_cts.odb
(placement parasitics) and from the same measure taken in the global route
step's session (global-route parasitics, run R13 variant tree2).

.. table:: clk_sym insertion delay and skew, R11 against R13

   ============================  ======  ========  ========  =========
   Tree, parasitics              Corner  Min (ns)  Max (ns)  Skew (ns)
   ============================  ======  ========  ========  =========
   R11 stock tree, placement     ss      2.784     3.531     0.748
   R11 stock tree, placement     ff      1.112     1.403     0.292
   R13 own tree, placement       ss      2.590     3.215     0.626
   R13 own tree, placement       ff      1.098     1.423     0.325
   R13 own tree, global route    ss      2.784     3.497     0.713
   R13 own tree, global route    ff      1.205     1.625     0.419
   ============================  ======  ========  ========  =========

clk_ring, on the tool's own tree, reached its 327 flops at 2.490 to 2.818
ns (skew 0.328 ns) at ss, as in R11 (2.405 to 2.774 ns).

.. table:: R13 timing

   ====================================  ================================================
   Item                                  Value
   ====================================  ================================================
   Setup WNS before the hook's repair    -0.460 ns (280 endpoints)
   Setup WNS after the hook's repair     +0.002 ns (placement)
   Hold WNS after the hook's repair      +0.064 ns, 36 hold buffers
   First global route                    no overflow, WNS -2.11 ns, TNS -1292 ns
   Repair on the first route             WNS -0.368 ns, hold -0.159 ns
   After the global route step           WNS -0.77 ns, TNS -112.4 ns, hold +0.05 ns
   ====================================  ================================================

The first global route left no overflow, where R11's left 537 (109 on met3,
427 on met4), and so did the route after the repair. The worst path of the
first route is data (tail_regressor to the echo tail sum, launch 2.956 ns,
capture 2.823 ns), not clock. The hold repair on the first route found 157
endpoints and inserted nothing, worst at a scan input of the table 2 read
data (SCD, -0.159 ns); after the fresh route hold stood at +0.05 ns.

On global-route parasitics the register path is 0.17 ns slower on the
average than on placement parasitics and the gated path 0.33 ns, most of it
on the long gate root and gate spine nets (2.5 mm and 1.7 mm), so the gated
branches and the SRAM pins now end latest::

   sink:gated           1886   2.892   2.992   3.497 |   1.240   1.328   1.625
   sink:leaf            7508   2.784   2.934   3.134 |   1.205   1.282   1.389
   sink:sram/sram          8   2.916   3.075   3.207 |   1.281   1.364   1.465

The latest sink is 3 ps under the 3.5 ns cap there, which leaves no margin
for the extracted parasitics. The gate trunk, balanced on placement
parasitics, needs shorter spines, or its share of delay set on global-route
parasitics, before the tree meets its caps.

What failed or went unchecked
=============================

The skew misses its 0.6 ns cap by 0.026 ns on placement parasitics and by
0.113 ns on global-route parasitics, and the build targets of 3.0 ns and
0.4 ns were not reached. The setup slack after the global route step
(-0.77 ns) is not met either. The echo-tail gated branches are the
earliest sinks and table 6 read data the latest. Nothing was routed in
detail, so the extracted figures that decide the caps, the trunk-layer
check on a routed database and sign-off were not run. In the route guides
the 100 trunk nets of clk_sym have 43 mm on met3 and met4 and 14 mm on met1
and met2, in boxes of 8 to 11 um on average, which is pin access by size but
was not checked pin by pin. The figures on global-route parasitics are not
the project's check, which reads placement parasitics from a database
without its route; they are the same measure (late rising arrival, 5%
derate, every flop and SRAM clock pin) taken in the step's session. The scan shift simulation on the rebuilt 4_cts.odb passed::

   scan_shift: 12 chains of 810 810 810 810 810 810 810 810 810 810 810 810 flops, 2 lockup latches, 826 shifts in 56 s
   scan_shift: every chain shifts in order
