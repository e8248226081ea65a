# Flumendosa-PDX

Flumendosa-PDX is the gradient payload expander and recompressor of one
400GbE switch port. It expands compressed BF16 gradient packets (bitmap
groups and zero runs) into dense 32-lane rows for the in-network reduction
engine, holds them in a 128-row staging array, and recompresses the reduced
rows for egress. It is one flat level, `flumendosa`, in ASAP7 at 1.0 GHz,
with 16 register-file macros.

![Floorplan of run r27](runs/layout_floorplan.png)

The finished layout of release run r27 with routing hidden (`make
picture`; the same picture, byte for byte, as run r23's): segment buffer macros
(S0 to S7) in two columns on the west edge, staging array macros (B0 to B7)
on the east edge, the expander's units in the upper half and the
recompressor in the lower half. Cells are coloured by unit; gates and
buffers without a unit name take the unit of their neighbours, and clock
buffers are left grey.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that produced it: release run r27, the
`make signoff` of commit a6328ab from a clean checkout, which repeated
every database and figure of run r25 exactly (record R10). Figures that
rest on the abstract register-file models are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 980 rows per kcycle | 984 | r27 sign-off (bench `test=workload`) |
| Staging read latency at the pins, bench | at most 7 cycles | 5, every bank | r27 sign-off (bench `test=read_latency`) |
| Staging read path, timed, farthest bank | at most 7 cycles | 5 cycles in every bank, worst stage +194.8 ps at SS in bank 6 (estimate) | r27, `scripts/read_path.tcl` |
| Setup at SS, 5% OCV, extracted | 0 ps | +13.4 ps WNS, 0 TNS (estimate) | r27 sign-off |
| Hold at SS and FF | 0 ps | +8.6 ps at SS, +0.3 ps at FF (estimate) | r27 sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over; worst slew 291.6 ps of 320 ps at SS, worst load 14.4 of 23.0 fF | r27 sign-off |
| SLVT share | at most 28% of cells | 0.88% (700 of 79,815) | r27, `scripts/vt_share.py` |
| Static IR drop per rail | at most 3% | 1.60% VDD, 2.42% VSS (estimate) | r27 sign-off |
| Power, sustained workload | measured | 121.8 mW, 88.3 mW of it in the macros (estimate) | r27 sign-off |
| Macros legal with halos, pin-facing side | legal | 16 placed as planned, 2 um halos | r27 sign-off `macros`, `scripts/check_floorplan.py` |
| Reserved M7 tracks | nothing of the block | 796 tracks, 0 of 27,344 M7 shapes on them; 796 of 796 free in the abstract | r27, `scripts/m7_reserved.py` |
| Utilization, frozen outline | 46% | 46.4%, core 148.50 x 237.60 um | r27 sign-off |
| Die area | at most 36,971 um2 | 36,970 um2 | r27 sign-off |
| Cells | 100,000 limit | 68,756 at synthesis, 79,815 placed | r27 sign-off |
| Scan chains | at most 1,000 flops each | 24 chains, 23 on `clk` (640 or 641 flops), 1 on `reg_clk` (136); shift simulation passes every chain | r27, `scripts/check_floorplan.py`, `scripts/scan_shift.sh` |
| Clock insertion, `clk` | measured | 278 to 431 ps at SS (153 ps spread) | r27, `scripts/clock_report.tcl` |
| Clock-pin slew at TT, port skew | 60 ps, 30 ps or 5% | 38.0 ps, 30.4 ps at SS (within 5% of the period) | r27 sign-off `clocks` |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | r27 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | r27 sign-off |
| DRC, LVS, antennas | clean | no judged DRC marker; LVS by trace clean; no antenna rules in the kit | r27 sign-off |

## Release 1.0

Release 1.0 is commit a6328ab. Run r27, `make signoff` in a clean clone of
that commit with an empty HOME and build folder, gives SIGNOFF PASS under
`signoff run --release` (30 passed; frozen, antenna, levels and faults not
applicable), and every own check of `make signoff` passes. Every database
of r27, from the synthesized netlist to the final database, is byte for
byte that of run r25, whose stages had run in one working clone over
several commits, and the LEF abstract and Liberty models that it wrote
equal the committed ones. The records are `runs/r10_release.rst`,
`runs/r09_eco_route_r23.rst` and `runs/table.csv`; figures name
their run, and r25's figures are r27's.

Run r27's sign-off: setup +13.4 ps at SS, hold +0.3 ps at FF and +8.6 ps
at SS in both modes, no pin over the slew or capacitance limit (worst slew
291.6 ps against 320 ps at SS), no open, short or routing violation, DRC
with no judged marker, LVS by trace clean, IR drop 1.60% on VDD and 2.42%
on VSS, power 121.8 mW, every main figure within 2% of
`runs/signoff.csv`, and the committed views equal to those that the run
wrote. `signoff/pending` is empty. The run took about 4 h 40 min at the
pinned thread counts (record R10).

What the last runs changed, against run r15 (records R08 and R09):

- Wide nets. Timing-driven placement had turned every wide net into
  repeaters in series, whose long wires extracted up to 80 ps slower than
  their estimate. Every net that reaches 64 loads or more is now rebuilt
  after global placement as a tree of clusters (156 nets, 1,702 tree
  buffers in r19).
- Margins at global route: 30% on slew, 10 ps on setup.
- ECO stage. `repair_timing` cannot run on the routed database (RSZ-0074,
  or a crash in the router's callback). The stage swaps the LVT cells of
  every path under 10 ps at SS to their SLVT twins, which have the same
  pins and outline (399 cells in r25: -50.3 ps to +16.4 ps on the flow's
  extraction), and puts delay cells at the hold endpoints under 5 ps at FF
  (360). The router could not take the changed nets alone among the kept
  wires: pin access worked out with those wires in place left some pins
  with none (DRT-1231 on untouched flops' SE pins in r19 and r21, on a D
  pin in r24). The stage now takes every signal wire out, works out pin
  access again and routes the whole block along the kept global routes
  (64 minutes and 40.3 GB at 14 threads in r25). Nets whose pins lie in one
  routing cell get a global route first (192 delay-cell nets, which the
  incremental global router left without one and run r23's sign-off found
  open), and the stage fails on any net left without wire.
- Placement runs at 4 threads and the ECO stage at 14, whatever `THREADS`
  says, since their results depend on the count.

The RTL is frozen at `LANES` = 24. Two changes were made under the freeze,
each for a reported path, and are recorded in the specification's RTL
freeze section. The outline is frozen at core 148.50 x 237.60 um and die
152.82 x 241.92 um.

Closed:

- Specification, interface, design review (R1 to R10, S1 to S3) and
  integration notes in `doc/`, the Python reference model with 37 tests in
  `model/`.
- Release 1.0 (commit a6328ab): one `make signoff` from a clean checkout
  with an empty build folder, run r27, to SIGNOFF PASS under `--release`,
  the ECO stage included (record R10).
- The whole sign-off of runs r25 and r27: all ten testbench runs on the RTL and, in
  `gatesim`, on the synthesized and final netlists; coverage 99.8% of lines
  and 99.7% of branches; mutants 27 of 30 and 16 of 20 in control
  (`tb/mutants.rst`); equivalence; crossings; setup, hold, slew and
  capacitance in both modes at SS, TT and FF with the sign-off extraction;
  routing, DRC, LVS by trace; grid and static drop (1.60% VDD, 2.42% VSS
  against 3%); clocks (port skew 30.4 ps at SS, clock-pin slew 38.0 ps at
  TT); power 121.8 mW; the frozen die area; the committed views.
- Every own check of `make signoff` on r25 and r27 (reset four-state simulation of
  the RTL and the final netlist, scan shift through 24 chains, read path,
  SLVT share, clock report, reserved M7 tracks, floorplan and scan targets,
  view comparison and abstract check).
- The scan enable as a balanced tree of six levels (342 buffers).
- The flow's own extraction (`make extract`) and the hand-off views
  (`make views`): GDS, LEF abstract with the reserved M7 tracks left open,
  Liberty at SS, TT and FF each in its own session, netlist, SDC of both
  modes, SPEF at each corner. The abstract and the three models committed
  in `views/` are those of run r25, which r27 rebuilt byte for byte; `scripts/compare_views.tcl` held each
  model to the routed block within 1.0 ps at every corner, and the
  abstract's reserved-track check passed (796 of 796 tracks free).

Open:

- Hold at FF has 0.3 ps to spare in r25 (`tok_chunk_end`); one endpoint
  took no delay cell in the ECO, since its worst setup path had no LVT cell
  left to swap.
- The wire values fitted to extraction read long nets low: r19's extraction
  read setup 50 ps worse than its global-route repair had left it, and the
  ECO's swaps make up the difference.
- Clock tree: 278 to 431 ps of insertion at SS on `clk` in r25 (153 ps
  spread, against 168 ps in r15); r19's tree took 4,332 hold delay cells,
  and the ECO 360 more.
- `duplicates` finds the gated-branch matching loop of `flow/cts.tcl`
  repeated from the macro clock matching.
- The cell count is 68,756 at synthesis against the 50,000 first planned;
  the specification gives the measured size by unit (section 3.1).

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
placed database. In a clean clone of commit a6328ab with an empty HOME,
`.ci/run` passed in 35 minutes at 4 threads, beside the first stages of
the release run (run r28 in `runs/table.csv`; 18.7 minutes alone at commit
257a40b). Later commits change only documents and records.

Other targets: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`,
`extract` (OpenRCX with the kit's rules, one SPEF a corner), `eco` (SLVT
swaps on failing setup paths and delay cells at hold endpoints, on the
routed database with its extraction, then the whole block routed again),
`finish` (fill, DEF,
netlist, GDS and the final extraction), `views` (the hand-off views and
their checks), `picture` (the floorplan picture), `bumps` (the drop
analysis's feed points in `signoff/bumps.toml`, generated from the power
grid) and `signoff` (the whole rebuild to GDS, the views, the whole
`signoff run` and every own check; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars,
as run r27 did). Each stage
saves `build/flumendosa/<n>_<stage>.odb` and reruns only when the content
of its inputs changes. `THREADS` (default 8), `BUILD` and `LANES` (default
24, `flow/settings.mk`) are make variables; placement always runs at 4
threads and the ECO stage at 14, since their results depend on the count.
The figures in this file come from runs at 8 threads for the other stages.
From a clean checkout, `make signoff` takes about 4 h 40 min and peaks at
about 41 GB of memory in the ECO stage's detailed route (record R10).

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
