Run 044: every level rebuilt from an empty build folder, the writeback partition's clock fix
=============================================================================================

The build folders of run 043 were lost with its machine, so every level was built again from an
empty folder, in a worktree of its own (``make -k -j 2``, every OpenROAD stage at 8 threads).
The run began at d57df23. Each change to the flow below is a commit of its own; the worktree was
moved to it before the stage that reads it ran, and every stage before that stage kept its
result, since its inputs did not change in content:

========  ================================================================================
Commit    Change
========  ================================================================================
ff07101   The writeback partition's routed repair applies the clock plan, with a BUFx24
          SLVT for a slow clock driver
db5a105   SLVT swaps on the wires of that repair (stage 6_4_swap) before its final stage
2313459   The repair keeps the 5% slew margin where the clock plan costs a route of every
          net; each level's GDS is streamed from a folder without its abstract
a35f9ac   The repair's stamp settings are private to its stamp
========  ================================================================================

Every stage of both partitions up to the detailed route gave the same figures as run 043, and
the stages that ran twice in this run (see a35f9ac below) wrote byte-identical databases.

The bank
--------

=========================  ===========  ==========  ==========
Bank stage                 Setup WNS    Setup TNS   Hold WNS
=========================  ===========  ==========  ==========
placement                  -2.7 ps      -2.7 ps     +4.0 ps
clock tree repair          +0.8 ps      0           -17.3 ps
shift-mode hold repair     (shift)      0           +10.0 ps
global route               +1.9 ps      0           -12.8 ps
detailed route             -3.7 ps      -3.7 ps     -6.9 ps
routed repair              +4.7 ps      0           +2.0 ps
final (extracted)          +10.9 ps     0           +1.9 ps
=========================  ===========  ==========  ==========

The detailed route ended with 0 markers in 40 min (13.5 GB peak). The routed repair swapped 111
cells to SLVT, slowed 1 buffer for hold and routed its 28 changed nets incrementally to 0
markers. ``signoff run signoff/cmc_bank.toml -j 8 --record`` (``make signoff-cmc_bank``)::

    figures: ... synth_cells=29070 die_area_um2=14053 core_area_um2=13043 cell_area_um2=4550.9 wire_length_um=2.0874e+05 power_mw=35.309 period_ns=0.943 setup_slack_ns=0.012042 hold_slack_ns=0.001885 timed_endpoints=22074 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS cmc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The writeback partition
-----------------------

=========================  ===========  ==========  ==========
Writeback stage            Setup WNS    Setup TNS   Hold WNS
=========================  ===========  ==========  ==========
placement                  +12.1 ps     0           -9.6 ps
clock tree repair          -1.3 ps      -1.3 ps     +7.0 ps
shift-mode hold repair     (shift)      0           +10.8 ps
global route               +0.8 ps      0           +8.6 ps
detailed route             -36.2 ps     -3,725.8    +6.5 ps
=========================  ===========  ==========  ==========

The detailed route ended with 0 markers in 1 h 15 min (18.9 GB peak), beside the bank's stages.

First repair, at ff07101. The clock plan on the detailed route's extracted wires planned the one
upsize of run 043 and no pad::

    [INFO FLW-0195] Clock plan at ss: 9776 registers, mean 302.3 ps, -32.6 to +42.8 ps from it against a window of 47.2 ps; 0 leaves to pad, 1 drivers to upsize.
    [INFO FLW-0161] 1332 cells swapped to SLVT in all.
    [INFO FLW-0174] 1 drivers of nets over the slew limit, 1 swapped to SLVT, 0 pins left over it.
    [INFO FLW-0190] Clock plan applied: 0 leaf buffers padded, 1 drivers upsized.
    6_3_ECO: setup WNS 1.6 ps, TNS 0.0 ps, hold WNS 6.5 ps
    6_FINAL: setup WNS -7.7 ps, TNS -32.1 ps, hold WNS 7.4 ps

Two things moved between the repair's estimate and the final timing. The BUFx24 SLVT brings its
branch's 13 leaf buffers in earlier, so the registers of ``g_slot[1].u_slot.u_word`` capture
earlier: the worst path, ``corrected_descriptor[3]`` into ``g_slot[1].u_slot.u_word.q[68]``,
arrives at 1,156.0 ps against 1,148.3 ps required. And the route of every net moves every wire,
so the repair's figures, timed on the detailed route's wires, no longer hold.

Second repair, at db5a105: SLVT swaps on the new wires, which move no wire::

    6_4_SWAP_BEFORE: setup WNS -7.7 ps, TNS -32.1 ps, hold WNS 7.4 ps
    [INFO FLW-0161] 114 cells swapped to SLVT in all.
    [INFO FLW-0174] 1 drivers of nets over the slew limit, 0 swapped to SLVT, 8 pins left over it.
    6_4_SWAP: setup WNS 10.0 ps, TNS 0.0 ps, hold WNS 7.4 ps
    6_FINAL: setup WNS 10.0 ps, TNS 0.0 ps, hold WNS 7.4 ps

The route had also lengthened net2461: its SLVT driver ``place2461`` (BUFx6f) now left 8 pins
at 326.6 to 334.6 ps against 320 ps at SS (``_63810_/A1`` the worst), which sign-off's
electrical check fails, and no twin drives harder from that footprint. The repair's 2% slew
margin was chosen so that the partition's repair would add no cell and so route nothing; with the
clock plan the route of every net comes anyway. From 2313459 the repair keeps the 5% margin of
the other levels where the clock plan applies, so repair_design buffers that net before the
route. The GDS of this layout stopped (``Duplicate MACRO name: cmc_writeback``): KLayout reads
every LEF beside the DEF, and the partition's own abstract had been written there before its
GDS; each level's GDS is now streamed from a folder of its own.

At 2313459 the margin was passed to the repair by flow.mk as a setting that the stage's stamp
counts. Set as a target-specific variable, it was inherited by the stamps of every stage before
it, so the partition's stages from synthesis to the detailed route started again; they were
stopped in the detailed route. Every database that they had written was byte-identical to a copy
of the folder taken before (``cmp``), so their stamps were copied back from that copy and the
stages did not run a third time. a35f9ac makes the setting private to its stamp.

Third repair, at a35f9ac: the clock plan, the 5% slew margin, the route of every net, then the
swaps::

    [INFO FLW-0161] 1332 cells swapped to SLVT in all.
    [INFO FLW-0174] 1 drivers of nets over the slew limit, 1 swapped to SLVT, 0 pins left over it.
    [INFO FLW-0190] Clock plan applied: 0 leaf buffers padded, 1 drivers upsized.
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO FLW-0172] 6 nets to route again: 6 on changed cells, 0 more taken by the global router.
    [INFO FLW-0169] Wires of 48427 nets stripped; every net is routed in a session of its own.
    [INFO DRT-0199]   Number of violations = 0.           (1 h 2 min, 18.1 GB peak)
    6_3_ECO: setup WNS 1.6 ps, TNS 0.0 ps, hold WNS 6.5 ps
    6_4_SWAP_BEFORE: setup WNS -18.8 ps, TNS -107.3 ps, hold WNS 7.2 ps
    [INFO FLW-0161] 146 cells swapped to SLVT in all.
    [INFO FLW-0174] 0 drivers of nets over the slew limit, 0 swapped to SLVT, 0 pins left over it.
    6_4_SWAP: setup WNS 11.6 ps, TNS 0.0 ps, hold WNS 7.2 ps
    6_FINAL: setup WNS 11.6 ps, TNS 0.0 ps, hold WNS 7.2 ps

``signoff run signoff/cmc_writeback.toml -j 8 --record`` (``make signoff-cmc_writeback``)::

    figures: ... synth_cells=40237 die_area_um2=13168 core_area_um2=11985 cell_area_um2=7499.1 wire_length_um=4.3716e+05 power_mw=9.7318 period_ns=0.943 setup_slack_ns=0.011606 hold_slack_ns=0.007184 timed_endpoints=41106 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS cmc_writeback: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The clock check that failed in run 043 on ``g_slot[1].u_slot.u_word.q[50]`` passes, and so does
every other check. IR drop reads 0.25% (VDD) and 0.22% (VSS) against 0.6%; the bank's 0.36% and
0.37%.

.. image:: 044-writeback-routed.png

.. image:: 044-bank-routed.png

The top
-------

The top was started on the partitions' final views at a35f9ac (``make -k build/cmc_top/6_final.gds``
in the same folder). Beside it, in a folder of its own, the top was built with
``PARTITION_VIEWS=early`` from the partitions' early views of this run, up to its detailed route
while the writeback partition was repaired, and then on into its routed repair on the final
views::

    4_PLACE: setup WNS 26.5 ps, TNS 0.0 ps, hold WNS -51.3 ps          (early views)
    5_1_CTS: setup WNS 0.8 ps, TNS 0.0 ps, hold WNS 8.4 ps
    6_1_GROUTE: setup WNS -88.1 ps, TNS -2438.6 ps, hold WNS 9.3 ps
    [INFO DRT-0199]   Number of violations = 0.                        (33 min, 16.5 GB peak)
    6_3_ECO_BEFORE: setup WNS -14.0 ps, TNS -51.2 ps, hold WNS -7.7 ps  (final views)

The early-view build went on to its final stage::

    6_3_ECO: setup WNS 14.2 ps, TNS 0.0 ps, hold WNS -15.5 ps         (39 nets routed incrementally)
    6_4_ECO: setup WNS 11.7 ps, TNS 0.0 ps, hold WNS -12.7 ps         (clock plan: 0 pads, 1 upsize)
    6_FINAL: setup WNS 11.8 ps, TNS 0.0 ps, hold WNS -9.1 ps

So that top misses hold by 9.1 ps in its own final timing. The second repair made it: on the
first repair's extracted wires hold read +2.5 ps before it (``6_4_ECO_BEFORE``) and -12.7 ps
after its one clock driver upsize and its repairs, and the SLVT swaps that follow left -9.1 ps. Its worst hold path at FF meets
(+2.3 ps, ``req3_data[47]``); the miss lies at another corner, and its path was not read in this
run. The build on the final views reached global route at +0.4 ps setup and +9.9 ps hold, and
its detailed route ended with 0 markers; its routed repair was stopped at the end of the session.
A sign-off run of the early-view top was started last and had not ended when this was written;
the top has no sign-off verdict in run 044. Not run on run 044's layouts either: flat timing, the own checks on the
final layouts, the budget record's after column, the hand-off views and ``signoff run
--release`` at any level.

Top sign-off (early-view build, ``signoff run signoff/cmc_top.toml -j 12``, no ``--record``)::

    SIGNOFF FAIL cmc_top (not signed off): 25 passed; failed: crossings, slack, clocks, record; open: drc
    fail unlisted/func: rst_n (asynchronous) to u_store_response.fence_sent_q (clk), no [[crossing]] entry
    fail setup/func/SS: -8.9 ps, u_port3.read_entry to u_bank3/req_op[1]; 1 endpoint
    fail hold/func/SS: -9.2 ps, scan_in[13] to u_config.g_table[0].size_q[20]/SI; 1 endpoint (TT -0.8 ps)
    fail slew/func/TT: 101.19 ps (at most 60), store_req_credit$_SDFF_PN0_/CLK; 1 pin
