# Flumendosa-PDX

Flumendosa-PDX is the gradient payload expander and recompressor of one
400GbE switch port. It expands compressed BF16 gradient packets (bitmap
groups and zero runs) into dense 32-lane rows for the in-network reduction
engine, holds them in a 128-row staging array, and recompresses the reduced
rows for egress. It is one flat level, `flumendosa`, in ASAP7 at 1.0 GHz,
with 16 register-file macros.

![Floorplan of run r39](runs/layout_floorplan.png)

The finished layout of run r39 with routing hidden (`make picture`):
segment buffer macros (S0 to S7) in two columns on the west edge, staging
array macros (B0 to B7) on the east edge, the expander's units in the upper
half and the recompressor in the lower half. Cells are coloured by unit;
gates and buffers without a unit name take the unit of their neighbours, and
clock buffers are left grey.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run that produced it: run r39, the routed design
of run r34 (equal to r31's) with the ECO stage of commit a1e8852 and the
finish stage of commit ba7531a (record R13), its sign-off run r39b and the
release run r39c. Figures that rest on the abstract register-file models
are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, sustained workload | at least 980 rows per kcycle | 986 (40 chunks) | r39b sign-off (bench `test=workload`) |
| Staging read latency at the pins, bench | at most 7 cycles | 5, every bank | r39b sign-off (bench `test=read_latency`) |
| Staging read path, timed, farthest bank | at most 7 cycles | 5 cycles in every bank, worst stage +173.3 ps at SS in bank 6 (estimate) | r39c, `scripts/read_path.tcl` |
| Setup at SS, 5% OCV, extracted | 0 ps | +13.7 ps WNS, 0 TNS (estimate) | r39b sign-off |
| Hold at SS, TT and FF | 0 ps | +4.0 ps at SS, +5.3 ps at TT, +3.5 ps at FF (estimate) | r39b sign-off |
| Setup and hold in scan shift, every register timed | 0 ps | setup +389.5 ps at SS; hold as in function (+4.0 ps SS, +3.5 ps FF); 4 unconstrained endpoints, the reset synchronizers' first stages | r39b sign-off; r39, probe (record R13) |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over; worst slew 304.8 ps of 320 ps at SS, worst load 13.8 of 23.0 fF | r39b sign-off |
| SLVT share | at most 28% of cells | 1.21% (959 of 79,172) | r39c, `scripts/vt_share.py` |
| Static IR drop per rail | at most 3% | 1.62% VDD, 2.44% VSS (estimate) | r39b sign-off |
| Power, sustained workload | measured | 125.4 mW, 88.3 mW of it in the macros (estimate) | r39b sign-off |
| Macros legal with halos, pin-facing side | legal | 16 placed as planned, 2 um halos | r39b sign-off `macros`, `scripts/check_floorplan.py` |
| Reserved M7 tracks | nothing of the block | 796 tracks, 0 of 27,658 M7 shapes on them; 796 of 796 free in the abstract | r39c, `scripts/m7_reserved.py` |
| Utilization, frozen outline | 46% | 46.3%, core 148.50 x 237.60 um | r39c, `scripts/check_floorplan.py` |
| Die area | at most 36,971 um2 | 36,970 um2 | r39b sign-off |
| Cells | 100,000 limit | 68,771 at synthesis (sign-off count), 79,172 placed | r39b sign-off |
| Scan chains | at most 1,000 flops each | 24 chains, 23 on `clk` (640 or 641 flops), 1 on `reg_clk` (136); shift simulation passes every chain | r29 (r39's placement), `scripts/check_floorplan.py`; r39c, `scripts/scan_shift.sh` |
| Clock insertion, `clk` | measured | 281 to 448 ps at SS (167 ps spread) | r39c, `scripts/clock_report.tcl` |
| Clock-pin slew at TT, port skew | 60 ps, 30 ps or 5% | 35.2 ps; port skew 24.5 ps at SS, within 5% of the period | r39b sign-off `clocks` |
| Coverage | 90% of lines and branches | 99.8% and 99.7% | r39b sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 17 of 20 | r39b sign-off |
| Faults of release 1.0 caught | each | 2 of 2 (`test=reg_reset`, `test=early_close`) | r39b sign-off `faults` |
| DRC, LVS, antennas | clean | no judged DRC marker; LVS by trace clean; no antenna rules in the kit | r39b sign-off |

## Status

Release 1.2 is commit ea15630, the signed-off commit. Run r39c is `make
signoff SIGNOFF_FLAGS=--release` in a clean clone of that commit, on a copy
of run r39's build folder (every stage matched its stamp, and the views
were written again, equal to the committed ones): SIGNOFF PASS under the
release bars, 31 checks passed (frozen, antenna and levels not
applicable), with every own check passing (record R13). The figures in
this file name r39, its sign-off run r39b and r39c. Commits after ea15630
change only documents, records and the run table. A rebuild of ea15630 from
an empty build folder was not run; run r33 showed that of release 1.1 to
give r31's databases byte for byte, and r34 gave them again from placement
on.

The releases are listed in the table below.

| Release | Commit | Change | Release run | Record |
|---|---|---|---|---|
| 1.0 | a6328ab | first sign-off | r27, from an empty build folder | R10 |
| 1.1 | 33ae31e | register reset, chunk close, `scan_en` timed in scan shift, register-file check derate | r33, from an empty build folder | R11, R12 |
| 1.2 | ea15630 | every register timed in scan shift, `test_mode` buffered at its port, ECO hold repair at SS, TT and FF, SLVT test enable drivers | r39c, on r39's build | R13 |

In release 1.2 the shift constraints leave `test_mode` free at its 45%
budget, so every register behind a clock gate is clocked and timed in scan
shift, and `scripts/check_placed.tcl` fails on an unconstrained endpoint in
either mode. The flow's shift hold rounds leave `scan_en` free. The ECO
stage buffers each input port that meets logic (`test_mode`, which
placement leaves unbuffered) and repairs hold at every corner that sign-off
checks, and the finish stage makes the four drivers of the clock gates'
test enable SLVT, since the shift mode now judges their slew. Run r34 laid
the block out again from the clock tree on. No shift round found an
endpoint to repair, and its databases equal run r31's. Run r39 is r34's
routed design with the ECO stage of commit a1e8852, the finish stage of
commit ba7531a and every stage after them. The sign-off runs between them
(r34b, r36b and r38b) and the mend that each failure led to are in record
R13. No metal-only ECO or patch was made for release 1.2 or 1.1, so none
stays in the tree.

Release 1.1 mended the register port (its sequencer takes the early stage
of the register reset synchronizer, and `reg_ack` is masked by the raw
`reg_rst_n`; testbench run `test=reg_reset` and a monitor of `reg_ack` in
every run) and the chunk close (a close token as soon as the chunk-start
beat heads the aligner's beat ring; run `test=early_close`). The sign-off
configuration plants both units of release 1.0 as faults that the runs
must catch.

Closed:

- Specification, interface, design review (R1 to R10, S1 to S3) and
  integration notes in `doc/`, the Python reference model with 37 tests in
  `model/`.
- Releases 1.0, 1.1 and 1.2 as in the table above.
- Scan shift: no endpoint of either mode is unconstrained apart from the
  first stages of the four reset synchronizers, which `set_max_delay`
  bounds. The placed-design check fails on release 1.1's shift constraints
  ("constrained:shift: 22797 items in all") and passes on the new ones
  (record R13).
- Sign-off run r39b, SIGNOFF PASS with 30 checks passed: all
  twelve testbench runs on the RTL and, in `gatesim`, on the synthesized
  and final netlists; coverage; mutants (`tb/mutants.rst`); both release
  1.0 faults caught; equivalence; crossings; setup and hold in both modes
  at SS, TT and FF; slew, capacitance and port buffers; clock-pin slew and
  port skew; routing, DRC, LVS by trace; grid and static drop; power; the
  frozen die area; the committed views. `runs/signoff.csv` holds r39b's
  figures.
- Every own check of run r39c (reset four-state simulation of the RTL and
  the final netlist, scan shift through 24 chains, read path, SLVT share,
  clock report, reserved M7 tracks, floorplan and scan targets, view
  comparison with the combinational arc, and abstract check).
- The hand-off views of r39 in `views/` (the LEF abstract, Liberty at SS,
  TT and FF with the arc from `reg_rst_n` to `reg_ack`) and the pin order
  generated from r31, whose pins r39 keeps.

Open:

- The routing stage reads the constraints before it has parasitics, as the
  ECO stage did, so its repair at global route counts the port paths from a
  register chosen without wires. The ECO stage judges them again on the
  extraction.
- Placement's `buffer_ports` and the routing stage's slew repair skip the
  nets that the functional case analysis holds constant (`test_mode` and
  the clock gates' test enable). The ECO stage adds the port buffer and the
  finish stage the SLVT drivers on the routed database, and the routing
  stage is not changed.
- The sign-off command's shift timing of release 1.1 (run r31b) reached the
  registers behind the clock gates with `test_mode` held at 1, where the
  flow's OpenROAD sessions found no check on them. Why the two differ was
  not found (record R13).
- The tree builder hung `u_ingress_aligner.read_word[229]` on a leaf 62 um
  away; the ECO's clock buffer makes it the latest register of `clk`
  (417.9 ps at SS in sign-off, the model's latest insertion 418.7 ps against 399.0 ps in r29). The cause, the tree builder's clustering, is not mended.
- `reg_ack` falls asynchronously with `reg_rst_n`, so a controller that
  samples it on `reg_clk` can see a shortened pulse or a metastable value at
  the edge after the fall; the interface specification makes it void from
  the fall on (integration notes, section 4.2).
- The timing models are written from the functional constraints and hold no
  arc for `scan_en` or `test_mode`; the chip must time both in shift with
  the block's netlist and parasitics (integration notes, section 7).
- The wire values fitted to extraction read long nets low: the extraction
  read setup -39.8 ps where the global-route repair had left +10.1 ps, and
  the ECO's 645 swaps to SLVT make up the difference.
- Clock tree: 281 to 448 ps of insertion at SS on `clk` (167 ps spread);
  the tree took 3,968 hold delay cells and the ECO 183 more.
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
placed database. In a clean clone of commit c497584 with an empty HOME,
`.ci/run` passed in 1,323 s at 4 threads, beside the sign-off run r34b
(run r35 in `runs/table.csv`); its placement database equals run r29's byte
for byte.

Other targets: `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`,
`extract` (OpenRCX with the kit's rules, one SPEF a corner), `eco` (a clock
buffer at each slow register clock pin, a buffer at each input port that
meets logic, SLVT swaps on failing setup paths and delay cells at hold
endpoints at SS, TT and FF, on the routed database with its extraction,
then the whole block routed again), `finish` (SLVT drivers of the clock
gates' test enable, fill, DEF, netlist, GDS and the final extraction), `views` (the hand-off views and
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
run r38 took 43 min. The sign-off run at 10 jobs takes about 26 to 34 min and the
own checks about 9 (runs r33, r39b and r39c). Run r33 took 2 h 53 min from an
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
