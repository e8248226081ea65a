=====================
R10 Release run r27
=====================

1 Run
=====

Run r27 is ``make signoff`` in a clean clone of commit a6328ab, with an
empty HOME and an empty build folder, at the default 8 threads (placement
pinned to 4 and the ECO stage to 14 by the Makefile), with the sign-off run
under ``--release``::

    make signoff VIEWS_RUN=r27 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release

It ran from 14:19 to 18:59 with nothing else on the machine but the
first 35 minutes of run r28 (``.ci/run`` at 4 threads). Stage times, from
the stage logs:

==========================================  ==========
Stage                                       Time
==========================================  ==========
Synthesis to clock tree                     37 min
Global route, repair, detailed route        117 min (detailed route 103 min, 36.3 GB peak)
Own extraction                              1 min
ECO with whole-block route                  71 min (detailed route 62 min, 40.5 GB peak)
Finish, GDS, final extraction               1 min
Views and view comparison                   14 min
Whole sign-off run                          28 min at 14 jobs
Own checks                                  8 min
==========================================  ==========

2 Repeatability
===============

Every database of the run is byte for byte that of run r25 (record R09,
section 5), whose stages ran in a working clone over several commits:
``1_synth.v``, ``3_pdn.odb``, ``4_place.odb``, ``5_cts.odb``,
``6_route.odb``, ``6_eco.odb`` and ``final.odb`` have equal MD5 sums. The
GDS differs only in the date fields of its library and structure header
records (one BGNLIB and 146 BGNSTR records, read by a short stream parser;
every other record equal, same length). The LEF abstract and the three
Liberty models that the run wrote equal the committed ones byte for byte.
The router repeated r25's violation counts in both detailed routes
(33,112, 6,380 ... 0 in routing; 32,931, 6,634, 5,268, 179, 1, 0 in the
ECO), and the ECO swapped the same 399 cells to SLVT. ``make picture`` on
r27's final database wrote the committed floorplan picture byte for byte.

3 Sign-off
==========

The whole ``signoff run --release`` ends::

    SIGNOFF PASS flumendosa: 30 passed; not applicable: frozen, antenna,
    levels, faults

``record`` passed (18 of 18 figures within 2% of ``runs/signoff.csv``), and
``rebuilt`` passed (4 of 4). The figures are r25's: setup +13.4 ps at SS
(``u_recompressor.prefix_pass`` to ``token_data[45]``), hold +0.3 ps at FF
(``skid_token[1]`` to ``tok_chunk_end``) and +8.6 ps at SS; no pin over the
slew or capacitance limit (worst 291.6 ps of 320 ps, 14.4 of 23.0 fF, at
SS); no open, short or routing violation; DRC with no judged marker on the
80 windows drawn; LVS by trace clean; IR drop 1.60% VDD, 2.42% VSS; port
skew 30.4 ps at SS, clock-pin slew 38.0 ps at TT; power 121.8 mW, 88.3 mW
of it in the register files (estimate); 79,815 cells, 46.4% utilization;
coverage 99.8% of lines and 99.7% of branches; mutants 27 of 30 and 16 of
20 in control (the survivors are those listed in the testbench's mutant
table).

The own checks of ``make signoff`` ran after it (reset four-state
simulation of the RTL and the final netlist, scan shift through 24 chains,
read path, SLVT share, clock report, reserved M7 tracks, floorplan and scan
targets, view comparison and abstract check).

4 CI run r28
============

Run r28 is ``.ci/run`` in a clean clone of commit a6328ab with an empty HOME
at 4 threads, beside run r27's first stages. It passed in 2,073 s: the
function checks of sign-off, placement, the placed-design gates, the
floorplan check and the early sign-off run. Its placement database is byte
for byte run r27's, since placement runs at 4 threads whatever ``THREADS``
says.

5 What this leaves
==================

Release 1.0 is commit a6328ab. The open items of the README stand: hold at
FF has 0.3 ps to spare, with one endpoint that took no delay cell; the
fitted wire values read long nets low, which the ECO's swaps make up; the
clock tree spreads 153 ps at SS; the gated-branch matching loop of the
clock-tree script repeats the macro clock matching; the cell count is above
the first plan.
