===========================================================
R13 Shift mode behind the clock gates, runs r34 to r39
===========================================================

1 The fault
===========

Release 1.1's shift constraints held ``test_mode`` at 1 by case analysis.
The test enable of every clock gate is ``scan_en | test_mode``, so the case
analysis held the SE pin of all 77 ICGs at 1. In OpenROAD sessions that read
the constraints as the flow does, every register behind such a gate then has
no timing check at all. Probes of run r31's final database with its
extraction, one corner a session (``check_setup -unconstrained_endpoints``
and the slack at each pin):

=============================================  ===============  ===============
Figure                                         release 1.1 SDC  ``test_mode`` free
=============================================  ===============  ===============
Unconstrained endpoints                        22,801           4
Register D pins among them                     7,333            4
Worst shift hold at SS                         +26.3 ps         +2.30 ps
Worst shift hold at FF                         +3.12 ps         +3.12 ps
=============================================  ===============  ===============

The four that remain are the first stages of the four reset synchronizers,
which ``set_max_delay`` alone bounds, as in the functional mode. The 7,329
other registers are the ones behind a clock gate. The placed-design check
(``scripts/check_placed.tcl``) skipped the shift mode's unconstrained
endpoints for the same reason, and the flow's shift hold rounds after the
clock tree, at global route and in the ECO stage held ``scan_en`` at 1 under
the functional constraints, which ties the same test enable high and hid
the same registers from hold repair.

The sign-off command's own shift timing did not show the fault. Its reports
of run r31b end on registers behind gates (at SS on ``stg_rd_data[230]``,
clocked through ``u_staging_banks.gen_bank[3].u_output_gate``, +2.3 ps; at
FF on ``dec_values[140]``), and its ``constrained`` check passed in shift.
Probes that loaded the libraries in sign-off's order, without corners,
sourced the constraints rather than reading them, or set propagated clocks,
OCV and gated-clock checks after them, all still left the 22,801 endpoints
unconstrained. Why the two sessions differ was not found.

2 Mends
=======

Commit c497584 makes these changes:

- ``constraints/shift.sdc`` has no case analysis on ``test_mode``. The pin
  keeps the 45% port budget against ``clk`` that the file already gave it.
- ``scripts/check_placed.tcl`` checks unconstrained endpoints in both modes,
  with the same allowed reset items. Past 20 items it prints a count.
- ``flow/cts.tcl``, ``flow/route.tcl`` and ``flow/eco.tcl`` run their shift
  hold rounds with ``scan_en`` free instead of at 1.

The placed-design check on run r31's ``4_place.odb``, whose placement the
mend leaves unchanged:

=========================  ==============================================
Constraints                Result
=========================  ==============================================
``func.sdc``               PASS constrained:func
``shift.sdc``, new         PASS constrained:shift
``shift.sdc`` of 33ae31e   FAIL, "constrained:shift: 22797 items in all"
=========================  ==============================================

``signoff run --early`` on the same database passed with the new
constraints (constrained 19 of 19, sdc 21 of 21).

3 Run r34 and its sign-off run r34b
===================================

Run r34 is ``make views VIEWS_RUN=r34 VIEWS_COMMIT=c497584`` at 8 threads in
a clean clone of commit c497584, in a build folder holding a copy of run
r31's. Synthesis, floorplan, power grid and placement matched their stamps.
The clock tree, routing and ECO stages ran again, since their scripts had
changed, and no shift hold round found an endpoint to repair:

==========  ========================================  ==============================
Stage       Shift round                               Against r29 and r31
==========  ========================================  ==============================
Clock tree  "No hold violations found"                ``5_cts.odb`` equal
Routing     "No hold violations found"                ``6_route.odb`` and its three
                                                      SPEF equal
ECO         "shift round 1, 0 delay cells"            ``6_eco.odb`` equal, so the
                                                      later stages matched their
                                                      stamps
==========  ========================================  ==============================

The views were equal to the committed ones. Probes of the final database,
one corner a session, on the 7,329 registers whose D pin release 1.1's
shift constraints left unconstrained (the reset synchronizers' first stages
left out), with the new constraints:

===========================  ===================  ===================
Pins                         SS, setup / hold     FF, setup / hold
===========================  ===================  ===================
D of the 7,329               +9,027.0 / +4.56 ps  +9,469.2 / +3.70 ps
SI of the 7,329              +5,175.0 / +2.30 ps  +5,323.5 / +4.97 ps
SE of the 7,329              +4,945.3 / +181.1 ps +5,100.8 / +117.5 ps
SE of all 14,863 scan flops  +4,705.5 / +154.3 ps +4,982.0 / +109.9 ps
Test enable of the 77 gates  +4,547.9 / +152.4 ps +4,870.2 / +67.6 ps
===========================  ===================  ===================

Sign-off run r34b is ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=10`` on r34's build. Its shift timing equals r31b's (setup
+389.1 ps at SS, hold +2.3 ps at SS and +3.1 ps at FF), and its timed
endpoints rose by 77, the clock gates' test enables, from 78,949 to 79,026.
Every own check passed, but the run ends::

    SIGNOFF FAIL flumendosa (not signed off): 29 passed; failed: electrical

    fail port_buffers: 1 ports meet logic with no buffer or pad between: test_mode

``test_mode`` runs from its pin to the OR gate of the test enable with no
buffer. Placement buffers the input ports under the functional constraints,
and ``buffer_ports`` leaves a port whose net the case analysis holds
constant on its own driver. While ``test_mode`` was held in both modes the
check did not judge it.

4 Port buffer, run r36 and its sign-off run r36b
================================================

Commit 79d392c gives the ECO stage a section that puts a BUFx2 at the pin
of each input port whose net meets a cell other than a buffer or delay
cell, and fails if one is left. A probe of the section on r34's routed
database found ``test_mode`` alone. Run r36 is ``make views`` of that ECO
stage on r34's routed database ("port buffer on test_mode, 1 loads"; the
same 645 SLVT swaps and 179 delay cells as r31). The Liberty models changed
and were committed (b78fbc6); the LEF abstract did not.

Sign-off run r36b (``signoff run --record -j 10`` at commit b78fbc6) passed
``electrical`` but failed hold at SS, and was stopped after its timing::

    fail hold/func/SS: -0.00069 ns (at least 0), row_data[138]$_DFF_P_/QN
    to stg_rd_data[230]$_DFF_P_/SI; 1 of 30932 endpoints miss
    fail hold/shift/SS: -0.00069 ns (at least 0), the same path; 1 of
    45872 endpoints miss

The path is a chain hop from a register of ``u_scatter_network.g_lane[8]``'s
gated branch to one of ``u_staging_banks.gen_bank[3].u_output_gate``'s, whose
clock arrives 58 ps later. It read +2.3 ps at SS in r31b, and the ECO's
whole-block route moved it by 3 ps. The ECO stage repaired hold at FF only,
so it never saw the endpoint under its 5 ps margin, although hold is signed
at SS and TT as well.

5 Hold at every corner, runs r37 and r38
========================================

Commit 8482fc5 has the ECO stage read the endpoints under its 5 ps margin at
SS, TT and FF and take each once with its least slack. Run r37 at that
commit was stopped in its ECO stage, which reported "func round 1, 0 delay
cells" against 178 in r36: the report inside
``sta::with_output_to_variable`` read the corner loop's variable from
another scope and listed no endpoint. Commit a1e8852 names the corner in a
global, and a probe of the procedure on r34's routed database with its
extraction then found 180 endpoints, ``stg_rd_data[230]/SI`` among them at
+3.06 ps at SS.

Run r38 is ``make views VIEWS_RUN=r38 VIEWS_COMMIT=a1e8852`` on the same
build. The ECO stage took 43 minutes at 14 threads:

==========  =======================================================
Step        Figures (flow timing, ECO summary)
==========  =======================================================
start       setup -39.8 ps at SS, tns -878.8 ps; hold -8.3 ps at FF
clock       1 clock buffer (``read_word[229]``, 65.5 to 13.4 ps)
ports       1 port buffer (``test_mode``)
setup       645 cells swapped to SLVT; setup +13.0 ps
repaired    183 delay cells (182 and 1 in two rounds), 4 more than r31
routed      0 DRC markers
==========  =======================================================

The views' check passed at SS, TT and FF, and the LEF abstract is the
committed one. The Liberty models were committed (2e6b517). Probes of the
final database, one corner a session, with the shift constraints:

===========================  ===================  ===================
Pins                         SS, setup / hold     FF, setup / hold
===========================  ===================  ===================
Worst of the mode            +389.5 / +3.96 ps    +441.9 / +3.48 ps
D of the 7,329               +9,029.0 / +3.96 ps  +9,468.2 / +4.05 ps
SI of the 7,329              +5,173.4 / +10.39 ps +5,322.0 / +5.42 ps
SE of the 7,329              +4,938.7 / +182.5 ps +5,092.6 / +118.3 ps
SE of all 14,863 scan flops  +4,706.0 / +161.5 ps +4,981.9 / +114.1 ps
Test enable of the 77 gates  +4,544.4 / +168.4 ps +4,867.4 / +76.1 ps
===========================  ===================  ===================

The mode has 4 unconstrained endpoints, the first stages of the four reset
synchronizers.

6 Test enable slew, runs r38b and r39
=====================================

Sign-off run r38b (``signoff run --record -j 10`` at commit 2e6b517) passed
``slack`` (36 of 36 items) and failed one electrical item in both modes,
and was stopped after it::

    fail slew/func/SS: 2 pins over; worst u_ingress_aligner.u_read_gate.u_icg/SE
    0.3205 ns (at most 0.32), u_ingress_aligner.u_in_gate.u_icg/SE 0.3204 ns

The same pin read 317.7 ps in r31b. The test enable reaches the 77 gates
through four leaf buffers (BUFx6f, 20 or 21 gates each). The routing
stage's slew repair, with its 30% margin, runs under the functional case
analysis, which holds that net constant, so the leaves kept placement's
strength, and the ECO's route of r38 moved the far pin by 3 ps. Commit
ba7531a has the finish stage swap each driver of a gate's SE pin to its
SLVT twin, which has the same outline and pins. A probe of r38's final
database with its SS extraction read 320.5 ps before the four swaps and
304.8 ps after.

Run r39 is ``make views VIEWS_RUN=r39 VIEWS_COMMIT=ba7531a`` on the same
build: the finish stage ("4 test enable drivers swapped to SLVT") and every
stage after it ran again, in about 10 minutes. The Liberty models equal
r38's, since the functional constraints hold the swapped nets constant. The
worst SE slew of the gates reads 304.8 ps at SS, and the shift figures of
section 5 are unchanged but for the test enables (setup +4,560.3 ps and
hold +157.4 ps at SS, +4,871.2 ps and +72.9 ps at FF).

7 Sign-off run r39b and release run r39c
========================================

Run r39b is ``signoff run --record -j 10`` on r39's build at commit
ba7531a, in 26 minutes. It ends::

    SIGNOFF PASS flumendosa: 30 passed; not applicable: frozen, antenna,
    levels, record

=============================  ==============  ==============
Figure                         r31b            r39b
=============================  ==============  ==============
Setup at SS                    +15.2 ps        +13.7 ps
Hold at SS, TT, FF             +2.3, +5.4,     +4.0, +5.3,
                               +3.1 ps         +3.5 ps
Setup in shift at SS           +389.1 ps       +389.5 ps
Timed endpoints                78,949          79,026
Exceptions                     17              16
Worst slew at SS               317.7 ps        304.8 ps
Clock-pin slew at TT           36.5 ps         35.2 ps
Port skew, ``clk``, SS         24.5 ps         24.5 ps
IR drop, VDD and VSS           1.62%, 2.44%    1.62%, 2.44%
Power                          125.4 mW        125.4 mW
Placed cells                   79,167          79,172
=============================  ==============  ==============

The hold figures of the shift mode equal the functional ones at every
corner. The 77 new timed endpoints are as many as the clock gates, whose
test enable is no longer constant, and the exception that went is the case
analysis on ``test_mode``. In shift, the register farthest from the mean
clock arrival is still ``u_ingress_aligner.read_word[229]``, at 417.9 ps at
SS against a mean of 365.0 ps (limit 500 ps in that mode). The run wrote
``runs/signoff.csv`` (commit ea15630).

Run r39c is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10
VIEWS_RUN=r39 VIEWS_COMMIT=ba7531a`` in a clean clone of commit ea15630, on a
copy of r39's build folder. Every stage matched its stamp. The views were
written again, since their rules also follow the scripts' dates, and equal
the committed ones. The sign-off run took 26 minutes and ends::

    SIGNOFF PASS flumendosa: 31 passed; not applicable: frozen, antenna,
    levels

with ``record`` 18 of 18. The own checks passed ("own checks: PASS"):
reset four-state simulation of the RTL and the final netlist, scan shift
through 24 chains (769 cycles), read path 5 cycles in every bank with the
worst stage +173.3 ps at SS in bank 6, SLVT 959 of 79,172 cells (1.21%),
clock insertion on ``clk`` 281.1 to 448.2 ps at SS (167.1 ps spread) and
172.8 to 276.0 ps at FF, reserved M7 tracks free (27,658 M7 shapes, none on
the 796 reserved tracks), utilization 46.3%, views compared. ``make`` ended
with status 0, and the clone stayed clean. Commit ea15630 is release 1.2.
A rebuild of it from an empty build folder was not run.

8 What this leaves
==================

The placement's ``buffer_ports`` and the routing stage's slew repair skip
the nets that the functional case analysis holds constant. The ECO and
finish stages make up for the two nets that this left short (the
``test_mode`` port and the test enable's leaves), and the routing stage is
not changed, since that would route the block again. It still reads the
constraints before it has parasitics (record R12). Why the sign-off
command's shift timing reached the gated registers with ``test_mode`` held
at 1, where OpenROAD sessions of the flow did not, was not found.
