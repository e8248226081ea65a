==============================
R07 Closure run r15
==============================

1 Run
=====

Run r15 is the flow of commit 20898b9 in a clean clone with an empty build
folder, 8 threads: the fixes of record R06 (select copies in the
recompressor, fitted wire values, scan enable tree, strengthened power
grid), the flow's own extraction and the ECO stage. The stages from
extraction on were run at commit d73dad0, which changed only the own checks'
parasitics and documents. The table below gives its figures at SS for setup
and FF for hold.

=====================================  ============  ============  ==============
Step                                   Setup (ps)    Hold (ps)     Cells
=====================================  ============  ============  ==============
Synthesis                                                          68,818
Placement (42.6%)                      +1.0                        69,859
Clock tree, repaired                   +2.2          +0.4          78,442
Global route                           -39.1         -13.9
Global route, repaired                 -16.3         +5.0
Detailed route, extracted              -58.9         -5.4
=====================================  ============  ============  ==============

The tree added 4,719 delay cells. Global routing had no overflow, with M7
at 1.8% of its capacity. Detailed routing ended with no violation after
six iterations (26,714, 6,117, 5,439, 199, 2, 1 and 0) in 81 minutes, with
a peak of 36.3 GB. The scan enable tree has 342 buffers in six levels over
14,859 sinks.

2 Timing after extraction
=========================

The worst setup path at SS runs from the packer's fill count through a
chain of four buffers of 56 to 78 loads each, into ``egr_data``::

    u_recompressor.fill[2] (clock 411 ps) -> place4341 (60 loads, 53 fF)
      -> place4336 (63) -> place4335 (56) -> place4333 (78) -> ... -> egr_data[187]
    capture clock 305 ps; slack -58.9 ps at SS, 132 endpoints, TNS -1,778 ps

The global-route estimate of this path was about 40 ps better than the
extraction. The wire values of ``flow/setup.tcl`` were fitted net by net,
with long nets weighted down, so they err on large buffered nets such as
these, whose buffers then see about 50 fF each. The capture registers also
sit 106 ps earlier in the tree than the launch register. At global route the
worst path had been the clock-gating check of the aligner's output gate
(-16.3 ps); a later commit enables that gate on a held beat instead of the
fit compare.

3 ECO stage
===========

The ECO stage stopped each of the three times it was run on r15, before any
change was made:

- With the incremental router started ahead of the repair, as in the study
  of record R06, ``repair_timing -setup`` stopped at the first net it took,
  ``net4341`` (the 60-load net above)::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'place4341/Y' and net 'net4341' at grid (66405, 77235): found route to
      1 pins, expected 60

- With the repair moved ahead of the incremental router, ``repair_timing``
  crashed in its first resize, inside the router's database callback
  (``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster``).
  Scratch sessions on the same database showed that ``swapMaster`` by
  itself, after reading the parasitics and removing fillers, does not crash,
  so ``repair_timing`` itself attaches the callback on a routed database.

- A third try set the placement estimate with ``estimate_parasitics
  -placement`` ahead of reading the extraction, so that the repair would
  not take the router's routes. ``repair_timing`` crashed in the same place.

The routed database was therefore finished as it was: ``6_eco.odb`` was
copied from ``6_route.odb`` by hand, and no timing repair was made after
detailed routing.

4 Net names of the scan enable tree
====================================

The first sign-off run on r15 stopped in ``rtl``, ``structure``,
``crossings`` and ``equiv``, since Yosys would not read the final netlist::

    ERROR: Cannot add cell `\scan_enable_tree_0' because a signal with the
    same name was already created

The scan enable tree gave each buffer and its output net the same name,
and the SPEF reader had also taken the nets' nodes for pins of those
buffers (STA-1652). The 342 nets were renamed in the finished database by a
scratch script (no change of geometry), and the GDS, netlist, DEF and final
extraction were written again. ``flow/place.tcl`` now names the nets apart.

5 Sign-off
==========

The whole ``signoff run --record`` on the renamed database failed two
checks. Items under a row of the pending list show as OPEN.

=================  ==============================================================
Check              Result
=================  ==============================================================
slack              setup -58.9 ps at SS (132 endpoints, open); hold -5.4 ps at FF
                   on 6 endpoints (open), -2.1 ps at SS on one scan input (new)
electrical         135 pins over the 320 ps slew limit at SS, worst 409 ps at a
                   scan input and 408 ps at an output buffer's input (open)
ir                 pass
drc                pass, no V7 enclosure marker
lvs, routing       pass
all others         pass
=================  ==============================================================

Compared with r11, hold at FF fell from 101 failing endpoints to 6, the
slew failures from 14,939 pins to 135, and the drop and DRC failures are
gone. The slew misses are on nets whose drivers were sized on the
estimate and would be repaired by the ECO stage.

6 Run r16, through global-route repair
======================================

Run r16 takes commit b61623a (the clock tree of record R06, section 7,
and the aligner's gate enable) through the clock tree in a clean clone at
4 threads, and then global route and its repair by the first half of
``flow/route.tcl`` in a scratch copy, without detailed routing.

=====================================  ============  ============  ==============
Step                                   Setup (ps)    Hold (ps)     Cells
=====================================  ============  ============  ==============
Placement (42.6%)                      -0.6                        69,814
Clock tree, repaired                   +2.5          +3.1          77,256
Global route                           -61.6         -2.2
Global route, repaired                 +0.5          +5.0
=====================================  ============  ============  ==============

The tree added 3,569 delay cells, against 4,719 in r15. Global routing had
no overflow. The global-route figures rest on the same fitted wire values
that read r15's worst path 40 ps better than its extraction, so r16 is not
yet a judgement of setup after routing.

7 Run r17, clean-clone CI
=========================

``.ci/run`` in a clean clone of commit a90b4b3, with an empty HOME, passed
in 30 minutes while other runs shared the machine: sign-off's function
checks, the flow through placement (69,814 cells, -0.6 ps WNS and -3.3 ps
TNS at SS on ideal clocks), the placed-design gates in both modes, the
floorplan check (0 failed) and the early sign-off run.

