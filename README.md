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

![pma_rx release 1.1, final layout of run R26](runs/r26_final_layout.png)

**Release 1.2** adds the link quality register QUALITY (mse, SQI and a
valid bit over windows of 65,536 symbols) and holds both clock-domain
crossings' transfer registers through a reset of the sending domain, a
fault present in release 1.1. It is a functional ECO on release 1.1's
signed-off database: the RTL, model and testbench changes are patches in
eco/, which make applies to a copy under build/r12. Release 1.1's RTL,
model and testbench are unchanged, and of its flow scripts only the ECO
slew step changed, which now stops on a report line that it can't read;
make still rebuilds release 1.1's ECO database bit for bit with it (run
R28), and release 1.1's configuration, which now shares its settings with
the change's in signoff/pma_rx_common.toml, gave SIGNOFF PASS (30 passed)
on that database. The pma_rx Specification, section 8, and the pma_rx
Interface, section 8, list what changed.

Release 1.2 is **not signed off**. Its patches, model, bench, coverage and
mutants pass (signoff run signoff/pma_rx_r12.toml --only
lock,design,bench,coverage,mutants, and CI), and the netlist change is
derived and proved (make eco12-check: 314 of 314 new and changed inputs
equal to the new netlist, 0 misses). Its physical change runs in three
stages on release 1.1's final database:

* the ECO stage (make eco12, run R33 at commit 881e3e3): the new cells
  placed, clocked, stitched and routed with no start cell moved, all 336
  clock trunks held, 18 router faults left (runs/r33_eco12_routed.rst);
* the fix stage (make eco12-fix): the router faults, the new nets' repair,
  resets at reset leaves, and the new flops of late status load leaves
  moved to the nearest leaf of their gate. Run R37 (commit 3bb1768,
  runs/r37_eco12_fix_near_leaf.rst) ended with 0 faults and 0 antenna nets
  and met the clk_ring skew cap that R33 to R36 missed (0.374 ns against
  0.6; R36 0.800). Its signoff run with --record gave SIGNOFF FAIL with 29
  checks passed and electrical failed: 27 nets with new cells on them over
  the slew or capacitance limit at ss (up to 7.8 ns and 495 fF). make checks
  read 2 padding misses on it (two flops beside R33's faults lost the chip
  rule's padding in the stage and got a diode against them), and 0 in every
  other check;
* the electrical stage (make eco12-elec, flow/eco12_elec.tcl and, since
  commit 7c6ddfc, flow/eco12_elec_final.tcl), new in commit 2fc472a: each
  net over a limit on the fix stage's routed extraction that has a new
  cell on it is split by a buf_8 beside its driver. Its database is
  release 1.2's final database, which
  signoff/pma_rx_r12.toml and make checks FINAL_VARIANT=eco12elec read.

R38 (commit 291af94, runs/r38_eco12_fix_padding.rst) ran the fix stage
again with the padding given back: 0 router faults, 0 antenna nets,
check_padding and check_floorplan 0 misses, clk_ring skew 0.588 ns (12 ps
inside the cap: a status load leaf routed later than in R37). A trial of
the electrical stage on R37's database (R39, outside make,
runs/r39_eco12_elec_trial.rst) left 5 of 27 nets over a limit, 4 of them
from diodes left on the driver's side, which commit 8e9beab moves with
their loads. R40, the electrical stage on R38's database at commit
f47b029 (runs/r40_eco12_elec_fault.rst), split 61 of 80 nets over its
limits, left 0 antenna nets and all trunks held, and stopped on one met3
spacing fault between VSS and a split released net that the router's
passes kept. R41 (commit d76c3b0, runs/r41_eco12_elec_tries.rst)
repeated R40 pass for pass and kept the fault through two new global
routes of the net: it lies at the corner of a VSS via stack's met3 pad,
beside the pin of a new nand4 that the net enters. Moving the new cells
beside the fault cleared it in a trial on R41's routed database (R42,
runs/r42_eco12_elec_fault_trial.rst: 0 faults, 0 antenna nets). R43, the
stage with one shift per cell (commit 975cc3e,
runs/r43_eco12_elec_move.rst), kept the fault at the same place after its
first try, most likely because the legalizer put the cells back on their
own sites (its database was not read to confirm it). R44 stopped with the
last session. R45 (commit 1071bce, runs/r45_eco12_elec_session_fault.rst)
moved both cells 14 and 7 um away and kept the fault at the same box,
while a route of its routed database in a new session read 0 faults: the
fault was one of the stage's router session, not of the layout. Since
commit 7c6ddfc the stage ends its first session with the routed database,
and a second session routes it again in full and judges that route
(commit 267f705 makes them two make targets). R46, that stage
(runs/r46_eco12_elec_final.rst), ended with 0 router faults and 0 antenna
nets; make checks FINAL_VARIANT=eco12elec SYNTH_VARIANT=r12 read 0 misses
in every check on its database (clk_ring skew 0.592 ns at ss against the
0.6 ns cap), and its signoff run with --record ended in SIGNOFF FAIL with
28 checks passed (drc, lvs, routing, antenna, frozen, goals and slack
among them: setup +0.217 ns, hold +0.063 ns, 171.52 mW).
Two checks failed: electrical (28 pins over the slew limit at ss by
signoff's count, worst 1.701 ns, and one pin at 131.8 fF; the worst of
both is u_register_ring/detect[22], a net that the stage split: its
released sdfrtp_1 driver kept its released loads, one of them
config_transfer[50] with a diode about 160 um away, and the buffer took
the new loads) and clocks (clock-pin slew
at typical 319 ps against 150 ps on 21 pins of one status load leaf, whose
wire the fix stage's route in R38 took from R37's 260 um to 1,088 um).
The release build of release 1.2 (make signoff NUM_CORES=8 in a clean
clone with an empty build folder under /var/cache, started at d76c3b0 in
the last session) built release 1.1, its ECO stage and, in this session,
release 1.2's ECO stage; its make was restarted at 7c6ddfc at the start
of the fix stage and fast-forwarded to 267f705, and it was in the fix or
electrical stage when this session ended. It has no record yet, and its
fix stage will have to run again once the clock leaf is mended. The
figures above come from runs R33 and R37 to R46, each with its record in
runs/ (R34 to R36 are the fix stage's earlier attempts). No signoff run
on a release 1.2 database has passed. The hand-off views were built from
R46's database and read back (make views FINAL_VARIANT=eco12elec), but
they are not release views; doc/integration.rst keeps release 1.1's.
Release 1.1 stays the signed-off release.

Release 1.1 is the ECO stage's final database of run R26, and it is
**signed off**: the recorded signoff run on it (signoff run
signoff/pma_rx.toml -D variant=eco --record, commit c927cb0) ended in
SIGNOFF PASS with 29 checks passed, and signoff/pending is empty. R26 ran
the ECO stage of commit 8cd0185 on the routed block of R25, which
`make signoff` built from an empty build folder at commit 9cab98a. Every
project check (`make checks`) reads 0 misses on it. The hand-off views were
built from it and read back, and its datasheet is doc/integration.rst.
The release run, signoff run signoff/pma_rx.toml -D variant=eco --release
on the same database, also gave SIGNOFF PASS, with 30 checks passed (its
record check compared 17 figures with runs/signoff.csv). The release
build, `make signoff` from an empty build folder at commit 50c4de9 (run
R27, runs/r27_release_build.rst), rebuilt R26's ECO database bit for bit
(6_final.odb, .def and .v have the same sha1; the GDS differs only in its
time stamps), its own signoff run gave SIGNOFF PASS with 30 checks passed,
and its checks read 0 misses.

Release 1.0, the ECO database of R25, was not signed off (antenna on two
tie nets, one slew pin); R26 fixed both in the ECO stage
(runs/r26_eco_round.rst). The RTL is frozen at commit 9a8035f.

## Targets

The table gives each target against release 1.1's measurement, since
release 1.2 has no final database yet. On the patched RTL the bench still
measures 1.000 symbols a cycle and a receive latency of 26 cycles (signoff
run signoff/pma_rx_r12.toml, bench).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Symbol clock at ss, global route | 13.333 ns, within 5% at global route | -0.12 ns, TNS -1.00 ns, hold +0.05 ns after the repair session, no overflow | R25 | 9cab98a |
| Symbol clock at ss, final | 13.333 ns, setup and hold at ss and ff | setup +0.2235 ns, hold +0.0697 ns at worst over ss and ff in both modes (signoff slack, 42 of 42); no pin over the slew, capacitance or fanout limits (signoff electrical, 19 of 19) | R26 | 8cd0185 |
| Detailed route | no router fault | 0 faults after the route and each of its three antenna rounds (R25), and after the ECO's route and its two antenna rounds (R26); signoff routing passes | R26 | 8cd0185 |
| Throughput | 1 symbol a cycle, transmit and receive | 1.000 | bench, test=workload | 9a8035f |
| Receive latency | 32 cycles at most, input register to output register | 26, from the edge that registers the far-end symbol's cursor sample (pma_rx Interface, section 4) | bench, test=workload | 9a8035f |
| Size | about 38,000 cells, ceiling 76,000 | 87,902 mapped cells at freeze (Yosys's count, SRAMs aside), TAIL_TAPS = 48 | R11 | 9a8035f |
| Starting utilization | 44% | 44.03% (46% final) | R25, R26 | 9cab98a |
| Outline | 1.6:1, die at most 5,326,000 um2 | 2875.00 x 1795.20 um core, die 2895.24 x 1821.72 um (5,274,274 um2), fixed at freeze | R11 | 7be79ac |
| Insertion delay, skew | 3.5 ns, 0.6 ns at ss | clk_sym 2.587 to 3.168 ns, skew 0.581 ns at ss; 1.063 to 1.331 ns, 0.268 ns at ff; clk_ring 2.160 to 2.479 ns (extracted, project check) | R26 | 8cd0185 |
| Clock slew | 150 ps at tt | 105.27 ps at worst over 9,722 register clock pins (signoff clocks, 13 of 13) | R26 | 8cd0185 |
| Static IR drop | 3% per rail | 0.896% on VDD, 0.896% on VSS, 5 mW per SRAM (signoff ir) | R26 | 8cd0185 |
| Antenna | no net over the rule | 0 nets (signoff antenna) | R26 | 8cd0185 |
| DRC, LVS, macros | clean, kit's SRAM abstract | signoff drc (SRAM GDS merged; density not checked), lvs (10 of 10) and macros (7 of 7) pass | R26 | 8cd0185 |
| Reserved met4 tracks | no block shape within 0.45 um | 0 misses | R26 | 8cd0185 |
| Clock trunks on met3 and met4 | no met1 or met2 beyond pin access | 0 misses, 336 trunks | R26 | 8cd0185 |
| Scan | 12 chains within one flop | 12 x 810 flops, 2 lockup latches, every chain shifts in order | R26 | 8cd0185 |
| Padding | one site beside each listed cell | 0 misses | R26 | 8cd0185 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 (the other two proved equivalent), signoff mutants passes | R26 signoff | c927cb0 |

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
267f705 in 1,320 s (beside two flow runs of 8 threads each), at 4ef4d47
in 1,183 s, at eb3540a in 1,386 s and at f47b029 in 1,031 s. The commits
after 267f705 change only documents and run records.

## Build

```
make place                 # synthesis, floorplan, scan stitch, placement and resizing
make final                 # clock tree, routing, fill and GDS
make eco                   # release 1.1's ECO stage on the routed block (variant eco)
make eco-src eco-synth     # release 1.2: the patched copy under build/r12/src, synthesized (variant r12)
make eco12-netlist         # the netlist change applied to release 1.1's final database (build/r12/change)
make eco12-check           # the edited database's new and changed inputs proved equal to the new netlist
make eco12                 # release 1.2's ECO stage: place, clock, stitch, repair, route (variant eco12)
make eco12-fix             # release 1.2's fix stage on that database: repair, late leaves, router faults (variant eco12fix)
make eco12-elec            # release 1.2's electrical stage: nets over a slew or capacitance limit split (variant eco12elec)
make checks                # the project's checks of the final layout (FINAL_VARIANT=eco12elec SYNTH_VARIANT=r12 for 1.2)
make signoff               # both releases built, then signoff and the project's checks on each
make sram-trial            # one SRAM column pair routed alone (TRIAL_ALIGN, TRIAL_DRIVERS, TRIAL_PIN_ACCESS)
make floorplan-check-bad   # the floorplan check on its bad cases
make crossing-hold-r11     # the release 1.2 crossing test on release 1.1's RTL, which must fail
make views                 # hand-off views of the final layout, each read back
TIMING_ODB=... openroad -exit scripts/place_timing.tcl
```

build/ is a work folder that the flow fills and that is never committed.

## Closed in the latest pass

* The report readers of release 1.2's fix and electrical stages (the fix
  stage's fault reader and violator reader, the electrical stage's
  violator reader) are each shown stopping on a line that they do not
  read: make eco12-readers-bad, in ci-flow, takes each reader from its
  stage's script as committed and runs it on tests/cases/eco12_readers_bad
  (a fault with its layer written in another form, a violator's pin name
  wrapped onto its own line). With the good fault report put in place of
  the bad one, the check reads its misses and exits 1 (commits 700c58b and
  975cc3e; CI passed with it at 4ef4d47).
* The ECO slew step stops on a timing report line that names a violation
  in a form that it does not read, where it passed over such a line
  (make eco-slew-bad shows the stop; run R28 rebuilt release 1.1 with it).
* The new flops' scan enable joins the scan-enable net of the nearest
  released scan flop, a leaf of its tree, in place of its root (R33: 145
  flops on 33 leaf nets).
* A new module instance u_link_quality in the edited database, so that a
  SPEF read back finds the change's nets.
* The clk_ring skew cap on the change's database: the fix stage moves the
  new flops of a late status load leaf to the nearest leaf of their gate,
  beside a released sink, and adds no clock cell (R37: 0.374 ns against the
  0.6 ns cap; R38, with the same moves, 0.588 ns; R33 0.716, R36 0.800).
* [frozen] names each exception, written by make r12-frozen
  (flow/r12_frozen.py) from the build's lists: the 516 swept cells, the
  145 new flops and 2 new lockup latches. signoff's frozen passed 7 of 7
  with it on R37's database (0 changes).
* Release 1.2's function: QUALITY and the crossing hold are specified
  (pma_rx Specification, sections 3.8, 3.9 and 8; pma_rx Interface, sections
  5.4, 5.6, 6 and 8), reviewed (design review, section 8, E-1 to E-6),
  modelled bit for bit, written as RTL patches and tested. The change's
  crossing test fails on release 1.1's RTL through the status crossing
  (make crossing-hold-r11: 25 of 72 symbol resets load another word).

* The electrical stage ends with 0 router faults: its first session's
  router kept a fault that the stored database does not hold (R40 to R45),
  and a second session now routes the stored database again and judges
  that route (commits 7c6ddfc and 267f705). R46: 0 faults, 0 antenna
  nets, and signoff's drc and routing passed on its database.

Release 1.1's closures (antenna and slew, run R26; clock slew, SRAM
abstract, supply cut, trunks, reserved tracks and drc, run R25) stand.

## Open items

signoff/pending is empty: R46's misses below are the first on a complete
release 1.2 database, and no miss has had three attempts.

Release 1.2:

* R46's signoff run (runs/r46_eco12_elec_final.rst, commit 267f705)
  failed two checks. clocks: 319 ps of clock-pin slew at typical against
  150 ps on 21 pins of leaf clknet_3_7 of the status load clock, whose
  wire the fix stage's route took to 1,088 um in R38 (R37: 260 um); the
  fix stage routes moved clock leaves in one pass with the signal nets.
  electrical: 1.701 ns of slew and 131.8 fF on detect[22], whose released
  sdfrtp_1 keeps a released load about 160 um away after its split.
  Both need a change of the fix or electrical stage and a run of each.

* The change's four bench runs (crossing_hold, quality, quality_limits,
  quality_reset) run as a second bench of the same top, since the main
  bench holds its limit of 12 runs. signoff runs them in coverage and
  mutants, where each must pass with no mutant on, but not in bench or
  gatesim, and not at a release.
* The configuration half of crossing_hold does not fail on release 1.1's
  RTL at the specified clocks: clk_ring is exactly three clk_sym periods,
  so the symbol side adopts a word before the next clk_ring edge could
  reload it. It failed on release 1.1 with clk_ring at 36 ns, outside the
  specification, and no run uses that. The status half fails on release
  1.1 (make crossing-hold-r11: 25 of 72 symbol resets load another word).
* The rule that the level count never wraps is not reached by a bench
  window with every tentative level nonzero; the model's tests and a
  scratch test of the unit reach it.
* The longer minimum of rst_sym_n (E-6) rests on the handshake timing; a
  zero-delay simulation loads whole words and can't show the fault.
* The netlist change copies the whole read multiplexer of the ring (625 of
  the 1,501 cone cells), since every frame register's function changes
  with the new address.
* The ECO stage's repair runs before the route with no wire on the new
  nets, so it missed their loads (R33: 0.23 pF on a nand2_2, -0.741 ns at
  ss). The fix stage (flow/eco12_fix.tcl) repairs on the routed extraction;
  the stage itself still repairs blind.
* The stage gives the swept diodes' numbers to the highest-numbered
  released diodes, so that repair_antennas does not reuse a name and crash,
  and repair_antennas then names new diodes after the renamed ones: 16
  released diode names stand elsewhere in R33's database. signoff's frozen
  check counted none of them as moved (cells_moved 0 in the R33 probe).
* Electrical on release 1.2's database: R37's signoff failed electrical on
  27 nets with new cells on them (runs/r37_eco12_fix_near_leaf.rst). The
  electrical stage (make eco12-elec) splits them on the routed database.
  In R40 to R45 its session's router kept one met3 fault that the stored
  database does not hold (runs/r45_eco12_elec_session_fault.rst): the
  same box after both new cells beside it had moved away, and 0 faults in
  a route of that database in a new session. Where the session's shape
  comes from was not found. Since commit 7c6ddfc the stage routes its
  database again in a second session and judges that route's faults; the
  fault tries (new cells moved, commits 975cc3e and 4ef4d47) stay there
  for a fault of that route, although the only fault that they were tried
  on was not one of the layout; they have not run on a fault of a second
  session, and are to go if none comes. The second session is a way round
  a state of the router's session whose cause was not found, not a fix of
  that cause.
* The electrical stage places each split buffer beside the driver, which
  serves a driver over its capacitance limit but not a long wire to a
  single far load (R39: 1.67 ns at the end of a buf_8's wire); no buffer is
  placed along a wire, and a released driver keeps all its released
  loads: R46's signoff failed electrical on detect[22], whose sdfrtp_1
  kept a released load about 160 um away (1.701 ns at config_transfer[50]'s
  D, 131.8 fF at the driver). The stage also leaves a net over a limit
  with a released driver and no new load as it is.
* The fix stage's leaf moves do not hold the leaves' routes: the same
  moves gave clk_ring 0.374 ns of skew in R37 and 0.588 ns in R38, where
  leaf clknet_3_7 of the status load clock routed to 2.775 ns on 1,088 um
  of wire (R37: 260 um). R46 keeps that wire, and its signoff failed clocks
  on it (319 ps of clock-pin slew at typical on 21 pins, cap 150 ps).
* The new flops' reset and the port move are made in the fix stage, after
  the ECO stage's route; the ECO stage itself still joins resets at the
  root.
* Repeated code (duplicates --change against this session's start,
  read through): flow/eco12.tcl repeats about 50 lines of flow/eco.tcl
  (the nets routed again, the antenna rounds), since release 1.1's stage
  is kept as it is; flow/eco12_antenna.tcl holds the antenna rounds that
  flow/eco12.tcl still has inline (eco12.tcl was left as R33 ran it, and
  should source the new file when it next changes); flow/eco12_fix.tcl
  repeats the end of flow/eco12.tcl (stubs, fill, supply check, summary)
  and, in fix_buffer_source, eco12_scan::buffer_source. This session's
  change (duplicates --change --base 033af62, read through) adds three
  pairs: flow/eco12_elec.tcl:55-85 repeats the report reader and net split
  of flow/eco12_fix.tcl:390-420 (and 8 shorter runs of them), and
  flow/eco12_elec.tcl:283-306 the stubs, fill, supply check and summary of
  flow/eco12.tcl:450-478 and flow/eco.tcl:259-281. The fix stage was left
  as R38 ran it, so that R38's database stays the product of the
  committed script; the shared pieces should move to one file when the fix
  stage next changes. flow/eco12_faults.tcl (eco12_faults::read) repeats
  the fix stage's read_faults in the same way, and should replace it then.
  Commit 7c6ddfc moved the electrical stage's stubs, fill, supply check
  and summary into flow/eco12_elec_final.tcl, where duplicates --change
  --base 1071bce lists them against flow/eco12.tcl:450-478,
  flow/eco12_fix.tcl:662-685 and flow/eco.tcl:259-281, and its opening
  (load, dont-use list, sourced files) against flow/eco12_elec.tcl:26-32;
  the opening is to move to a file of its own when the first session's
  script next changes, and the tail when the frozen stages do.
* A fix at the wrong depth, left in place: the fix stage's split of shared
  nets and its repair read placement wire estimates, which put routed
  loads at a third of what R37's extraction read, so they reached 2 of the
  27 nets. The electrical stage, on the routed extraction, does that job;
  the fix stage's split (eco12_fix_split_*) is redundant with it and
  should go when the fix stage next runs, which also removes the first
  of those pairs.

Release 1.1, and release 1.2 with it:

* Tie cells are moved in the ECO stage, not in placement, where global
  placement spreads them (flow/sram_drivers.tcl skips tied pins). Moving
  them there changes the placement and needs a full pass.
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
layout, the clock-tree measure of insertion delay and skew, the scan shift
simulation and the four-state reset simulation. Each is shown failing on its
bad case in tests/cases. On R26's database every one reads 0 misses.
