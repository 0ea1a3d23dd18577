Run 047: the top of the derated views, its rtl miss traced to the sign-off command, and the release run
=======================================================================================================

This machine kept the build folders of run 046. The main checkout's build folder was pointed at
build B's (the partitions of run 045 with the views of ef4b5cb, and the top rebuilt on them), and
the flow of b53d5f8 was run on it with make. Every OpenROAD stage ran at 8 threads.

========  ================================================================================
Commit    Change
========  ================================================================================
404e346   An own check of the top's registers against the RTL (scripts/check_rtl_registers.py,
          ``make check-top-rtl-registers``), standing in for sign-off's rtl row
b53d5f8   The same check over every register of the top
========  ================================================================================

The top from the flow of b53d5f8
--------------------------------

``make build/cmc_top/6_final.odb`` wrote the partitions' six timing views again (their rule goes
by file dates), byte for byte those of build B, so every top stage up to 6_7_swap stood. The
slew repair stage found nothing to do and passed the database on, and the SLVT swap stage after
it swapped nothing::

    [INFO FLW-0221] 0 nets have load pins over 288.0 ps at SS on the extracted wires.
    [INFO FLW-0160] Round 1: 1 endpoints under 10 ps, 0 cells swapped to SLVT, setup WNS 5.4 ps, hold WNS -0.3 ps.
    6_FINAL: setup WNS 5.4 ps, TNS 0.0 ps, hold WNS -0.3 ps

The final database is build B's: its GDS had build B's SHA-256 (77598af1...) until ``make
signoff`` streamed it again (the GDS library header carries the date). The flow's final timing
reads hold -0.3 ps at FF into ``u_port3.request1[24]`` from ``req3_data[43]``; sign-off's slack
check reads +2.2 ps at FF for the same database (below).

The rtl check's miss on ``apb_rdata``
-------------------------------------

Build B's sign-off (run 046) failed rtl::

    fail registers: 1 of 4383 registers' next states differ from the RTL: apb_rdata

``signoff run signoff/cmc_top.toml --only rtl`` gave the same verdict again on build B (99 s), and
passed on the database in the first checkout's build folder (run 046's build A), which was built
from the same synthesis netlist on the views without derates::

    pass registers: 4414 of 4414 registers' next states proved equal to the RTL

Probes outside the flow, on the netlists that sign-off wrote from each database
(layout/final.v):

- The next-state cones of the 19 ``apb_rdata`` flip-flops of build B and of run 045's top, cut at
  flip-flop outputs named by instance and at the top's inputs, read the same 151 leaves, and a
  Yosys ``sat`` proof finds them equal (303 and 298 cells).
- The same over all 4401 flip-flops of the two netlists (12,287 and 11,836 cells, 4,634 leaves):
  equal (``sat``, 3 min). The two tops' registers have the same next-state functions; they differ
  in buffering, sizing and scan order only.
- Sign-off's equiv check on build B proves all 4401 registers equal to the synthesis netlist.

So sign-off's rtl check proved one netlist and found a counterexample on another whose every
register has the same next state. Its counterexample lists assignments to 5,289 inputs of its
own miter, which it does not name, so it could not be traced to a register of the design. The
row is a fault of the command and stands in signoff/pending as 'tool:'.

The own check that stands in (scripts/check_rtl_registers.py, ``make check-top-rtl-registers``)
reads the RTL with Yosys (proc and flatten only), cuts each register bit into a free present
state and a next state, and each partition output into a free input; it reads the final netlist's
cells with their Liberty functions, cuts it the same way at the flip-flops' functional D pins
(scan held off), matches registers by name (any public name of the bit) and partition pins by
instance, pin and bit, and proves with ``sat`` that every bit has the RTL's next state for any
inputs, partition outputs and register values. A register bit that synthesis merged or tied off
is found through the output port it drives. On the top of this run::

    check_rtl_registers: RTL: 4414 register bits cut, 0 with a constant next state; 4414 bits to compare
    check_rtl_registers: netlist: 4401 flip-flops; of the 4414 bits 4401 are in flip-flops of their own, 3 merged into another, 10 tied off
    check_rtl_registers: netlist cones: 12287 cells, 4634 registers, inputs and partition outputs read
    check_rtl_registers: PASS: 4414 of 4414 register bits have the RTL's next state, for any inputs, partition outputs and register values

It passes on run 045's netlist too (11,836 cells). ``make selftest-top-rtl-registers`` shows it
failing on a copy of the netlist with ``apb_rdata[0]``'s D pin fed from ``apb_rdata[10]``'s D net
("a next state differs from the RTL's", with the counterexample in its log), on a missing netlist
and on a register name that the RTL lacks. It compares next states with registers cut, so it
does not judge the outputs, clocks, resets or macro inputs, which sign-off's rtl check passes.

The release run
---------------

With the flow and RTL of b53d5f8, ``make -k signoff`` ran as one command (2 h 48 min; make exit status 2, from the flat clock tree check alone), in the
build folder above. It found every level's GDS up to date but the top's, which it streamed again,
and then ran its steps in order:

=====================================  ======================================================
Step                                   Result
=====================================  ======================================================
``signoff run`` cmc_bank (--record)    SIGNOFF PASS, 27 passed; setup +12.0 ps, hold +1.9 ps,
                                       35.309 mW
``signoff run`` cmc_writeback          SIGNOFF PASS, 27 passed; setup +11.6 ps, hold +7.2 ps,
                                       9.7318 mW
``signoff run`` cmc_top                SIGNOFF OPEN, 27 passed; open: rtl, drc (both 'tool:')
``make bench``                         12 of 12 runs BENCH PASS; hit latency 7 cycles, 4,000
                                       lookups per 1,000 cycles
own checks                             SLVT share, floorplans, figures, power and IR cross-check, drc markers on
                                       SRAM pins, registers against the RTL: PASS; flat
                                       clock tree: PASS at FF, FAIL at SS (below)
four-state reset simulation            XPROP PASS at every level
scan flush, every level                PASS: 2 chains of each partition, all 16 of the top
                                       through the partitions' netlists
flat timing                            setup +12.1 ps SS, +180.4 ps FF; hold +26.2 ps SS,
                                       +1.1 ps FF (func), +2.2 ps FF (shift); no slew pin
budget record                          15 of 50 bank buses over budget at SS (run 045: 20),
                                       none at FF (doc/budget_record.rst)
=====================================  ======================================================

The top's sign-off::

    figures: ... synth_cells=16973 die_area_um2=1.1525e+05 ... power_mw=159.3 period_ns=0.943 setup_slack_ns=0.005435 hold_slack_ns=0.002165 timed_endpoints=26282
    OPEN  rtl   fail registers: 1 of 4383 registers' next states differ from the RTL: apb_rdata [open: tool: ...]
    OPEN  drc   fail rule/M4.W.3: 788 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    SIGNOFF OPEN cmc_top (not signed off): 27 passed; open: rtl, drc; not applicable: frozen, antenna, rebuilt, faults, record

Slack: setup +5.4 ps at SS (``u_writeback/fill_op[2]`` to ``u_bank0/fill_op[2]``), hold +2.2 ps
at FF; electrical: no pin over a limit at any corner (worst slew 144.5 ps of 150 ps at SS on
``u_bank2/req_line[9]``); power 159.3 mW on the workload at TT; IR drop 1.297% (VDD) and 1.517%
(VSS) of 2.4%. The drc markers grew from 778 in run 045 to 788 (276, 400 and 112 in banks 0 to 2),
all on SRAM supply pins by ``make check-top-drc-sram``; the pending row gives run 047's figures
from this run on. A first top sign-off of this database, started while the bank's own sign-off
was running in the same build folder, read the bank's folder while that run had emptied it: it
failed levels ("no run of its own has judged this GDS") and counted the partitions' power as
nothing (18.067 mW); ``--only levels`` passed once the bank's run had ended. That run is not the
record; make runs the levels one after another.

``signoff run --release`` at each level (each with its own ``--out``):

- cmc_bank: SIGNOFF PASS, 28 passed.
- cmc_writeback: SIGNOFF PASS, 28 passed.
- cmc_top: SIGNOFF FAIL, 28 passed; failed: rtl, drc. A release allows no open row,
  so the two pending 'tool:' rows fail it; record passes (19 of 19), every other check passes.

The flat clock tree check
-------------------------

``make check-clock-tree`` passes at FF and fails at SS::

    check_clock_tree: clk at ss, 34570 pins, insertion 526.5 to 674.0 ps, mean 579.7 ps, skew 147.5 ps, bar 47.2 ps
    check_clock_tree:   u_bank1        5142 pins, insertion   526.5 to   563.0 ps, mean   540.7 ps, skew   36.5 ps
    check_clock_tree:   u_writeback    9777 pins, insertion   559.1 to   674.0 ps, mean   606.8 ps, skew  115.0 ps
    check_clock_tree: FAIL clk: 1033 of 19840 port registers lie beyond 47.2 ps of the mean, worst u_writeback/req_valid$_SDFF_PN0_/CLK at 70.5 ps off
    check_clock_tree: ok   clk: 19840 port registers within 47.2 ps of the mean, worst 38.5 ps off (u_writeback/req_valid$_SDFF_PN0_/CLK)   [at FF]

Of the port registers beyond the bar at SS, 717 are late in the writeback partition (366 in
``g_intake.u_intake``, 256 ``fill_data``) and 314 early in bank 1. The writeback partition's own
tree spreads 115 ps at SS and 72 ps at FF, where each bank's spreads 37 ps and 26 ps; the top's
trunk cannot bring both ends of one partition's spread within the bar. The fix is in the
writeback partition's clock tree, which needs that partition rebuilt, and the top after it; this
release did not do it. Flat setup and hold are met in every mode and corner, so no path fails on
the skew.

Parasitics missing in the flat sessions
---------------------------------------

Each flat session reads 3,067 driver pins without parasitics (annotation.rpt). Sorted by kind:
2,913 are the output pins of the clock trees' dummy load cells (``clkload*``), which drive no
net; 65 are SRAM outputs that nothing reads; 86 are top inputs that nothing reads (the unread
inputs listed in sign-off's structure check); and 4 are buffers whose outputs drive no load:
``clktrunk_30``, ``wire11290`` and ``wire11297`` in the top and ``wire6173`` in the writeback
partition. No timed net lacks its wires. The four loadless buffers are left in this release.

Records
-------

- ``make handoff`` wrote 38 views and MANIFEST.txt into build/handoff from these databases, while the
  partitions' sign-off ran (the top's GDS there is the one that make signoff streamed and judged, by
  SHA-256).
- CI (``.ci/run``, which runs ``make ci``) passed on a clean clone of 8510c22.
- runs/runs.csv: rows 047. runs/signoff.csv: the three levels' figures from the release run.
- Pictures: runs/046-top-floorplan.png shows this database (the picture drawn from it in this run
  was the same).
- Not run: ``make signoff`` from an empty build folder; ``make model`` (the Murphi models, outside
  the release run).
