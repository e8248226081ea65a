==============================
R09 ECO route, runs r21 to r23
==============================

1 Cause of the ECO route's stop
===============================

Record R08 left the ECO stage's detailed route stopping with DRT-1231 (no
access point) on the SE pins of four untouched flops. A script that opened
r19's routed database and listed each flop's preferred access points found
one on each of the 59,432 signal pins of the scan flops, the four included. The
log of the first try shows where the router stopped: right after it read the
global routes ("Init gr pin query"), with no pin access step of its own, so
it took the access points stored in the database. Between the two, the
stage's incremental global route renews the access points of the cells that
it changed, and the router found none on the four pins afterwards.

Run r21 (commit a67788f) tried the narrow fix: pin access worked out again
for the whole block after the incremental global route, the touched nets
routed among the kept wires. The router now passed its setup and stopped
halfway through its first iteration, on the first of the same four pins::

    Completing 40% with 434 violations.
    [ERROR DRT-1231] Pin u_staging_banks.gen_bank\[0\].read_data\[16\]$_DFF_P_/SE
    does not have access point

With the kept wires in place, pin access for the pins beside them is worked
out with those wires in the way, and this pin has no free access then. The
routing stage had worked it out with no wire in the block. Commit c5d08e7
therefore takes every signal wire out after legalization, works out pin
access for the whole block and routes the whole block again along the kept
global routes, as the routing stage did. It costs a full detailed route
instead of an incremental one.

The same commits changed the ECO's timing steps:

- Setup swaps go on until every path at SS has 10 ps of slack, since a new
  route moves other wires too (up to 7 ps of slack on a routed block of the
  kit).
- A hold endpoint with less setup slack than the delay cell needs (35 ps:
  HB1xp67 is 20 to 26 ps at SS at small slew and load) first has the LVT
  cells of its worst setup path swapped; one that is still short gets no
  cell, and a cell after which setup falls under 10 ps is taken out again.

2 Run r22: a clean clone to the clock tree
==========================================

Run r22 is ``make signoff`` in a clean clone of commit a67788f with an empty
HOME and build folder, at the default 8 threads with placement pinned to 4
by the Makefile. It was stopped once the clock tree was written, to keep the
machine's memory for the ECO route of run r23. Its synthesized netlist, grid,
placement and clock tree databases are byte for byte those of run r19
(sha256 equal for ``1_synth.v``, ``3_pdn.odb``, ``4_place.odb`` and
``5_cts.odb``). The flow repeats exactly at a fixed thread count, so run r19's
stages stand for a clean run of the current flow up to routing.

3 Run r23: the ECO stage of commit c5d08e7
==========================================

Run r23 is the ECO stage of commit c5d08e7 on run r19's routed database and
extraction (the same clone, whose earlier stages' stamps match the commit),
then finish, views and a whole ``signoff run`` by ``make signoff`` at 8
threads. The stage's summary (SS setup and FF hold, on the flow's
extraction of the routed database until the route)::

    start      setup    -50.3 ps  tns     -730.6 ps  hold     -2.4 ps
    setup      setup     16.4 ps  tns        0.0 ps  hold     -2.8 ps
    repaired   setup     16.4 ps  tns        0.0 ps  hold      0.9 ps
    placed     setup     16.4 ps  tns        0.0 ps  hold    -21.2 ps
    routed     0 drc markers

One swap round took 399 cells to SLVT, and a second found none. The SLVT
cells rose from 301 of 79,455 in the routed database to 700 of 79,815 in the
final one (``scripts/vt_share.py``, 0.88%). The stage's log counted 2,198,
since it counted a cell once for every reported path through it; the counts
of record R08 (1,927 on r15, 869 on r19) have the same fault. Commit ed0b93c
counts each cell once. Of the hold endpoints under the 5 ps margin, 360 took
a delay cell and one was left: its worst setup path had no LVT cell left to
swap. No cell was taken out again. The "placed" line times the driver nets
of the new cells on the placement estimate before they are routed, as in
record R08, and is not a figure of the design.

Every signal wire (79,612 nets) was taken out and the block routed again
along the kept global routes. Pin access took 3 minutes, and the router
ended with no violation after six iterations (33,404, 6,303, 5,132, 159, 1
and 0) in 92 minutes, with a peak of 37.3 GB.

The whole ``signoff run`` of r23 (about 30 minutes at 8 jobs) passed 23
checks and failed six. Slack and electrical failed only on their pending
rows, which no longer had anything under them: setup +8.5 ps at SS
(``u_recompressor.out_skid_valid`` to the row clock gate's enable), hold
+0.7 ps at FF and +9.7 ps at SS, 0 pins over the slew limit (worst
296.6 ps against 320 ps at SS), 0 over the capacitance limit. The routing,
lvs and parasitics checks found the same 192 open nets::

    fail opens: 192 of 80427 signal nets open: eco_hold_net13062
    (eco_hold13066/Y on M1 at 137.117 147.996 um does not reach
    stg_rd_data[263]$_DFF_P_/D), ...

and ``rebuilt`` failed because the committed views were still those of run
r15. Every other check passed: DRC, IR drop (1.60% VDD, 2.42% VSS), clocks
(port skew 30.4 ps at SS, clock-pin slew 37.6 ps at TT), power 121.8 mW.

4 The open nets
===============

The 192 open nets are output nets of the ECO's delay cells, each between a
delay cell and the flop that it feeds. A script listed every signal net of
two pins or more with no wire in r23's ECO database: exactly these 192, and
each of them also had no global route. Each delay cell is legalized beside
its flop, so the net's pins lie in one routing cell (0.57 um), and the
incremental global router stores no route for such a net; the detailed
router routes no net without one and reports no violation for it. The other
168 delay-cell nets reach a neighbouring routing cell and were routed.

Run r24 (commit 666b953) tried a separate stage after the ECO on r23's ECO
database: it gave each net without wire a global route (planar guides on M1
to M3 over its routing cells, one cell wider on every side) and let the
detailed router take the 192 nets among the kept wires. The router worked
out pin access again with those wires in place, routed the nets in its
first iteration with 473 violations left, did not reduce them in its
second (473 to 445, about 26 minutes an iteration over the whole block),
and stopped in its third on a pin of one of the affected flops::

    [ERROR DRT-1231] Pin stg_rd_data\[310\]$_DFF_P_/D does not have access point

This is the same limit as in section 1: pin access worked out among kept
wires leaves some pins with none. Commit aeec6f6 takes the separate stage
out and fixes the cause in the ECO stage itself: after the incremental
global route, every signal net without a global route gets one as above,
before the wires are taken out and the whole block is routed in one pass;
the stage then fails if any signal net is left without wire, since the
router reports none.

5 Run r25
=========

Run r25 is the ECO stage of commit ed0b93c (aeec6f6 with the swap count
mended) on r19's routed database, then finish, views and the whole sign-off
by ``make signoff``, in the same clone, at 14 threads (the machine had
nothing else to run). The stage swapped 399 cells to SLVT and added 360
delay cells, with one endpoint short of setup, as in r23, and gave a global
route to 192 nets within one routing cell before it took out the 79,612
wires. Its summary matches r23's up to the route::

    start      setup    -50.3 ps  tns     -730.6 ps  hold     -2.4 ps
    setup      setup     16.4 ps  tns        0.0 ps  hold     -2.8 ps
    repaired   setup     16.4 ps  tns        0.0 ps  hold      0.9 ps
    placed     setup     16.4 ps  tns        0.0 ps  hold    -21.2 ps
    routed     0 drc markers

The router ended with no violation after six iterations (32,931, 6,634,
5,268, 179, 1 and 0) in 64 minutes at 14 threads, with a peak of 40.3 GB,
and no signal net was left without wire. The stage was followed by
``make views`` and, once the new models were copied into ``views/``, by
``make signoff``, so that ``rebuilt`` compared the models that the run had
just written; ``signoff/pending`` was emptied first, since none of its rows
had anything left under them.

The whole ``signoff run`` of r25 (32 minutes at 14 jobs) ends::

    SIGNOFF PASS flumendosa: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

Setup +13.4 ps at SS (``u_recompressor.prefix_pass`` to ``token_data[45]``),
hold +0.3 ps at FF (``skid_token[1]`` to ``tok_chunk_end``) and +8.6 ps at
SS, in both modes; no pin over the slew limit (worst 291.6 ps at SS); no
open, short or routing violation; LVS by trace clean; IR drop 1.60% VDD and
2.42% VSS; port skew 30.4 ps at SS, clock-pin slew 38.0 ps at TT; power
121.8 mW. The own checks of ``make signoff`` all passed (175 items on a copy
of the final database, then the reset simulations in the make itself).

Run r26 is ``.ci/run`` in a clean clone of commit c5d08e7 with an empty HOME
at 4 threads, beside r23's detailed route. It passed in 34 minutes
(2,050 s): sign-off's function checks, placement (70,915 cells, -0.1 ps),
the placed-design gates, the floorplan check and the early sign-off run.

6 What this leaves
==================

- Run r25 gives SIGNOFF PASS. Its views are committed, and the ECO stage
  is pinned to 14 threads, as r25 ran it, so that a clean run repeats it.
- Hold at FF has 0.3 ps to spare.
- Release 1.0 needs a ``make signoff`` from a clean checkout of one commit
  with an empty build folder. At 8 threads that is about five and a half
  hours: synthesis to the clock tree 33 minutes (r22), global route and
  repair about 20, detailed route 97, ECO 2 hours with its whole-block
  route, finish and views 15 minutes, the sign-off run 30 and the own
  checks 10.
