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

![routed top level with its four slices (run r39: run r37's routed top after the ECO stage)](runs/pictures/ite_top_final.png)

The specification is in `doc/` (start at `doc/specification.rst` and `doc/interface.rst`).

## Status

Release 1.0 (runs/r40_release.rst). The slice `ite_slice` is **signed off**: SIGNOFF PASS in
every mode at every corner in the closing run r37. The top `ite_top` is **not signed off**:
in run r37 its setup missed at the slow corner, its port skew was 10 ps over, VDD's IR drop
was over its limit, and two clamp input pins were 3 ps over the slew limit (below). On the
latest top, run r45, setup, hold, IR drop, DRC and LVS pass, while one pin is 0.4 fF over its
capacitance limit and the port skew and clock-pin slew miss behind one host clock gate
(section "Since release 1.0"). The hand-off views of
release 1.0 are built from run r37's slice and from the top of run r39, which is run r37's
routed top after the ECO stage of commit 2d316ba.

The hand-off views (GDS, LEF, Liberty at three corners, netlists with and without supply
pins, SPEF at three corners, the SDC of every mode, UPF, pin orders and the power summary;
32 files with a manifest of sizes and sha256 sums) are not committed. `make signoff` builds
a run, and `make handoff HANDOFF_RUN=NAME` collects them from that run's build into
`build/handoff`; release 1.0 was collected from run r37's build with the top of run r39
(`TOP_FINAL_VARIANT=r39`), as its record says.

Both levels have RTL, testbench, reference model, Murphi models, constraints of every mode
and the flow to GDS, and all ten testbench runs pass on the RTL at both levels. The RTL holds
the closure changes for W-8, W-10, W-21, W-26 and W-27, each listed with its reason in
`runs/README.rst`.

The closing run, r37, was `make signoff` from a clean clone of commit d9bb812, with commit
7386fce (the top ECO stage on sign-off's parasitics, run r38) pulled in before the top's ECO
stage began. Both levels reached their ECO results in two hours. The slice passed sign-off
with setup +0.073 ns, hold +0.061 ns, DRC, LVS, routing, antenna, clocks, IR drop, power,
size, gate-level simulation, coverage (97.7% of lines, 97.1% of branches) and mutants (28 of
30, control 20 of 20). At the top, DRC passed for the first time (590 rules of the kit's
deck on the merged GDS), with hold (+0.026 ns at the fast corner), scan shift (+13.6 ns;
run r33: -16.3 ns), clock-pin slew (144.9 ps), antenna, grid, power (334.8 mW), levels,
goals (4.00 cycles per I/O, command gap 0, die area), gate-level simulation, bench,
coverage, mutants, equivalence, crossings and the SDC checks. It missed on:

- setup -0.579 ns on 29 top-internal endpoints at the slow corner (single-size cells
  driving long wires, which the ECO stage's repair did not buffer);
- 29 nets without a wire, left by the ECO stage, which fail routing, LVS and parasitics;
- port skew 0.510 ns against 0.5 ns on 11 host output registers behind the output clock
  gate;
- VDD's static IR drop 1.294% against 1.1%, worst at a clock repeater at the die's bottom
  edge (VSS 0.849%, VDD_SW 0.123%);
- slew 2.51 ns against 2.507 ns at one clamp input of slice 3 and its diode, on a net that
  is held from repair so that no always-on buffer joins a switched output (W-28).

Run r39 ran the ECO stage of commit 2d316ba, which buffers weak drivers on failing setup
paths and builds the nets that repair adds again inside the router's incremental mode, on
run r37's routed top: setup -0.297 ns in the stage's check, no net without a wire, and
sign-off's routing, antenna and grid checks pass; its LVS and timing by sign-off are in its
record. Every open item stands in `signoff/pending` with its figure and reason. Both levels
are far above the hand-off sheet's size estimates. The sign-off mutant check's simulator
reads a variable part-select write, as the check rewrites the RTL, as zero beyond its first
entry; the connection manager's ACK-queue write is spelled out per entry, the same logic, so
that the check runs (run r09).

Since release 1.0 the top's flow carries four changes, each tried on run r37's slice:
TopMetal1 straps in the channels between slices and in the column east of the SRAM row
(run r41: VDD's IR drop 1.294% -> 0.79%, VDD's Metal1 current density 92.8% -> 26.8%),
delay buffers below a clock gate whose port registers lead the clock's register mean
(port skew at the tree on run r37's placement 0.465 -> 0.184 ns), the switched slices'
north-edge clamps placed beside their pins with their nets held from repair (W-28), and
the ECO stage in rounds (run r43: one round on run r41's top read func setup +0.005 ns and
hold +0.015 ns). Run r44, a whole `make signoff` from a clean clone of commit 90abfff,
passed the slice's sign-off again with run r37's figures to the last digit, and its top's
ECO stage took func setup at the slow corner from -1.404 to +0.233 ns in two rounds, with
hold at -0.063 ns at the fast corner at one SRAM write-data pin that its hold repair did
not move; the top's sign-off parts
were not reached in that run (`runs/r44_whole_run.rst`). Run r45 took that top up from its
second round: with the stage now placing hold cells on the extraction read again after
repair, a third round met setup (+0.205 ns) and hold (+0.031 ns), and sign-off's parts
passed slack, power, IR, DRC, LVS and the layout and timing-constraint checks on it, with
electrical (one pin at 300.4 fF against 300) and clocks (port skew 0.665 ns behind a
stray-sink clock repeater) still open (`runs/r45_top_eco_hold_extraction.rst`). Run r46
gave the ECO stage a clock step ahead of repair (a stray clock repeater moved up its tree
with its arrival kept, leaf buffers moved to their registers, a late buffer for a register
far ahead of its clock, and the slices' ring_clk pins brought to their clk pins) and ran it
as a fifth round: setup +0.179 ns and hold +0.030 ns in the stage's check, and sign-off's
electrical part then passed with no capacitance, slew or fanout miss, as did slack, power
(334.56 mW) and IR (VDD 0.788%); its clocks, DRC and LVS parts had no verdict when the
machine was replaced (`runs/r46_top_eco_clock.rst`). Run r47, a whole `make signoff` from
a clean clone of commit a5e0876 on a new machine, passed the slice's sign-off with run
r37's figures again; its top's ECO stage stopped when the resizer refused one buffer
(`runs/r47_whole_run.rst`). With that refusal handled (commit 7bff448), run r49 took the
same routed top through three ECO rounds to setup +0.225 ns and hold +0.020 ns in the
stage's check, in every mode (`runs/r49_top_eco_refused_buffer.rst`). Sign-off's slack check passes on that result (81 of 81; setup +0.225 ns, hold +0.020 ns), as do clocks (no port skew or clock-pin slew miss in any mode), parasitics, electrical, antenna, routing and grid; its DRC and LVS were not run to the end. The
slice's clk and ring_clk crossings now keep 0.30 ns of hold for the top's two clock trees
(W-29), and run r48's slice passes sign-off with it (`runs/r48_slice_crossing_hold.rst`).
Runs r45, r46, r48 and r49 are not whole runs, and the top has no closing run yet.

Table 1 compares the hand-off sheet's targets with the figures measured so far, and names the
run that made each figure (records in `runs/`).

| target (hand-off sheet) | goal | measured | run |
|---|---|---|---|
| dispatch rate, sustained workload | at most 4.0 cycles per I/O | 4.00 (4000 cycles, 1000 I/Os), both levels | r37 |
| command frames of one connection back to back | gap 0 cycles | 0 cycles, the goal passes at both levels | r37 |
| testbench runs on the RTL | all pass | 10 of 10 at both levels (sign-off bench check) | r37 |
| coverage | 90% of lines and branches | slice 97.7% of lines, 97.1% of branches; top passes | r37 |
| mutants, slice | 85% of all, 70% of control | 28 of 30 (93.3%), control 20 of 20 | r37 |
| mutants, top | 85% of all, 70% of control | passes at sign-off (r33 counts: 27 of 30, control 19 of 20) | r37 |
| Murphi models | pass, each fix seen to fail when off | protocol 2.8 M states, pipeline 80 k states | doc |
| four-state reset simulation (own) | no control output unknown | routed netlists 25/0 | r37 |
| scan shift through every chain (own) | pattern out unchanged | routed netlists 32/0 | r37 |
| power-off four-state simulation (own) | no unknown past the clamps | routed netlists 14/0 | r37 |
| gate-level simulation (sign-off) | every run from every start | 20 of 20 at both levels | r37, r39 |
| slice size | about 16,000 cells | size check passes against the specification's corrected plan of 69,000 | r37 |
| top own size | about 13,000 cells | size check passes against the specification's corrected plan of 77,000 | r37 |
| slice utilization | 53% | 54.85% on the routed slice (own check, band 52 to 54%: FAIL); outline 1344.3 x 1747.6 um from 53% | r37 |
| slice setup and hold, 7.142 ns | slack at least 0 | setup +0.073 ns, hold +0.061 ns (SIGNOFF PASS) | r37, r44 |
| top setup, slow corner, 7.142 ns | slack at least 0 | +0.225 ns, sign-off's slack check passes on run r47's top after three ECO rounds (r45 on run r44's top: +0.205 ns; r37's closing run: -0.579 ns) | r49, r45 |
| top hold, fast corner | slack at least 0 | +0.020 ns (scan_shift), +0.059 ns (func), sign-off (r45: +0.031 and +0.059 ns) | r49, r45 |
| static IR drop at 1.25 x workload power | 2% (top 1.1%, slice 0.5%) | slice 0.054% VDD, 0.061% VSS; top VDD 1.294% (FAIL), VSS 0.849%, VDD_SW 0.123% (sign-off); summed 1.693% at 1.25 x (own, pass); with the channel straps, top VDD 0.79%, worst rail 0.856% (sign-off's IR check on a trial top), and in run r45's top VDD 0.788%, VSS 0.851%, VDD_SW 0.123% (IR check passes) | r37, r41, r45 |
| current density | under 70% of the limit | slice 16.4% (pass); top VDD Metal1 rail 92.8% (FAIL), VDD_SW 17.0%, VSS 23.3%; with the channel straps, top VDD 26.8%, VSS 22.0%, every layer passes | r37, r41 |
| DRC and LVS | clean | slice DRC and LVS clean (r37, r44); top DRC and LVS clean, slices and SRAMs as black boxes | r37, r44, r45 |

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
| `make signoff` | both levels to GDS, the sign-off command on each, the simulation checks on the final netlists, the own layout and timing checks, and the layout pictures; after the slice's tree the top is placed and routed while the slice routes and is judged, and only the top's GDS merge waits for the routed slice; the top's DRC part starts as soon as its GDS is merged, and its other parts once the slice is judged; the thread count of each step is pinned in the Makefile |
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
