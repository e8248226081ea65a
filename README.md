# Flumendosa-PDX

Flumendosa-PDX is the gradient payload expander and recompressor of one
400GbE switch port. It expands compressed BF16 gradient packets (bitmap
groups and zero runs) into dense 32-lane rows for the in-network reduction
engine, holds them in a 128-row staging array, and recompresses the reduced
rows for egress. It is one flat level, `flumendosa`, in ASAP7 at 1.0 GHz,
with 16 register-file macros.

![Routed design](runs/layout_routed.png)

The routed design of run r11 (supply straps hidden): segment buffer macros
on the west edge, staging array macros on the east edge, each pair facing
its shared pin channel, the expander in the upper half and the recompressor
in the lower half.

## Status

The design has been taken once through every stage at full size (`LANES`
= 24) and through a whole sign-off run. It is not signed off. Run r11 (flow of
commit 820f792, 8 threads) gave a routed, scan-inserted GDS with no router
violation, and the whole `signoff run` on it passed 24 checks and failed
four: slack, electrical, ir and drc. Each miss is in `signoff/pending` with
its figure and in `runs/r05_first_full_pass.rst`. The figures below come
from that run unless a row names another. Later commits add the fixes listed
under Open, which have not yet been run to GDS.

The RTL is frozen at `LANES` = 24 and 68,711 cells at synthesis. From now on
it changes only for a reason from a report, a review finding or a failing
test. The outline is frozen from the routed area of r11: core 148.50 x
237.60 um (35,284 um2), die 152.82 x 241.92 um (36,970 um2), 45.5%
utilization as sign-off counts it.

Closed:

- Specification, interface and design review (findings R1 to R10 and three
  later cases S1 to S3) in `doc/`, and the Python reference model with 37
  tests in `model/`.
- All ten testbench runs pass under `signoff` on the RTL and, in `gatesim`,
  on the synthesized and final netlists. Coverage is 99.8% of lines and
  99.7% of branches, and the mutant score 27 of 30 and 16 of 20 in control
  (`tb/mutants.rst` gives the survivors).
- Equivalence of the final netlist with the synthesized one, and with the
  RTL register by register (124 of 48,185 points rest on random cycles).
- Scan: 24 chains stitched by location, none over 1,000 flops, none ending
  on a synchronizer, each chain reordered by clock arrival after the tree;
  the shift simulation passes on the final netlist.
- Clock trees on `clk` and `reg_clk` with every macro clock pin on the
  register tree, clock-pin slew 41.6 ps at TT and port skew 42.5 ps
  (sign-off `clocks`).
- Routing on M2 to M7 with no router violation, open or short, nothing on
  the reserved M7 tracks, LVS by trace, crossings, constraints and
  exceptions.
- Own checks in `make signoff`: reset four-state simulation, scan shift,
  farthest-bank read path, SLVT share, clock report, reserved M7 tracks,
  floorplan and scan targets, each seen to fail on a bad input
  (`runs/r03_own_checks.rst`, `runs/r05_first_full_pass.rst`).

Open, and not signed off:

- Setup at SS is 1.6 ps short on one egress path, and hold at FF 5.4 ps
  short on 101 endpoints in both modes (run r11). A trial of the timing
  ECO script on r11 mended setup, but its hold repair stopped with
  RSZ-0064 after 4 buffers, and no ECO database was routed.
- 14,939 pins broke the 320 ps slew limit in r11, because `scan_en` was
  left on its port. Placement now buffers that net (run r12, placement
  only); the tree, routing and sign-off of that change are open.
- Static IR drop is 6.7% on VDD and 9.0% on VSS at the edge macros against
  3%, with the bump feeds of the integration notes. The grid to the macros
  needs strengthening. The locked macro powers are added by sign-off to the
  5.5 mW per macro that the register files' Liberty already gives, so the
  run counts 152 mW of macros against the specification's 64 mW.
- DRC: 63 V7 enclosure markers on the M7 power landings in r11. The power
  grid script now fixes them (clean in a test stream of the same windows),
  not yet in a full run.
- The cell count is 68,711 at synthesis and 78,182 placed, against the
  specification's planned 50,000 (`runs/r01_trial_synthesis.rst`).
- The hand-off views (LEF abstract, Liberty, SPEF) have no make target yet.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that produced it. Figures that rest on the
abstract SRAM models are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 980 rows per kcycle | 984 | r11 sign-off (bench `test=workload`) |
| Staging read latency at the pins, bench | at most 7 cycles | 5, every bank | r11 sign-off (bench `test=read_latency`) |
| Staging read path, timed, farthest bank | at most 7 cycles | 5 cycles, worst stage +151.6 ps at SS (estimate) | r11, `scripts/read_path.tcl` |
| Setup at SS, 5% OCV, extracted | 0 ps | -1.6 ps WNS, -1.6 ps TNS (estimate) | r11 sign-off |
| Hold at SS and FF | 0 ps | +8.0 ps at SS, -5.4 ps at FF on 101 endpoints (estimate) | r11 sign-off |
| SLVT share | at most 28% of cells | 0.38% | r11, `scripts/vt_share.py` |
| Static IR drop per rail | at most 3% | 6.7% VDD, 9.0% VSS (estimate) | r11 sign-off |
| Macros legal with halos, pin-facing side | legal | 16 placed as planned, 2 um halos | r11 sign-off `macros`, `scripts/check_floorplan.py` |
| Reserved M7 tracks | nothing of the block | 796 tracks, 0 of 5,546 M7 shapes on them | r11, `scripts/m7_reserved.py` |
| Utilization, frozen outline | 46% | 45.5%, core 148.50 x 237.60 um | r11 sign-off |
| Cells | about 50,000 planned, 100,000 limit | 68,711 at synthesis, 78,182 placed | r11 |
| Scan chains | at most 1,000 flops each | 23 of 639 to 640 on `clk`, 1 of 136 on `reg_clk` | r11, `scripts/check_floorplan.py` |
| Clock skew and insertion, `clk` | measured | 169 ps spread, 262 to 432 ps at SS | r11, `scripts/clock_report.tcl` |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | r11 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | r11 sign-off |
| DRC, LVS, antennas | clean | 63 DRC markers (V7 enclosure); LVS by trace clean; no antenna rules in the kit | r11 sign-off |

The macros' timing and power rest on their typical-only abstract views, so
the timing, power and drop figures are estimates.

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
placed database. In a clean clone of commit 257a40b with an empty HOME,
`.ci/run` passed in 18.7 minutes.

Other targets: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`,
`finish` (fill, DEF, netlist and GDS), `picture` (the layout picture),
`bumps` (the drop analysis's feed points in `signoff/bumps.toml`, generated
from the power grid), `eco` (timing repair on the routed database with the
sign-off parasitics) and `signoff` (the whole rebuild to GDS, the whole
`signoff run` and every own check; `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`). `make eco` has not been run to a routed database, and `make signoff` has
not been run as one command: run r11 ran its stages, the sign-off command
and the own checks one after another, with the finish stage started by hand
after the routing stage had written its database. Each stage saves
`build/flumendosa/<n>_<stage>.odb` and reruns only when the content of its
inputs changes. `THREADS` (default 8), `BUILD` and `LANES` (default 24,
`flow/settings.mk`) are make variables, and the figures in this file come
from runs at 8 threads.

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
| `runs/` | run table, run records, layout picture and report excerpts |
