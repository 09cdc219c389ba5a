=========================
pma_rx Specification
=========================

1 Design
========

pma_rx is the echo-cancelling partial-response receiver slice of an
industrial long-reach single-pair Ethernet PHY. The dual-port PHY carries
two slices. The line runs PAM-3 at 75 MBd, one symbol per clk_sym cycle,
equalized to a class-IV (1-D^2) target. The slice is implemented flat on
sky130hd with eight sky130_sram_1kbyte_1rw1r_32x256_8 macros, and signed off
at 75 MHz at ss, 1.60 V, 100 C with 5% OCV.

The ports, registers, resets and the outcome of meeting requests are given
in the pma_rx Interface. This document gives the
function of each unit with its arithmetic, the pipeline, and the floorplan
and clocking, for release 1.2. Section 8 lists what changed from release
1.1 and how the change was made.

1.1 Units
---------

The units are listed below in the order of the data flow.

.. table:: Units

   ================  ===================================================================
   Unit              Function
   ================  ===================================================================
   tx_history        PCS handshake, precoder, line symbol register, history, table indices
   echo_table (8)    one SRAM table, read, forwarding, bypass, update, sweep, ring access
   echo_sum          sum of the eight table outputs
   echo_tail         TAIL_TAPS symbol-spaced taps in flops, LMS update and sum
   ffe               12 T/2-spaced taps on two samples per cycle, LMS update
   combiner          subtract point, error distribution
   detector          two-stage shared ACS for both interleaves, survivors, postcoder
   timing_recovery   decision-directed phase detector, second-order loop, phase code
   link_quality      error power and level count over a window, mse and SQI (release 1.2)
   register_ring     frame, registers, configuration, status and coefficient crossings
   ================  ===================================================================

SRAMs, clock gates, synchronizers and reset synchronizers are reached only
through the wrappers sram_256x32, clock_gate, sync_2ff and reset_sync.

1.2 Sizing parameter
--------------------

TAIL_TAPS sets the length of the linear tail (48 to 80, 64 planned). It is
set at the first synthesis to bring the synthesized logic nearest 38,000
cells. Throughput is one symbol per cycle at any length.

2 Numbers and Notation
======================

All arithmetic is two's complement on integers. floor(v * 2^k) for a
negative k is an arithmetic right shift. satN(v) clamps v to the range of an
N-bit signed number. sgn(v) is -1, 0 or +1. Symbols x are -1, 0 or +1.

Time t counts clk_sym edges. "Held in cycle t" is the value of a register
after edge t. Sample t is the sample pair registered at edge t (the pma_rx
Interface, section 4). The value of a configuration field "in cycle t" is
the adopted value held in cycle t.

.. table:: Word widths

   ==============================  =======  ===================================
   Quantity                        Bits     Scale
   ==============================  =======  ===================================
   ADC sample u                    10       ADC LSB
   FFE accumulator acc_i           22       w_i = floor(acc_i / 2^8)
   FFE tap w_i                     14       w_i / 2048 is the gain
   FFE output y, subtract point z  16       z unit = ADC LSB / 16 at unit gain
   Table entry                     32       echo value = floor(entry / 2^12), z/16
   Tail tap c_j                    24       tail value = floor(c_j / 2^8), z/16
   Error e                         16       z unit
   Branch metric                   12       z unit, saturated at 4095
   Path metric                     14       z unit, saturated at 16383
   Phase detector pd, offset off   19       z unit times level
   Loop integrator                 24
   Phase accumulator               24       phase code = bits 23:17
   ==============================  =======  ===================================

The class-IV level spacing is A = 1024 z units, so an ideal sample is
A·(x[t] - x[t-2]) and spans ±2048, with headroom to ±32767 for echo and
far-end signal ahead of the cancellers. The widths are justified by the
reference model (model/), which runs the sustained workload at the default
steps without saturating any quantity except in the saturation tests.

3 Function
==========

3.1 Transmit history
--------------------

The precoder and line symbol register are given in the pma_rx Interface,
section 3. x[t] is the line symbol held in cycle t. The history keeps x for
the last H = 4 + 15 + 40 + TAIL_TAPS + 14 cycles.

For sample t the echo delay d is the value of CTRL.echo_delay in cycle
t-4, and the base lag is 4 + d. Table k (0 to 7) is indexed by

   i_k[t] = Σ_{m=0..4} (x[t - 4 - d - 5k - m] + 1) · 3^m        (0 to 242)

and tail tap j (0 to TAIL_TAPS-1) has the regressor

   r_j[t] = x[t - 44 - d - j]

The indices are formed in cycle t-4 and registered at edge t-3, so that the
address has a full cycle to reach the SRAM's far pins. The update of sample
t uses the same r_j[t] and i_k[t] as its estimate, whatever echo_delay has
done since.

3.2 FFE
-------

The half-symbol samples are u[2t] = afe_adc0 and u[2t+1] = afe_adc1 of sample
t. The FFE output is

   y[t] = sat16( floor( Σ_{i=0..11} w_i · u[2t+1-i] / 2^7 ) )

with w_i held in cycle t. Products are registered at edge t+1 and y[t] is
held in cycle t+3. After a reset acc_5 = 2048·2^8 (unit main tap) and every
other accumulator is 0.

At edge t+10, if ffe_adapt is set in cycle t+9 and the adaptation hold of the
pma_rx Interface (section 5.4) has been lifted, every tap but the main tap
(i = 5) is updated:

   acc_i ← sat22( acc_i - floor( sgn(e[t]) · u[2t+1-i] · 2^(8 - mu_ffe) ) )

with mu_ffe in cycle t+9. At the leak edges (r+255, r+511 and every 256th
edge after them, r being the first edge at which the symbol domain runs) the
update under the same condition is a leak instead of the step, whatever e[t]
is:

   acc_i ← acc_i - floor( acc_i / 2^6 )

The leak draws every adapted tap toward 0 at 2^-14 per edge
(FFE_LEAK_SHIFT = 6 and FFE_LEAK_PERIOD = 256 in pma_rx_pkg). In the
reference model the step adapts the taps that carry the far-end signal at
3·10^-4 to 6·10^-4 per edge at mu_ffe = 12, and those where class IV carries
no energy, or where the echo cancellers follow the FFE, at 10^-6 or less. The
leak is therefore 5 to 10 times slower than the first and holds the second.
Because each step rounds up by 15/32 LSB of acc on average, the leak leaves
those taps about 15/32 · 2^14 / 2^8 = 30 LSB of w_i from 0, or 1.5% of the
main tap.

The main tap is never adapted. The taps beside it can still move the
equalized response in time, and the timing loop follows their skew
w_4 - w_6 to keep the FFE centred (section 3.7). A coefficient write to tap i
in the same cycle wins over the update and the leak.

3.3 Echo tail
-------------

   TE[t] = Σ_j r_j[t] · floor(c_j / 2^8)

with c_j held in cycle t-3. At edge t+10, if tail_adapt is set in cycle t+9
and the hold is lifted:

   c_j ← sat24( c_j + r_j[t] · floor( e[t] · 2^(12 - mu_tail) ) )

Taps reset to 0. A coefficient write to tap j in the same cycle wins.

3.4 Combiner
------------

   z[t] = sat16( y[t] - floor( (NE[t] + TE[t]) / 2^4 ) )

held in cycle t+4, where NE[t] is the sum of the eight table values
(section 3.5). The error e[t] of the detector (section 3.6), held in cycle
t+7, passes two repeater registers and is held at the canceller update
inputs in cycle t+9, within the limit of 14.

3.5 Echo tables
---------------

Each table is an array T of 256 words of 32 bits in one SRAM. Port 1 reads
the estimate, port 0 writes back. "Cycle c" is the cycle whose opening edge
c registers the SRAM's inputs. T_c is the array after the write of cycle c.

- Read. The read for sample t is made in cycle t-2 at i_k[t] and returns
  T_{t-2}[i_k[t]]: a write to the same entry in the same cycle is passed to
  the read (bypass), because the macro's read data is undefined then. The
  returned value is registered at edge t-1, half a cycle after the macro
  drives it.
- Estimate. NE[t] = Σ_k v_k · floor(copy_k / 2^12), where v_k is 1 for a
  valid copy and 0 otherwise.
- Write-back. In cycle t+12 the copy is written back to i_k[t] as

     sat32( T_{t+11}[i_k[t]] + floor( e[t] · 2^(16 - mu_table) ) )

  with mu_table in cycle t+9. T_{t+11} holds every write up to cycle t+11, so
  every write to the entry made while the copy was in flight is forwarded
  into it, and updates are applied in cycle order. The write-back is made
  only for a valid copy, with table_adapt set in cycle t+9 and the hold
  lifted, and when no ring access takes port 0 in cycle t+12.
- Ring access. It takes port 0 for one cycle. A write sets T_c[e] to the data,
  a read returns T_c[e]. A write-back due in that cycle is dropped and
  COUNTS.dropped_updates counts it.
- Sweep. After a reset of the symbol domain, cycle r+s writes 0 to entry s,
  for s = 0 to 242. A copy read in cycle r+242 or before is invalid. Ring
  access waits until the sweep has ended.

3.6 Detector
------------

Samples t of even and of odd t form two interleaves, each a 1-D channel in
its own symbols with a three-state trellis. The state is the interleave's
last symbol. Each state s holds a path metric pm[s] and a survivor S_s of
eight symbols, S_s[0] = s the newest. For sample t of one interleave:

- Stage 1, registered at edge t+5. For each state s and next symbol v::

     ref(s, v) = A·(v - s) + 8·p2·S_s[1] + 8·p3·S_s[2]
     bm(s, v) = min( |z[t] - ref(s, v)|, 4095 )

- Stage 2, registered at edge t+6. For each v the predecessor is the s
  with the least pm[s] + bm(s, v), the lowest s (-1, 0, +1 in that order) on
  a tie. The new metric is that sum saturated at 16383, less the least of
  the three new metrics, and the survivor is (v, S_s[0..6]).

The next sample of the same interleave, t+2, reads the new metrics in its
stage 1 in cycle t+6, so each interleave's add-compare-select with its
per-survivor feedback closes within its own two cycles.

After stage 2 the best state b is the one with the least new metric, the
lowest v on a tie. Registered at edge t+7:

- tentative symbol x̃[t] = S_b[0] and level ŷ[t] = S_b[0] - S_b[1],
- error e[t] = sat16( z[t] - A·ŷ[t] - 8·p2·S_b[2] - 8·p3·S_b[3] ),
- final decision x̂[t-14] = S_b[7].

The postcoder gives a[t-14] = (x̂[t-14] - x̂[t-16]) mod 3 and the output
register drives it in cycle t+10, 24 cycles after sample t-14 was
registered. Metrics and every survivor symbol, S_s[0] included, reset to 0.

3.7 Timing recovery
-------------------

The phase detector uses the subtract point and the tentative levels of two
adjacent samples:

   pd[t] = z[t]·ŷ[t-1] - z[t-1]·ŷ[t] + off[t]

registered at edge t+8. The offset is

   off[t] = 16·tr_offset + 4·(w_4 - w_6)

with tr_offset and the FFE taps w_4 and w_6 held in cycle t+6. off[t] is
registered at edge t+7. That register is loaded at every edge, whatever
timing_en and the hold are, and resets to 0.

The skew term gives the loop a restoring force against the FFE. When the
phase moves, the FFE shifts the response back through taps 4 and 6, so
without it the two can drift together until the FFE runs out of taps. With
it, the loop settles where 4·(w_4 - w_6) balances the rest of pd, so a
constant bias ends in a static offset of the phase and of w_4 - w_6 (about
-4·tr_offset) instead of a drift.

At edge t+9, if timing_en is set in cycle t+8 and the hold is lifted:

   integ ← sat24( integ + rnd(pd[t], ki_shift) )
   phase ← ( phase + rnd(pd[t], kp_shift) + rnd(integ, 8) ) mod 2^24

using the old integ on the right of both lines, where rnd(v, k) is
floor((v + 2^(k-1)) / 2^k) for k ≥ 1 and v for k = 0. The loop rounds
because a floor in it adds half an LSB of bias in every cycle, which drags
the phase. afe_phase is phase bits
23:17, loaded at the same edge. After a reset integ = 0 and phase = 64·2^17.

3.8 Register ring
-----------------

The frame, registers and crossings are given in the pma_rx Interface,
section 5. Crossing words sit in transfer registers that no reset clears.
From release 1.2 a transfer register is loaded only while its handshake is
idle and its own domain is out of reset. In release 1.1 a reset of the
sending domain clears the handshake, so the register is reloaded with
reset values while the receiving side can still be loading the previous
word. Requests and acknowledges follow a four-phase handshake through
sync_2ff synchronizers.

From release 1.2 the ring side's synchronizer of the coefficient
crossing's done flag is also cleared while the symbol domain is in reset,
by the symbol reset brought into clk_ring through a reset synchronizer of
its own (asserted at once, released at the second clk_ring edge), so the
request stays up through the reset and the access is carried out after it.
In release 1.1 the ring reset alone clears that synchronizer: a done flag
that it took before a symbol reset completes the access on the ring side
during the reset, the request falls, and the access is not carried out
(pma_rx Interface, section 8). The configuration and status crossings carry their
words continuously, so an acknowledge cleared in the same way only delays
the next word.

3.9 Link quality
----------------

Release 1.2 measures the power of the detector's error over a fixed window
(pma_rx Interface, section 5.6). Let e_c be the value that the detector's
error register holds in cycle c and l_c the tentative level held in the
same cycle (section 3.6). Each cycle gives::

   e4[c] = clip(floor(e_c / 4), -511, +511)
   q[c]  = e4[c]^2

where floor(e_c / 4) is an arithmetic right shift by two. Every error at or
below -2048, the saturated -32,768 included, gives -511, and every error at
or above 2044 gives +511. The clip keeps the square in 18 bits.

Window k holds the cycles r + 65,536k to r + 65,536k + 65,535, where r is
the first edge at which the symbol domain runs (pma_rx Interface, section
6). The cycles at the start of window 0, in which the error register holds
its reset value or the results of the filling pipeline, count like any
other. Over window k::

   S[k]   = sum of q[c]                          (34 bits, at most 17,112,825,856)
   N[k]   = number of cycles with l_c != 0
   mse[k] = min(floor(S[k] / 65,536), 65,535)
   sqi[k] = 7 - (position of the leading one of mse[k] above bit 7), 0 from 16,384
   valid  = N[k] >= 16,384

so SQI is 7 below 256, 6 from 256 to 511, and one less for each doubling up
to 0 at 16,384 and above. mse is in units of A^2 / 65,536, that is 16
LSB^2 of the error, so mse 256 is A^2/mse of 24 dB and each SQI step is 3
dB. N counts without wrapping, so a window of nonzero levels only is valid.
Random data gives about two thirds nonzero levels, and a silent far end
none, whose small errors would otherwise read as a clean link.

The square is registered at edge c + 1 and added into the window sum at
edge c + 2. The quality register, {valid, sqi, mse}, loads the values of
window k at edge r + 65,536(k + 1) + 2 through a data enable and holds them
until the next window's load. It has no clock gate, because the released
clock tree is held (section 8.3). e_c is taken from the detector's output
register, so the function adds no path to the add-compare-select loop or to
the subtract point. A reset of the symbol domain clears the window
position, the sum, the count, the pipeline and the quality register.

4 Pipeline
==========

The latency budget counts clk_sym edges from the edge that registers a
sample. The two limits are the architecture's.

.. table:: Latency budget

   ===========================================  ======  ======
   Step                                         Edge    Limit
   ===========================================  ======  ======
   Sample in the input register                 0
   FFE products                                 1
   FFE sum                                      2 to 3
   Subtract point                               4
   Branch metrics, add-compare-select           5 to 6
   Tentative decision and error                 7
   Error at the canceller update inputs         9       14
   Coefficient updates                          10
   Table write-back                             12
   Final decision of sample t-14                7
   Output register                              24      32
   Square of the error (release 1.2)            8
   Window sum (release 1.2)                     9
   ===========================================  ======  ======

The stage counts are localparams in pma_rx_pkg, and the RTL checks both
limits and the history depth with elaboration-time assertions.

5 Floorplan
===========

The block is a rectangle of 1.6:1 whose core is sized by the floorplan
script from the synthesized netlist at 44% starting utilization. The count
takes every flop and clock gate at the area of its scan twin, the eight
SRAMs, and the tap cells, which fill a fixed share (one site in every
28 um of row) of the rows that the SRAMs leave.

.. table:: Outline at 44% as built (run R25, floorplan log)

   ==========================  ================
   Item                        Value
   ==========================  ================
   Standard cells, scan twins  687,238 um2
   SRAMs (8)                   1,525,700 um2
   Tap cells                   59,793 um2
   Core                        2875.00 x 1795.20 um
   Die                         2895.24 x 1821.72 um
   Core origin                 (10.12, 13.60) um
   Starting utilization        44.03%
   ==========================  ================

The outline has stood since the RTL froze (run R11); run R06's first
outline was 0.46 um narrower. The project's clock-tree check reads the
starting utilization as 44.04% from the same floorplan, and the final
utilization (cells less fill and decap, SRAMs) as 45.98% at global route.

The core origin sits five rows above the die edge, so that the signal pins
along the top edge of the south SRAMs (y = 492.47 to 493.53 um) and the
bottom edge of the north SRAMs (y = 1328.87 to 1329.93 um) each lie inside
one 6.9 um routing cell. Pins that straddled a cell boundary overflowed
global route (runs R04 and R05).

5.1 SRAMs
---------

The SRAMs stand in two rows of four along the top and bottom of the core,
so that the rows beside them keep their tap cells. Each macro is rotated by 90 degrees, which makes it
397.5 um wide and 479.78 um tall and puts its read port and write port on
its east and west sides. Within a row the macros form two pairs whose read
sides face each other across a 62.5 um channel, and the pairs are 320.1 um
apart across the write channel. Each macro takes the rotated orientation
that puts its read clock pin on the read channel and the fewest pins toward
the core edge (MXR90 and R90 in the north row, R270 and MYR90 in the south
row). The 835.6 um band between the rows holds the logic.

A macro edge falls midway between two reserved met4 tracks (section 5.3).
The width of 397.5 um is 108 reserved pitches and 0.06 um, which is split
between the two edges, so each edge lies 0.03 um from the midway line.

The signal pins on the side edges are met4 rectangles of 1.06 x 0.38 um that
lie across met4's direction. The macro leaves met4 open in a band 0.62 um
deep along each pin edge. Its met4 obstruction between two pins starts
0.6 um beyond each pin and joins the macro's body, so it is a wide shape
that needs 0.40 um of spacing. Two measures give each pin a clean access:

* The met4 track nearest each side edge is moved from the midway line to
  0.12 um inside the edge. A via3 on the pin, or a met4 wire that ends on it,
  then overlaps the pin by 0.27 um across, above the 0.232 um below which
  the router flags non-sufficient metal.
* The band between the pins' clear windows is blocked on met4 in line with
  the macro's obstruction. A wire on the moved track would clear that
  obstruction by only 0.35 um, so no wire may run along the edge past a pin.

The moved track is set by the floorplan's track script and required by the
floorplan check. The band blockages are drawn by the floorplan script.

Every met4 pin centre lies at 0.19 + 0.68 k um in the macro's own frame, in
every orientation, because the rotated height of 479.78 um less 0.19 um is
again 0.19 modulo 0.68. Flush with the core edges, the pins would lie
0.15 um off the met3 tracks (0.34 + 0.68 k um). The floorplan script
therefore moves each row toward the core by the offset that it reads from
the track grid and the pins, which puts the south row at y = 13.75 um and
the north row at y = 1328.87 um, 0.15 um inside the core edges. The
floorplan check requires every side pin on a track.

The router's pin access gives these pins planar access only, and reaches
about half of them on met4 from the next met3 track, whose jog then ends in
the obstruction beside the pin's window (run R17). Each side pin is
therefore reached through a via3 at its centre on the moved track, whose
0.33 um met4 pad lies within the pin's height, and a met3 stub on the pin's
track out to the first met4 track beyond the edge. The router routes no
net that already has a wire, and odb can't take a shape off a master's pin
again, so the route runs on a copy of the SRAM master whose side pins carry
the via3, pad and stub as pin metal (flow/sram_access_lef.py writes it from
the flow's LEF, with the same antenna gate areas, and a Liberty view under
its name). Before detailed route every SRAM is swapped to the copy, and the
router reaches each side pin on met3 at the stub's end. After the last
route the stub is drawn into each net, 0.32 um wide to match the via3's
met3 pad, and every SRAM is swapped back to the flow's master, so that the
final database and the GDS hold the kit's abstract. The ECO stage swaps to
the copy before its route and back as its last edit.

Soft placement blockages cover the read and write channels, so that the
placer keeps the logic out of the channel mouths. The write channel of the
north row leaves a gap of 200 x 200 um at the top edge for the register ring
logic beside its ports.

5.2 Ports
---------

The ports are placed by edge as follows.

.. table:: Port placement

   ======  ======================================  =====  =========
   Edge    Ports                                   Layer  Pitch
   ======  ======================================  =====  =========
   West    clk_sym, rst_sym_n, afe_*               met3   5.44 um
   East    pcs_*                                   met3   5.44 um
   North   clk_ring, rst_ring_n, ring_*            met2   4.60 um
   South   scan_in, scan_out, scan_en, test_mode   met2   4.60 um
   ======  ======================================  =====  =========

The west and east ports are centred on the logic band, the north and south
ports on the write channel.

5.3 Chip rules
--------------

The chip's rules are applied to the installed kit at build by the chip-rule
script. It writes the routing tracks, the clock-trunk layer settings, the
padding list and a trimmed copy of the SRAM's LEF.

* Every fourth met4 track (x = 0.46 + 3.68 k um) is reserved for the chip.
  Outside the SRAMs the block has no met4 track there and a met4 blockage
  of the chip wire's width, 0.30 um on the centre line, so that met4's
  0.30 um spacing gives the 0.45 um keep-out. The global route lifts these
  blockages while it works. It takes the remaining tracks as a uniform grid
  of 1.227 um pitch and would charge each blockage with a track that is not
  there.
* Clock nets from the root through the last trunk buffer or gate route on
  met3 and met4.
* Every cell with five or more signal pins (from Liberty, scan flops
  included) and every conb_1 carries one site of padding on each side at
  every legalization.

5.4 Power grid
--------------

The met1 rails are strapped by 1.6 um met4 straps that sit midway between
reserved tracks. VDD and VSS alternate every 14.72 um (four reserved
pitches), so each net has a strap every 29.44 um. met5 belongs to the chip,
so the met4 straps are the block's supply pins, and the chip's met5 straps
feed the block where they cross them. Each SRAM's vccd1 and vssd1 stripes
are joined to the straps that cross the macro.

The chip's met5 straps are 3.2 um wide, VDD at y = 22.5 + 90 k um and VSS
at 67.5 + 90 k um, so each met4 strap of a net is fed every 90 um along its
length. On run R25's final database signoff read a static drop of 0.90% on
VDD and on VSS against the 3% limit, with 5 mW counted for each SRAM.

5.5 Scan
--------

Every flop and clock gate is swapped for its scan twin at the floorplan, and
the chains are stitched after a first global placement, in the order of a
Hilbert curve over the placed flops, into 12 chains that differ by at most
one flop, 810 flops each. The 327 clk_ring flops form one block, spliced
into one chain where it adds the least wire (chain 2, positions 150 to 476
in R25), with a lockup latch (dlxtn) at each change of clock, so that chain
holds 812 cells. A
synchronizer's stages stay together, and a chain leaves only from the last
stage. scan_in and scan_out are on the south edge.

5.6 SRAM interface timing
-------------------------

The SRAM has only the kit's typical timing view (1.8 V, 25 C), which stands
in at every corner with a 10% derate on its delays. Its tables are flat and
are characterized only up to 0.04 ns of input slew. The SRAM setup, hold and
access figures below, and every SRAM path slack that the flow or signoff
reports, are therefore estimates.

.. table:: SRAM view figures

   ==========================  ===================
   Item                        Value
   ==========================  ===================
   Setup, every input          0.103 ns
   Hold, every input           -0.056 ns
   Access, clock fall to dout  0.339 to 0.484 ns
   Input capacitance           6.89 fF
   Input slew, table range     0.00125 to 0.04 ns
   dout load, table range      1.7 to 27.6 fF
   ==========================  ===================

The signal inputs (address, data, mask, csb and web) are held to 0.15 ns of
slew at the slow corner. No cell of the kit keeps them within the table
range there. A buf_4 beside the pin, loaded by the pin and about 20 um of
wire (10 fF), gives 0.057 to 0.088 ns for input slews of 0.1 to 1.5 ns, and
a buf_8 on the bare pin still gives 0.038 to 0.070 ns. Past 0.04 ns the
timer keeps setup and hold at their table values, so the limit is set by
the setup that the view leaves out. The kit's dfxtp_1 at the slow corner
gains 0.26 to 0.42 ns of setup for each nanosecond of data slew, while its
hold eases. At the steeper rate the view misses under 0.05 ns of setup at
0.15 ns, an eighth of the 0.4 ns setup uncertainty, against 0.19 ns at the
view's default_max_transition of 0.5 ns, which the timer applies to outputs
only, and 0.61 ns at the cells' limit of 1.5 ns. The limit also leaves a
buf_4 beside the pin a margin of about 40%. The clock pins are left to the
clock tree.

set_max_transition applies to ports, clocks and the design only, so the SDC
holds the SRAM inputs to the cells' 1.5 ns, and signoff holds the address
and mask inputs, whose view asks 0.04 ns, to the same limit. The 0.15 ns is
aimed at by the flow and judged by the project's SRAM slew check on the
final layout. The flow's run-time copy of the SRAM view states 0.15 ns on
every signal input for repair, and placement puts a driver beside each
pin. Before detailed placement every switching signal
input gets a buffer of its own, placed just outside the macro edge that
holds the pin, legalized and then held in place (FIRM) so that later
placement passes cannot pull it towards its fan-in. The soft blockages do
not bind the legalizer, so the buffers of the read-side and write-side pins
stay in the channels. An edge flush with the core has no rows beyond it, so
the buffer of a pin there stands round the nearer corner of the macro,
about 80 um away. flow/sram_drivers.tcl gives such a pin a buf_8 only
where the macro edge lies on the core edge, and the macros stand 0.15 um
inside it, so these pins get a buf_4 (0.17 ns there with placement
parasitics), which the legalizer moves round the corner. In release 1.1
the repair at global route hangs a buf_2 and a buf_1 beside that driver,
and the ECO stage's repair a clkbuf_1 after them, which drives the 90 um
to the pin. On release 1.1's database 27 of the 400 switching inputs (addr1[3:1]
of every macro, and addr0[2], [6] and [7] of one) read 0.32 to 0.84 ns at
ss on the max RC extraction (make checks, scripts/check_sram_slew.tcl, run
R47), so release 1.1 misses the 0.15 ns.
Release 1.2's ECO stage puts a buf_8 beside the last driver of each input
over the limit (section 8.2). The tied inputs get no buffer. The floorplan puts
each of their tie cells at its pin, but global placement spreads these
cells, which have one load each, into the band (21.8 to 394.5 um from the
pin in run R25), and the tie net then crosses the channel on met4. The ECO
stage therefore puts each tie cell back beside its pin (section 5.7). The
pins of each macro and their buffers are listed below.

.. table:: SRAM signal inputs of one macro

   ==========  ==========================  ====  ======
   Edge        Pins                        Pins  Buffer
   ==========  ==========================  ====  ======
   Write side  din0, addr0[0], addr1[7:4]  37    buf_4
   Write side  wmask0 (tied)               4     none
   Read side   addr1[0]                    1     buf_4
   Logic band  addr0[7:1], csb0, web0      9     buf_4
   Core edge   addr1[3:1]                  3     buf_4
   Core edge   csb1 (tied)                 1     none
   ==========  ==========================  ====  ======

5.7 Routing
-----------

Global route is a step of the flow's own. It lifts the reserved-track
blockages while the global router works (section 5.3), routes, repairs
design and timing on the global-route parasitics, legalizes and routes
afresh. Antennas are then repaired on that route with a ratio margin of 30%,
in up to five rounds, and the diodes are legalized with the chip's padding
before an incremental route. The blockages are put back before the
database is written, so that the detailed router keeps met4's spacing from
them. On the frozen netlist the step leaves no overflow and setup within
0.4 ns of the period (run R12).

The clock trunk nets (section 5.3) are routed before the signal nets. The
detailed router takes a single layer range for every net and gives clock
nets no range of their own, so the global route's met3 and met4 reach it
only as guides, which it leaves where the signal nets crowd it (run R15).
A hook ahead of detailed route (flow/clock_trunk_route.tcl) therefore
routes the trunks alone in an openroad session of its own, with the guides
of every other net cleared and the range set to met3-met4. Each trunk that
ends that pass without a fault comes back into the block as a FIXED wire,
which the router keeps as it is and routes the signal nets around. A trunk
left with a fault gets a second pass on met2 to met4, and one still faulty
after that is handed over as a ROUTED wire for the block's route to repair.
The passes repeat the router's pin access, so they add about 15 minutes at
three threads (run R19). A trunk pin under one of the met3 straps that
join the SRAM supplies to the core grid has no met3 access within the 1 um
of pin access that the trunk check allows, so the buffers and gates that a
trunk drives must be placed clear of those straps.

Detailed route starts from the drawn SRAM pin access (section 5.1) and runs
up to 25 iterations. Up to three rounds of antenna repair follow it, each
with its own route. An ECO stage on the routed block (make eco) repairs
design, setup and hold on the block's own extraction at both corners,
legalizes the new and resized cells only, and routes again the nets of
edited cells and the nets that the detailed route left a fault on. Its result is the eco variant, which sign-off reads with
-D variant=eco.

The extraction runs in a session of its own (flow/eco_extract.tcl), and the
ECO session only reads its SPEF. extract_parasitics rewrites the stored
wires as long paths from each driver, and the detailed router then reads a
turn into a point with an end extension as a diagonal and stops (DRT-1010,
run R16). The stage also routes again every net whose wire was split, at a
gcell line, on one of its own pins, since the router otherwise finds the
pin in a worker that holds none of its access points (DRT-1231, run R20).
repair_design has no margins here. A net that it changes is judged by the
wire-load model until it is routed, and margins of 20% only added buffers
on long wires and misses at sign-off (run R20). repair_design also judges
the unchanged nets without their wires (EST-0027), so a pin that the
extracted timing still puts over its slew limit afterwards gets a buffer
halfway along its net, outside any macro (flow/eco_slew.tcl; one pin in
run R26). The tie cells of the SRAM inputs that stand more than 20 um from
their pins are moved back beside them before the legalization
(flow/sram_ties.tcl, 40 cells in run R26).

The antenna rounds of the route step and of the ECO check and repair on
the SRAM copy, whose pin metal includes the drawn via3 and stub. There
OpenROAD's check passed two tie nets of R25 that it fails on the kit's
abstract with the same wires, since on the kit's abstract it counts no
diode at the SRAM's met4 pin. After its rounds the ECO counts the antenna
nets on the kit's abstract too and logs the figure (0 in run R26).

6 Clocking
==========

The AFE and PCS are clocked from the same root as this block, so the
insertion delay of clk_sym is capped at 3.5 ns and its skew at 0.6 ns at the
slow corner, over every flop and every SRAM clock pin. The tree is built for
3.0 ns and 0.4 ns, which leaves room for the routed wires. Port budgets count
from the mean clock arrival at the registers.

6.1 clk_sym tree
----------------

clk_sym enters at the west edge in the middle of the logic band. The tree is
built by the flow's own clock-tree script (flow/clock_tree.tcl) from the
placement: it finds the SRAMs, takes the logic band between the two SRAM
rows and builds the following levels.

* A root clkinv_16 beside the port drives four clkbuf_16 spines along the
  band. There is no centre stage, and each spine loads the 2.5 mm root net
  with 7.5 fF.
* Each spine drives four clkinv_16 taps. The sixteen taps are cut from the
  cells that they drive by like estimated load (input pins and a Steiner
  wire estimate), each cut across the longer side of its group, and each
  tap stands at the centroid of its cells. Equal counts had left the taps
  0.19 ns apart at ss on the global route (run R24).
* A tap drives branch buffers (clkbuf_16), each over at most eight leaf
  clusters within 400 um, and each leaf buffer (clkbuf_16) drives at most
  20 registers within 150 um of half perimeter. The eight SRAM clock pins
  at the band edges are leaf clusters of their own.
* The registers behind a clock gate are cut into leaf clusters by location,
  and the clusters into groups of at most two within 150 um. Each group
  has a gate (sdlclkp_4) of its own at its centroid, the original for the
  first group and a copy with the same enable and scan inputs for every
  other, and the gate takes the place of a branch buffer below a tap. The
  read-data registers of an echo table lie scattered over up to 2 mm, which
  one weak gate could not reach.
* The other eight SRAM clock pins lie about 450 um outside the band. Each is
  driven by a pair of cells, one at the band edge below a tap and one beside
  the macro in the channel, so that the long wire is a trunk net. The
  router takes the north nets over the macro ends, 1,415 to 1,670 um against
  462 to 518 um in the south (R23's global route, kept in
  flow/sram_clock_routes.tsv with its generator), so a net longer than
  1,000 um gets a clkinv_16 pair, whose delay grows less with the load, and
  a shorter one a clkbuf_16 pair.

Every path passes an even number of inverters. The clock nets that reach
no register clock pin, from the port net down to the nets that the branch
buffers, gates and band-edge SRAM cells drive, are trunk nets and route on
met3 and met4 with the default rule. A wider rule on
the root net was not kept, because the trunk pass copies the trunk wires
into the block and the copy can't carry a non-default rule.

The tree of run R25 holds the following (4_1_cts.log): 4 spines and 16
taps with estimated loads of 329 to 384 fF, 133 branch and 618 leaf
buffers, the 72 gates in 151 groups (79 copies) with 252 leaf buffers
below them, and the 8 far SRAM pins on clkinv_16 pairs in the north and
clkbuf_16 pairs in the south. Below the root, every register clock pin
passes a spine, a tap, a branch buffer or a gate, and a leaf buffer.

.. table:: clk_sym insertion delay and skew (run R25)

   =========================  ======  ===========  ===========  ==========
   Parasitics                 Corner  Min (ns)     Max (ns)     Skew (ns)
   =========================  ======  ===========  ===========  ==========
   Global route               ss      2.729        3.273        0.544
   Global route               ff      1.134        1.457        0.322
   Extracted, final (ECO)     ss      2.587        3.168        0.581
   Extracted, final (ECO)     ff      1.063        1.331        0.268
   =========================  ======  ===========  ===========  ==========

The figures come from the project's clock-tree check over 9,393 flops and
the 16 SRAM clock pins. The caps of 3.5 ns and 0.6 ns hold with 0.33 ns and 0.02 ns to spare on the final extraction,
but the tree misses the 3.0 ns and 0.4 ns that it is built for: the root
and spines still take about 1.7 ns (run R24), which neither a wider rule on
the root net (not routable through the trunk copy) nor the cut by load
removed. The clock-pin slew at tt was 101.75 ps at worst on clk_sym and
109.59 ps on clk_ring on global-route parasitics (scripts/clock_slew.tcl),
and signoff's clocks check passed on the final database (run R25).

6.1.1 Trunk wires
~~~~~~~~~~~~~~~~~

The router moves fixed clock wires in later route sessions (R23 lost five
trunk nets in its first antenna round). The trunk pass therefore routes the
trunk nets alone on met3 and met4, repairs their own antennas, makes every
clock cell FIRM and saves the trunk wires (5_2_trunks.wires). Every later
route session, the route step's antenna rounds and the ECO's route among
them, restores the trunk wires from the pass before it routes and compares
them after it, and the stage stops if a trunk still differs.

6.2 clk_ring tree
-----------------

clk_ring enters at the north edge in the ring gap and clocks only the
register ring and the ring side of the crossings. Its small tree is the
tool's own, on the ring root and on the nets behind its seven gates. In run
R13 it reached its 327 flops at 2.490 to 2.818 ns (skew 0.328 ns) at the
slow corner on placement parasitics.

7 Size
======

The block was synthesized at TAIL_TAPS = 48, the nearest accepted length to
the planned 38,000 cells. With ABC's area script and Kogge-Stone carry
chains it holds 84,313 logic cells and 9,696 registers (run R02), 2.2 times
the planned size and within the size bar of 114,000. The stock full-adder
mapping gives 51,992 logic cells but misses the period by 9.1 ns after
placement. The excess over the plan is the arithmetic of the tail, FFE and
table updates at one symbol per cycle.

8 Release 1.2
=============

Release 1.2 adds the link quality register, holds both crossings'
transfer registers through a reset of the sending domain, and keeps a
coefficient access pending through a symbol reset. It is made as a
functional ECO on the signed-off database of release 1.1, whose RTL, model,
testbench and flow scripts stay as they are, so that make still rebuilds
release 1.1 exactly.

8.1 Changes
-----------

The changes seen at the ports and registers are listed below. No port,
pin, clock or mode changes.

.. table:: Changes in release 1.2

   ===================================  ==========================================================
   Item                                 Change
   ===================================  ==========================================================
   QUALITY (0x015)                      new read-only register: mse, SQI and valid of the last
                                        window (section 3.9, pma_rx Interface, section 5.6)
   ID (0x000)                           version field 2
   Status snapshot                      20 bits wider, carrying the quality register
   Status and configuration crossings   transfer register loaded only while the handshake is idle
                                        and its own domain is out of reset (section 3.8)
   Coefficient crossing                 done synchronizer also cleared in a symbol reset, so an
                                        access pending then is carried out after it (section 3.8)
   rst_sym_n minimum low time           counted in both clocks, from 4 clk_sym cycles to that of
                                        the pma_rx Interface, section 6
   ===================================  ==========================================================

The RTL, model and testbench changes are the patches eco/rtl.patch,
eco/model.patch and eco/tb.patch, which make applies to a copy of rtl/,
model/, tb/ and tests/cases/ under build/r12/src. The new unit is
rtl/link_quality.sv in that copy.

8.2 ECO method
--------------

The start is release 1.1's final database as make rebuilds it. make
synthesizes the patched copy with the frozen synthesis settings and derives
the netlist change from the two synthesized netlists. Registers are matched
by name; gate and net names do not match. A register is changed when its
next-state function differs, or cannot be shown equal, and a clock gate
when its enable does. The fan-in cones of new and changed registers and of
changed gate enables are copied from the new netlist down to register
outputs, ports and constants, and the gates of the old cones that are left
driving nothing are removed.

The ECO stage then places the new cells beside the logic that they connect,
with every start cell locked and the chip's padding and dont-use list
applied: each new cell is seeded at the mean of its placed neighbours,
round by round, and a global placement of the new cells alone spreads them
to the block's placement density of 0.55 (seeded cells packed into the
free sites gave 44,152 route faults in R29; moved to bins under 45% of
their area, 1,755 after eight passes in R32). It hangs the new flops on
existing clock leaves (section 8.3),
stitches them into the scan chains (section 8.4), repairs the new nets,
puts a buf_8 beside the last driver of each switching SRAM signal input
over 0.15 ns at ss (section 5.6), routes the changed nets with the clock
trunks held, and ends as release
1.1's ECO stage does: antenna rounds, the SRAM master restored, fill, and
both supply nets checked.

8.3 Clocking of the new flops
-----------------------------

Every net above the leaves of release 1.1's tree is a held trunk, and
clk_sym had 0.581 ns of skew against the 0.6 ns cap at ss. A new clock gate
for the quality register would add a stage: driving the 20 flops directly
it misses the 150 ps clock-pin slew, and behind a clkbuf_16 leaf it adds
0.60 to 0.66 ns at ss, which gives 0.83 ns of skew on a leaf at the mean
arrival and 3.7 ns of insertion on a late one. The quality register
therefore loads through a data enable. Each new flop hangs on an existing
leaf net of its own tree whose released arrival lies well inside the
spread. The snapshot bits join the loads of the existing snapshot and load
gates.

The leaf is chosen once the new cells are placed: a leaf whose span (its
buffer and flops) lies within 20 um of the flop first, a farther one only
where none can take it, and the flop then moves to that leaf and is
legalized alone. The released cells fill most leaves' spans, so a new flop
can stand outside: R33 placed 42 of the 145 inside their leaf's span and 7
more than 50 um outside it. The plan expects each new flop to add 5 ps at
ss to its leaf, and 1 ps for each um that it stands outside the span (in a
trial of the stage outside make, with flops 50 to 100 um outside their
leaves, two or three new flops added 0.08 to 0.42 ns to each leaf of the
status load gate and took clk_ring's skew to 0.719 ns),
and keeps every leaf's expected arrival 10 ps inside both caps, checked
again once the flops are legalized.

8.4 Scan
--------

Every new flop is a scan flop in one of the 12 chains, which stay within
one flop of each other. A new flop is inserted beside a near chain flop of
its own tree, and a lockup latch is added where a chain changes tree.
Each new flop takes the scan enable of the nearest released scan flop whose
enable net leads to the same root through buffers alone, so that it joins
a leaf of the scan-enable tree and not its root (R33: 145 flops on 33 leaf
nets, 9.0 um away on average).

8.5 Fix stage
-------------

The ECO stage's last route can leave router faults where a new cell stands
too close to a released one, and its repair, run before that route, sees
no wire on the new nets. A fix stage (flow/eco12_fix.tcl) reads the ECO
stage's filled database with its extraction at each corner and:

* gives each new flop of a status load leaf that came more than 0.15 ns
  later than its released arrival the leaf of the same gate whose released
  sinks lie nearest to it, and moves the flop beside that sink when the
  nearest is more than 10 um away. R33's global route took such a leaf round
  the crowded region to its new flops at seven times its released length
  (clk_ring skew 0.716 ns); a new leaf buffer either needs its trunk routed
  again, which ended faulty (R34, R35), or adds a stage, which made the
  flops later still (R36, 0.800 ns). The leaf moves of R37 met the cap
  (0.374 ns);
* joins each new flop's reset to the reset net of the nearest released flop
  on the same root, and moves a new load of an input port behind the port's
  buffer;
* splits each net over a slew or capacitance limit, in placement estimates,
  that released and new cells share by a buf_4 beside its driver, then
  repairs the nets whose loads are all new cells on those estimates with
  20% margins, every released cell and every other net held, and gives
  each new cell beside a fault two sites of room, after which each cell
  takes back the chip rule's padding;
* routes the edited nets again with the clock trunks held, runs its own
  antenna rounds, and ends as the ECO stage does.

8.6 Electrical stage
--------------------

The fix stage's repair sees the nets that it edits with placement estimates
only, and may not buffer a net that also reaches released cells. In R37 27
nets with new cells on them were over the slew or capacitance limit at ss
once routed, up to 495 fF on a frame register that drives 7 released and 19
new loads. The electrical stage (flow/eco12_elec.tcl) reads the fix stage's
final database with its extraction at ss and ff, and splits each net over
a limit by a new buf_8 beside its driver: a released driver gives the
buffer its new loads and its released loads more than 50 um away and keeps
the rest, and a new driver gives the buffer all its loads. In R46 the
released sdfrtp_1 driving detect[22] kept a released load 160 um away and
read 131.8 fF against 115.4 fF. Only the new buffers move;
their nets are routed again with the clock trunks held, and antenna rounds
follow. The stage's session then ends with its routed database: in R40 to
R45 its router kept one met3 spacing fault (a VSS via stack against a
released net) through every pass, at the same box after both new cells
beside it had been moved away, while a route of the stored database in a
new session read no fault (R45). A second session
(flow/eco12_elec_final.tcl) therefore reads the routed database, routes it
again in full, and judges the faults of that route. A fault that this
route leaves gets the new cells within 2 um of it (no clock cell, no
release 1.1 cell) stepped away from it along their row and legalized
alone, and their nets and the fault's signal nets routed again, up to
twice. The stage then ends as the fix stage does. Its database is release
1.2's final database.
