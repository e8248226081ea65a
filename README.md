# Flumendosa-PDX

Flumendosa-PDX is the gradient payload expander and recompressor of one
400GbE switch port. It expands compressed BF16 gradient packets (bitmap
groups and zero runs) into dense 32-lane rows for the in-network reduction
engine, holds them in a 128-row staging array, and recompresses the reduced
rows for egress. It is one flat level, `flumendosa`, in ASAP7 at 1.0 GHz,
with 16 register-file macros.

![Floorplan of run r31](runs/layout_floorplan.png)

The finished layout of run r31 with routing hidden (`make picture`):
segment buffer macros (S0 to S7) in two columns on the west edge, staging
array macros (B0 to B7) on the east edge, the expander's units in the upper
half and the recompressor in the lower half. Cells are coloured by unit;
gates and buffers without a unit name take the unit of their neighbours, and
clock buffers are left grey.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that produced it: run r31, the routed design
of run r29 (commit e53f080) with the ECO stage of commit c8ae477 and the
stages after it (record R12), its sign-off run r31b and the release runs
r31c and r33 (r33 from an empty build folder, equal to r31). Figures that rest on the abstract register-file models are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 980 rows per kcycle | 986 (40 chunks) | r31b sign-off (bench `test=workload`) |
| Staging read latency at the pins, bench | at most 7 cycles | 5, every bank | r31b sign-off (bench `test=read_latency`) |
| Staging read path, timed, farthest bank | at most 7 cycles | 5 cycles in every bank, worst stage +172.7 ps at SS in bank 6 (estimate) | r31, `scripts/read_path.tcl` |
| Setup at SS, 5% OCV, extracted | 0 ps | +15.2 ps WNS, 0 TNS (estimate) | r31b sign-off |
| Hold at SS, TT and FF | 0 ps | +2.3 ps at SS, +5.4 ps at TT, +3.1 ps at FF (estimate) | r31b sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over; worst slew 317.7 ps of 320 ps at SS, worst load 14.4 of 23.0 fF | r31b sign-off |
| SLVT share | at most 28% of cells | 1.21% (955 of 79,167) | r31, `scripts/vt_share.py` |
| Static IR drop per rail | at most 3% | 1.62% VDD, 2.44% VSS (estimate) | r31b sign-off |
| Power, sustained workload | measured | 125.4 mW, 88.3 mW of it in the macros (estimate) | r31b sign-off |
| Macros legal with halos, pin-facing side | legal | 16 placed as planned, 2 um halos | r31b sign-off `macros`, `scripts/check_floorplan.py` |
| Reserved M7 tracks | nothing of the block | 796 tracks, 0 of 27,600 M7 shapes on them; 796 of 796 free in the abstract | r31, `scripts/m7_reserved.py` |
| Utilization, frozen outline | 46% | 46.3%, core 148.50 x 237.60 um | r31, `scripts/check_floorplan.py` |
| Die area | at most 36,971 um2 | 36,970 um2 | r31b sign-off |
| Cells | 100,000 limit | 68,771 at synthesis (sign-off count), 79,167 placed | r31b sign-off |
| Scan chains | at most 1,000 flops each | 24 chains, 23 on `clk` (640 or 641 flops), 1 on `reg_clk` (136); shift simulation passes every chain | r29 (r31's placement), `scripts/check_floorplan.py`; r31, `scripts/scan_shift.sh` |
| Clock insertion, `clk` | measured | 281 to 457 ps at SS (176 ps spread) | r31, `scripts/clock_report.tcl` |
| Clock-pin slew at TT, port skew | 60 ps, 30 ps or 5% | 36.5 ps; port skew 24.5 ps at SS, within 5% of the period | r31b sign-off `clocks` |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | r31b sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | r31b sign-off |
| Faults of release 1.0 caught | each | 2 of 2 (`test=reg_reset`, `test=early_close`) | r31b sign-off `faults` |
| DRC, LVS, antennas | clean | no judged DRC marker; LVS by trace clean; no antenna rules in the kit | r31b sign-off |

## Status

Release 1.1 is commit 33ae31e, the signed-off commit. Run r33 is `make
signoff SIGNOFF_FLAGS=--release` in a clean clone of that commit with an
empty build folder, from synthesis to the sign-off run: SIGNOFF PASS under
the release bars, 31 checks passed (frozen, antenna and levels not
applicable), with every own check passing (record R12). Its databases,
netlists and views equal run r31's byte for byte (the GDS and SPEF but for
their date stamps), so the figures below, which name r31, r31b and r31c,
are r33's too. Commits after 33ae31e change only documents, records and the
run table.

Release 1.0 was commit a6328ab (run r27, record R10), and stays buildable
from that commit. It had two RTL faults and two constraints weaker than
stated, all four mended in release 1.1:

- Register port. Its sequencer and register file took only the late stage
  of the register reset synchronizer, so it still took and acknowledged
  accesses at the first three `reg_clk` edges after `reg_rst_n` fell. The
  sequencer now takes the early stage, and `reg_ack` is masked by the raw
  `reg_rst_n`, so no acknowledge is seen from the fall on (interface
  specification, sections 5.1 and 5.4). Testbench run `test=reg_reset`, and
  a monitor of `reg_ack` in every run.
- Chunk close. A chunk ended by an early chunk start waited for the new
  packet's first token to be complete, so a pause in that packet held back
  the fill rows without bound. The aligner now sends a close token as soon as
  the chunk-start beat heads its beat ring (specification, section 3.3).
  Testbench run `test=early_close`.
- `scan_en` is timed in scan shift at its 45% budget, at every scan flop's
  SE pin; `test_mode` stays held at 1 because the chip holds it through
  test.
- The register files' setup and hold checks take the 10% derate too
  (55 ps), in both modes.

The sign-off configuration holds each release 1.0 unit as a fault that the
runs must catch; both are caught. Run r29 (record R11) laid out the mended
design; its sign-off run r29b failed hold at FF by 3.0 ps on two staging
read port inputs and one clock-pin slew by 0.74 ps. The ECO stage had read
the constraints before the extraction, so it counted the port budgets from
another register than sign-off does, and one register lay 62 um from its
leaf clock buffer. Commit c8ae477 mends the ECO stage (record R12): it reads
the constraints after the extraction and gives each register clock pin over
45 ps of slew a clock buffer of its own. Run r31 is r29's routed design
with that ECO stage and every stage after it. No metal-only ECO or patch
was made on the release 1.0 database, so none stays in the tree for it:
the new layout was built from synthesis on the mended RTL in run r29 and
finished by run r31's ECO stage.

Closed:

- Specification, interface, design review (R1 to R10, S1 to S3) and
  integration notes in `doc/`, the Python reference model with 37 tests in
  `model/`.
- Release 1.0 (commit a6328ab): one `make signoff` from a clean checkout
  with an empty build folder, run r27, to SIGNOFF PASS under `--release`
  (record R10).
- The four mends above, each with its test; the documents state the row
  rate, row bound, workload (40 chunks), status register and reset rules as
  the design has them.
- Release 1.1 (commit 33ae31e): one `make signoff` from a clean checkout
  with an empty build folder, run r33, to SIGNOFF PASS under `--release`
  with 31 checks passed and every own check passing; before it, run r31c
  gave the same on r31's build (record R12).
- Sign-off run r31b, SIGNOFF PASS with 30 checks passed: all twelve
  testbench runs on the RTL and, in `gatesim`, on the synthesized and final
  netlists; coverage; mutants (`tb/mutants.rst`); both release 1.0 faults
  caught; equivalence; crossings; setup and hold in both modes at SS, TT
  and FF; slew and capacitance; clock-pin slew and port skew; routing, DRC,
  LVS by trace; grid and static drop; power; the frozen die area; the
  committed views. `runs/signoff.csv` holds r31b's figures.
- Every own check of run r31 (reset four-state simulation of the RTL and the
  final netlist, scan shift through 24 chains, read path, SLVT share, clock
  report, reserved M7 tracks, floorplan and scan targets, view comparison
  with the combinational arc, and abstract check).
- The hand-off views of r31 in `views/` (the LEF abstract equal to r25's,
  Liberty at SS, TT and FF with the arc from `reg_rst_n` to `reg_ack`) and
  the pin order generated from r31.

Open:

- The routing stage reads the constraints before it has parasitics, as the
  ECO stage did, so its repair at global route counts the port paths from a
  register chosen without wires. The ECO stage judges them again on the
  extraction. The routing stage is to be mended at the next run that routes
  the block again.
- The tree builder hung `u_ingress_aligner.read_word[229]` on a leaf 62 um
  away; the ECO's clock buffer makes it the latest register of `clk`
  (426.5 ps at SS in sign-off, the model's latest insertion 427.2 ps against
  399.0 ps in r29). The cause, the tree builder's clustering, is not mended.
- `reg_ack` falls asynchronously with `reg_rst_n`, so a controller that
  samples it on `reg_clk` can see a shortened pulse or a metastable value at
  the edge after the fall; the interface specification makes it void from
  the fall on (integration notes, section 4.2).
- The timing models are written from the functional constraints and hold no
  arc for `scan_en` or `test_mode`; the chip must time `scan_en` in shift
  with the block's netlist and parasitics (integration notes, section 7).
- The wire values fitted to extraction read long nets low: the extraction
  read setup -39.8 ps where the global-route repair had left +10.1 ps, and
  the ECO's 645 swaps to SLVT make up the difference.
- Clock tree: 281 to 457 ps of insertion at SS on `clk` (176 ps spread);
  the tree took 3,968 hold delay cells and the ECO 179 more.
- `duplicates` finds the gated-branch matching loop of `flow/cts.tcl`
  repeated from the macro clock matching.
- The cell count is 68,787 at synthesis against the 50,000 first planned;
  the specification gives the measured size by unit (section 3.1).

The RTL is frozen at `LANES` = 24. Four changes were made under the freeze,
two for reported paths and two for failing tests, and are recorded in the
specification's RTL freeze section. The outline is frozen at core
148.50 x 237.60 um and die 152.82 x 241.92 um.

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
placed database. In a clean clone of commit 33ae31e with an empty HOME,
`.ci/run` passed in 29 minutes at 4 threads, beside the release run r31c
(run r32 in `runs/table.csv`); its placement database equals run r29's byte
for byte.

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
as run r27 did; the two go in separate runs). Each stage
saves `build/flumendosa/<n>_<stage>.odb` and reruns only when the content
of its inputs changes. `THREADS` (default 8), `BUILD` and `LANES` (default
24, `flow/settings.mk`) are make variables; placement always runs at 4
threads and routing and the ECO stage at 14, since their results depend on
the count. The figures in this file come from runs at 8 threads for the
other stages. From a clean checkout, the stages of `make signoff` up to the
views took about 3 h in run r29 (routing 66 min and the ECO 64 min at 14
threads, with about 37 GB of memory in detailed routing); the ECO stage of
run r31 took 62 min. The sign-off run at 10 jobs takes about 30 to 34 min and the
own checks about 9 (runs r31c and r33). Run r33 took 2 h 53 min from an
empty build folder (synthesis to the clock tree 30 min, routing 49 min, the
ECO stage 45 min, finish and views 13 min, sign-off 27 min, own checks
8 min), beside CI run r32 for its first half hour.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the macro models |
| `tb/` | top-level self-checking testbench (twelve runs) and the mutant survivor notes |
| `tests/` | unit testbenches, own check benches, simulation models of kit cells, and in `tests/cases/faults` the faults that sign-off plants |
| `model/` | Python reference model of expansion and recompression, with its tests |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Tcl flow scripts by stage, settings, generated pin table |
| `scripts/` | own checks, the pin table and bump point generators, the outline calculator and the layout picture |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `views/` | committed hand-off abstract (LEF) and timing models (Liberty at SS, TT, FF), generated by `make views` |
| `runs/` | run table, run records, layout picture and report excerpts |
