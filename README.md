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

![placed top level](runs/pictures/ite_top_placed.png)

The specification is in `doc/` (start at `doc/specification.rst` and `doc/interface.rst`).

## Status

The design is **not signed off**. RTL, testbench, constraints and the flow through placement
exist for both levels; routing, extraction and the full sign-off run are not done. Every
open item stands in `signoff/pending` with its figure and reason.

Table 1 compares the hand-off sheet's targets with the figures measured so far, and names the
run that made each figure (records in `runs/`).

| target (hand-off sheet) | goal | measured | run |
|---|---|---|---|
| dispatch rate, sustained workload | at most 4.0 cycles per I/O | 4.00 (4000 cycles, 1000 I/Os) | r04 |
| command frames of one connection back to back | gap 0 cycles | 1 cycle (listed miss) | r04 |
| testbench runs on the RTL | all pass | 10 of 10 | r04 |
| coverage, top | 90% lines and branches | 98.0% lines, 97.3% branches | r05 |
| mutants | 26 of 30 and 14 of 20 caught | not measured (tool fault, listed) | r05 |
| Murphi models | pass, each fix seen to fail when off | protocol 2.8 M states, pipeline 80 k states | model |
| slice size | about 16,000 cells | 43,504 cells (unit synthesis, 10 slots) | r01 |
| top own size | about 13,000 cells | 51,932 cells (unit synthesis) | r01 |
| slice utilization | 53% | 52.9% placed | r02 |
| slice setup, slow corner, 7.142 ns | slack at least 0 | +0.048 ns after the clock tree (unrouted) | r02 |
| top setup, slow corner, 7.142 ns | slack at least 0 | -7.40 ns placed, before the RTL pipelining | r03 |
| hold, slow and fast | slack at least 0 | not measured on a routed design | |
| static IR drop at 1.25 x workload power | 2% (top 1.1%, slice 0.5%) | not measured | |
| current density | under 70% of the limit | not measured | |
| power-off four-state simulation | no X past the clamps | not run on a netlist (RTL run in progress) | |
| DRC and LVS | clean | not run: no GDS | |

## Tools

The project needs these installed tools: the machine's sign-off command `signoff` (the only
sign-off of the project), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout, and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` needs the Debian package
`rumur`.

## Test command

`.ci/run` calls `make ci`, which runs, for both levels, `signoff run --only lock,design,bench`,
the flow of the slice through global placement with its own floorplan check, and
`signoff run --early` on the slice's placed database and on the top's synthesized netlist.

## Make targets

| target | what it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make lint` | Verilator lint of the whole RTL |
| `make model` | the two Murphi models (outside CI) |
| `make slice-place`, `make top-place` | the flow of each level through detailed placement |
| `make checks` | own four-state reset, scan shift and power-off simulations |
| `make signoff` | every level from a clean checkout, then the sign-off command and own checks |

## Layout of the repository

| path | contents |
|---|---|
| `rtl/` | Verilog: `common/` wrappers and shared blocks, `top/`, `slice/` |
| `tb/`, `model/` | self-checking testbench, reference model, Murphi models |
| `constraints/` | SDC of each level, all modes |
| `flow/` | ORFS settings and Tcl hooks of each level |
| `upf/` | power intent of the top |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | own checks (floorplan, simulations) |
| `doc/` | specification, interface, integration notes, review table, models |
| `runs/` | table of runs, run records and layout pictures |
