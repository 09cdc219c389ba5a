# pma_rx

pma_rx is the echo-cancelling partial-response receiver slice of an
industrial long-reach single-pair Ethernet PHY. It takes PAM-3 symbols from
the PCS, precodes them for a class-IV (1-D^2) line, cancels the echo of its
own transmitter with eight SRAM lookup tables and a linear tail, equalizes
two T/2 samples per symbol with a 12-tap FFE, detects the far end's symbols
with a reduced-state sequence detector, and steers the AFE's sampling phase.
Configuration and status travel on a serial register ring with a clock of
its own. The block is built flat on sky130hd with eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros, for 75 MHz at ss, 1.60 V, 100 C
with 5% OCV.

![pma_rx release 1.0, final layout of run R25](runs/r25_final_layout.png)

**Release 1.0** is the ECO stage's final database of run R25, built from
an empty build folder by `make signoff` at commit 9cab98a. It is **not
signed off**: the recorded signoff run on it (signoff run signoff/pma_rx.toml -D variant=eco --record) ended in SIGNOFF FAIL with 27 checks passed and two failed: antenna (2 nets at SRAM wmask pins on met4) and electrical (1 pin 16 ps over the 1.5 ns slew limit). Both stand in signoff/pending. The `--release` run on the same database failed on the same two items (28 passed). Every project check (`make checks`) reads 0 misses. The hand-off views were built from it and read
back (doc/integration.rst, section 8), and its datasheet is
doc/integration.rst. The RTL is frozen at commit 9a8035f.

## Targets

The table gives each target against the release's measurement.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Symbol clock at ss, global route | 13.333 ns, within 5% at global route | -0.12 ns, TNS -1.00 ns, hold +0.05 ns after the repair session, no overflow | R25 | 9cab98a |
| Symbol clock at ss, final | 13.333 ns, setup and hold at ss and ff | setup +0.224 ns, hold +0.070 ns at worst over ss and ff in both modes (signoff slack, 42 of 42); 1 pin at 1.516 ns over the 1.5 ns slew limit at ss (signoff electrical) | R25 | 9cab98a |
| Detailed route | no router fault | 0 faults after the route, each of its three antenna rounds and the ECO's route (signoff routing passes) | R25 | 9cab98a |
| Throughput | 1 symbol a cycle, transmit and receive | 1.000 | bench, test=workload | 9a8035f |
| Receive latency | 32 cycles at most | 26 | bench, test=workload | 9a8035f |
| Size | about 38,000 cells, ceiling 76,000 | 87,902 mapped cells at freeze (Yosys's count, SRAMs aside), TAIL_TAPS = 48 | R11 | 9a8035f |
| Starting utilization | 44% | 44.03% (46% final) | R25 | 9cab98a |
| Outline | 1.6:1, die at most 5,326,000 um2 | 2875.00 x 1795.20 um core, die 2895.24 x 1821.72 um (5,274,274 um2), fixed at freeze | R11 | 7be79ac |
| Insertion delay, skew | 3.5 ns, 0.6 ns at ss | clk_sym 2.587 to 3.168 ns, skew 0.581 ns at ss; 1.063 to 1.331 ns, 0.268 ns at ff; clk_ring 2.161 to 2.480 ns (extracted, project check) | R25 | 9cab98a |
| Clock slew | 150 ps at tt | signoff clocks passes, 13 of 13 | R25 | 9cab98a |
| Static IR drop | 3% per rail | 0.90% on VDD, 0.90% on VSS, 5 mW per SRAM (signoff ir) | R25 | 9cab98a |
| Antenna | no net over the rule | 2 nets over on met4 at g_table[6] wmask0[1] and [2], ratio 2,023 and 2,223 against 400 (signoff) | R25 | 9cab98a |
| DRC, LVS, macros | clean, kit's SRAM abstract | signoff drc (SRAM GDS merged; density not checked), lvs (10 of 10) and macros (7 of 7) pass | R25 | 9cab98a |
| Reserved met4 tracks | no block shape within 0.45 um | 0 misses | R25 | 9cab98a |
| Clock trunks on met3 and met4 | no met1 or met2 beyond pin access | 0 misses, 336 trunks | R25 | 9cab98a |
| Scan | 12 chains within one flop | 12 x 810 flops, 2 lockup latches, every chain shifts in order | R25 | 9cab98a |
| Padding | one site beside each listed cell | 0 misses | R25 | 9cab98a |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (the other two proved equivalent), signoff mutants passes | R25 signoff | 9cab98a |

The block is about 2.3 times its planned size and over the 76,000 cells that
the limits name as ceiling, with the tail at the shortest accepted length.
Signoff's size check, which allows 1.5 times the ceiling, passes. The excess
is the arithmetic of the tail, FFE and table updates at one symbol per cycle
(runs R01 and R02).

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | self-checking testbench |
| model/ | bit-accurate reference model, channel model, vector generator |
| tests/cases/ | vectors written by the model, the inputs of the bad cases of the project's checks, and the generators of the bad layouts (written into build/) |
| constraints/ | SDC by mode (func, shift) and the flow's |
| flow/ | OpenROAD-flow-scripts settings, hooks, floorplan and chip-rule scripts |
| scripts/ | the project's checks (floorplan, reserved tracks, clock trunks, padding, clock tree, scan shift, four-state reset), placed timing by unit, power sources, layout picture |
| signoff/ | signoff configuration and the specification's limits |
| doc/ | specification, interface, design review |
| runs/ | table of runs and their records |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts in $FLOW_HOME with OpenROAD and Yosys (read_slang
built in), Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the
sky130A kit with sky130_fd_sc_hd and sky130_sram_macros in $PDK_ROOT.

## Test

The test command, which CI runs:

```
.ci/run
```

It runs three legs side by side and prints `N passed, N failed`:

* `python3 -m pytest -q model/test_model.py` (reference model)
* `signoff run signoff/pma_rx.toml --only lock,design,bench,mutants,coverage`
* `make ci-flow`: synthesis, floorplan, scan stitch and plain global
  placement of the whole block, a check that every endpoint is timed in some mode and that no
  constraint matches nothing, the macro and supply checks, the floorplan
  check on the floorplan and the placed block and on its bad cases, every
  check of the final layout on its bad case (`make checks-bad`), and
  `signoff run --early` on the placed database

On a clean clone with an empty HOME, at commit 98f1b76, CI passed all three
legs in 992 s on the machine's 15 cores (beside a signoff run of R25), the
bad cases of every project check among them. The commits after it change
only documents.

## Build

```
make place                 # synthesis, floorplan, scan stitch, placement and resizing
make final                 # clock tree, routing, fill and GDS
make eco                   # ECO stage on the routed block (variant eco, read by signoff and the checks)
make checks                # the project's checks of the final layout
make signoff               # make final and the ECO stage, then signoff and the project's checks
make sram-trial            # one SRAM column pair routed alone (TRIAL_ALIGN, TRIAL_DRIVERS, TRIAL_PIN_ACCESS)
make floorplan-check-bad   # the floorplan check on its bad cases
make views                 # hand-off views of the final layout, each read back
TIMING_ODB=... openroad -exit scripts/place_timing.tcl
```

build/ is a work folder that the flow fills and that is never committed.

## Closed in the latest pass

Each item below was closed in run R25 (runs/r25_closure_pass.rst), on the
ECO's database at commit 9cab98a.

* Clock slew at typical: the new clk_sym tree (taps cut by load, far SRAM
  drivers by route length) passes signoff's clocks check, where R23 had
  393.65 ps at 2,268 pins.
* The SRAM abstract: the route runs on a copy of the master that carries the
  access as pin metal, and every SRAM goes back to the kit's master as the
  last edit, so signoff's macros and lvs checks pass.
* The supply cut of R23's ECO (a probec_p_8 from a repair without the kit's
  dont-use list): signoff grid passes, and the ECO checks both nets before
  it writes.
* Clock trunks: every trunk is restored from the trunk pass before each
  route and compared after it; the clock-trunk check reads 0 misses.
* Reserved tracks: 0 misses, with the dont-use list set in every repair
  session of the project's own.
* The ECO's antennas of R23 at addr1[3] and the m3.2 stub notches: the ECO
  repairs antennas and routes again, and the stub is drawn 0.32 um wide
  (signoff drc passes).
* Two faults of the new flow, found and fixed in this pass: a trunk on the
  met3 track under an SRAM's pins (15 shorts) and trunk diodes against
  padded clock gates (the ECO's placement check).

## Open items

Each item below is open, with its row in signoff/pending where signoff
judges it.

* Antenna: 2 nets at g_table[6] wmask0[1] and [2] break the met4 rule
  (ratio 2,023 and 2,223 against 400) in signoff's check, which OpenROAD's
  check_antennas passed with the same gate area; why the two differ was not
  read (signoff/pending).
* Slew: _558_/B at 1.516 ns against 1.5 ns at ss in both modes on signoff's
  extraction; the ECO's own repair did not see it (signoff/pending).
* clk_sym skew is 0.581 ns at ss against the 0.6 ns cap and the 0.4 ns the
  tree is built for, so 19 ps are left.
* The release run was a single `make signoff` from an empty folder, but its
  own signoff run was stopped by the kernel for lack of memory while two more
  signoff runs of the same database ran beside it; the verdict above is the
  recorded run's (runs/r25_closure_pass.rst).
* The block is about 2.3 times its planned size (runs R01, R02 and R11).
* Mutants 14 and 25 (registers that lose their reset) survive in signoff's
  count. tb/lost_reset.sh proves both equivalent with ABC's dprove over the
  part of the design that reads them, and fails on two control cases.

The project's own checks (`make checks`) stand beside signoff: the floorplan
check, the reserved-track, clock-trunk and padding checks of the final
layout, the clock-tree measure of insertion delay and skew, the scan shift
simulation and the four-state reset simulation. Each is shown failing on its
bad case in tests/cases. On R25's database every one reads 0 misses.
