================================
R02 Placement at the slow corner
================================

Each run below is ``make place`` (synthesis, floorplan, power grid, global
placement with timing and routability, scan swap and stitching, port
buffers, repair, detailed placement) with 8 threads. Slack is at SS
(0.63 V, 100 C) with ideal clocks, 5% derates, 30 ps setup uncertainty and
the port budgets of the specification, on placement-estimated wires.

The table below gives the runs in order.

=====  =======  =====  ==========  ==========  ======  =================================
Run    Commit   LANES  WNS (ps)    TNS (ps)    Cells   Change before the run
=====  =======  =====  ==========  ==========  ======  =================================
r03    d4fb237  32     -40.8       -2,034      69,604  first trial of the flow
r04    eced30b  24     -90.1       -3,396      69,237  LANES 24, rotator start in 25 copies
r05    ba501c1  24     -81.3       -4,932      69,170  loop registers kept apart
r06    5dbae50  24     -7.2        -46         69,169  setup repair at placement
=====  =======  =====  ==========  ==========  ======  =================================

r03. All 182 failing endpoints lay in the ingress aligner's token
extraction, from ``u_ingress_aligner.base[1]`` to ``tok_values``,
``tok_mask`` and ``skid_token``. The token start steers each of the
rotator's seven multiplexer levels, about 1,500 loads a bit, and the buffer
tree that repair built for it took 200 to 400 ps::

    -40.83 u_ingress_aligner.base[1]$_SDFF_PN0_ tok_values[274]$_DFF_P_
    -37.81 u_ingress_aligner.base[1]$_SDFF_PN0_ tok_mask[6]$_DFF_P_

r04. The start was registered in 25 copies, one for each group of four
rotator outputs. Synthesis merged the loop registers ``base`` and
``offset`` into the first copy, since all hold the same value, so the loop
itself now sat behind that copy's fan-out and the slack fell::

    -90.07 u_ingress_aligner.g_start[0].copy[6]$_SDFF_PN0_ u_ingress_aligner.held[1]$_SDFF_PN0_

r05. ``keep`` on ``base`` and ``offset`` separated them again. The worst
paths now run from ``base[0]`` through the four-way select of the token-end
table (224 loads, 380 ps of buffers) and the zero-run detect into
``tok_mask``::

    -81.29 u_ingress_aligner.base[0]$_SDFF_PN0_ tok_mask[0]$_DFF_P_

The placement script had no setup repair, so r06 adds ``repair_timing
-setup`` at placement, with SLVT cells allowed. It resized 73 instances (61
of them to another threshold voltage) and left 20 endpoints short by at
most 7.2 ps, all in the same aligner cone. The SLVT share is 0.1%, and
global routing of the placed design has no overflow (M2 31%, M3 39%).

Run r08 is the same stage in continuous integration: ``.ci/run`` on a
clean clone of commit c9a6cf7 with an empty home folder, which passed in
31 minutes. Its placement gave -3.5 ps WNS and -6.2 ps TNS with 69,097
cells, against -7.2 ps and 69,169 cells for r06, although the RTL, SDC and
flow scripts are the same. r06 was built stage by stage in a working
folder and r08 from nothing; the cause of the difference has not been
found, so the repeatability of the placement is an open point.

Not done: the token-end table select could take its own copies of ``base``
as the rotator does, which would remove the 380 ps tree from the RTL side.
The global routes of r03 had no overflow (M2 32%, M3 39%, M4 12% usage).
