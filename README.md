# Flumendosa-PDX

Flumendosa-PDX is the gradient payload expander and recompressor of one
400GbE switch port. It expands compressed BF16 gradient packets (bitmap
groups and zero runs) into dense 32-lane rows for the in-network reduction
engine, holds them in a 128-row staging array, and recompresses the reduced
rows for egress. It is one flat level, `flumendosa`, in ASAP7 at 1.0 GHz,
with 16 register-file macros.

![Floorplan of run r15](runs/layout_floorplan.png)

The finished layout of run r15 with routing hidden: segment buffer macros
(S0 to S7) in two columns on the west edge, staging array macros (B0 to B7)
on the east edge, the expander's units in the upper half and the
recompressor in the lower half. Cells are coloured by unit; gates and
buffers without a unit name take the unit of their neighbours, and clock
buffers are left grey.

## Status

The design is not signed off, and release 1.0 has not been made. The latest
full run, r19, took commit 1ab54a9 through detailed routing in a clean clone
(placement at 4 threads, later stages at 8, no routing violation) and its
ECO stage at commit fcced8e, which changed only the ECO script and
documents. The ECO stage made its setup swaps and hold delay cells, but its
route of the new cells stopped on each of three tries with DRT-1231 (no
access point) on the SE pin of a flop, four pins in all, and the stage
ended. Run r19 therefore has no finished database and no whole `signoff
run`, and the last sign-off figures are still those of r15 (27 checks
passed, `slack` failed, `electrical` open, every own check passed). The
record of r19 is `runs/r08_closure_run_r19.rst`, that of r15
`runs/r07_closure_run_r15.rst`; figures below name their run.

The rows of `signoff/pending`, each with its figure and cause:

| Item | Last sign-off figure (run r15) | Run r19, flow's own extraction |
|---|---|---|
| `slack:setup/func/SS` | -58.9 ps, 132 endpoints | -50.3 ps before the ECO stage, +4.3 ps after its SLVT swaps (869 cells), before the delay cells were routed |
| `slack:hold/*` | -5.4 ps at FF on 6 endpoints, -2.1 ps at SS on one scan input | -2.4 ps at FF before the ECO stage, -1.6 ps on 14 endpoints after it (no delay cell, setup slack under the 60 ps reserve) |
| `electrical:slew/*` | 135 pins over 320 ps at SS, worst 409 ps on scan port nets | slew repaired at global route with a 30% margin; not yet measured after routing |

What r19 changed, against r15:

- Wide nets. Timing-driven placement had turned every wide net into
  repeaters in series, each with 50 to 80 loads over much of the block, and
  the long wires of such chains extracted up to 80 ps slower than their
  estimate. Every net that reaches 64 loads or more is now rebuilt after
  global placement as a tree of clusters (156 nets, 1,702 tree buffers).
- Margins at global route: 30% on slew (r15's scan port nets read 409 ps
  extracted) and 10 ps on setup.
- ECO stage. `repair_timing` cannot run on the routed database (RSZ-0074
  with the incremental router started, also after a new global route, and
  a crash in the router's callback without it). Setup is now mended by
  swapping the LVT cells of each failing path to their SLVT twins, which
  have the same pins and outline, and hold by delay cells at the endpoints.
  On r19 the swaps took setup at SS from -50.3 ps to +4.3 ps (869 cells);
  343 delay cells took hold at FF from -2.4 ps to -1.6 ps, and 14 endpoints
  were left without one because their setup slack was under the 60 ps that
  a delay cell needs.

The RTL is frozen at `LANES` = 24. Two changes were made under the freeze,
each for a reported path, and are recorded in the specification's RTL
freeze section. The outline is frozen at core 148.50 x 237.60 um and die
152.82 x 241.92 um.

Closed:

- Specification, interface, design review (R1 to R10, S1 to S3) and
  integration notes in `doc/`, the Python reference model with 37 tests in
  `model/`.
- All ten testbench runs pass on the RTL and, in `gatesim`, on the
  synthesized and final netlists; coverage 99.8% of lines and 99.7% of
  branches; mutants 27 of 30 and 16 of 20 in control (`tb/mutants.rst`).
- Equivalence of the final netlist with the synthesized one, and with the
  RTL register by register (124 of 48,206 points rest on random cycles).
- Static drop: 1.60% on VDD and 2.42% on VSS against 3% (r15), with the
  strengthened grid of the specification, section 9.
- DRC with no judged marker, routing with no violation, open or short, LVS
  by trace, crossings, constraints, exceptions, clocks (clock-pin slew
  27.1 ps at TT, port skew 39.5 ps), corners, parasitics, power (121.2 mW)
  and the frozen die area.
- The scan enable as a balanced tree of six levels (342 buffers).
- The flow's own extraction (`make extract`), equal to sign-off's after the
  header on r11's database, and the hand-off views (`make views`): GDS,
  LEF abstract with the reserved M7 tracks left open, Liberty at SS, TT and
  FF each in its own session, netlist, SDC of both modes, SPEF at each
  corner. The abstract and the three models are committed in `views/` and
  compared by sign-off's `rebuilt` check; `scripts/compare_views.tcl`
  holds each model to the routed block within 1.0 ps.
- Own checks in `make signoff`, all passing on r15: reset four-state
  simulation, scan shift (24 chains), farthest-bank read path (5 cycles,
  +175.1 ps), SLVT share (0.45%), clock report, reserved M7 tracks (0 of
  27,623 M7 shapes on them), floorplan and scan targets, view comparison.

Open:

- The three pending rows above. Run r19 has not yet been taken through
  its finish stage and a whole `signoff run`.
- The ECO stage's detailed route: DRT-1231 (no access point) on the SE
  pins of four flops in r19, one or two a try, 10 to 45 minutes into each
  of three tries. No new cell lies beside any of them, and three sit at
  the same x near the east edge; the cause is not known.
- `make signoff` has not been run as one command from a clean checkout to
  a finished database; release 1.0 waits on such a run.
- The wire values fitted to extraction read long nets low. On r19 a repair
  buffer of 23 loads still extracted 135 ps to its far load, and the
  placement estimate on the routed database read that path at least 80 ps
  better than the extraction (+30.6 ps is its worst path on `clk`), so the
  ECO stage had 50 ps of setup to mend.
- Hold endpoints whose setup slack is under 60 ps take no delay cell in the
  ECO stage (14 on r19, -1.6 ps at FF before routing).
- Clock tree: 168 ps of insertion spread at SS on `clk` in r15 (272 to
  440 ps). The tree of `flow/cts.tcl` is in r19, whose capture registers at
  `egr_data` still sit 77 ps earlier than the packer's fill count; its
  routed insertion has not been measured yet.
- `duplicates` finds the gated-branch matching loop of `flow/cts.tcl`
  repeated from the macro clock matching.
- The cell count is 68,818 at synthesis against the 50,000 first planned;
  the specification now gives the measured size by unit (section 3.1).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that produced it. Figures that rest on the
abstract register-file models are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 980 rows per kcycle | 984 | r15 sign-off (bench `test=workload`) |
| Staging read latency at the pins, bench | at most 7 cycles | 5, every bank | r15 sign-off (bench `test=read_latency`) |
| Staging read path, timed, farthest bank | at most 7 cycles | 5 cycles, worst stage +175.1 ps at SS (estimate) | r15, `scripts/read_path.tcl` |
| Setup at SS, 5% OCV, extracted | 0 ps | -58.9 ps WNS, -1,778 ps TNS (estimate) | r15 sign-off |
| Hold at SS and FF | 0 ps | -2.1 ps at SS, -5.4 ps at FF on 6 endpoints (estimate) | r15 sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | 135 pins over 320 ps slew at SS | r15 sign-off |
| SLVT share | at most 28% of cells | 0.45% | r15, `scripts/vt_share.py` |
| Static IR drop per rail | at most 3% | 1.60% VDD, 2.42% VSS (estimate) | r15 sign-off |
| Power, sustained workload | measured | 121.2 mW, 88.3 mW of it in the macros (estimate) | r15 sign-off |
| Macros legal with halos, pin-facing side | legal | 16 placed as planned, 2 um halos | r15 sign-off `macros`, `scripts/check_floorplan.py` |
| Reserved M7 tracks | nothing of the block | 796 tracks, 0 of 27,623 M7 shapes on them | r15, `scripts/m7_reserved.py` |
| Utilization, frozen outline | 46% | 46.0%, core 148.50 x 237.60 um | r15 sign-off |
| Die area | at most 36,971 um2 | 36,970 um2 | r15 sign-off |
| Cells | 100,000 limit | 68,802 at synthesis, 79,293 placed | r15 sign-off |
| Scan chains | at most 1,000 flops each | 24 chains, 23 on `clk`, 1 on `reg_clk` | r15, `scripts/check_floorplan.py` |
| Clock insertion, `clk` | measured | 272 to 440 ps at SS (168 ps spread) | r15, `scripts/clock_report.tcl` |
| Clock-pin slew at TT, port skew | 60 ps, 30 ps or 5% | 27.1 ps, 39.5 ps (within 5% of the period) | r15 sign-off `clocks` |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | r15 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | r15 sign-off |
| DRC, LVS, antennas | clean | no judged DRC marker; LVS by trace clean; no antenna rules in the kit | r15 sign-off |

## Building and testing

Required tools, as installed on the build machine: `signoff` (the project's
sign-off command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, GNU make and Python 3. The ASAP7 platform of
OpenROAD-flow-scripts is read in place from `$FLOW_HOME/platforms/asap7`.

The test command, which continuous integration runs through `.ci/run`:

    make ci

It runs `signoff run signoff/flumendosa.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (synthesis, floorplan, power grid, placement with
scan stitching), `scripts/check_placed.tcl` in both modes (a constraint that
matches nothing, an unconstrained endpoint, an illegal macro or an
unconnected supply fails it), `scripts/check_floorplan.py` (utilization,
keep-outs, pin sides, macro orientation and pin-facing side, routing
layers, reserved M7 tracks, scan chains) and `signoff run --early` on the
placed database. In a clean clone of commit f7224fb with an empty HOME,
`.ci/run` passed in 34 minutes at 4 threads, beside a detailed route of
another run (run r20; 18.7 minutes alone at commit 257a40b). Later commits
change only the ECO script, which CI does not run, and documents.

Other targets: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`,
`extract` (OpenRCX with the kit's rules, one SPEF a corner), `eco` (SLVT
swaps on failing setup paths and delay cells at hold endpoints, on the
routed database with its extraction), `finish` (fill, DEF,
netlist, GDS and the final extraction), `views` (the hand-off views and
their checks), `picture` (the floorplan picture), `bumps` (the drop
analysis's feed points in `signoff/bumps.toml`, generated from the power
grid) and `signoff` (the whole rebuild to GDS, the views, the whole
`signoff run` and every own check; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`). Each stage
saves `build/flumendosa/<n>_<stage>.odb` and reruns only when the content
of its inputs changes. `THREADS` (default 8), `BUILD` and `LANES` (default
24, `flow/settings.mk`) are make variables, and the figures in this file
come from runs at 8 threads.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the macro models |
| `tb/` | top-level self-checking testbench (ten runs) and the mutant survivor notes |
| `tests/` | unit testbenches, own check benches, simulation models of kit cells |
| `model/` | Python reference model of expansion and recompression, with its tests |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Tcl flow scripts by stage, settings, generated pin table |
| `scripts/` | own checks, the pin table and bump point generators, the outline calculator and the layout picture |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `views/` | committed hand-off abstract (LEF) and timing models (Liberty at SS, TT, FF), generated by `make views` |
| `runs/` | run table, run records, layout picture and report excerpts |
