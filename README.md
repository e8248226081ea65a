# Flumendosa-PDX

Flumendosa-PDX is the gradient payload expander and recompressor of one
400GbE switch port. It expands compressed BF16 gradient packets (bitmap
groups and zero runs) into dense 32-lane rows for the in-network reduction
engine, holds them in a 128-row staging array, and recompresses the reduced
rows for egress. It is one flat level, `flumendosa`, in ASAP7 at 1.0 GHz,
with 16 register-file macros.

![Placed design](runs/layout_placed.png)

The placed design (run r06, commit 5dbae50): segment buffer macros on the
west edge, staging array macros on the east edge, each pair facing its
shared pin channel.

## Status

RTL, testbench, constraints and the flow through placement are complete at
full size (`LANES` = 24, 66,111 cells at synthesis), and the clock-tree
stage runs. The placed design is within 3.5 ps of the 1.0 ns period at the
slow corner with ideal clocks (run r08, the clean-clone CI run of commit
c9a6cf7). Each figure below names the commit and run that produced it. The
RTL is not frozen, and the design is not signed off.

Closed:

- Specification, interface and design review (findings R1 to R10 and three
  later cases S1 to S3) in `doc/`, and the Python reference model with 37
  tests in `model/`.
- All ten testbench runs pass under `signoff` (bench, coverage and mutants
  pass their bars). Surviving mutants and why no port shows them are in
  `tb/mutants.rst`.
- Floorplan, power grid to M9, pin table, scan swap and stitching
  (24 chains), placement with no global-route overflow.
- Own checks: floorplan and scan targets, placed-design gate, staging read
  path, SLVT share, reserved M7 tracks, four-state reset simulation and
  scan shift simulation, each seen to fail on a bad input.

Open, and not signed off:

- The clock tree runs (run r07: setup -6.8 ps at SS, hold +6.5 ps at FF
  on estimated wires, each macro clocked within 8 ps of its registers), but
  its clock-pin slew of 175 ps at TT is far above sign-off's 60 ps, and
  its hold buffers raise utilization to 50.5% (`runs/r04_clock_tree.rst`).
  Global routing has no overflow, and repair on its parasitics gives
  +0.1 ps setup and +10.0 ps hold (run r09); detailed routing, fill and
  GDS have not finished in this revision.
- No whole `signoff run` has been made, so hold, IR drop, DRC, LVS,
  antennas, equivalence, crossings and gate-level simulation are unmeasured.
- The cell count is about a third over the specification's 50,000
  (`runs/r01_trial_synthesis.rst`).
- Setup at SS is 3.5 ps short at placement (7.2 ps in an earlier run
  from the same sources), in the aligner's token-end select
  (`runs/r02_placement.rst`).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the commit and run that produced it. Figures that rest
on the abstract SRAM models are estimates.

| Target | Limit | Result | Commit, run |
|---|---|---|---|
| Throughput, sustained workload | at least 980 rows per kcycle | 984 | 5dbae50, `make test` (bench `test=workload`) |
| Staging read latency at the pins, bench | at most 7 cycles | 5, every bank | 5dbae50, bench `test=read_latency` |
| Staging read path, timed, farthest bank | at most 7 cycles | 5 cycles, worst stage +221.9 ps (placed, estimate) | 5dbae50, r06, `scripts/read_path.tcl` |
| Setup at SS, 5% OCV | 0 ps (signed off routed) | -3.5 ps WNS, -6.2 ps TNS, placed, ideal clocks (-7.2 ps in r06) | c9a6cf7, r08 (clean-clone CI) |
| Hold at SS and FF | 0 ps | +6.5 ps at FF after the tree, estimated wires | r07, `runs/r04_clock_tree.rst` |
| SLVT share | at most 28% of cells | 0.08% (placed) | 5dbae50, r06, `scripts/vt_share.py` |
| Static IR drop per rail | at most 3% | not measured | no whole sign-off run |
| Macros legal with halos, pin-facing side | legal | 16 placed as planned, 2 um halos | 5dbae50, r06, `scripts/check_floorplan.py` |
| Reserved M7 tracks | nothing of the block | 761 tracks, 0 shapes on them | 5dbae50, r06, `scripts/m7_reserved.py` |
| Utilization | 46% | 46.2% (placed) | 5dbae50, r06 |
| Cells | about 50,000 planned, 100,000 limit | 66,111 at synthesis, 69,169 placed | 5dbae50, r06 |
| Scan chains | at most 1,000 flops each | 23 of 621 to 622 on `clk`, 1 of 136 on `reg_clk` | 5dbae50, r06 |
| Coverage | 90% of lines and branches | passed | 5dbae50, `make test` |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 16 of 20 (80%) | c9a6cf7, `make test` in a clean clone |
| DRC, LVS, antennas | clean | not run | no routed database |

Every figure is from the run named; the macros' timing rests on their
typical-only abstract view, so timing figures are estimates.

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
placed database.

Other targets: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`,
`finish` (fill and GDS), `eco` (timing repair on the routed database with
the sign-off parasitics) and `signoff` (the whole rebuild, the sign-off
command and every own check). The clock-tree, routing, finish and ECO
scripts have not yet produced a database that this revision lands, and
`make eco` and `make signoff` have not been run. Each stage saves `build/flumendosa/<n>_<stage>.odb`
and reruns only when the content of its inputs changes. `THREADS` (default
8) and `LANES` (default 24, `flow/settings.mk`) are make variables.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the macro models |
| `tb/` | top-level self-checking testbench (ten runs) and the mutant survivor notes |
| `tests/` | unit testbenches, own check benches, simulation models of kit cells |
| `model/` | Python reference model of expansion and recompression, with its tests |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | Tcl flow scripts by stage, settings, generated pin table |
| `scripts/` | own checks and the pin table generator |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, layout picture and report excerpts |
