=================================================
R12 Port hold reference, clock-pin slew, run r31
=================================================

1 The two misses of run r29b
============================

Sign-off run r29b (record R11) failed two items, each in both modes: hold at
FF of -3.0 ps on ``stg_rd_addr[5]`` and ``[4]`` to the staging read port's
input registers, and a clock-pin slew of 60.74 ps at TT (limit 60 ps) at
``u_ingress_aligner.read_word[229]``.

Hold. The port budgets count from the register whose clock arrives nearest
the mean clock arrival, chosen by the constraints' ``at_mean_arrival`` when
they are read. The ECO stage read the constraints before the extraction, so
it chose that register with no wire on any net, and timed the ``clk`` ports
from another register than sign-off does. Probes of r29's final database
with the flow's extraction, at FF, on ``stg_rd_addr[5]``:

=============================================  ===========  ==========
Session                                        Hold at FF   Reference
=============================================  ===========  ==========
Three corners, constraints read first (ECO)    +7.27 ps     A
Three corners, extraction read first           -3.24 ps     B
FF alone, extraction read first (as sign-off)  -2.96 ps     C
Sign-off run r29b                              -3.0 ps      C
=============================================  ===========  ==========

The reference registers are A ``stg_rd_data[44]``, B
``u_ingress_aligner.g_ring[0].entry_data[495]`` and C
``u_recompressor.detect_data[134]``, each the one nearest the mean in its
session.

The ECO stage had therefore held the two inputs to its 5 ps margin against
reference A (+7.27 ps after its whole-block route), while against sign-off's
reference they missed by 3 ps.

Clock-pin slew. ``u_ingress_aligner.read_word[229]`` lies at (39.10,
187.65) um from placement on, and the tree builder hung it on leaf
``clknet_leaf_41_u_ingress_aligner.read_clock``, whose BUFx8 stands at
(39.10, 125.28) um with its other sinks within 17 um. The pin's 62 um of wire
gave 60.74 ps at TT; the next clock pin of the block read 35.6 ps.

2 Mends
=======

Commit c8ae477 changes the ECO stage (``flow/eco.tcl``) only:

- It reads the extraction, then the constraints, then the extraction again
  (a port load set after the parasitics is timed wrongly until they are
  read again), as sign-off does. The ECO's start read -8.3 ps of hold at
  FF, against -4.3 ps in r29 with the old order.
- Each register clock pin whose slew, at the largest of the three corners,
  exceeds 45 ps gets a BUFx4 of its own at the pin, ahead of the setup and
  hold rounds, and the stage fails if a pin is still over. In r31 one pin
  had it: ``read_word[229]``, 65.5 ps at SS before and 13.4 ps estimated
  after.

The routing stage (``flow/route.tcl``) reads the constraints before it has
parasitics in the same way, so its repair at global route counts the port
paths from a register chosen without wires. Its result is judged again by
the ECO stage on the extraction, and the stage was not changed, since that
would route the block again; it stays open. The far register is mended by
a buffer rather than at the tree: it is clocked later than before (see
section 4), and the cause, the tree builder's clustering, stays open.

3 Run r31
=========

Run r31 is ``make views`` in the clone of run r29 (build folder
``/var/cache`` of r29), brought to commit c8ae477. Synthesis, floorplan,
power grid, placement, clock tree, routing and the route's extraction
matched their stamps, so their outputs are run r29's; the ECO stage and all
that follows it ran again. The ECO stage took 62 minutes at 14 threads:

==========  =======================================================
Step        Figures (flow timing, ECO summary)
==========  =======================================================
start       setup -39.8 ps at SS, tns -878.8 ps; hold -8.3 ps at FF
clock       1 clock buffer
setup       645 cells swapped to SLVT; setup +13.0 ps
repaired    179 delay cells (178 and 1 in two rounds); hold +5.0 ps
routed      0 DRC markers
==========  =======================================================

The views' check passed at SS, TT and FF (no figure beyond 1.0 ps), the LEF
abstract is byte for byte the committed one, and the Liberty models were
committed (9d18e42). Probes of the final database with the flow's extraction,
one corner a session: hold at FF +8.85 ps on ``stg_rd_addr[5]`` and +8.05 ps
on ``[4]``; clock-pin slew at TT at most 36.5 ps.

Own checks of r31 (``make own-checks``, all PASS): reset four-state
simulation of the RTL and the final netlist; scan shift through 24 chains
(769 cycles); read path 5 cycles in every bank, worst stage +172.7 ps at SS
in bank 6; SLVT 955 of 79,167 cells (1.21%); clock insertion on ``clk``
281.0 to 457.2 ps at SS (176.2 ps spread) and 172.9 to 282.9 ps at FF;
reserved M7 tracks free (27,600 M7 shapes, none on the 796 reserved tracks);
utilization 46.3%; views compared.

4 Sign-off run r31b
===================

Run r31b is ``signoff run --record -j 10`` on r31's build in the clone at
commit 9d18e42, with the pending list empty, in 33 minutes. It ends::

    SIGNOFF PASS flumendosa: 30 passed; not applicable: frozen, antenna,
    levels, record

=============================  ==============  ==============
Figure                         r29b            r31b
=============================  ==============  ==============
Setup at SS                    +16.4 ps        +15.2 ps
Hold at FF                     -3.0 ps         +3.1 ps
Hold at SS                     +0.7 ps         +2.3 ps
Worst slew, SS                 311.8 ps        317.7 ps
Clock-pin slew at TT           60.74 ps        36.5 ps
Port skew, ``clk``, SS         25.4 ps         24.5 ps
IR drop, VDD and VSS           1.62%, 2.44%    1.62%, 2.44%
Power                          125.4 mW        125.4 mW
Coverage, lines and branches   99.8%, 99.7%    99.8%, 99.7%
Mutants, all and control       27/30, 17/20    27/30, 17/20
=============================  ==============  ==============

The worst hold at FF is now on a segment buffer's write data
(``g_segment[3]`` ``wdata_in[13]``, +3.1 ps), and both staging read port
inputs pass. The buffered register is clocked later: in scan shift it is
the register farthest from the mean arrival, 61.1 ps at SS (limit 500 ps in
that mode), and the timing model's latest ``clk`` insertion at SS rose from
399.0 ps (r29) to 427.2 ps. The run wrote ``runs/signoff.csv`` (commit
33ae31e).

5 Release run r31c
==================

Run r31c is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10`` in the
same clone at commit 33ae31e, with ``VIEWS_RUN`` and ``VIEWS_COMMIT`` named
as in r31 so that the views' stamp is unchanged. No stage ran again: every
stamp matched, the drop analysis's feed points were regenerated equal to the
committed ones, and the views were not rewritten. The sign-off run took 34
minutes and ends::

    SIGNOFF PASS flumendosa: 31 passed; not applicable: frozen, antenna,
    levels

Its figures equal r31b's (the ``record`` check passed, 18 of 18 items).
The own checks that follow passed ("own checks: PASS", 9 minutes), and
``make`` ended with status 0. Commit 33ae31e is release 1.1.

6 CI run r32
============

Run r32 is ``.ci/run`` in a clean clone of commit 33ae31e with an empty HOME
at 4 threads, beside run r31c. It passed in 1,725 s. Its placement database
equals r29's byte for byte.

7 Release run r33
=================

Run r33 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10
VIEWS_RUN=r33`` in a clean clone of commit 33ae31e with an empty build
folder, at 8 threads (placement pinned to 4, routing and the ECO stage to
14), from synthesis to the own checks, in 2 h 53 min:

==========================  ======  ==========================================
Stage                       Time    Against runs r29 and r31
==========================  ======  ==========================================
Synthesis to clock tree     30 min  netlist and databases equal byte for byte
Routing                     49 min  ``6_route.odb`` equal
ECO with whole-block route  45 min  ``6_eco.odb`` equal; the same ECO summary
Finish, extraction, views   13 min  ``final.odb``, netlist, LEF and Liberty
                                    equal; GDS and SPEF equal but for their
                                    date stamps
Sign-off run, 10 jobs       27 min  SIGNOFF PASS, 31 passed; figures equal
Own checks                  8 min   "own checks: PASS"
==========================  ======  ==========================================

It ends::

    SIGNOFF PASS flumendosa: 31 passed; not applicable: frozen, antenna,
    levels

and ``make`` with status 0; the clone stayed clean. The GDS was compared
record by record, leaving out the dates of its library and structure
headers (17,176,244 records, all equal). Run r33 is the release run of
release 1.1.

8 What this leaves
==================

The routing stage still reads the constraints before it has parasitics, and
the far register's cause at the tree builder is not mended (section 2).
