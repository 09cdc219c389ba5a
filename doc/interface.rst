=====================
pma_rx Interface
=====================

pma_rx is the receive slice of a long-reach single-pair Ethernet PHY. It
takes ternary symbols from the PCS, precodes them for the line, cancels the
echo of its own transmitter in the two 10-bit ADC samples that the AFE
delivers each symbol, detects the far-end symbols and returns them to the
PCS, and drives the sampling phase of the AFE. Configuration and status are
reached over a serial register ring on a clock of its own.

This document gives what is seen at the ports and registers of release 1.2.
Section 8 lists what changed from release 1.1. The arithmetic behind it is
in the pma_rx Specification, section 3.

1 Conventions
=============

Time in the symbol domain is counted in rising edges of clk_sym. A register
"loaded at edge t" holds its new value during cycle t, the interval from edge
t to edge t+1. An input is "sampled at edge t" when its value just before
edge t is taken. A transfer on the PCS port happens at edge t when
pcs_tx_valid and pcs_tx_ready are both high before that edge.

Ternary symbols use one 2-bit code on every port.

.. table:: Symbol code

   ======  ===========  =============================================
   Code    Symbol       Note
   ======  ===========  =============================================
   2'b00   0
   2'b01   +1
   2'b11   -1
   2'b10   unused       sent as 0 and counted in COUNTS.unused_codes
   ======  ===========  =============================================

2 Ports
=======

The ports are grouped by the edge of the block on which they are placed.
Every output is driven from a register.

.. table:: Ports

   ======  ================  ====  =====  ==========  ==========================================
   Edge    Port              Dir   Width  Clock       Function
   ======  ================  ====  =====  ==========  ==========================================
   West    clk_sym           in    1                  symbol clock from the AFE, 75 MHz
   West    rst_sym_n         in    1      async       symbol-domain reset, active low
   West    afe_adc0          in    10     clk_sym     first T/2 sample of the symbol, two's complement
   West    afe_adc1          in    10     clk_sym     second T/2 sample, taken T/2 after afe_adc0
   West    afe_tx_sym        out   2      clk_sym     precoded line symbol
   West    afe_phase         out   7      clk_sym     sampling phase code
   East    pcs_tx_sym        in    2      clk_sym     transmit symbol
   East    pcs_tx_valid      in    1      clk_sym     pcs_tx_sym holds a symbol
   East    pcs_tx_ready      out   1      clk_sym     the slice accepts a symbol at the next edge
   East    pcs_rx_sym        out   2      clk_sym     detected far-end symbol
   East    pcs_rx_valid      out   1      clk_sym     pcs_rx_sym holds a symbol
   North   clk_ring          in    1                  register ring clock, 25 MHz
   North   rst_ring_n        in    1      async       ring-domain reset, active low
   North   ring_sdi          in    1      clk_ring    serial frame data in
   North   ring_upd          in    1      clk_ring    execute the frame held in every slice
   North   ring_sdo          out   1      clk_ring    serial frame data out
   South   scan_en           in    1      static      scan shift enable
   South   test_mode         in    1      static      test mode, bypasses the reset synchronizers
   South   scan_in           in    12     static      scan chain inputs
   South   scan_out          out   12                 scan chain outputs, tied low in the RTL
   ======  ================  ====  =====  ==========  ==========================================

In functional use scan_en and test_mode are low. The scan chains are
stitched after placement and are not part of the function.

3 Transmit Path
===============

pcs_tx_ready is low while the symbol domain is in reset and high in every
cycle after it (section 6). It does not otherwise fall, because the line
cannot stall. A cycle without a transfer sends the idle symbol 0.

The accepted symbol is mapped to a ∈ {0, 1, 2} (0 for symbol 0 and for the
unused code, 1 for +1, 2 for -1) and precoded for the class-IV target:

   b[t] = (a[t] + b[t-2]) mod 3,    x[t] = b[t] - 1

x[t] is loaded into the line symbol register at the edge t of the transfer
and is driven on afe_tx_sym during cycle t. Both precoder states reset to
b = 1 (line symbol 0). The line is therefore periodic with period 2 while
the PCS is idle.

4 Receive Path
==============

The samples are registered at every edge. The sample pair registered at
edge t is sample t. The decision made on sample t is driven on pcs_rx_sym
during cycle t+24. It is the far-end symbol whose cursor sample, the one at
the FFE's main tap (afe_adc0 of sample t-2), was registered two edges
earlier. The receive latency is therefore 26 edges from the input register
to the output register, against a limit of 32. The far-end
transmitter uses the same precoder, and the slice removes it with the
postcoder a[t] = (x̂[t] - x̂[t-2]) mod 3, coded as in section 1.

pcs_rx_valid is high in cycle t+24 for every sample t registered at or
after the first edge r at which the symbol domain runs (section 6). It is
then high in every cycle until the next reset. The receive path never
inserts gaps. The first decisions after a reset are made before the
equalizer and cancellers have converged, and are marked valid all the same.

The AFE samples at an instant that afe_phase sets. An increase of the code
by one moves both samples later by T/128. The code wraps from 127 to 0 and
from 0 to 127. It is 64 after a reset of the symbol domain.

5 Register Ring
===============

5.1 Frames
----------

The ring is a daisy chain of the slices of both ports. Each slice holds a
48-bit frame register. At a rising edge of clk_ring with ring_upd low the
frame shifts one bit: the register takes ring_sdi into bit 0 and moves every
bit one place up. ring_sdo drives bit 47. The master therefore sends each
frame most significant bit first, and reads the previous frame's response
in the same order.

At a rising edge with ring_upd high the frame does not shift. Every slice
executes the command that its frame holds and loads the response into the
frame register in the same edge.

.. table:: Frame fields

   =======  ========  ==================================================
   Bits     Field     Command / response
   =======  ========  ==================================================
   47:46    op        2'b01 read, 2'b10 write, others none / op echoed
   45:44    status    ignored / result, table below
   43:32    address   register or coefficient address / echoed
   31:0     data      write data / read data, write data echoed
   =======  ========  ==================================================

.. table:: Response status

   ======  ========  ============================================================
   Code    Name      Meaning
   ======  ========  ============================================================
   2'b00   OK        register access done, or coefficient access accepted
   2'b01   BUSY      coefficient access refused: an earlier one is still pending
   2'b10   REFUSED   coefficient access refused: STATUS.sym_ready reads 0
   2'b11   ERROR     unmapped address, or a write to a read-only register
   ======  ========  ============================================================

A frame with op none returns status OK and changes nothing. A refused or
erroneous command has no effect and returns its data field unchanged. Where
several refusals apply, ERROR is returned before BUSY and BUSY before
REFUSED. An accepted coefficient access returns its data field unchanged.

5.2 Register map
----------------

Registers live in the ring domain. The configuration registers are read and
written at once. The status registers show a snapshot that the symbol domain
sends continuously (section 5.4), except STATUS.sym_ready. Reset values are
those after rst_ring_n.

.. table:: Registers

   =======  ===========  ====  ============  ===================================================
   Addr     Name         Type  Reset         Fields
   =======  ===========  ====  ============  ===================================================
   0x000    ID           ro    0x50520200+T  [31:16] 0x5052, [15:8] version 2, [7:0] T = TAIL_TAPS
   0x001    CTRL         rw    0x0000000F    [0] ffe_adapt, [1] table_adapt, [2] tail_adapt,
                                             [3] timing_en, [7:4] echo_delay (0 to 15 symbols)
   0x002    STEP         rw    see 5.3       [3:0] mu_ffe, [7:4] mu_table, [11:8] mu_tail,
                                             [15:12] kp_shift, [19:16] ki_shift
   0x003    DETECT       rw    0x00000000    [7:0] p2, [15:8] p3, [23:16] tr_offset, all signed
   0x010    STATUS       ro    0x00000000    [0] sym_ready, [1] cfg_adopted, [14:8] phase code
   0x011    COUNTS       ro    0x00000000    [15:0] unused_codes, [31:16] dropped_updates
   0x012    LOOP         ro    0x00000000    [15:0] timing loop integrator bits 23:8
   0x013    ACTIVE       ro    0x00000000    CTRL as adopted in the symbol domain
   0x014    ACTIVE_STEP  ro    0x00000000    STEP as in force in the symbol domain
   0x015    QUALITY      ro    0x00000000    [15:0] mse, [18:16] sqi, [31] valid (section 5.6)
   0x020    COEF_STATUS  ro    0x00000000    [0] pending, [1] read_valid
   0x021    COEF_DATA    ro    0x00000000    data of the last completed coefficient read
   =======  ===========  ====  ============  ===================================================

Bits not listed read 0 and ignore writes. A write to a read-only register
returns ERROR. Any other address below 0x400 returns ERROR.

sym_ready is high when the symbol domain is out of reset and its table
sweep has ended. It is a level synchronized into the ring domain on its own,
not a field of the snapshot. It reads 0 within 2 clk_ring cycles after
rst_sym_n falls, and 1 within 2 clk_ring cycles after edge r+244, the second
edge after the sweep's last write (section 6). A read of STATUS can
therefore show sym_ready 0 beside a snapshot from before the reset, or 1
beside a phase code taken some cycles before the sweep ended.

cfg_adopted is high once the symbol domain has adopted a configuration word
since its last reset. unused_codes and dropped_updates count from 0 after a
reset of the symbol domain and stop at 0xFFFF.

5.3 Step sizes and loop gains
-----------------------------

The STEP reset value sets the step sizes and loop gains for which the
receiver is specified. Each field is a right shift, so a larger value is a
smaller step.

.. table:: STEP reset value

   ==========  =====  ======
   Field       Bits   Reset
   ==========  =====  ======
   mu_ffe      3:0    12
   mu_table    7:4    6
   mu_tail     11:8   9
   kp_shift    15:12  0
   ki_shift    19:16  8
   ==========  =====  ======

The ranges below come from closed-loop runs of the reference model on its
channel model (scripts/startup_ranges.py, 1.5 LSB of noise, echo_delay 0).
A run converges when fewer than 1 in 1,000 decisions are wrong over its
last 20,000 symbols and the phase code does not slip. The echo is measured
at the subtract point, where the FFE's reset value (a unit main tap) leaves
it at its ADC size, in units of the level step A.

.. table:: Start-up ranges at the STEP reset value

   ======================================  ===============================  ==================================
   Condition                               Converges from reset             Fails
   ======================================  ===============================  ==================================
   Echo, every adaptation bit of CTRL set  up to 0.32 A rms (1.08 A peak,   0.35 A rms and more leave 2e-3 to
   (200,000 symbols, three seeds)          0.28 of the far-end signal)      3.5e-2 of decisions wrong
   Far-end rate offset (300,000 symbols,   -50 to +75 ppm in steps of 25    +100 and -100 ppm
   echo 0.27 A rms, two seeds)             (-75 ppm not run)
   ======================================  ===============================  ==================================

No start-up sequence of the registers extends the echo range in these
runs. With the far end silent and only table_adapt and tail_adapt set for
50,000 to 300,000 symbols, the cancellers adapt on the detector's wrong
decisions, and with an echo of 0.41 A rms and more the runs end with as
many wrong decisions as those that set every bit from reset, or more. A
larger echo, as on a long line, is therefore outside what the slice
acquires from reset.

A larger rate offset needs a larger integral gain. With ki_shift 4 the loop
acquired up to 300 ppm and with ki_shift 0 up to 1,600 ppm, the highest
offset run, within 300,000 symbols, with no loss at 0 ppm. The integrator
bounds any setting to 1,953 ppm. While the loop tracks an offset the phase
code wraps every 10^6/ppm symbols, and each wrap drops or repeats one
far-end symbol.

5.4 Configuration and status crossing
-------------------------------------

The configuration word (CTRL, STEP and DETECT) crosses into the symbol
domain continuously. Whenever its handshake is idle, the ring domain copies
the three registers into a transfer register and raises a request. The
symbol domain adopts the whole word at one edge and acknowledges it. The
transfer register is cleared by no reset, and it is loaded only while the
handshake is idle and the ring domain is out of reset. A reset clears the
request and the acknowledge, which makes the handshake idle, so the second
condition keeps the word still through a ring reset while the symbol side
may be adopting it. The symbol side adopts either the whole word held when
the request was raised or nothing. A write to CTRL, STEP or DETECT is in force in the symbol
domain within 12 clk_ring cycles.

The symbol domain holds the reset values of CTRL, STEP and DETECT while it
is in reset. After it leaves reset, the FFE, table and tail adaptation and
the timing loop stay held until it has adopted its first configuration
word. The adopted word is read back in ACTIVE and ACTIVE_STEP. When a
request is already waiting as the symbol domain leaves reset, which is the
case when rst_ring_n was released at least 20 clk_ring cycles before
rst_sym_n, the word is adopted at edge r+2 and the hold is lifted from cycle
r+2. Until then the reset values are in force.

Status crosses the other way by the same scheme, with the snapshot loaded
only while its handshake is idle and the symbol domain is out of reset. The
snapshot is taken at the edge at which the symbol domain loads its transfer
register, and it is new in the status registers within 12 clk_ring cycles.
Every status field other than STATUS.sym_ready comes from one snapshot,
which the ring domain loads at a single clk_ring edge, so no register mixes
two snapshots. QUALITY.valid is in addition gated by sym_ready (section
5.6). While rst_sym_n is low these fields show the last snapshot that the
symbol domain took before the reset.

5.5 Coefficient access
----------------------

Addresses from 0x400 reach the coefficients of the symbol domain.

.. table:: Coefficient addresses

   ===============  ===========================  =========================================
   Address          Coefficient                  Data
   ===============  ===========================  =========================================
   0x400 + j        tail tap j, j < TAIL_TAPS    24-bit tap, sign-extended on read
   0x500 + i        FFE tap i, i < 12            22-bit accumulator, sign-extended on read
   0x800 + 256k+e   table k entry e              32-bit entry
   ===============  ===========================  =========================================

Other addresses from 0x400 return ERROR. A write takes the low bits of the
data field. Table words 243 to 255 exist and can be accessed, but the
estimate never reads them.

A coefficient access is accepted (OK) when no earlier one is pending and
STATUS.sym_ready, as the ring domain sees it, is 1. It is refused with BUSY
while an earlier access is pending, and with REFUSED while that view of
sym_ready is 0. The view lags the symbol domain (section 5.2), so an access
can still be accepted just after rst_sym_n has fallen. An access accepted
before the view falls stays pending through the reset and is carried out
after it (section 6).

An accepted access sets COEF_STATUS.pending, and the symbol domain carries
it out as the table below gives. Edge s is the clk_sym edge at which the
first synchronizer stage takes the request. It is the first edge after the
upd edge U of the command, or the next one when the request changes too
close to that edge, so s comes at most one clk_sym cycle after U.

.. table:: Coefficient access timing

   ==========  ==================================  ===============  ===============
   Target      Carried out                         Carried out by   pending low by
   ==========  ==================================  ===============  ===============
   Tap         at edge s+3                         U + 53.3 ns      U + 186.7 ns
   Table word  in cycle s+4, or in cycle r+243     U + 66.7 ns      U + 213.3 ns
               if that is later
   ==========  ==================================  ===============  ===============

A tap write loads the tap at edge s+3, and a tap read samples it at that
edge. Cycle r+243 is the first after the sweep's last write, and the latest
times in the table do not apply to a table access that the sweep delays. The
symbol domain raises its done flag at the edge after a tap access and at the
second edge after a table access's cycle. pending falls at the second
clk_ring edge after the one that first takes the flag, within 3 clk_ring
cycles (120 ns) of the flag, and a read sets read_valid and loads COEF_DATA
at the same edge. A register read executed at that edge still shows pending
1. A completed write clears read_valid and leaves COEF_DATA as it
is. Both keep their values while an access is pending. The master polls
COEF_STATUS, and then reads COEF_DATA, with ordinary register reads. The
acknowledge takes up to four clk_ring cycles to return after pending falls,
and a new access in that time is refused with BUSY.

A table access takes port 0 of that table's SRAM for one cycle in place of
that cycle's write-back (section 3.5 of the specification). A write to a tap
replaces the LMS update of that tap in the same cycle.

5.6 Link quality
----------------

QUALITY gives the mean square of the detector's error over a window of
65,536 symbols (0.87 ms), a signal quality index, and whether the window
carried enough data to be judged. The arithmetic is in the pma_rx
Specification, section 3.9.

.. table:: QUALITY fields

   ======  =====  ============================================================================
   Field   Bits   Meaning
   ======  =====  ============================================================================
   mse     15:0   mean of (e/4)^2 over the window, e/4 clipped to ±511, saturated at 65,535,
                  in units of A^2 / 65,536 (A = 1024, the level step)
   sqi     18:16  7 for mse below 256, one less for each doubling, 0 from 16,384
   valid   31     the window had at least 16,384 nonzero tentative levels, and STATUS.sym_ready
   ======  =====  ============================================================================

The first window starts at the first edge r at which the symbol domain runs
and holds the error register's values from cycle r on, so it includes the
convergence after a reset. The symbol domain loads the quality of window k
at edge r + 65,536(k + 1) + 2. It joins the status snapshot, so QUALITY
shows it within 12 clk_ring cycles, and one snapshot never mixes two
windows. A silent far end reads valid 0. QUALITY is a figure of the slice
alone: the link monitor reads it together with the PCS's link status.

6 Resets
========

Both resets are asynchronous inputs. Each is synchronized to its own clock
with asynchronous assertion and a release after two edges of that clock.
From release 1.2 the symbol reset is also synchronized to clk_ring, where
it clears the coefficient crossing's done synchronizer (section 5.5).
test_mode bypasses every reset synchronizer so that scan controls the
resets.

.. table:: Resets

   ===========  ==============================  ===============================================
   Reset        Minimum low time                Clears
   ===========  ==============================  ===============================================
   rst_sym_n    12 clk_sym cycles and           every symbol-domain register, coefficients to
                4 clk_ring cycles, 160 ns       their reset values, starts the table sweep
                at 75 and 25 MHz
   rst_ring_n   4 clk_ring cycles (160 ns)      frame, registers, pending coefficient access
   ===========  ==============================  ===============================================

The minimum covers the two synchronizer stages and the handshake registers
of the crossings, which must be low before the release. That of rst_sym_n
also covers a status load that the ring side has under way when the reset
asserts. The ring side takes a raised request up to four clk_ring cycles
later, and the symbol side loads a new snapshot at the first edge after the
release, so the minimum is counted in cycles of both clocks. Both resets
may be low together. The order of their release is free.

The synchronized symbol reset is released at the second rising edge of
clk_sym after rst_sym_n rises. The first edge r at which the symbol domain
runs is the third. In detail:

- pcs_tx_ready is high in cycle r and after, so the first transfer can
  happen at edge r+1.
- Sample r is the first sample that the receive path uses. pcs_rx_valid
  first rises in cycle r+24.
- The table sweep writes 0 to entries 0 to 242 of every table in cycles r to
  r+242. sym_ready rises after it.
- afe_phase is 64 from the assertion of the reset until the timing loop
  moves it.

A reset of the symbol domain alone:

- drops pcs_tx_ready and pcs_rx_valid at once, returns the precoder, the
  line symbol, every tap and the loop to their reset values, and clears the
  tables by a new sweep,
- leaves the ring registers as they are. The configuration is sent again
  and is in force before the sweep ends. The status registers keep their last
  snapshot until new ones arrive, and STATUS.sym_ready falls as section 5.2
  gives,
- clears the quality window and the quality register. QUALITY.valid reads 0
  as soon as STATUS.sym_ready reads 0, while mse and sqi keep the last
  snapshot's values. The first snapshot after the reset carries mse 0, sqi 0
  and valid 0, and QUALITY reads so until the first window after the reset
  has ended,
- leaves pending a coefficient access accepted before STATUS.sym_ready fell
  in the ring domain (section 5.5). The access is carried out after the
  reset, after the sweep for a table entry, and is reported then. An access
  that the symbol domain carried out shortly before the reset but had not
  yet reported is carried out again, so a write is in force afterwards and a
  read returns a value from after the reset.

A reset of the ring domain alone:

- clears the frame register and holds ring_sdo low, returns every register
  to its reset value, and clears COEF_STATUS,
- sends the reset values of CTRL, STEP and DETECT to the symbol domain,
  which adopts them within 12 clk_ring cycles of the release,
- leaves the symbol domain running. An access that the symbol domain had
  already adopted is carried out before any access accepted after the
  release, but the ring domain does not report it. The master must repeat
  an access that was under way,
- leaves the quality window running. QUALITY reads 0 during the reset and
  until the first snapshot after the release, within 12 clk_ring cycles,
  and then the symbol domain's last window, valid only once sym_ready is 1
  again.

7 Where Requests Meet
=====================

The outcome of each case in which two requests meet on one address,
resource or edge is given below.

.. table:: Meeting requests

   ====  =============================================  ================================================
   No.   Case                                           Outcome
   ====  =============================================  ================================================
   1     A table read and a write to the same entry     The read returns the written value.
         in one cycle
   2     An entry repeated within the update window     Every update is applied in cycle order. Each
         (idle, periodic patterns)                      write-back adds its step to the entry as left by
                                                        all earlier writes.
   3a    A ring table access against the adaptation     The access takes port 0. The write-back of that
                                                        cycle is dropped and counted.
   3b    A ring write to a tap against its LMS update   The ring value is taken. The update is lost.
   4     A configuration change while the pipeline      Each stage uses the value in force at the edge
         holds data under the old value                 at which it uses it. A table copy is written
                                                        back to the entry it was read from. The tail and
                                                        table updates use the symbols of their estimate.
   5     A reset of either domain alone, in             Section 6.
         mid-traffic or in a transfer between clocks
   6     Gaps in pcs_tx_valid, the unused code          Idle symbol 0 is sent. The unused code is
                                                        sent as 0 and counted.
   7     Saturation of an accumulator                   Table entries, taps, the loop integrator, the
                                                        error and the subtract point saturate. The phase
                                                        code wraps.
   8     The sweep against the first samples and the    Reads before the sweep's last write give no
         first ring access                              estimate and no write-back. Ring coefficient
                                                        access is refused until the sweep has ended.
   9     A coefficient access while one is pending      Refused with BUSY, no effect.
   10    The adaptive FFE and the timing loop moving    The loop follows the skew of FFE taps 4 and 6
         the sampling instant together                  (pma_rx Specification, section 3.7). A constant
                                                        tr_offset gives a static offset of the phase
                                                        code and of taps 4 and 6, not a drift.
   ====  =============================================  ================================================

8 Changes in Release 1.2
========================

The changes from release 1.1 that are seen at the ports and registers are
listed below. Nothing else changes.

.. table:: Changes from release 1.1

   ===============================  ==========================================  =====================================  =======
   Item                             Release 1.1                                 Release 1.2                            Section
   ===============================  ==========================================  =====================================  =======
   QUALITY                          none, 0x015 returns ERROR                   added                                  5.6
   ID version                       1                                           2                                      5.2
   Crossing transfer registers      also loaded while the sending domain is     loaded only while the sending domain   5.4
                                    in reset, so a reset could change a word    is out of reset
                                    while the other side loaded it
   Minimum low time of rst_sym_n    4 clk_sym cycles (53.3 ns)                  as in section 6                        6
   Waiting configuration word       at edge r+2 after a symbol reset of at      at edge r+2                            5.4
                                    least 12 clk_sym cycles, by edge r+5
                                    after a shorter one
   Access pending at rst_sym_n      lost in the window given below              carried out after the reset and        5.5, 6
                                                                                reported then
   ===============================  ==========================================  =====================================  =======

Release 1.1 loses a coefficient access when rst_sym_n falls between the
first clk_ring edge that takes the symbol domain's done flag for it and the
fall of pending (section 5.5), which comes at most about 3 clk_ring cycles
after the access is carried out. The access is then reported done during
the reset and is not carried out again. That is 2 to 4 clk_ring cycles
after acceptance (3 to 5 for a table word) unless something held the
access back: a table word that waits for the sweep is carried out in cycle
r+243, and an access that an earlier symbol reset left pending is carried
out after that reset, so each is exposed that long after its acceptance. A
lost write leaves the coefficient at its reset value, and a lost read
returns the value from before the reset.
