========================
pma_rx Design Review
========================

1 Findings
==========

The plan was reviewed against the requirements before design work began,
and again later from the plan and the requirements alone. Each finding below
was shown with a failing case. The table gives the case, its severity, the
fix now in the pma_rx Specification or the pma_rx Interface, and the test
or run that covers it. Bench runs are named by their plusargs.

.. table:: Findings

   =====  ======================================  ========  ==============================================  ==========================================
   No.    Failing case                            Severity  Fix                                             Covered by
   =====  ======================================  ========  ==============================================  ==========================================
   DR-1   The sweep clears entry 240 at cycle     Serious   Sweep writes are forwarded and bypassed like    test=vectors (sweep against the first
          r+240, but a copy read at r+236 holds             write-backs. A copy read in cycle r+242 or      samples), test=reset (symbol reset in
          the old contents and writes them back             before is invalid: it adds nothing to the       mid-traffic), gate-level runs from random
          with its step, so the table keeps                 estimate and is never written back. Ring        and all-ones memories
          random data after a reset.                        access waits for the sweep.
   DR-2   A ring reset clears the held echo       Serious   Crossing words sit in transfer registers that   test=reset (each reset in every cycle of
          delay word inside the setup window of             no reset clears, loaded only while the          a configuration transfer)
          the symbol side's adopting register,              handshake is idle. A reset clears only the
          which adopts a torn word.                         request and acknowledge.
   DR-3   With R0 or MX macros a third of the     Serious   The macros are rotated so that every met4 pin   floorplan pin-access run, reserved-track
          met4 signal pins cannot reach past a              lies on a vertical edge placed midway between   check on the final layout
          reserved met4 track.                              two reserved tracks.
   DR-4   At echo delay 15 the oldest tail taps   Moderate  The history holds 4 + 15 + 40 + TAIL_TAPS + 14  elaboration-time assertion on the history
          adapt on symbols that have left a                 symbols, and each update uses the symbols of    depth, test=echo_delay (echo reaching the
          history sized for the estimate only.              its own estimate.                               last tail tap at echo delay 15)
   DR-5   Shift mode times the ring-to-symbol     Moderate  In shift mode the functional crossings keep     signoff timing in shift mode at every
          D paths for hold against about 2 ns               func's bound with the hold check cut, each      corner
          of skew between the two trees.                    with its written reason.
   DR-6   A chain stitched by location leaves a   Moderate  A synchronizer's stages are stitched one after  signoff crossings on the stitched layout,
          synchronizer after its first stage                the other and left from the last stage only.    project scan flush
          into a lockup latch.
   DR-7   The logic is 0.45 to 0.50 mm2, not      Moderate  Utilization counts scan-swapped cells, taps     floorplan check on the placed design
          0.30 to 0.42, so the planned core                 and macros over the core. The outline follows
          starts near 46%.                                  from that measure and is frozen with the RTL.
   DR-8   Global placement takes about 20         Moderate  CI places without the timing-driven and         CI run time in runs/
          minutes, so the CI flow leg exceeds               routability passes and without repair, and the
          its aim.                                          bench leg runs beside the flow leg.
   DR-9   addr1[7:4] and addr1[3:1] lie on the    Minor     Every pin's edge is in the plan. The table      global route of the first floorplan
          write and side edges, not the read                index is registered a full cycle ahead of the
          edge, and the ring gap was 150% full.             read. The ring region is sized from its area.
   DR-10  A symbol reset alone leaves the ring    Serious   The configuration word is sent continuously,    test=restore (echo delay 9 and a step
          registers at the programmed echo delay            so it is in force again within 12 clk_ring      size shown in force by the line response
          while the symbol side runs on its                 cycles of the reset. Until then the adaptation  and the tap steps after a symbol reset),
          defaults, and nothing sends it again.             and the timing loop are held. ACTIVE and        test=reset
                                                            ACTIVE_STEP read back what is in force.
   DR-11  The T/2 FFE and the timing loop can     Serious   The FFE's main tap is never adapted, and the    test=phase_bias (tr_offset of 8 leaves
          drift together, since a phase shift               phase detector adds 4(w4 - w6), the skew of     the phase within 3 codes and the taps
          that the FFE interpolates away shows              the taps beside it, so that a detector bias     steady), model test of the biased loop
          no error, and a small phase detector              settles at a fixed offset. The main tap alone   over 70,000 cycles
          bias walks the main tap out of the                did not stop the drift (bias 8 moved the
          FFE.                                              phase 309 codes in 180,000 cycles).
   DR-12  A second coefficient access during a    Serious   An access is refused with BUSY while one is     test=ring (back-to-back accesses, an
          pending one, a symbol reset or the                pending and with REFUSED while the symbol       access during the sweep), test=reset
          sweep is dropped or overwrites the                domain is in reset or sweeping. A pending       (a pending access across a symbol reset)
          first, and the master never learns it.            access survives a symbol reset.
   =====  ======================================  ========  ==============================================  ==========================================

2 Checked and Found Sound
=========================

The latency budget (error at the cancellers at edge 9 against 14, decision
at the output register at edge 24 against 32), the shared two-stage ACS
closing each interleave within its two cycles, the precoder and postcoder,
forwarding and the same-cycle bypass against the SRAM's behaviour, the
half-cycle read capture, the port budgets, the pin counts per edge, the 1.6:1
outline, and the request and acknowledge recovery at the stated reset lengths
were recomputed and found sound. The insertion delay estimate of 2.7 to 3.2 ns
at ss is within the 3.5 ns limit but leaves little margin over the 3.0 ns
build target.

3 Open Weaknesses
=================

The FFE taps crept upward without bound in the reference model, the taps
beside the main tap by about 0.9 LSB of w_i per 1,000 cycles after cycle
200,000. Each sign-error step rounds up by 15/32 LSB of acc on average at
mu_ffe = 12, and nothing pulls the taps back where class IV carries no energy
or where the echo cancellers follow the FFE. This is addressed by a leak of
floor(acc_i / 2^6) in place of the step at every 256th edge (pma_rx
Specification, section 3.2), and the model test
test_ffe_taps_settle_within_bound covers it.

The table gives the model run of the test, 300,000 symbols of random traffic
at the default steps (seed 11), before and after the leak.

.. table:: FFE leak in the reference model

   =============================================  ======  =====
   Quantity                                       Before  After
   =============================================  ======  =====
   Largest magnitude of a side tap w_i            272     42
   Largest move of a tap mean (1)                 84      9
   Error rate, symbols 10,000 to 30,000           0.12%   0.08%
   Error rate, symbols 280,000 to 300,000         1.62%   0.86%
   Entries of table 0 locked one level off        2       1
   =============================================  ======  =====

(1) From the mean over symbols 150,000 to 200,000 to the mean over symbols
250,000 to 300,000.

The rise of the receive error rate in the same run does not come from the
FFE creep, and it is a fault of the stimulus rather than of the receiver. The
channel model draws its far-end PCS data from a generator seeded like the
traffic generator, so the link partner sends exactly the local sequence.
Over symbols 15,000 to 20,000 of the seed-11 traffic the far-end level
decided for sample t equals x[t-5] - x[t-7] of the local line in 99.6% of
the samples, and both symbols lie in the window of table 0 at echo delay 0.
Each entry of table 0 therefore sees a single far-end level, and an entry
can take up one level A that the decisions then follow. Entry 239 of table 0
ends 982 z units below its value with independent far-end data. A real link
partner's data is independent of the local data.

The table gives the same 300,000-symbol run with the far-end data drawn
independently of the traffic. The last row draws the far-end data in the
channel model from its own generator, seeded with (11, 1).

.. table:: Error rate against the far-end data

   =============  =============  ====================  =============  ===============
   Traffic seed   Channel seed   Far-end data          10k to 30k     280k to 300k
   =============  =============  ====================  =============  ===============
   11             11             repeats the traffic   0.08%          0.86%
   12             11             independent           0.03%          0.000%
   1011           11             independent           0.01%          0.000%
   11             12             independent           0.01%          0.000%
   11             11             own generator         0.000%         0.000%
   =============  =============  ====================  =============  ===============

With independent far-end data no entry of table 0 is left one level off, and
the entries that differ only in the symbols at lags 4 and 5, where the echo
has not yet begun, agree within 20 z units. Changes to the table start-up
were also tried on the original stimulus and none removed the rise: a table
step four times smaller or larger for the first 16,384 symbols (0.86% and
3.2% late), table adaptation from symbol 8,192 (1.6%), and a start-up that
adapts the tables on the subtract point or its sign in place of the error,
with or without the FFE and the timing loop held (6% to 66%). No change to
the receiver is made. The channel model now draws the far-end data from its
own generator, the test vectors were generated again from it, and the model
test test_receive_errors_do_not_grow passes.

The fix of DR-3 puts each SRAM edge 0.03 um from the line midway between two
reserved tracks, on which a free met4 track runs. The first detailed route
(run R07) stalled on 765 faults of non-sufficient metal on met4, all on the
SRAM edges. The cause was found in run R09: the router ends a met4 wire on
each side pin from that track with too little overlap across the pin. It is
fixed by the edge track of DR-14.

4 Findings after the Routing Trials
===================================

The runs of the routed block (R09 to R11), the flow's scripts and the kit's
views were read again, and four more faults were shown. Each is fixed as
the table gives.

.. table:: Findings after the routing trials

   =====  ======================================  ========  ==============================================  ==========================================
   No.    Failing case                            Severity  Fix                                             Covered by
   =====  ======================================  ========  ==============================================  ==========================================
   DR-13  The met4 blockage on a reserved track   Serious   The blockage is the chip wire, 0.30 um on the   reserved-track check and its bad cases,
          spans the whole keep-out, so the                  centre line, and the router's spacing gives     global-route resource in run R12
          router's spacing holds block metal                the 0.45 um keep-out. The global route lifts
          0.75 um from the line, and global                 the blockages while it works, since it reads
          route's met4 is 21% of met3's.                    the chip's tracks as a uniform grid.
   DR-14  A wire on the edge track inside an      Serious   met4 is blocked on the band 0.62 um deep        SRAM side-pin trial (make sram-trial),
          SRAM runs beside the macro's wide                 along each pin edge between the pins' clear     detailed route of the whole block
          obstruction at 0.35 um, where 0.40 um             windows, so no wire runs along the edge past
          is needed (424 faults in R11).                    a pin.
   DR-15  Antenna repair after detailed route     Moderate  Antennas are repaired on the global route,      signoff antenna check, route after the
          inserts 2,512 diodes and the route                where the diodes are legalized with the chip's  repair with no router fault
          after it loses the access of two                  padding, so few are left for the repair after
          SRAM pins (DRT-1231).                             detailed route.
   DR-16  The logic sits packed in the middle     Moderate  With DR-13 the global route has no overflow     global route of run R12
          of the band, and the global route                 and setup within 5% of the period, so the
          overflows there (setup -3.20 ns on                placement density is kept.
          its first route).
   =====  ======================================  ========  ==============================================  ==========================================

5 Findings after the First Full Pass
====================================

The first full pass (R15), its sign-off table and the flow's floorplan and
track scripts were read again, and more faults were shown. The table gives
each with its fix and what is still open.

.. table:: Findings after the first full pass

   =====  ======================================  ========  ==============================================  ==========================================
   No.    Failing case                            Severity  Fix                                             Covered by
   =====  ======================================  ========  ==============================================  ==========================================
   DR-17  Every SRAM side pin lies 0.15 um off    Serious   Each row is moved toward the core by the        floorplan check and its bad case,
          a met3 track, and the router reaches              offset read from the track grid and the pins.   SRAM side-pin trials (run R17),
          many pins on met4 from the next track,            Rows on the tracks alone gave more faults in    whole-block routes of runs R22, R23
          ending in the macro's obstruction                 the trial, because the router still comes in
          (290 faults in R15).                              on met4, so each pin's via3 and met3 stub are
                                                            shown to the router as pin metal and drawn
                                                            into the net after the route.
   DR-18  Clock-pin slew is four times            Serious   Leaves of at most 20 sinks within 150 um, then  signoff's clocks check, the project's
          signoff's limit (R15: 510.88 ps at                gates copied by location below the taps.        clock-tree check. Open after the trials
          typical).                                         Both trials (R18, R24) met the slew at global   R18 and R24
                                                            route, R24 also the caps. Neither is routed.
   DR-19  The detailed router takes met1 and      Serious   The trunks are routed alone on met3 and met4    the project's clock-trunk check, 138
          met2 on the clock trunks.                         and kept as fixed wires (R19). The router       misses in R23 on the dropped nets
                                                            dropped five of them in R23.
   DR-20  The ECO stage stops on DRT-1010.        Moderate  Extraction runs in a session of its own, and    the ECO stage's records R20 and R23,
                                                            nets split on their own pins are routed again   signoff on the ECO's database
                                                            (R20).
   =====  ======================================  ========  ==============================================  ==========================================

6 Findings of the Closure Plan after R23
========================================

The plan for the closure pass was read against the requirements, with the
records of R19 to R24 and the flow's scripts, and five faults were shown.
The cause of the ECO's supply cut (L-19) was not found by reading, and was
found by a probe of the ECO's steps. The table gives each finding with its
fix and the run that covers it.

.. table:: Findings of the closure plan after R23

   =====  ======================================  ========  ==============================================  ==========================================
   No.    Failing case                            Severity  Fix                                             Covered by
   =====  ======================================  ========  ==============================================  ==========================================
   L-14   The trunk wires are protected only in   Serious   The trunk pass repairs the trunks' own          the clock-trunk check on the final
          the first detailed route of a                     antennas and makes the clock cells FIRM. The    database of run R25, and the trunk
          session. R23 lost five trunk nets in              antenna rounds run in the route step's post     comparison at the end of each route
          the first antenna round, four of them             hook and in the ECO, each restoring the trunk   session
          beside new diodes.                                wires before its route, and the stage stops
                                                            on a trunk that still differs.
   L-15   The trial slew measure and signoff      Serious   The measure reads signoff's 9,722 register      signoff's clocks check on run R25's
          read different pins (9,425 against                clock pins. On R23 it gives signoff's 393.65    final database
          9,722), and clk_ring was never                    ps, all 2,268 misses on clk_sym, and clk_ring
          measured.                                         108.81 ps, so clk_ring keeps its tree.
   L-16   R24's skew margin (55 ps) is smaller    Moderate  The tree is built on the pass's own             the project's clock-tree check on run
          than the moves already seen between               placement, the far SRAM drivers are chosen      R25's final database
          builds, and the root and spines take              from the band-edge lengths of a global route
          1.7 ns.                                           kept with its generator, and the taps are cut
                                                            by load. The root and spines are not cut: a
                                                            wider rule on the root net can't pass the
                                                            trunk copy, and repeaters were slower.
   L-17   Swapping the SRAM master back           Serious   A copy of the master carries the access as      signoff's macros, lvs and drc on run
          collides with the ECO's route and                 pin metal. Every route session swaps the        R25's ECO database
          with the access script, which finds               SRAMs to it and back to the flow's master as
          the master by name.                               its last edit, and the stubs are drawn on
                                                            either master.
   L-18   The project's repair sessions run       Moderate  The global route step, its repair session and   the reserved-track check on run R25's
          without the kit's dont-use list, and              the ECO set the kit's dont-use cells after      final database
          R23's repair took probec_p_8, whose               loading.
          met4 stands on a reserved track.
   L-19   R23's ECO database cuts VDD and VSS     Serious   The cause is the probec_p_8 of L-18, which the  signoff's grid and ir checks on run
          off from more than 2,000 pins, while              ECO's setup repair took. Its supply pins are    R25's ECO database, and the ECO's own
          the base database is connected.                   on met5 only, so the grid check fed both nets   grid check before it writes
                                                            from it and found the whole grid cut off. The
                                                            ECO now checks both nets before it writes.
   =====  ======================================  ========  ==============================================  ==========================================

7 Findings after the Signoff of R25
===================================

R25's recorded signoff failed two items, and their causes were read on
R25's databases (runs/r26_eco_round.rst). Both were faults of the flow,
not of the design, and each is fixed in the ECO stage.

.. table:: Findings after the signoff of R25

   =====  ======================================  ========  ==============================================  ==========================================
   No.    Failing case                            Severity  Fix                                             Covered by
   =====  ======================================  ========  ==============================================  ==========================================
   DR-21  Global placement spreads the 40 tie     Serious   The ECO moves each tie cell back beside its     signoff's antenna check on run R26's
          cells of the SRAM inputs up to 394.5              pin (flow/sram_ties.tcl), and counts antenna    ECO database; the ECO's own count on the
          um from their pins, and two tie nets              nets on the kit's abstract after its rounds.    kit's abstract
          break the met4 antenna rule at                    The placement step itself still leaves the
          g_table[6] wmask0. The flow's check,              cells where global placement put them.
          on the SRAM copy, passed them.
   DR-22  repair_design in the ECO judges nets    Moderate  Each standard-cell pin that the extracted       signoff's electrical check on run R26's
          without their wires (EST-0027) and                timing still puts over its slew limit gets a    ECO database
          left _558_/B at 1.516 ns, which the               buffer halfway along its net
          session's own timing lists.                       (flow/eco_slew.tcl).
   =====  ======================================  ========  ==============================================  ==========================================

8 Review of the Link Quality ECO (Release 1.2)
==============================================

The plan for release 1.2 (pma_rx Specification, section 8) was reviewed
from the requirements, the plan and release 1.1's RTL and records, with
cases worked through ordinary operation, resets and the clock and scan
budgets. The flop estimate was corrected from about 110 to about 145, since
it had left out the square register.

.. table:: Findings on the link quality ECO

   =====  ======================================  ========  ==============================================  ==========================================
   No.    Failing case                            Severity  Fix                                             Covered by
   =====  ======================================  ========  ==============================================  ==========================================
   E-1    e = -2048 gives e/4 = -512, whose       Serious   e/4 is clipped to -511 to +511, so the worst    test=quality_limits (a window of errors at
          square needs ten bits. A 9 x 9                    window sum, 65,536 x 511^2, stays below 2^34.   or below -2048 reads mse 65,535 and SQI
          square keeps the low nine, 0, so an                                                               0), the model's tests at both clip limits
          overloaded receiver reads mse 0 and
          SQI 7. A ten-bit square wraps the
          34-bit sum to 0 instead.
   E-2    A silent far end gives level-0          Serious   The window also counts nonzero tentative        test=quality_limits (silent far end reads
          decisions with small errors (mse                  levels, and valid needs a quarter of them.      valid 0, data reads valid 1); the
          100 at 40 LSB rms), which reads as                The link monitor reads QUALITY with the PCS's   model's tests at the count threshold
          SQI 7 and valid.                                  link status (integration notes).
   E-3    A symbol reset clears request and       Serious   Each transfer register's clock gate is          test=crossing_hold, which fails on
          acknowledge_sync, so the snapshot                 enabled only while its handshake is idle and    release 1.1's RTL through the status
          gate opens and reloads the word 8.3               its own domain is out of reset, so the word     crossing (make crossing-hold-r11); signoff
          ns before the ring side loads it at               stays still through a reset of the sending      crossings on the widened snapshot
          80 ns. The ring reset does the same               domain.
          to the configuration word. Present
          in release 1.1.
   E-4    During a 1 ms symbol reset no           Serious   QUALITY.valid reads as valid and                test=quality_reset (reads during a long
          snapshot crosses, so QUALITY shows                STATUS.sym_ready.                               symbol reset and in the first cycle after
          the last window as valid from a                                                                   each reset)
          slice that is not receiving.
   E-5    A clock gate for the quality            Serious   The quality register loads through a data       the project's clock-tree check at ss and
          register misses the 150 ps pin                    enable. New flops hang on existing leaves of    ff and signoff's clocks check on the ECO
          slew driving 20 flops, or adds 0.60               their own tree, chosen from the released        database
          to 0.66 ns of insertion on a leaf                 arrivals. The netlist change also copies the
          (skew 0.83 ns, or 3.7 ns of                       cones of clock gate enables.
          insertion). Its enable would end at
          a GATE pin, not a register.
   E-6    A symbol reset of the minimum 4         Moderate  The minimum low time of rst_sym_n is 12         reasoned from the handshake timing; not
          cycles just after a status request                clk_sym cycles (160 ns, four clk_ring           simulated, since a zero-delay simulation
          rises ends before the ring side                   cycles), so the ring side's load ends before    loads the whole word
          loads the word, which takes up to                 the symbol side can load again.
          four clk_ring cycles. The snapshot
          reloads at the first edge after the
          release, on the ring side's load.
          Found while the E-3 fix was written.
   =====  ======================================  ========  ==============================================  ==========================================

The bench runs and the model's tests named above pass on the patched RTL
(signoff's coverage and mutants with the change's configuration, and CI).
The checks named on the ECO database ran first on run R33's routed
database, in a signoff probe (no --record, so not a sign-off) and make
checks: signoff's crossings passed (9 of 9 items); its clocks failed on
474 ps of clock slew at tt on a leaf of the status load gate, and the
project's clock-tree check read clk_ring's skew at 0.716 ns against the
0.6 ns cap, both from the new status flops (run R33's record, Clock
leaves). Release 1.2 has no signed-off database yet.
