# Flumendosa-PDX

Flumendosa-PDX is the gradient payload expander and recompressor of one
400GbE switch port. It expands compressed BF16 gradient packets (bitmap
groups and zero runs) into dense 32-lane rows for the in-network reduction
engine, holds them in a 128-row staging array, and recompresses the reduced
rows for egress. It is one flat level, `flumendosa`, in ASAP7 at 1.0 GHz,
with 16 register-file macros.

![Floorplan of run r29](runs/layout_floorplan.png)

The finished layout of run r29 with routing hidden (`make picture`):
segment buffer macros (S0 to S7) in two columns on the west edge, staging
array macros (B0 to B7) on the east edge, the expander's units in the upper
half and the recompressor in the lower half. Cells are coloured by unit;
gates and buffers without a unit name take the unit of their neighbours, and
clock buffers are left grey.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that produced it: run r29, the `make signoff`
of the mended register port and chunk close (commit e53f080, finished from
commit 74e4f31; record R11), and its sign-off run r29b. Figures in bold miss
their limit and stand in `signoff/pending`. Figures that rest on the
abstract register-file models are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 980 rows per kcycle | 986 (40 chunks) | r29b sign-off (bench `test=workload`) |
| Staging read latency at the pins, bench | at most 7 cycles | 5, every bank | r29b sign-off (bench `test=read_latency`) |
| Staging read path, timed, farthest bank | at most 7 cycles | 5 cycles in every bank, worst stage +171.4 ps at SS in bank 6 (estimate) | r29, `scripts/read_path.tcl` |
| Setup at SS, 5% OCV, extracted | 0 ps | +16.4 ps WNS, 0 TNS (estimate) | r29b sign-off |
| Hold at SS and FF | 0 ps | +0.7 ps at SS; **-3.0 ps at FF on 2 endpoints** (`stg_rd_addr[5]` and `[4]`, both modes; open) (estimate) | r29b sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over; worst slew 311.8 ps of 320 ps at SS, worst load 14.6 of 23.0 fF | r29b sign-off |
| SLVT share | at most 28% of cells | 1.19% (938 of 79,151) | r29, `scripts/vt_share.py` |
| Static IR drop per rail | at most 3% | 1.62% VDD, 2.44% VSS (estimate) | r29b sign-off |
| Power, sustained workload | measured | 125.4 mW, 88.3 mW of it in the macros (estimate) | r29b sign-off |
| Macros legal with halos, pin-facing side | legal | 16 placed as planned, 2 um halos | r29b sign-off `macros`, `scripts/check_floorplan.py` |
| Reserved M7 tracks | nothing of the block | 796 tracks, 0 of 27,561 M7 shapes on them; 796 of 796 free in the abstract | r29, `scripts/m7_reserved.py` |
| Utilization, frozen outline | 46% | 46.3%, core 148.50 x 237.60 um | r29, `scripts/check_floorplan.py` |
| Die area | at most 36,971 um2 | 36,970 um2 | r29b sign-off |
| Cells | 100,000 limit | 68,771 at synthesis (sign-off count), 79,151 placed | r29b sign-off |
| Scan chains | at most 1,000 flops each | 24 chains, 23 on `clk` (640 or 641 flops), 1 on `reg_clk` (136); shift simulation passes every chain | r29, `scripts/check_floorplan.py`, `scripts/scan_shift.sh` |
| Clock insertion, `clk` | measured | 280 to 428 ps at SS (147 ps spread) | r29, `scripts/clock_report.tcl` |
| Clock-pin slew at TT, port skew | 60 ps, 30 ps or 5% | **60.74 ps at 1 of 14,863 clock pins** (open); port skew 25.4 ps at SS, within 5% of the period | r29b sign-off `clocks` |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | r29b sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | r29b sign-off |
| Faults of release 1.0 caught | each | 2 of 2 (`test=reg_reset`, `test=early_close`) | r29b sign-off `faults` |
| DRC, LVS, antennas | clean | no judged DRC marker; LVS by trace clean; no antenna rules in the kit | r29b sign-off |

## Status

Release 1.0 is commit a6328ab (run r27, record R10). It has two RTL faults
and two constraints weaker than stated, all four mended on main:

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
new runs must catch. Run r29 (record R11) is `make signoff` of commit
e53f080 in a clean clone. It built every stage and the views, and stopped in
the views' own check, which refused the new combinational arc from
`reg_rst_n` to `reg_ack`; the check was mended (commit 1a10274), r29's
models committed (74e4f31) and `make signoff` run again in the clone, which
rebuilt nothing but the views (equal to the committed ones) and passed every
own check. Its sign-off step was then run on its own as run r29b (`signoff run
--record`, about 40 minutes at 10 jobs): SIGNOFF FAIL, 28 passed, failed
slack and clocks. Hold at FF misses by 3.0 ps on two inputs of the staging
read port, and one clock pin is 0.74 ps over the 60 ps slew limit at TT.
Both now stand in `signoff/pending`; no sign-off run has been made with
those rows yet.

What is signed off: release 1.0, commit a6328ab, remains the signed-off
commit. Main is not signed off: it carries the four mends above and misses
the two sign-off items of run r29b, and no `make signoff` of one commit has
yet run from end to end without a stop.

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
- The checks that r29b passed: all twelve testbench runs on the RTL and,
  in `gatesim`, on the synthesized and final netlists; coverage 99.8% of
  lines and 99.7% of branches; mutants 27 of 30 and 17 of 20 in control
  (`tb/mutants.rst`); both release 1.0 faults caught; equivalence;
  crossings; setup in both modes at SS, TT and FF (+16.4 ps at SS); hold at
  SS and TT; slew and capacitance; routing, DRC, LVS by trace; grid and
  static drop (1.62% VDD, 2.44% VSS against 3%); port skew; power
  125.4 mW; the frozen die area; the committed views. `runs/signoff.csv`
  holds r29b's figures.
- Every own check of `make signoff` on r29 (reset four-state simulation of
  the RTL and the final netlist, scan shift through 24 chains, read path,
  SLVT share, clock report, reserved M7 tracks, floorplan and scan targets,
  view comparison with the combinational arc, and abstract check).
- The hand-off views of r29 in `views/` (the LEF abstract equal to r25's,
  Liberty at SS, TT and FF with the arc from `reg_rst_n` to `reg_ack`) and
  the pin order generated from r29.

Open:

- Sign-off of main: hold at FF is -3.0 ps on `stg_rd_addr[5]` and `[4]`
  to the staging read port's input registers in both modes. The ECO stage
  held them at +5.0 ps or more on its own timing before its whole-block
  route, which left about 8 ps less. The fix is a hold round on the
  routed and extracted database after that route, in the ECO stage.
- Sign-off of main: the clock-pin slew at TT is 60.74 ps at one pin
  (`u_ingress_aligner.read_word[229]`) against 60 ps; not yet diagnosed.
- One `make signoff` of one commit from a clean checkout, end to end, under
  `--release`, once the two items above are mended (then a new release).
- `reg_ack` falls asynchronously with `reg_rst_n`, so a controller that
  samples it on `reg_clk` can see a shortened pulse or a metastable value at
  the edge after the fall; the interface specification makes it void from
  the fall on (integration notes, section 4.2).
- The timing models are written from the functional constraints and hold no
  arc for `scan_en` or `test_mode`; the chip must time `scan_en` in shift
  with the block's netlist and parasitics (integration notes, section 7).
- The wire values fitted to extraction read long nets low: r29's extraction
  read setup -39.8 ps where its global-route repair had left +10.1 ps, and
  the ECO's 628 swaps to SLVT make up the difference.
- Clock tree: 280 to 428 ps of insertion at SS on `clk` (147 ps spread);
  the tree took 3,968 hold delay cells and the ECO 164 more.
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
placed database. In a clean clone of commit 74e4f31 with an empty HOME,
`.ci/run` passed in 36 minutes at 4 threads, beside run r29b (run r30 in
`runs/table.csv`); its synthesized netlist and placement database equal
run r29's byte for byte. Later commits change only documents, records, the
pending list and `runs/signoff.csv`.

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
threads, with about 37 GB of memory in detailed routing), and the sign-off
run and own checks add about 40 min (record R11).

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
