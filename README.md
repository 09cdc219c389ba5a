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

![pma_rx release 1.2, final layout of run R54](runs/r54_eco12_elec_final.png)

**Release 1.2** adds the link quality register QUALITY (mse, SQI and a
valid bit over windows of 65,536 symbols), loads each clock-domain
crossing's transfer register only while its own domain is out of reset,
and keeps a coefficient access that is pending when rst_sym_n falls
pending through the reset, carrying it out afterwards. Release 1.1 has
both crossing faults (pma_rx Interface, section 8). Release 1.2 is a
functional ECO on release 1.1's database: its RTL, model and testbench
changes are patches in eco/, which make applies to a copy under build/r12,
and its physical change runs in three stages on release 1.1's final
database, the ECO stage (make eco12), the fix stage (make eco12-fix) and
the electrical stage (make eco12-elec), whose database
signoff/pma_rx_r12.toml and make checks read. The pma_rx Specification,
section 8, gives the method.

Release 1.2 is **signed off** on the electrical stage's final database
of run R54: signoff run signoff/pma_rx_r12.toml --record (commit 71a8c7a)
gave SIGNOFF PASS with 30 checks passed, and make checks reads 0 misses
in every project check on it, the SRAM slew check included (0 of 400
switching SRAM signal inputs over 0.15 ns at ss, worst 0.147 ns). The
netlist change of the present RTL is 147 new and 36 changed registers with
1,508 copied cone cells, built by the ECO stage (runs R48 and R49), the fix
stage (R51) and the electrical stage (R54); runs/r54_eco12_elec_final.rst
holds the record. Its datasheet is doc/integration.rst.

Release 1.1 is the ECO stage's final database of run R26. Its recorded
signoff run (signoff run signoff/pma_rx.toml -D variant=eco --record,
commit c927cb0) and its release run (--release) gave SIGNOFF PASS, and
`make signoff` from an empty build folder rebuilt it bit for bit (run R27),
as `make eco` did again in run R47 at commit 029d252. It is **not signed
off in full**: the project's SRAM slew check, added in commit ae10885,
finds 27 of its 400 switching SRAM signal inputs over 0.15 ns at ss on the
max RC extraction, worst 0.843 ns (run R47, runs/r47_release11_rebuild_checks.rst,
listed in signoff/pending). Every other project check reads 0 misses on it.
Release 1.1 is frozen, so the mend is release 1.2's. Its RTL is frozen at
commit 9a8035f.

## Targets

Release 1.2's figures are from run R54's final database, release 1.1's
from R26's (R47 for the project checks). Release 1.2 is an ECO on release
1.1's routed block, so the global route, size, utilization and outline
rows are release 1.1's for both.

| Target | Specification | Release 1.2 | Release 1.1 |
|---|---|---|---|
| Symbol clock at ss, global route | 13.333 ns, within 5% at global route | as release 1.1 | -0.12 ns, TNS -1.00 ns, hold +0.05 ns after the repair session, no overflow (R25) |
| Symbol clock at ss, final | 13.333 ns, setup and hold at ss and ff | setup +0.2190 ns, hold +0.0589 ns at worst over ss and ff in both modes (signoff slack, 42 of 42); no pin over the slew, capacitance or fanout limits (signoff electrical, 19 of 19) | setup +0.2235 ns, hold +0.0697 ns (signoff slack, 42 of 42); electrical 19 of 19 |
| Detailed route | no router fault | 0 faults after each stage's route and antenna rounds (R49, R51, R54); signoff routing passes | 0 faults (R25, R26); signoff routing passes |
| Throughput | 1 symbol a cycle, transmit and receive | 1.000 (bench, test=workload, patched RTL) | 1.000 (bench, test=workload, commit 9a8035f) |
| Receive latency | 32 cycles at most, input register to output register | 26 | 26, from the edge that registers the far-end symbol's cursor sample (pma_rx Interface, section 4) |
| Size | about 38,000 cells, ceiling 76,000 | 85,138 cells, buffers and ties aside (signoff size), TAIL_TAPS = 48 | 87,902 mapped cells at freeze (R11) |
| Starting utilization | 44% | as release 1.1 (46.22% final, project clock-tree check) | 44.03% at the floorplan (46% final) |
| Outline | 1.6:1, die at most 5,326,000 um2 | as release 1.1 | 2875.00 x 1795.20 um core, die 2895.24 x 1821.72 um (5,274,274 um2), fixed at freeze (R11) |
| Insertion delay, skew | 3.5 ns, 0.6 ns at ss | clk_sym 2.658 to 3.243 ns, skew 0.586 ns at ss (max RC); 0.993 to 1.210 ns, 0.217 ns at ff (min RC); clk_ring 2.270 to 2.692 ns, 0.422 ns at ss (project check) | clk_sym 2.656 to 3.240 ns, skew 0.584 ns at ss (max RC); clk_ring 2.248 to 2.580 ns, 0.332 ns (R47) |
| SRAM signal input slew | 0.15 ns at ss (pma_rx Specification, section 5.6) | 0 of 400 switching inputs over, worst 0.147 ns (max RC extraction, project check) | 27 of 400 over, 0.319 to 0.843 ns; missed, in signoff/pending (R47) |
| Clock slew | 150 ps at tt | 142.81 ps at worst over 9,871 register clock pins (signoff clocks, 13 of 13) | 105.27 ps at worst over 9,722 register clock pins |
| Static IR drop | 3% per rail | 0.896% on VDD, 0.896% on VSS, 5 mW per SRAM (signoff ir) | 0.896% on VDD, 0.896% on VSS |
| Antenna | no net over the rule | 0 nets (signoff antenna) | 0 nets |
| DRC, LVS, macros | clean, kit's SRAM abstract | signoff drc (SRAM GDS merged; density not checked), lvs and macros pass | the same (R26) |
| Reserved met4 tracks | no block shape within 0.45 um | 0 misses | 0 misses |
| Clock trunks on met3 and met4 | no met1 or met2 beyond pin access | 0 misses, 336 trunks | 0 misses, 336 trunks |
| Scan | 12 chains within one flop | 3 x 823 and 9 x 822 flops, 4 lockup latches, every chain shifts in order | 12 x 810 flops, 2 lockup latches, every chain shifts in order |
| Padding | one site beside each listed cell | 0 misses | 0 misses |
| Mutants | 85% of 30, 70% of 20 in control | signoff mutants passes | 28 of 30 (the other two proved equivalent) |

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
| scripts/ | the project's checks (floorplan, reserved tracks, clock trunks, padding, clock tree, SRAM input slew, scan shift, four-state reset) and the corner extraction they read, placed timing by unit, power sources, layout picture, the reference model's start-up sweeps |
| signoff/ | signoff configurations (release 1.1 and the release 1.2 change), shared settings and the specification's limits |
| eco/ | release 1.2's RTL, model and testbench patches and the patched copy's design file |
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

It runs four legs side by side and prints `N passed, N failed`:

* `python3 -m pytest -q model/test_model.py` (reference model)
* `signoff run signoff/pma_rx.toml --only lock,design,bench,mutants,coverage`
* `make ci-flow`: synthesis, floorplan, scan stitch and plain global
  placement of the whole block, a check that every endpoint is timed in some mode and that no
  constraint matches nothing, the macro and supply checks, the floorplan
  check on the floorplan and the placed block and on its bad cases, every
  check of the final layout on its bad case (`make checks-bad`), the ECO
  slew step on its bad report (`make eco-slew-bad`), the report readers
  of release 1.2's fix and electrical stages on theirs (`make
  eco12-readers-bad`), and
  `signoff run --early` on the placed database
* release 1.2: `make eco-src` (the patched copy and its vector cases), the
  patched model's tests, `signoff run signoff/pma_rx_r12.toml --only
  lock,design,bench,mutants,coverage`, and `make crossing-hold-r11`, which
  must see the change's crossing test fail on release 1.1's RTL

On a clean clone with an empty HOME, CI passed all four legs at commit
71a8c7a in 1,442 s, beside an 8-thread flow run, so over the 20-minute aim;
no run on an idle machine was made. The commits after 71a8c7a change run
records, documents and this README.

## Build

```
make place                 # synthesis, floorplan, scan stitch, placement and resizing
make final                 # clock tree, routing, fill and GDS
make eco                   # release 1.1's ECO stage on the routed block (variant eco)
make eco-src eco-synth     # release 1.2: the patched copy under build/r12/src, synthesized (variant r12)
make eco12-netlist         # the netlist change applied to release 1.1's final database (build/r12/change)
make eco12-check           # the edited database's new and changed inputs proved equal to the new netlist
make eco12                 # release 1.2's ECO stage: place, clock, stitch, repair, route; antenna rounds and fill in a second session (variant eco12)
make eco12-fix             # release 1.2's fix stage on that database: repair, late leaves, router faults (variant eco12fix)
make eco12-elec            # release 1.2's electrical stage: nets over a slew or capacitance limit split (variant eco12elec)
make checks                # the project's checks of the final layout (FINAL_VARIANT=eco12elec SYNTH_VARIANT=r12 for 1.2)
make signoff               # both releases built, then signoff and the project's checks on each
make sram-trial            # one SRAM column pair routed alone (TRIAL_ALIGN, TRIAL_DRIVERS, TRIAL_PIN_ACCESS)
make floorplan-check-bad   # the floorplan check on its bad cases
make crossing-hold-r11     # the release 1.2 crossing test on release 1.1's RTL, which must fail
make views                 # hand-off views of the final layout, each read back (FINAL_VARIANT=eco12elec for 1.2)
TIMING_ODB=... openroad -exit scripts/place_timing.tcl
python3 scripts/startup_ranges.py   # the reference model's start-up ranges (pma_rx Interface, section 5.3), after make eco-src
```

build/ is a work folder that the flow fills and that is never committed.

## Closed in the latest pass

* Release 1.2 is signed off on R54's final database, with make checks at
  0 misses and the hand-off views written from it and read back. The
  electrical stage gives the new loads of an input port's net a buf_2 of
  their own beside the port's input buffer. Signoff had failed on R52,
  where the netlist change left the new reset bypass of u_sym_ring_reset
  on the port net test_mode (1.535 ns), and on R53, where the bypass hung
  on the output of the delay buffer input97 (1.761 ns)
  (runs/r52_eco12_elec.rst, runs/r53_eco12_elec_final.rst).
* A coefficient access pending when rst_sym_n falls stays pending and is
  carried out after the reset (release 1.2's RTL patch, commit af880be):
  the symbol reset, brought into clk_ring by a reset synchronizer of its
  own, also clears the ring side's done synchronizer. The release 1.2
  bench's coef_reset test (a write and a read of a tail tap, an FFE tap
  and a table word, with rst_sym_n at every quarter clk_ring cycle from 1
  to 4 cycles after the upd edge) failed 46 of 78 cases before the mend,
  on release 1.1's RTL too, and passes 78 of 78 with it. The
  configuration and status crossings were read for the same fault: they
  carry their words continuously, so an acknowledge that a symbol reset
  clears there only delays the next word.
* The project's SRAM slew check (scripts/check_sram_slew.tcl, in make
  checks, shown failing on its bad case in make checks-bad) judges every
  SRAM signal input at ss on the max RC extraction against 0.15 ns; the
  ECO slew step lists the SRAM pins that it leaves; the timing.macro_pin
  reason and the SDC comments say what holds the 0.15 ns. Release 1.2
  meets it (R54).
* The clock-tree check judges its caps on the kit's max RC extraction at
  ss and min RC at ff (scripts/extract_corners.tcl). Both releases meet
  them (R47, R54).
* The status snapshot's crossing entry names the status registers as its
  loaders, qualified by the synchronized request.
* The documents give the fall of COEF_STATUS.pending at the second
  clk_ring edge after the one that takes the done flag, and release 1.1's
  coefficient loss window from that edge, once, in the pma_rx Interface,
  section 8, with the integration notes' advice covering every access not
  seen complete; the Specification and the notes state what each release
  does.

Release 1.1's closures (antenna and slew, run R26; clock slew, SRAM
abstract, supply cut, trunks, reserved tracks and drc, run R25) stand.

## Open items

signoff/pending holds release 1.1's SRAM slew miss (check_sram_slew).

Release 1.2:

* R54 was built stage by stage in this machine's build folder (R49, R51,
  R54, each with -o on the stages before it), not from an empty folder.
  From an empty folder release 1.1 takes about 4.5 hours and release
  1.2's stages about 3.5 more at 8 threads (make signoff).
* Margins on R54 are thin at two limits: clk_sym's skew at ss is 0.586
  ns of 0.6 (project check, max RC), and the clock-pin slew at tt 142.81
  ps of 150 (signoff clocks, at u_register_ring/u_status_cdc/status_mse[9],
  a flop of the change). Release 1.1 reads 0.584 ns and 105.27 ps.
* The fix stage moves a port's new loads behind the port's input buffer
  only when that buffer is a buf or clkbuf master, and the netlist change
  hangs them on the port net. The electrical stage catches such a net only
  when it is over its 1.2 ns trigger; a probe of R54's database found no
  new cell left on any input port's net.
* The long status load leaf of R38 (1,088 um, which failed R46's signoff
  on clocks) did not recur, since no flop of that gate moved in the fix
  stage of the present change (R51); its cause was not read.
* The electrical stage keeps each split buffer beside its driver, so a
  far load is reached over a long wire from a buf_8, and no buffer is
  placed along a wire; signoff's electrical check passes on R54.
* The new reset crossing of the coefficient mend (rst_sym_n to
  u_sym_ring_reset) is listed in signoff/pma_rx_r12.toml; signoff's
  crossings check passes on R54.
  A symbol reset that asserts within a flop's setup window of the clk_ring
  edge at which an access completes resolves either way, as any
  asynchronously asserted reset does; both outcomes are allowed by the
  pma_rx Interface, and the bench's resets are placed 1 ns off the clk_ring
  edges so that the simulator's event order does not decide them.
* The change's five bench runs (crossing_hold, quality, quality_limits,
  quality_reset, coef_reset) run as a second bench of the same top, since
  the main bench holds its limit of 12 runs. signoff runs them in coverage
  and mutants, where each must pass with no mutant on, but not in bench or
  gatesim, and not at a release. Together they take about 34 s of the
  40 s that signoff allows.
* The configuration half of crossing_hold does not fail on release 1.1's
  RTL at the specified clocks (clk_ring is exactly three clk_sym periods);
  the status half does (make crossing-hold-r11: 25 of 72 symbol resets
  load another word).
* The start-up ranges of the pma_rx Interface, section 5.3, rest on the
  reference model and its channel model alone: no RTL run, one noise level
  and echo delay, 25 ppm steps (-75 ppm not run). No register sequence was
  found that acquires an echo above 0.32 A rms from reset; a silent far end
  with table_adapt and tail_adapt alone did not.
* The longer minimum of rst_sym_n (design review, E-6) rests on the
  handshake timing; a zero-delay simulation loads whole words and can't
  show the fault.
* The rule that the level count never wraps is not reached by a bench
  window with every tentative level nonzero; the model's tests and a
  scratch test of the unit reach it.
* The netlist change copies the whole read multiplexer of the ring, since
  every frame register's function changes with the new address.
* The ECO stage's repair runs before the route with no wire on the new
  nets; the fix stage repairs on the routed extraction, and the ECO stage
  itself still joins the new flops' resets at the root, which the fix
  stage moves to reset leaves.
* The stage gives the swept diodes' numbers to the highest-numbered
  released diodes, so that repair_antennas does not reuse a name and crash
  (8 in R48); signoff's frozen check counted none of them as moved on R33.
* The electrical stage's router session kept a met3 fault that a new
  session's route of its database did not (R40 to R45); the stage's second
  session routes the database again and judges that route. This is a way
  round the first session's state, whose cause was not found, and the
  fault tries of the second session have not run on a fault.
* The fix stage's split of shared nets and its repair read placement wire
  estimates and are redundant with the electrical stage, which works on
  the routed extraction; they should go when the fix stage next changes.
* Repeated code, kept so that the databases of earlier runs stay the
  product of the committed scripts: flow/eco12.tcl repeats about 50 lines
  of flow/eco.tcl (nets routed again); the end of flow/eco12_final.tcl
  (stubs, fill, supply check, summary), moved there from flow/eco12.tcl,
  stands again in flow/eco.tcl, flow/eco12_fix.tcl and
  flow/eco12_elec_final.tcl, and its opening (settings, hooks, sources)
  repeats that of flow/eco12.tcl and flow/eco12_elec.tcl (duplicates
  --change --base f5942c2: 5 pairs, all of these); flow/eco12_elec.tcl
  repeats the fix stage's report reader and net split, and the fix stage's
  read_faults repeats eco12_faults::read; the opening of
  flow/eco12_elec_final.tcl repeats that of flow/eco12_elec.tcl. This
  session's change (duplicates --change --base 029d252) adds two kinds:
  scripts/check_sram_slew.tcl opens with the settings reader and design
  load of scripts/check_clock_tree.tcl and check_clock_trunks.tcl, as
  every check script does, and flow/eco12_sram_slew.tcl's driver lookup
  repeats nine lines of flow/eco_slew.tcl, which release 1.1's stage keeps
  as it is. A file of shared check procedures would serve all of them. duplicates --change --base b0ffb74 adds two pairs: the electrical stage's port-net buffer creates and connects its cell as its own split and flow/eco12_fix.tcl's split do; it mends downstream of a cause in the netlist step and the fix stage's port-buffer match.
  scripts/startup_ranges.py's channel with a rate offset repeats the echo
  half of model/channel.py's analog(), since release 1.1's model is frozen
  and has no echo method of its own to call.
* The SRAM slew miss is mended in release 1.2's ECO stage, downstream of
  its cause: flow/sram_drivers.tcl takes a macro edge 0.15 um inside the
  core for an edge with rows beyond it. That script is release 1.1's and
  frozen; a new full run would need the fix there.

Release 1.1:

* 27 SRAM signal inputs over 0.15 ns at ss (R47, signoff/pending): the
  core-edge drivers were placed as if the edge were not flush with the
  core (the macros stand 0.15 um inside it), and repair then hung weak
  wire buffers behind them. Release 1.1 is frozen; release 1.2 buffers
  them in its ECO stage and meets the 0.15 ns (R54).

Release 1.1, and release 1.2 with it:

* Tie cells are moved in the ECO stage, not in placement, where global
  placement spreads them (flow/sram_drivers.tcl skips tied pins).
* The route step's antenna rounds and the ECO's run on the SRAM routing
  copy; a net that only the kit's abstract shows is logged by the ECO, not
  repaired.
* The block is about 2.3 times its planned size (runs R01, R02 and R11).
* Mutants of registers that lose their reset (u_combiner.subtract_point,
  u_ffe.sample) survive in signoff's count. tb/lost_reset.sh proves both
  equivalent with ABC's dprove over the part of the design that reads them,
  and fails on two control cases.
* signoff's drc leaves density out, and treats the SRAMs as black boxes.

The project's own checks (`make checks`) stand beside signoff: the floorplan
check, the reserved-track, clock-trunk and padding checks of the final
layout, the clock-tree measure of insertion delay and skew and the SRAM
input slew, both on the corner extractions, the scan shift simulation and
the four-state reset simulation. Each is shown failing on its bad case in
tests/cases. On R54's database every one reads 0 misses; on R26's
(rebuilt in R47) every one but the SRAM slew check (27).
