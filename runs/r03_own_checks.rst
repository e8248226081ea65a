==================================
R03 Own checks against bad inputs
==================================

Each of the project's own checks was run on the placed design and then on
a deliberately broken copy of its input, to show that it fails. The broken
copies were made in the build folder and are not kept.

The table below gives each check, its result on the placed design of run
r06 (commit 5dbae50) and the broken input that made it fail.

=============================  ==========================================  ===============================================================
Check                          Placed design (r06)                         Broken input and result
=============================  ==========================================  ===============================================================
``check_floorplan.py``         0 failed                                    staging bank 1 turned from MY to R0: ``FAIL ... bank1:orientation``
``check_placed.tcl``           PASS in ``func`` and ``shift``              SDC with a port that does not exist: ``STA-0366``, target fails;
                                                                           earlier placement without ``global_connect`` after repair:
                                                                           ``FAIL supply:VDD: 3290 supply pins on no net``
``read_path.tcl``              5 cycles, worst stage +221.9 ps             21 extra flops before the address registers: 8 cycles, FAIL;
                                                                           bank 7 output registers moved away: -94.3 ps, FAIL
``vt_share.py``                0.08%                                       every third cell swapped to SLVT: 33.31%, FAIL
``m7_reserved.py``             761 tracks covered, 0 shapes on them        a signal wire, a via and a VDD strap on a reserved track, and
                                                                           the obstructions removed: each FAIL
``clock_report.tcl``           FAIL, no clock tree (expected at r06)       a register on the clock port net: ``FAIL tree:clk``
``reset_xcheck.sh``            PASS, RTL and placed netlist, 0 unknown     a control register without reset: 892 unknown values, FAIL
``scan_shift.sh``              PASS, 24 chains                             two scan inputs swapped, one tied low, wrong lengths: each FAIL
=============================  ==========================================  ===============================================================

``reset_xcheck.sh`` and ``scan_shift.sh`` were run on the placed netlist of
run r03 (commit d4fb237, ``LANES`` = 32), whose chains and reset logic have
the same structure, not on r06. ``clock_report.tcl`` has not yet run on a
database with a built tree that this revision lands.
