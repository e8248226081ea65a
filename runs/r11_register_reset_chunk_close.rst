============================================
R11 Register reset, chunk close and run r29
============================================

1 Faults
========

Release 1.0 (commit a6328ab) had two RTL faults and two constraints weaker
than the documents and the locked limits state.

Register port. The access sequencer and the register file took only the
late stage of the register reset synchronizer, which acts at the fourth
``reg_clk`` edge after ``reg_rst_n`` falls. At the first three edges the
port still took requests, wrote registers and raised ``reg_ack``. A read of
PACKETS_DROPPED outstanding at the fall was acknowledged at the third edge
with its count, which a requester that had raised an ID read took as the ID
answer, and a SCRATCH write raised after the fall was acknowledged and then
cleared by the reset. The sequencer now takes the early stage, the register
file keeps the late one, and ``reg_ack`` is the sequencer's acknowledge
masked by the raw ``reg_rst_n``, so no acknowledge is seen from the fall on
and a request held across the reset is served once the port leaves it.

Chunk close. The aligner carried a chunk start only as a flag on the
packet's first token and handed a token on only once it fitted the window or
the packet end was known, and the decoder closed the open chunk only when it
took that token. A chunk ended by an early chunk start therefore waited for
the new packet's later beats: with the packet buffer pausing 300 cycles after
the first beat, the first fill row came 300 cycles late. The aligner now
follows the chunk state as beats enter its beat ring and marks a first beat
with ``ing_chunk_start`` that finds a chunk open. When that beat is the head
of the ring it sends a close token ahead of the packet's first token, and
the decoder fills and closes the chunk on it. The close uses registers only
and leaves the token extraction loop as it was, apart from one input of the
window-empty select.

Constraints. The shift mode held ``scan_en`` at 1 by case analysis, which
voided its 45% budget, so its change between shift and capture was timed
nowhere. It is now free in shift and timed at every scan flop's SE pin
against ``clk`` and ``reg_clk``. ``test_mode`` stays at 1, because the chip
holds it through test, and every clock gate's test enable then stays high.
The register files were derated with ``-cell_delay`` only, which scales
their clock-to-output but not their setup and hold checks. An OpenSTA probe
on a kit flop and the macro's view showed setup scaled by the late
``-cell_check`` factor and hold by the early one, so both are set to 1.10
(55 ps for 50 ps). The new path from ``reg_rst_n`` to ``reg_ack`` is bounded
to 500 ps from pin to pin. OpenSTA subtracts an output delay from a
``set_max_delay`` that ends on the port, so the old reset bound of 1,000 ps
gave that path a required time of -3,500 ps (slack -3,553.8 ps at SS on the
synthesized netlist), and the bound is written as 500 + 4,500 ps.

2 Tests
=======

Two testbench runs were added, which makes twelve. ``test=reg_reset`` drives
the register port through both reported cases and sweeps the fall of
``reg_rst_n`` over every cycle of a local and of a core access at four
phases, with follow-up accesses raised after the first, second or third
edge, after the rise, or held through the reset, and resets of 40 to 60 ns.
A monitor in every run fails on ``reg_ack`` high at any ``reg_clk`` edge
while ``reg_rst_n`` is low. ``test=early_close`` sends a chunk of 100 rows
and one of 128 rows without ``ing_chunk_last``, each closed by a packet with
``ing_chunk_start`` whose first token is a 34-halfword bitmap group, with
ingress paused 300 cycles after that packet's first beat. It holds every
fill row and row 127 to the row write bound from the chunk-start beat. The
row 127 bound now counts exactly the cycles of the row write bound (it
allowed one more). The workload run holds 40 chunks.

On the release RTL ``test=reg_reset`` gives 128 errors (the ID read answered
0x0000000D, SCRATCH reading 0 after the reset, 64-beat egress packets at a
limit of 20) and ``test=early_close`` 4 (row 100 written in cycle 1263,
bound 1031). Both pass on the mended RTL. The sign-off configuration now
holds each release 1.0 unit as a fault patch (``tests/cases/faults``), and
an ``--only faults`` run on commit eda21cd caught both. The unit testbenches
of the register port, the aligner and the decoder were extended to the same
cases and fail on the release RTL.

=============================  ================  ================
Function check                 Release 1.0       This change
=============================  ================  ================
Testbench runs                 10                12
Workload, rows per kcycle      984 (24 chunks)   986 (40 chunks)
Coverage, lines and branches   99.8%, 99.7%      99.8%, 99.7%
Mutants, all and control       27/30, 16/20      27/30, 17/20
Synthesized cells (Yosys)      68,756            68,787
=============================  ================  ================

3 Run r29
=========

Run r29 is ``make signoff`` in a clean clone of commit e53f080, with an empty
HOME and build folder, at 8 threads (placement pinned to 4, routing and the
ECO stage to 14; routing is pinned to 14 from commit cf00c65)::

    make signoff VIEWS_RUN=r29 SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release

It built every stage from synthesis to the views and stopped in the views'
own check: ``scripts/compare_views.tcl`` refused the new path from
``reg_rst_n`` to ``reg_ack``, which the models now hold as a combinational
arc ("reg_ack is reached from port reg_rst_n, a path that the model does not
hold"). Commit 1a10274 compares that arc with the block (78.0 ps at SS in
model and block) and keeps it out of the inputs' setup figures, and fails on
a model whose arc is 5 ps slow. The models that r29 had written were
committed (74e4f31), the clone was brought to that commit, and ``make
signoff`` was run again in it: every stage stamp matched, so no stage ran
again, the views were rebuilt byte for byte equal to the committed ones, and
the views' check passed at SS, TT and FF. Its sign-off step stopped at once,
because ``signoff run`` takes ``--release`` and ``--record`` only in separate
runs. Every own check passed ("own checks: PASS").

===============================  ==========  ====================================
Stage                            Time        Figures
===============================  ==========  ====================================
Synthesis to clock tree          34 min      68,787 cells; placed -1.2 ps;
                                             tree +3.6 ps setup, +0.4 ps hold
Routing                          66 min      global route -47.0 ps, repaired
                                             +10.1 ps; 0 DRC markers
ECO with whole-block route       64 min      -39.8 ps extracted, 628 cells
                                             to SLVT, +13.0 ps; 164 delay
                                             cells; 0 DRC markers
===============================  ==========  ====================================

After the clock tree, a probe on the tree's database with estimated wires
read the register files' inputs at +3.95 ps of hold at FF with the 55 ps
check (setup +201.9 ps at SS), and ``scan_en`` at every scan flop's SE pin
in shift at +4,651 ps of setup at SS and +123.1 ps of hold at FF (with
``test_mode`` freed in the probe only, since OpenSTA passes no clock through
a gate whose test enable is held at 1).

Own checks of r29: reset four-state simulation of the RTL and the final
netlist clean; scan shift through 24 chains (23 on ``clk`` of 640 or 641
flops, one on ``reg_clk`` of 136); read path 5 cycles in every bank, worst
stage +171.4 ps at SS in bank 6; SLVT 938 of 79,151 cells (1.19%); clock
insertion on ``clk`` 280.2 to 427.6 ps at SS (147.3 ps spread); 27,561 M7
shapes, none on the 796 reserved tracks, and 796 of 796 free in the
abstract; utilization 46.3%.

4 Sign-off run r29b
===================

Run r29b is ``signoff run --record`` on r29's build from the clone at commit
74e4f31, at 10 jobs, in about 40 minutes. It ends::

    SIGNOFF FAIL flumendosa (not signed off): 28 passed; failed: slack,
    clocks; not applicable: frozen, antenna, levels, record

The two failures, in the tool's words::

    fail hold/func/FF: -0.002964 ns (at least 0), stg_rd_addr[5] to
      u_staging_banks.pin_address[5]$_DFF_P_/D; 2 of 30932 endpoints miss
    fail slew/func/TT: 60.74 ps (at most 60),
      u_ingress_aligner.read_word[229]$_DFF_P_/CLK; 1 of 14863 pins over

Both repeat in the shift mode. The hold path runs from the port, whose
minimum input delay of 0 counts from the mean clock arrival (208 ps at FF),
through one hold buffer of 35 ps to a read port register whose clock
arrives at 249 ps. The ECO stage had it at +5.0 ps or more on its own
timing before the whole-block route, and sign-off's extraction of the
routed block reads it at -3.0 ps. The ECO stage has no hold check after
that route. The clock-pin slew was not diagnosed in this session. Both
stand in the pending list.

=============================  ==============  ==============
Figure                         r27             r29b
=============================  ==============  ==============
Setup at SS                    +13.4 ps        +16.4 ps
Hold at FF                     +0.3 ps         -3.0 ps
Hold at SS                     +8.6 ps         +0.7 ps
Worst slew, SS                 291.6 ps        311.8 ps
Clock-pin slew at TT           38.0 ps         60.74 ps
IR drop, VDD and VSS           1.60%, 2.42%    1.62%, 2.44%
Power                          121.8 mW        125.4 mW
Placed cells                   79,815          79,151
=============================  ==============  ==============

Every other check passed, among them bench (twelve runs), gatesim, coverage,
mutants, faults (both release 1.0 units caught), equiv, rtl, crossings (ten
of ten, with the reset entries now in both modes, since ``scan_en`` no
longer blocks the reset's path into the synchronizers in shift), sdc,
constrained, exceptions (17 exceptions), electrical, routing, drc, lvs,
grid, ir and rebuilt. The run wrote ``runs/signoff.csv``. No run has been
made since the two items were put on the pending list.

5 CI run r30
============

Run r30 is ``.ci/run`` in a clean clone of commit 74e4f31 with an empty HOME
at 4 threads, beside run r29b. It passed in 2,169 s. Its synthesized netlist
and placement database equal r29's byte for byte.

6 What this leaves
==================

Release 1.0 (commit a6328ab) stays the signed-off commit. Main carries the
four mends, and its open items are the hold miss and the clock-pin slew
above and one clean ``make signoff`` of a single commit under
``--release``. The hold miss wants a hold round on the routed and extracted
database after the ECO stage's route, or more hold margin on port inputs
before it.
