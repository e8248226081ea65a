===================================
R05 First full pass to GDS
===================================

1 Run r10, stopped in detailed routing
=======================================

Run r10 is ``make finish`` with 8 threads at commit d4b2327, on the tree of
the clock-tree script of that commit (scan order by fast-corner arrival in
2 ps bands, hold margin 5 ps). The table below gives its figures at SS for
setup and FF for hold.

=========================  ============  =============
Step                       Setup (ps)    Hold (ps)
=========================  ============  =============
Clock tree, repaired       -16.3         +0.8
Global route               -82.6         -5.1
Global route, repaired     +0.1          +5.0
=========================  ============  =============

The tree added 4,862 hold delay cells (7,762 in r07) and gave 77,681 cells.
Global routing had no overflow. Detailed routing ended its first iteration
with 35,862 violations after 55 minutes and used 29 GB. The run was stopped
in the second iteration, at 19,945 violations, for the two reasons below.

2 Duplicate registers merged in synthesis
==========================================

A sign-off run of the logic checks on the r10 tree (``--only
gatesim,size,equiv,rtl``) passed ``equiv`` and ``gatesim`` but failed
``rtl``::

    FAIL  rtl   3 of 6 items passed, 260 s
      fail registers: 6613 of 14753 registers' next states differ from the RTL
      fail macros: 120 of 2320 macro inputs differ from the RTL
      note: 240 registers of the RTL have no partner: u_ingress_aligner.held[1],
            u_ingress_aligner.held[0], u_ingress_aligner.base[0], ...

The RTL marks its duplicate registers with ``keep`` on their signals, but
Yosys's ``opt_merge`` reads that attribute only on the flops. The 25
rotator start copies, ``base`` and ``offset`` (182 bits) had therefore
been merged into 7 flops, and the eight staging banks' bank-local address
and enable registers into those of bank 0, with buffer trees in their
place. The placement records r04 to r06 rest on that merged netlist, so
their remark that ``keep`` separated ``base`` and ``offset`` again does not
hold. Two further name changes hid registers from the comparison: memory
port widening packed ``spill_select`` into two 12-bit words, and four
never-reset ring-entry bits that ABC proves constant were removed.

``flow/synth.tcl`` now copies ``keep`` onto the flops that drive kept
signals, runs ``memory -nowiden`` and keeps constant flops. The same check
on the new netlist passed::

    PASS  rtl   7 of 7 items passed, 241 s
      note: not a full proof: 124 of 48185 compare points rest on 20000 random cycles

The netlist grew from 66,111 to 68,711 cells at synthesis. ``REPAIR_GROWTH``
was set from 2% to 12%, the growth from the synthesized and scan-swapped
area to the area after r10's tree and global-route repair, so that the core
is sized for 46% after routing rather than at placement.

3 Run r11
=========

Run r11 is ``make finish`` with 8 threads at commit 820f792, the first run
of the new netlist. The floorplan gave a core of 148.50 x 237.60 um. The
table below gives its figures.

=========================  ============  ============  =======  ===========
Step                       Setup (ps)    TNS (ps)      Hold     Cells
=========================  ============  ============  =======  ===========
Placement (ideal clocks)   -1.7          -6.2                   69,797
Clock tree, repaired       +5.7          0             +0.5     77,788
Global route               -29.2         -281.4        -3.6
Global route, repaired     +0.4          0             +5.0
=========================  ============  ============  =======  ===========

The tree added 4,225 hold delay cells. Utilization was 42.4% at placement.

Detailed routing took 87 minutes on 8 threads and ended with no violation
after the fifth iteration (36,136, 6,502, 5,201, 211, 7, 0), with a peak of
34.5 GB. The route stage then spent over 25 minutes in ``check_antennas``
on one thread and was stopped, since the kit has no antenna rules. Its
database had been written before that step, and fill, DEF, netlist and GDS
were made from it with the commands of ``make finish``. ``flow/route.tcl``
now leaves ``check_antennas`` to sign-off.

4 Whole sign-off run on r11
===========================

``signoff run signoff/flumendosa.toml -D build=build/r11 -j 8 --record``
took 22 minutes. 24 checks passed, four failed, and five had nothing to
judge (antenna, frozen, levels, rebuilt, faults). The failing items are
below, each in the pending list.

=====================  ===========================================================
Item                   Figure and cause
=====================  ===========================================================
slack setup/func/SS    -1.6 ps on one endpoint, ``u_recompressor.second`` to
                       ``egr_data[254]``
slack hold/\*/FF       -5.4 ps on 101 endpoints in both modes, worst
                       ``u_recompressor.row_data[138]`` to ``detect_data[138]``
electrical slew/\*     14,939 pins over 320 ps, worst 400 ns at the SE pins
ir drop/VDD, drop/VSS  6.7% and 9.0% at edge macros, fed at the bump points
drc V7.M7.EN.1         63 markers in the sampled windows, end cuts of the M7
                       landings
=====================  ===========================================================

The passing checks include ``equiv``, ``rtl`` (124 of 48,185 points on
random cycles only), ``gatesim``, ``crossings`` (eight entries),
``routing`` (no router marker, open or short), ``lvs`` (pins and nets
traced, the kit has no device deck), ``clocks`` (clock-pin slew 41.6 ps at
TT, port skew 42.5 ps), ``constrained``, ``sdc``, ``exceptions``,
``power`` (184.9 mW) and ``goals`` (984 rows per kcycle). The worst path
of each mode and check, from the run's timing reports, is given below.

=====  ======  =====  ==========  ===============================================================
Mode   Corner  Check  Slack (ps)  Path
=====  ======  =====  ==========  ===============================================================
func   SS      setup  -1.6        ``u_recompressor.second`` to ``egr_data[254]``
func   FF      hold   -5.4        ``u_recompressor.row_data[138]`` to ``detect_data[138]``
func   SS      hold   +8.0        ``tok_values[366]`` to ``row_data[485]``
shift  SS      setup  +5,024.8    ``ing_valid`` to ``u_ingress_aligner.u_in_gate.u_icg``
shift  FF      hold   -5.4        ``u_recompressor.row_data[138]`` to ``detect_data[138]``
=====  ======  =====  ==========  ===============================================================

The setup path runs from the egress second-half select through a 46-load
buffer and a beat-packer adder chain::

    0.3693 ^ u_recompressor.second$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
    0.5064 ^ place4803/Y (BUFx5_ASAP7_75t_L)              fanout 46
    1.0806 ^ _072231_/Y (AND2x2_ASAP7_75t_L)              fanout 11
    1.2724 ^ egr_data[254]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
             -0.0016 slack (VIOLATED)

The slew failure came from ``scan_en``. The functional case analysis holds
it at 0, so ``repair_design`` in placement left its 14,850 loads on the
port. Placement now lifts the case analysis while it repairs the nets (run
r12 below). The V7 enclosure markers lie on the end cuts of the M7 power
landings, which pdngen fills edge to edge under each M8 strap. The power
grid now lets each landing overhang its strap by 24 nm. A stream of the r10
tree with that change passed ``drc`` on the same 72 windows.

The drop is measured with the feed points of ``signoff/bumps.toml``. The
run counts 152.3 mW in the macros: the 5.5 mW per macro of the register
files' Liberty plus the locked 5 and 3 mW, which sign-off adds to it. The
specification counts 5 and 3 mW in all, so the locked figures overstate it
by 88 mW. With 64 mW of macros the drop would still exceed 3% by about the
ratio of the totals (4.7% on VSS, estimate), so the grid needs work as well.

5 Own checks on r11
===================

Every own check of ``make own-checks`` was run on ``build/r11/final.odb``
with the run's extracted parasitics. All passed, with the figures below.

==========================  ===========================================================
Check                       Result
==========================  ===========================================================
``reset_xcheck.sh``         RTL and final netlist, 1,572 cycles, 0 unknown values
``scan_shift.sh``           24 chains, 768 shift cycles, 0 failed
``read_path.tcl``           5 cycles every bank, worst stage +151.6 ps at SS (bank 4)
``vt_share.py``             299 of 78,182 cells SLVT, 0.38%
``clock_report.tcl``        ``clk`` insertion 262 to 432 ps at SS, spread 169 ps;
                            ``reg_clk`` 71 to 91 ps; worst clock slew 95.6 ps at TT
                            on a buffer input (no SDC clock limit)
``m7_reserved.py``          796 reserved tracks covered, 0 of 5,546 M7 shapes on them
``check_floorplan.py``      0 failed, utilization 45.5%
==========================  ===========================================================

``check_floorplan.py`` first failed on the routed database with a Python
binding error in its wire reader, and now reads wires as ``m7_reserved.py``
does. Its new items were each seen to fail: the layer check with the top
layer lowered to M6 (477 nets on M7), and the frozen-outline check with a
core width of 141.75 um.

6 Outline at RTL freeze
=======================

``scripts/outline.py`` on the r11 sign-off report gives the outline below.
The counted area is 15,896 um2 of cells and macros and 153 um2 of taps.
The core of exactly 46% would be 147.67 x 236.28 um. The height is rounded
to a whole number of M6 strap pitches (44 x 5.4 um), which gives back the
r11 core.

==================  ==========================  ============
Quantity            Size                        Area
==================  ==========================  ============
Core                148.50 x 237.60 um          35,284 um2
Die                 152.82 x 241.92 um          36,970 um2
Utilization         45.5% (run r11)
==================  ==========================  ============

7 Run r12, placement with scan_en repaired
===========================================

Run r12 is ``flow/place.tcl`` with 8 threads at commit 47c76ae on the r11
floorplan with the new power grid. ``repair_design`` buffered ``scan_en``
in chains of up to 73 stages (BUFx12f), and the design now has 70,951
cells at 43.2% utilization, against 69,797 and 42.4% in r11. Setup at SS
was unchanged (-1.7 ps WNS, -6.2 ps TNS). ``check_placed.tcl`` passed in
both modes, ``check_floorplan.py`` passed, and ``signoff run --early`` on
the placed database passed. The run stopped at placement, so its clock
tree, routing and sign-off are open.

The clean-clone CI run of commit 257a40b (``.ci/run`` with an empty HOME)
placed the same design, 70,951 cells at 43.2% with -1.7 ps WNS and -6.2 ps
TNS, and passed in 18.7 minutes.


8 Timing ECO trial on r11
=========================

``flow/eco.tcl`` locked every placed cell while ``repair_timing`` ran, but
unlocked them before legalizing, so any cell could have moved. It now keeps
unchanged cells locked through ``detailed_placement`` and unlocks only the
resized ones. A copy that stops before detailed routing was run on the r11
database with the sign-off run's parasitics, 6 threads. Its starting
figures equalled sign-off's. The table below gives the result.

==============  ============  ============  ============
Step            Setup (ps)    TNS (ps)      Hold (ps)
==============  ============  ============  ============
Start           -1.6          -1.6          -5.4
After repair    +5.6          0             -7.0
==============  ============  ============  ============

Setup was mended by one Vt swap. Hold repair found 602 endpoints within its
5 ps margin, inserted only 4 buffers and stopped with RSZ-0064 ("Unable to
repair all hold checks within margin"). The new cells' nets carry no
extracted parasitics, so the hold figure after repair is approximate. The
cause is not yet known, and no ECO database was routed or kept.

9 Run r14, the frozen flow through the clock tree
==================================================

Run r14 is ``make cts`` with 8 threads at commit 52e43aa, the first run of
the frozen outline with the ``scan_en`` repair and the new M7 landings. It
placed 70,951 cells as in r12, and after the tree gave +5.4 ps setup at SS
(TNS 0), +0.1 ps hold at FF on estimated wires, 78,932 cells and 4,216 hold
delay cells. Its routing, finish and sign-off are open.
