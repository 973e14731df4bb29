# Heideite-ITE SAS initiator task engine

Heideite-ITE is the initiator task engine of an 8-phy, 3 Gb/s SAS host adapter, hardened in IHP
SG13G2 at 140 MHz. The top level `ite_top` takes 128-bit host descriptors, binds each I/O to one
of 256 initiator tags (and, for SATA targets behind STP, to one of 32 NCQ tags), arbitrates
connections across eight phys and their wide ports, and returns 64-bit completions. Four copies
of the partition `ite_slice`, one per phy pair, build SSP COMMAND frames and STP Register
host-to-device FISes with CRC-32, send OPEN address frames, and match SSP RESPONSE frames and
STP status FISes. Slices 2 and 3 (phys 4 to 7) sit on the switchable supply VDD_SW behind
clamps in the top. The design holds 12 SRAMs: four 256x64 in the top, and a 64x64 and a 256x32
in each slice.

![routed top level with its four slices (run r50: the top after its ECO stage, RTL of commit b638c79)](runs/pictures/ite_top_r50.png)

The specification is in `doc/` (start at `doc/specification.rst` and `doc/interface.rst`).

## Status

Release 1.0 (runs/r40_release.rst) is built from run r37's slice and from the top of run
r39. Its hand-off views (GDS, LEF, Liberty at three corners, netlists with and without
supply pins, SPEF at three corners, the SDC of every mode, UPF, pin orders and the power
summary; 32 files with a manifest of sizes and sha256 sums) are not committed. `make
signoff` builds a run, and `make handoff HANDOFF_RUN=NAME` collects them from that run's
build into `build/handoff`.

**The top of the RTL at this commit is not signed off; its slice is (SIGNOFF PASS, run
r65).** After run r50 the RTL took the mends of the defects found at the ports of both levels: ERR lanes fail STP commands in
every state of their OPEN slot, a slice opens and streams its requests oldest first, the
BSY hold counts from the FIS's last dword at the port, `req_abort` clears the record queues
and closes an OPEN under way, ring nodes perform only frames with ack clear, the slice
refuses a command write that its crossing cannot take, the top discards ring beats for 8
cycles after `ring_rst_n`, POWER[1] alone isolates slices 2 and 3 and their reset waits for
the clamps, wide ports use their idle phy, retries wait at their ITT, no halt is lost,
status records keep their port order through the record hold, each code 2 completion
carries its own ATA status, freed ITTs are reused without waiting for the completion's
context read, a record checked or freed in the cycle of the isolation abort completes its
I/O once, the top stops inbound frames at `phy_rx_ready` while a record queue or the store
of ERR statuses has no room left, and every register on the way of a kept target table's
write, from the ring node's crossings to the SRAM port registers, takes a reset that
asserts and releases only at `clk` edges. The documents state the rules as they now are,
and the testbench runs port_rules and port_bounds and the slice testbench `ite_slice_tb`
check each at the ports (specification, Table 10-1; design review, W-36, W-43 to W-45 and
W-48). The top's RTL also ends the deepest paths of run r58 at registers, so that every
completion reaches the completion FIFO a cycle later, and its completion unit's group
search no longer follows its word search (design review, W-40). At this RTL the top's
testbench runs, coverage and mutant checks pass, and so do the slice level's (Table 1).

Run r65, a whole run of commit 083f92a with the steps of `make signoff`
(`runs/r65_whole_run.rst`), is the layout of the present RTL. Its slice came out with run
r64's figures and passed sign-off (SIGNOFF PASS, 28 checks: setup +0.061 ns, hold +0.061
ns, power 54.65 mW, DRC and LVS clean, gatesim 24 of 24). Its utilization of 55.75% is
over the band of 52 to 54% (own check). The top routed with no overflow and no router
violation. Sign-off's extraction read setup -0.658 ns on the routed top and the ECO stage
ended at -0.280 ns (hold +0.047 ns), on the arbiter's phy 7 input behind an unrepeated
wire, the request sender's pending look-up and four of the allocator's pending bits
(design review, W-40). The ring node's 18 output registers are clocked up to 0.83 ns
after the top's ring_clk register mean, over the port skew limit of 0.6 ns (W-49). The top
is therefore not signed off (`signoff/pending`). Its whole sign-off run ends SIGNOFF OPEN: 27 checks pass, among them DRC, LVS, gatesim (24 of 24 on the routed netlist), crossings, power and IR drop, and setup and clocks stand open as listed.

Run r64, a whole `make signoff` of commit cbfb30e (`runs/r64_whole_run.rst`), laid out the
RTL before the table-write mend and the split group search. Its top ended the ECO stage at
-0.915 ns on the completion unit's first-set searches.

Run r58, a whole `make signoff` of commit 1eb39e6 (`runs/r58_whole_run.rst`), overflowed at
the inner corner of the L (design review, W-46). Top-only trials on its slice views
(`runs/r59_r63_top_trials.rst`) found the placement blockage over the bus strip, the
flow-mode bounds on the raw reset and scan_en paths and the SRAM order that run r64 uses;
run r63's top, of the registered RTL without the reset mend, ended its ECO stage at -0.046
ns, where run r64's, on the same floorplan, ended at -0.915 ns.

The ECO stages of both levels are part of the flow (`make slice-eco`, `make top-eco`) and
run in `make signoff` on each new layout. No metal-only change or patch of an earlier
layout exists outside them.

Run r50, a whole `make signoff` from a clean clone of commit b638c79, is the latest
layout that closed at both levels, of the RTL before the mends (`runs/r50_whole_run.rst`). Its
slice passed sign-off (SIGNOFF PASS: setup +0.080 ns, hold +0.061 ns), and every sign-off
part of its top passed after three ECO rounds (setup +0.196 ns, hold +0.023 ns, clocks,
electrical, power 334.46 mW, IR drop, DRC, LVS, routing, antenna, grid, function and logic
checks), judged in five parts, so no single SIGNOFF PASS line covers it. Its flat timing
passed in every mode (scan_shift hold +0.015 ns at the fast corner, W-29). The slice's
utilization of 54.92% is over its band of 52 to 54%. Earlier runs and their figures are in
`runs/README.rst`.

Table 1 compares the hand-off sheet's targets with the figures measured so far, and names the
run that made each figure (records in `runs/`).

| target (hand-off sheet) | goal | measured | run |
|---|---|---|---|
| dispatch rate, sustained workload | at most 4.0 cycles per I/O | 4.00 (4000 cycles, 1000 I/Os), both levels | r50 |
| command frames of one connection back to back | gap 0 cycles | 0 cycles, the goal passes at both levels | r50 |
| testbench runs on the RTL | all pass | current RTL: 12 of 12 top runs (16 of 16 items) and every run of the slice level pass (sign-off's top run r65 on the testbench of commit 3786f66, whose runs took about 50 s on a loaded machine, over the 40 s that keeps gatesim and mutants quick; the slice's run r65 on the testbench of commit 2aa7b37); all 12 runs also pass with all-ones and random initial values from seeds 1 to 3 (60 runs, commit 2aa7b37); run r50's RTL: 10 of 10 | r65, 2aa7b37, r50 |
| coverage | 90% of lines and branches | current RTL: top 98.86% of lines, 98.19% of branches (sign-off, run r65, testbench of commit 3786f66); slice 98.74% and 98.24% with its own benches (sign-off, run r65, testbench of commit 2aa7b37) | r65 |
| mutants, slice | 85% of all, 70% of control | current RTL: 28 of 30 (93.3%), control 19 of 20 (95.0%); by the design's own bench alone 86.7% and 95.0%, which is what binds at a release (sign-off, run r65, testbench of commit 2aa7b37) | r65 |
| mutants, top | 85% of all, 70% of control | current RTL: 28 of 30 (93.3%), control 18 of 20 (90.0%); survivors in the design review, Table 3-2 (sign-off, run r65, testbench of commit 3786f66) | r65 |
| Murphi models | pass, each fix seen to fail when off | protocol 2.8 M states, pipeline 80 k states | doc |
| four-state reset simulation (own) | no control output unknown | routed netlists of the current RTL 25/0 (run r65) | r65, r64, r37 |
| scan shift through every chain (own) | pattern out unchanged | routed netlists of the current RTL 32/0 (run r65) | r65, r64, r37 |
| power-off four-state simulation (own) | no unknown past the clamps | routed netlists of the current RTL 14/0 (run r65) | r65, r64, r37 |
| gate-level simulation (sign-off) | every run from every start | current RTL: top 24 of 24 (run r65, testbench of commit 3786f66), slice 24 of 24 (run r65, testbench of commit 2aa7b37); runs r37, r39: 20 of 20 at both levels | r65, r37, r39 |
| slice size | about 16,000 cells | size check passes against the specification's corrected plan of 69,000 | r37 |
| top own size | about 13,000 cells | size check passes against the specification's corrected plan of 77,000 | r37 |
| slice utilization | 53% | current RTL: 55.75% on run r65's routed slice after its ECO stage, as on runs r64 and r58 (own check, band 52 to 54%: FAIL; run r51: 56.90%); run r50's RTL: 54.92%; outline 1344.3 x 1747.6 um from 53% | r65, r50 |
| slice setup and hold, 7.142 ns | slack at least 0 | current RTL: setup +0.061 ns, hold +0.061 ns (SIGNOFF PASS, run r65, as runs r64 and r58; run r51: setup -1.096 ns); run r50's RTL: setup +0.080 ns, hold +0.061 ns (SIGNOFF PASS) | r65, r50 |
| top setup, slow corner, 7.142 ns | slack at least 0 | current RTL: -0.280 ns after the ECO stage, 10 of 13,070 endpoints, -0.68 ns in all (sign-off, run r65, open; -0.658 ns before the ECO stage); flat timing -0.100 ns (own check, recovery of the early-clocked reset_hold[0]); run r64's RTL: -0.915 ns after the ECO stage (sign-off's timing part); run r50's RTL: +0.196 ns after three ECO rounds, flat timing +0.057 ns | r65, r64, r50 |
| top hold, fast corner | slack at least 0 | current RTL: +0.047 ns after the ECO stage (sign-off, run r65); flat timing -0.101 ns (own check, removal at the reset synchronizers of slices 2 and 3); run r50's RTL: +0.023 ns (sign-off), flat timing +0.020 ns func, +0.015 ns scan_shift | r65, r50 |
| static IR drop at 1.25 x workload power | 2% (top 1.1%, slice 0.5%) | current RTL: top 0.910% at 347.12 mW (sign-off's IR check passes, run r65), slice 0.052% (sign-off, run r65); run r50's RTL: top VDD 0.788%, VSS 0.851%, VDD_SW 0.123%; slice 0.054% VDD, 0.061% VSS (r37) | r65, r50, r37 |
| current density | under 70% of the limit | slice 16.4% (pass); top VDD Metal1 rail 92.8% (FAIL), VDD_SW 17.0%, VSS 23.3%; with the channel straps, top VDD 26.8%, VSS 22.0%, every layer passes | r37, r41 |
| DRC and LVS | clean | slice of the current RTL: DRC and LVS clean (sign-off, run r65); top of the current RTL: DRC and LVS clean, 0 router violations (sign-off, run r65, slices and SRAMs as black boxes); run r50's RTL: both levels clean, slices and SRAMs as black boxes at the top | r65, r50 |

RTL freeze: the RTL of run r16 (commit 51e3e08) was frozen. Every later change came with its
reason from a report or a failing test: the top's assertions hold only out of reset (a
failing gate-level simulation, W-14; no logic changes), the top's third, fourth and fifth
rounds of cuts (the placed timing reports of runs r17, r19 and r21 and the tree-stage report
of run r24; runs r19, r21 and r25), and the slice's connection-manager cut (the placed report
of run r28's slice; run r26). Run r29 holds all of them. Later RTL changes need a
reason from a report, a review or a failing test, and are listed in `runs/README.rst`.

## Tools

The project needs these installed tools: the machine's sign-off command `signoff` (the only
sign-off of the project), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout, and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` needs the Debian package
`rumur`.

## Test command

`.ci/run` installs what it needs, and calls `make ci`. For both levels it runs
`signoff run --only lock,design,bench,coverage,mutants`, so that every landing meets the
coverage bars (90% of lines and of branches) and the mutant bars, and beside them the flow
of the slice through global placement, quick slice views from the placed slice, the top's
synthesis, `scripts/check_floorplan.tcl` on the placed slice, and `signoff run --early` on
the slice's placed database and the top's synthesized netlist. The mutant checks take most
of its time.

## Make targets

| target | what it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make lint` | Verilator lint of the whole RTL; it stops as written on 24 errors in the kit's standard-cell models, which it reads for the clamp and clock-gate cells |
| `make model` | the two Murphi models (outside CI) |
| `make slice-place`, `make slice-cts` | the slice through placement, or through the clock tree |
| `make slice-views` | the slice's LEF and its Liberty at each corner, one corner a session |
| `make slice-early-views` | the same views from the slice after its tree, which the top's flow reads |
| `make top-place`, `make top-route` | the top through detailed placement, or through detailed routing, on the slice's early views |
| `make slice-eco` | the ECO stage on the routed slice: hold buffers and antenna diodes on extracted parasitics, incremental routing, and a check that rejects a result whose setup or hold falls below the flow's; `make signoff` runs it after the slice's flow and uses its result where the check passes |
| `make top-eco` | the ECO stage on the routed top, on parasitics extracted as sign-off extracts them: antenna diodes, slew and capacitance on failing nets, setup by sizing and buffering, delay cells on failing setup paths swapped for faster cells where hold keeps its margin, a buffer after each driver on a failing setup path whose slew is over 0.5 ns, hold in func and then in scan shift, incremental routing with the nets that repair added built again for the router, a failure when any signal net is left without a wire (`make unrouted-check` runs that check alone), and a check in the four sign-off modes, one corner a session, that rejects a worse result; `make signoff` runs it after the top's GDS merge and uses its result where the check passes |
| `make checks` | own four-state reset, scan shift and power-off simulations |
| `make signoff` | both levels to GDS, the sign-off command on each, the simulation checks on the final netlists, the own layout and timing checks, and the layout pictures; after the slice's tree the top is placed and routed while the slice routes and is judged, and only the top's GDS merge waits for the routed slice; the top is judged by one whole sign-off run once the slice's run has ended; the thread count of each step is pinned in the Makefile |
| `make top-judge`, `make top-judge-parts` | the top's sign-off on a run's build: one whole run of the command (its verdict signs the top off), or, while working, the checks in parts side by side (`TOP_JUDGE_SLOTS`), whose PARTIAL verdicts sign nothing off |
| `make own-checks`, `make own-checks-bad` | flat timing, current density, slice utilization, summed IR drop and clock report, and their bad inputs |
| `make antenna-strict`, `make antenna-strict-bad` | a stricter copy of the kit's antenna deck, written at run time, on the routed slice's and the merged top's GDS, one thread each; unlike the kit's deck, it counts no diode that only a higher metal joins, so that it shows the nets across the slice's edge that `check_antennas` and sign-off can miss, and fails on a ratio above 220 (limit 200), on any other rule's marker, and when it can't run; its bad input is an inverter whose input is joined by 1000 um of Metal2 to nothing but a Metal3 stub; both are part of `make own-checks` and `make own-checks-bad` |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists with and without supply pins, SPEF at three corners, the resolved SDC of each mode, UPF, pin orders and the power summary of both levels, collected from one run's build into `build/handoff` with a manifest of sizes, checksums, run and commit (`make handoff HANDOFF_RUN=r29`; the run's build by `BUILD` or the results variables); it reruns no step of the flow and stops on a missing input |

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | Verilog: `common/` wrappers and shared blocks, `top/`, `slice/` |
| `tb/`, `model/` | self-checking testbench, reference model, Murphi models |
| `constraints/` | SDC of each level, all modes |
| `flow/` | ORFS settings and Tcl hooks of each level |
| `upf/` | power intent of the top |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | own checks (floorplan, simulations, flat timing, current density, utilization, IR sum, clock report) and the layout picture |
| `doc/` | specification, interface, integration notes, review table, models |
| `runs/` | table of runs, run records and layout pictures |
