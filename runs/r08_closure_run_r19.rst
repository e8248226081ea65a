==============================
R08 Closure run r19
==============================

1 Causes found on r15
=====================

Two studies on r15's routed database, each timing it once with the flow's
extraction and once with the placement estimate of ``flow/setup.tcl``,
located the setup and slew misses of record R07.

Setup. With the estimate, r15's worst path at SS read +52.2 ps, against
-58.9 ps extracted. Stage by stage the two agree within a few ps except at
two nets of the select chain (SS, ps)::

    stage                                 extracted   estimated
    place4336/Y  (63 loads, chain)          144.5       101.2
    _067890_/Y   (far load of place4333)    130.0        49.3
    rest of the data path                   633.3       644.9
    clock skew, launch minus capture        106.1       102.9

The chain is not in the synthesized netlist, where no data net other than
``test_enable`` (77 loads) has more than 30. Timing-driven global placement
removed 5,858 synthesized buffers and buffered the wide nets again, as
repeaters in series, each with 50 to 80 loads over much of the block. The
packer's fill count bits reach 596 to 1,100 loads each that way. Such long
nets are the ones that the fitted wire values, weighted towards short nets,
read low.

Slew. The pins over the limit are the scan ports' nets: a BUFx2 port buffer
on the north edge drives a chain's first flop 100 um away (35.2 fF, 409 ps
at the flop at SS, 30.1 fF estimated), and a chain's last flop drives the
output port buffer as far (31.1 fF, 408 ps).

2 Fixes
=======

Commit 1ab54a9:

- ``flow/place.tcl`` rebuilds every net that reaches 64 loads or more
  through buffers as a tree of clusters cut by count, as for scan_en: leaves
  of at most 24 loads on BUFx6f, nodes of at most 6 on BUFx12f, each at the
  centroid of what it drives. The repeaters of the old chain are removed.
- ``flow/route.tcl`` repairs slew with a 30% margin and setup to 10 ps on
  the global-route parasitics.

Commit f7224fb takes ``repair_timing`` out of the ECO stage, since it
cannot run on the routed database, and commit 2c48861 mends setup there by
threshold swaps instead (section 4). Hold is mended by delay cells at the
endpoints, as before.

3 Run r19
=========

Run r18 took commit bea8e9a (the flow of run r16 with the scan enable nets
named apart) through the clock tree in a clean clone at 8 threads, as the
reference for r19. Run r19 takes commit 1ab54a9 in a clean clone: synthesis,
floorplan and grid as r18 (same inputs), placement at 4 threads, every later
stage at 8. The ECO stage ran first at commit 2c48861 and then at fcced8e, which
changed only the ECO script and documents. The table gives setup at SS
and hold at FF.

=====================================  ============  ============  ==============
Step                                   Setup (ps)    Hold (ps)     Cells
=====================================  ============  ============  ==============
r18 placement (42.6%)                  -0.6                        69,814
r18 clock tree, repaired               +2.5          +3.1          77,256
r19 placement (43.2%)                  -0.1                        70,915
r19 clock tree, repaired               +4.0          -0.0          79,117
r19 global route                       -38.9         -5.9
r19 global route, repaired             +10.0         +5.0
r19 detailed route, extracted          -50.3         -2.4
r19 ECO, swaps and delay cells         +4.3          -1.6          (unrouted)
=====================================  ============  ============  ==============

The fanout trees took 156 nets, removed 610 repeaters and added 1,702 tree
buffers. The packer's fill count and the synchronized resets are the widest
(596 to 1,100 loads, 14 to 21 repeaters each before). The clock tree added
4,332 delay cells, against 3,569 in r18. Global routing had no overflow,
with M7 at 2.5% of its capacity. Its repair resized 83 cells and added 171
buffers for slew at the 30% margin, then mended 461 setup endpoints and 163
hold endpoints (161 delay cells).

Detailed routing ended with no violation after eight iterations (33,112,
6,380, 5,283, 180, 4, 2, 2 and 0) in 97 minutes, with a peak of 36.2 GB,
while a CI run shared the machine for its first half hour.

Run r20 is ``.ci/run`` in a clean clone of commit f7224fb with an empty
HOME at 4 threads, beside r19's detailed route. It passed in 34 minutes:
sign-off's function checks, placement (70,915 cells, -0.1 ps WNS, the
same as r19 at the same thread count), the placed-design gates in both
modes, the floorplan check and the early sign-off run.

4 ECO stage
===========

Three more tries on r15's routed database, each in a scratch copy of the
ECO script:

- A new ``global_route`` of the whole design ahead of the incremental
  router, so that the repair would read the router's own routes and not the
  guides kept from detailed routing. ``repair_timing -setup`` stopped as
  before, at another net::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'place1705/Y' and net 'net1705' at grid (20235, 82365): found route to
      1 pins, expected 10

- The delay cells alone, without setup repair. They ran: 252 cells at the
  endpoints under the 5 ps margin, legalized with at most 6.6 um of
  movement. Timed before rerouting, hold read -23.6 ps, since the driver
  nets of the new cells lose their extracted parasitics and take the
  placement estimate until they are routed again. Its detailed route (3
  threads, 35 GB) had not ended after 55 minutes and was stopped to free
  memory for run r19, so this try has no extracted result.
- Setup by threshold swap: every LVT cell on the worst path of each failing
  endpoint is replaced by its SLVT twin, whose LEF differs only in the
  threshold implant layers, so no pin or wire moves. With the SS
  extraction, four rounds swapped 1,921, 3, 3 and 0 cells and took r15 from
  -58.9 ps (132 endpoints, TNS -1,778 ps) to +0.7 ps at SS. This is the
  setup step of the ECO stage from commit 2c48861.

On r19 the ECO stage read the flow's extraction of the routed database
(its summary, SS setup and FF hold)::

    start      setup    -50.3 ps  tns     -730.6 ps  hold     -2.4 ps
    setup      setup      4.3 ps  tns        0.0 ps  hold     -2.4 ps
    repaired   setup      4.3 ps  tns        0.0 ps  hold     -1.6 ps

The worst setup path after extraction is again the fill count into
``egr_data``, now through three tree levels (190 ps from the register to the
leaves, against 430 ps in r15), but a repair buffer of 23 loads on the same
path (``place1983``) extracted 135 ps to its far load, and the capture
registers sit 77 ps earlier in the tree than the launch register. The
placement estimate on the same routed database read this path at least 80 ps
better (its worst path on ``clk`` is +30.6 ps, a register port counter). One
swap round of 869 cells mended every endpoint. Of the hold endpoints under
the 5 ps margin, 343 took a delay cell and 14 were left, since their setup
slack was under the 60 ps reserve.

The first ECO route stopped about ten minutes in with DRT-1231 on a scan
enable pin::

    [ERROR DRT-1231] Pin u_staging_banks.gen_bank\[0\].read_data\[16\]$_DFF_P_/SE
    does not have access point

The script's retry looked the pin up without the escapes that the router
prints, found nothing and stopped. Commit fcced8e looks it up by the
router's own name first, and the stage was run again.

On the second try the route stopped about 30 minutes in with DRT-1231 again,
on two other scan enable pins (``u_recompressor.row_data[361]`` and
``u_recompressor.res_skid_data[38]``). Their nets' wires were taken out and
a third route was started.

The third try stopped about 45 minutes in, on a fourth SE pin, and the
stage ended there, since it allows three tries::

    [ERROR DRT-1231] Pin stg_rd_data\[280\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 271 eco: detailed route failed: DRT-1231

All are SE pins of flops that the first detailed route had reached. A probe
that repeated the stage up to legalization found no new cell beside any of
the four flops: the cells within 0.2 um of them in their rows are unchanged
inverters (three INVx1 and a clock-load INVx2), and one has none. Three of
the four sit at the same x, 136.6 to 137.9 um, near the east edge, at
different heights. The cause is not known. Keeping the delay cells a site
away from their neighbours was committed (e740546) on the guess that they
closed the pins, and taken back once the probe showed otherwise.

5 Not run
=========

Run r19 has no finished database, views or whole sign-off run, since its
ECO stage stopped. The sign-off figures in the
README and the pending list are still those of r15, with r19's own
extraction beside them. A clean ``make signoff`` from one commit has not
been run.
