===========================================
R01 Trial synthesis and the choice of LANES
===========================================

The first full synthesis of the integrated RTL was run with ``LANES`` = 32
and again with ``LANES`` = 24 (``make synth``, flat, LVT SS cells, flops
mapped to ``DFFHQNx1`` so that each has a scan twin). The counts are from
Yosys ``stat`` on ``1_synth.v``.

The table below gives both runs.

=======  =======  ===========  ===============  ===========  ==========
LANES    Cells    Flip-flops   ``BUFx2`` cells  Cell area    Macros
=======  =======  ===========  ===============  ===========  ==========
32       66,729   14,431       5,762            9,223 um2    4,120 um2
24       65,821   14,427       5,633            9,109 um2    4,120 um2
=======  =======  ===========  ===============  ===========  ==========

Both counts stand about a third above the specification's 50,000 cells.
The unit syntheses place the excess in the ingress aligner (24,000 cells
against the planned 12,000) and the recompressor (25,300 against 17,000).
In both, the 34-halfword rotators and the wide pipeline registers dominate,
and the kit's lack of a usable two-input multiplexer costs two cells for
each multiplexer bit. Every ``DFFHQNx1`` has only an inverted output, which
adds about 8,400 inverters. ``LANES`` moves the count by only 900 cells,
because it narrows only the second half of the scatter and gather triangles.

``LANES`` = 24 comes nearest to 50,000 cells and is the setting from here
on, as the specification's sizing rule asks. The sustained workload then
gives ``FIGURE rows_per_kcycle 984`` (996 at 32) against the goal of 980,
because each fully dense row takes a second pass.

Not done in this run: no change to reduce the excess over the planned size.
The aligner's output skid buffer (about 1,600 cells) is the first candidate,
since it exists only because the decoder's ready is combinational.
