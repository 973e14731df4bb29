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

![routed top level with its four slices (run r20)](runs/pictures/ite_top_final.png)

The specification is in `doc/` (start at `doc/specification.rst` and `doc/interface.rst`).

## Status

The design is **not signed off**. Both levels have RTL, testbench, reference model, Murphi
models, constraints of every mode and the flow to GDS, and all ten testbench runs pass on the
RTL at both levels. Run r28 was one unbroken `make signoff` from a clean clone: both levels
reached GDS in 3 hours 20 minutes, the sign-off command judged the slice in every mode at
every corner to the end (OPEN, no failed check outside the pending list), and the top's
sign-off ran as four parts side by side on the same build. At the slice, structure,
crossings, equivalence, RTL match, gate-level simulation, LVS, DRC (the kit's main rules),
routing, antennas, grid, IR drop, power, coverage, bench and mutants pass; setup
(-2.35 ns, on a chain of 33 repair buffers), scan-shift hold (-0.83 ns), clock-pin slew,
clock-gate fanout, size and the command-gap goal are open. At the top, the bench, coverage,
mutants, gate-level simulation, equivalence, RTL match, structure, crossings, grid and power
pass; setup (-5.88 ns from the MBIST compare, -1.72 ns from the allocator to the arbiter),
hold, antennas (no repair at the top), the IR drop on VDD and VSS (1.40% and 1.14% against
1.1%), slew, capacitance and clock-gate fanout (no repair after the top's global route),
the slice LEF's obstructions (the top was built on the tree-stage view) and size are open, and the checks that had not ended when this page was written (DRC, LVS,
routing, clocks and the SDC and project checks) are listed in `signoff/pending`. The top's detailed routing now ends with 358 violations (3,163
in run r20).

After run r28 the RTL and flow were changed where its reports pointed, and checked up to
placement or global route (runs r25 to r27): the top's fifth round of RTL cuts (placed
-1.17 to -0.23 ns), the slice's connection-manager cut (placed -0.77 to +0.13 ns), the
top's SRAMs in one row along the north edge (global-route overflows 9,768 to 37), the
removal of repair-buffer chains at the slice's global route (-1.71 to -0.01 ns on run
r28's database), hold repair across the clock crossings in the flow's mode, and slice views
whose early and routed LEFs are equal. None of these has been routed yet. Both levels are
far above the hand-off sheet's size estimates. Every open item stands in `signoff/pending`
with its figure and reason. The sign-off mutant check's simulator
reads a variable part-select write, as the check rewrites the RTL, as zero beyond its first
entry; the connection manager's ACK-queue write is spelled out per entry, the same logic, so
that the check runs (run r09).

Table 1 compares the hand-off sheet's targets with the figures measured so far, and names the
run that made each figure (records in `runs/`).

| target (hand-off sheet) | goal | measured | run |
|---|---|---|---|
| dispatch rate, sustained workload | at most 4.0 cycles per I/O | 4.00 (4000 cycles, 1000 I/Os) | r28, r25, r26 |
| command frames of one connection back to back | gap 0 cycles | 1 cycle (listed miss) | r28 |
| testbench runs on the RTL | all pass | 10 of 10, both levels' bench checks, on the run's and the current RTL | r28, r25, r26 |
| coverage | 90% of lines and branches | slice 98.0% of lines, 97.2% of branches; top passes | r28 |
| mutants, slice | 85% of all, 70% of control | 28 of 30 (93%), control 20 of 20, on the run's and the current RTL | r28, r26 |
| mutants, top | 85% of all, 70% of control | passes on the run's RTL; 26 of 30 (87%), control 19 of 20, on the current RTL | r28, r25 |
| Murphi models | pass, each fix seen to fail when off | protocol 2.8 M states, pipeline 80 k states | doc |
| four-state reset simulation (own) | no control output unknown | RTL 25/0; routed netlists 25/0 | r25, r28 |
| scan shift through every chain (own) | pattern out unchanged | RTL 22/0; routed netlists 32/0, every chain as long as the RTL's | r25, r28 |
| power-off four-state simulation (own) | no unknown past the clamps | RTL 14/0; routed netlists 14/0 | r25, r28 |
| gate-level simulation (sign-off) | every run from every start | passes at both levels, synthesized and routed netlists | r28 |
| slice size | about 16,000 cells | 67,435 cells (sign-off count, 10 slots) | r28 |
| top own size | about 13,000 cells | 75,071 cells in the routed top (sign-off count); open again in r28 | r20, r28 |
| slice utilization | 53% | 52.09% on the routed slice (1350 x 1755 um), own script and sign-off | r28 |
| slice setup, slow corner, 7.142 ns | slack at least 0 | -2.347 ns at sign-off (100 endpoints, a repair-buffer chain); placed +0.134 ns on the current RTL | r28, r26 |
| top setup, slow corner, 7.142 ns | slack at least 0 | -5.883 ns at sign-off (MBIST compare), -1.72 ns next; placed -0.23 ns on the current RTL | r28, r25 |
| hold, slow and fast | slack at least 0 | slice +0.012 ns fast in func, -0.834 ns scan shift; top -0.670 ns slow, -0.598 ns fast, -1.446 ns scan shift | r28 |
| static IR drop at 1.25 x workload power | 2% (top 1.1%, slice 0.5%) | slice 0.052% VDD, 0.061% VSS; top 1.40% VDD, 1.14% VSS (sign-off); summed 1.827% at 1.25 x (own, pass) | r28 |
| current density | under 70% of the limit | slice 14.8% (pass); top 54.8% on the layers read, fails on 54 unmatched supply segments | r28 |
| DRC and LVS | clean | slice DRC (main rules), LVS and routing clean; top 358 routing violations (341 shorts), its DRC and LVS not ended | r28 |

RTL freeze: the RTL of run r16 (commit 51e3e08) was frozen. Every later change came with its
reason from a report or a failing test: the top's assertions hold only out of reset (a
failing gate-level simulation, W-14; no logic changes), the top's third, fourth and fifth
rounds of cuts (the placed timing reports of runs r17, r19 and r21 and the tree-stage report
of run r24; runs r19, r21 and r25), and the slice's connection-manager cut (the placed report
of run r28's slice; run r26). Run r28 holds all but the last two. Later RTL changes need a
reason from a report, a review or a failing test, and are listed in `runs/README.rst`.

## Tools

The project needs these installed tools: the machine's sign-off command `signoff` (the only
sign-off of the project), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout, and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` needs the Debian package
`rumur`.

## Test command

`.ci/run` installs what it needs, and calls `make ci`. For both levels it runs
`signoff run --only lock,design,bench,mutants`, and beside them the flow of the slice
through global placement, quick slice views from the placed slice, the top's synthesis,
`scripts/check_floorplan.tcl` on the placed slice, and `signoff run --early` on the slice's
placed database and the top's synthesized netlist. The mutant checks make it take about
40 minutes on 15 cores.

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
| `make slice-eco` | the ECO stage on the routed slice (repair on extracted parasitics, incremental routing); not part of the whole run |
| `make checks` | own four-state reset, scan shift and power-off simulations |
| `make signoff` | both levels to GDS, the sign-off command on each, the simulation checks on the final netlists, the own layout and timing checks, and the layout pictures; after the slice's tree the top is placed and routed while the slice routes and is judged, and only the top's GDS merge waits for the routed slice; the thread count of each step is pinned in the Makefile |
| `make own-checks`, `make own-checks-bad` | flat timing, current density, slice utilization, summed IR drop and clock report, and their bad inputs |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and UPF collected from the final runs (not yet run) |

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
