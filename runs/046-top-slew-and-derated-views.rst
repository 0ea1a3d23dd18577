Run 046: the top's slew pin, the partitions' views without on-chip variation, and the top built on derated views
================================================================================================================

This machine kept run 045's build folder, so this run started from run 045's routed databases
(runs/045-clean-rebuild-top.rst). Every OpenROAD stage ran at 8 threads. Two top builds ran side
by side: build A in the main checkout on run 045's partition views, and build B in a second
checkout with the partition views written with on-chip variation (ef4b5cb), from the top's
floorplan on. The partitions were not rebuilt; their databases, sign-off runs and figures are
run 045's.

========  ================================================================================
Commit    Change
========  ================================================================================
4e3921a   A third routed repair of the top (6_6_eco, 20% slew margin) and SLVT swaps on its
          wires (6_7_swap)
ef4b5cb   The partitions' timing views carry the level's on-chip variation in their setup
          and hold arcs (flow/view_derate.tcl)
480bc25   A slew repair stage of the top on its routed wires (6_8_slew, flow/top_slew.tcl)
          and SLVT swaps after it (6_9_swap)
========  ================================================================================

Build A: the scan input over the slew limit
-------------------------------------------

Run 045's top failed sign-off on one pin::

    fail electrical: store_rsp_data[271]$_DFF_P_/SI 334.9 ps (at most 320 at SS)

The third routed repair buffered the 53 nets that repair_design found over 256 ps (48 buffers).
Its incremental detailed route stopped as in both of run 045's repairs::

    [ERROR DRT-1231] Pin u_store_request.input_data\[289\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0199] The incremental detailed route stopped on ...; routing every net again in a session of its own.

and the route of every net ended with 0 markers. Its final stage read setup +7.5 ps and hold
+2.9 ps, with the same pin at 327.5 ps: repair_design had left net13033 alone. The net runs from
an SLVT BUFx24 at (276.1, 79.8) um to the scan input of the first register of scan chain 12 at
(287.8, 8.5) um, 83 um apart, which the repair's placement estimate reads well under the limit,
and the driver's own output reads 16 ps. Decoded from the database, its wire runs 185 um on M2
and M3 round the writeback partition's east edge: east along y = 73.9 um to x = 345.5 um, down
that edge to y = 12.3 um, and west under the partition, 36.6 fF in all. The register is in the
backing-store strip south of the writeback partition, while scan_in[12] enters on the north edge:
the chain's head sits on the far side of a partition from its port.

The first version of the slew repair stage (6_8_slew) put a BUFx4 SLVT halfway between the two
pins, at (282.0, 44.1) um, on the writeback partition; legalizing moved it to (282.3, 75.7) um,
beside the driver, and after the route of every net (0 markers) the pin read 342.7 ps and hold
-0.3 ps at FF (setup +13.8 ps). The stage now puts the buffer at the point of the routed wire
farthest from both ends, and repairs hold with a 5 ps margin before its route. On build A's
third repair that point is (345.5, 49.7) um, legalized to (347.5, 49.7) um in the channel east
of the partition, with 4 hold buffers (a session run to the unrouted database, 480bc25). That
database was not routed in this run.

The partitions' views leave out on-chip variation
-------------------------------------------------

Flat timing of run 045 missed setup by 18.3 ps at SS from ``u_writeback/fill_op[2]`` into
``u_bank0/u_op_queue.entry1[11]``, where the top's sign-off on the partitions' views met setup by
7.6 ps. The same path in both:

=================================================  ==========  ============
Part of the path (SS)                              Top's view  Flat timing
=================================================  ==========  ============
Writeback clock pin to ``fill_op[2]``              542.0 ps    534.6 ps
Bank's setup requirement at ``fill_op[2]``         186.6 ps    215.9 ps
=================================================  ==========  ============

The bank's requirement in flat timing is its data path from the pin to the register (399.4 ps,
late derate 1.05) plus the setup time (24.3 ps), less the clock insertion from the bank's clock
pin (207.8 ps, early derate 0.95); 5% of the data path and of the insertion make 30 ps, the gap.
A bank view written by ``write_timing_model`` with the bank's derates and one written after
``unset_timing_derate`` were the same file but for the library name: the model leaves the
derates out of every arc, and the top derates the view's delay arcs but not its setup and hold
arcs.

flow/view_derate.tcl times each input pin's worst path with and without the level's derates and
adds the difference to its setup and hold arcs (rise and fall apart). The bank's ``fill_op[2]``
setup arc goes from 186.6 to 216.7 ps at SS (flat: 215.9 ps), its hold arc from 93.1 to 121.0 ps.
The largest setup offsets at SS are 39.0 ps (bank, ``fill_op[0]``) and 54.8 ps (writeback,
``evict_kind[2]``); 1,764 arcs of the bank's view and 7,452 of the writeback partition's are
changed at each corner. Given a constraint that is not one number, the step stops with
FLW-0212 (seen once on a copy of the bank's view with ``values("1.0, 2.0")``). The top's own
views for hand-off get the same step.

Build B: the top on the derated views
-------------------------------------

Build B rebuilt the top from its floorplan on the derated views (synthesis unchanged), with the
stages of 4e3921a; its final stage reads 6_7_swap. A mistaken ``kill`` stopped it once at the
start of its first routed repair, and it went on from there. Stage by stage (the flow's own
timing; run 045's top on the views without derates in brackets):

=============================  ================  ===============  ================
Stage                          Setup WNS         Hold WNS         Route
=============================  ================  ===============  ================
Placement                      +10.3 (+17.4)     -29.8 (-30.2)
Clock tree                     +1.3 (+1.3)       +8.5 (+9.1)
Global route                   0.0 (-20.4)       +7.4 (+10.1)
Detailed route, extracted      -23.7 (-22.5)     -15.3 (-9.0)     0 markers
First routed repair            +8.2 (+12.7)      -16.9 (-29.3)    incremental, 87 nets
Second routed repair           +8.3 (+12.4)      +2.1 (+2.3)      incremental, 21 nets
Third routed repair            +8.3              -34.5            incremental, 113 nets
SLVT swaps, final              +5.4 (+7.6)       -0.3 (+3.3)
=============================  ================  ===============  ================

Every incremental detailed route of build B finished (no DRT-1231 stop). No pin is over the slew
limit after the third repair. Hold misses by 0.3 ps at FF into ``u_port3.request1[24]`` and by
0.1 ps into ``u_port3.request0[24]`` in the flow's final timing: the third repair's route moved
hold from +2.1 ps, and its swaps do not repair hold.

Build B's sign-off (``signoff run signoff/cmc_top.toml -j 12``, not recorded in
runs/signoff.csv):

::

    SIGNOFF FAIL cmc_top (not signed off): 28 passed; failed: rtl; open: drc; not applicable: frozen, antenna, rebuilt, faults
    fail registers: 1 of 4383 registers' next states differ from the RTL: apb_rdata
    figures: ... power_mw=159.3 ... setup_slack_ns=0.005435 hold_slack_ns=0.002165 timed_endpoints=26282

Slack passes in both modes and every corner: setup +5.4 ps (func SS), hold +2.2 ps (FF), where
the flow's own final timing read hold -0.3 ps. Electrical passes: no pin over the slew limit.
Crossings, clocks, lvs, routing, gatesim (24 of 24), mutants, power (159.3 mW) and ir (1.30%
VDD, 1.52% VSS) pass. drc is open on its 'tool:' row as in run 045; ``make
check-top-drc-sram`` was not run on build B. The rtl check fails on one register group,
``apb_rdata``, with a counterexample from ABC. Build B's synthesis netlist is byte for byte run
045's, whose top passed rtl, and no routed repair of build B re-tapped a pin or slowed a buffer,
so the difference came from the placement, clock tree or routed repairs' changes to the cone of
``apb_rdata``; it was not traced further in this run. Gate-level simulation of build B's
netlist passes. Build B is therefore not a better database to release than run 045's: one fails
on a slew, the other on an unexplained difference from the RTL.

Other runs
----------

- Scan flush of run 045's top (``make scan-flush-cmc_top``, 50 min): PASS, all 16 chains through
  the partitions' routed netlists (chains 0 to 7: 2,568 cycles each; 8 and 9: 4,888; 10 to 14:
  845; 15: 176).
- Not run on build A's or build B's databases: flat timing, the own checks, the scan flush,
  ``make handoff``, ``signoff run --release``. ``make signoff`` did not run as one command.

Pictures: runs/046-top-floorplan.png (build B).
