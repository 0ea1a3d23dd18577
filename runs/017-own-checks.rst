The project's own checks against bad inputs
===========================================

Each script in scripts/ was run once on a database or setting made wrong on purpose, kept outside
the repository, to see it fail. The bad inputs and the verdicts:

=========================  ==============================================================  ==============
Check                      Bad input                                                       Verdict
=========================  ==============================================================  ==============
``count_slvt.tcl``         a placed bank with 40% of its cells swapped to SLVT             FAIL, exit 1
``check_floorplan.tcl``    a mirrored data macro, a cell in a macro keep-out, a pin        FAIL, 3 problems
                           moved to the wrong edge
``check_design.tcl``       an SDC line that matches nothing, and VDD cut from a cell       FAIL (PSM-0069)
``model/Makefile.inc``     a Murphi model with a planted fault                             FAILED, exit 2
=========================  ==============================================================  ==============

The design check also caught a real fault in the first bank placement: cells that repair added
were not on VDD and VSS, because the power grid's global connection ran before them (run 004).

On the good databases of runs 013 to 015 the SLVT counter gives 35 of 28,867 cells in the bank
(0.1%) and none in the writeback partition and the top. ``make check-cmc_top`` fails on the top
with 7 problems, all from rules written for a partition (a planned utilization, SRAM pin rules
applied to the banks, the M8 and M9 mesh above the routing layers); the check has no rules of
its own for the top yet.
