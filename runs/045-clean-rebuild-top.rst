Run 045: every level rebuilt from an empty build folder, the top's four sign-off misses fixed at their causes
=============================================================================================================

This machine also started with an empty build folder, so every level was built again from empty
in the main checkout (``make gds-cmc_bank``, ``make gds-cmc_writeback``, then ``make
signoff-cmc_bank``, ``make signoff-cmc_writeback`` and ``make build/cmc_top/6_final.gds``; every
OpenROAD stage at 8 threads). The partitions' build began at f0bcdda. The changes below went in
while they were built; none of them is an input of a partition stage that had run before it, so
the partitions' result is that of the last of them:

========  ================================================================================
Commit    Change
========  ================================================================================
897d885   A sent fence is counted through a two-stage synchronizer, listed as a reset
          crossing; the top's routed repairs search hold misses at SS as well as FF
02185c8   A strip register more than 40 um from the strip's clock tap gets a tap of its own
1fe283e   The routed repairs, final stage and their extractions always load the routed
          partition views
========  ================================================================================

The cause of each of the top's four sign-off misses in run 044
---------------------------------------------------------------

Run 044's top sign-off (its early-view build) failed on four items::

    fail unlisted/func: rst_n (asynchronous) to u_store_response.fence_sent_q (clk), no [[crossing]] entry
    fail setup/func/SS: -8.9 ps, u_port3.read_entry to u_bank3/req_op[1]; 1 endpoint
    fail hold/func/SS: -9.2 ps, scan_in[13] to u_config.g_table[0].size_q[20]/SI; 1 endpoint (TT -0.8 ps)
    fail slew/func/TT: 101.19 ps (at most 60), store_req_credit$_SDFF_PN0_/CLK; 1 pin

- The crossing. The rst_n pin masks the backing-store port's valid without a register (so that
  no power-up state leaves while it is low), and the fence counter registered the masked
  handshake: the raw asynchronous reset reached a register's data. The sent fence is now counted
  through a two-stage ``cmc_sync`` (``u_store_response.u_fence_sync``), which lands two edges
  after the fence, before the synchronized core reset takes the count as stale three edges after
  rst_n falls. The chain is listed as a reset crossing, qualified by the port's own valid, write
  and tag registers and the store's ready. All twelve bench runs pass after the change
  (``make bench``, ``double_reset`` included), and the CI sign-off groups of the top (lock,
  design, bench, coverage, mutants) pass. ``signoff run --only crossings`` on a copy of the
  top's configuration pointed at this run's placed top and the partitions' early views passed
  9 of 9 items, with the new entry matching ``u_store_response.u_fence_sync.stage1``.
- The setup and hold misses. ``make PARTITION_VIEWS=early`` hands that variable to the
  environment of every recipe, so the early-view top's routed repairs and its final stage loaded
  the early views, not the routed ones that the flow's comment promised: its final stage read
  +11.8 ps of setup on the early views, where sign-off read -8.9 ps on the routed ones. On this
  run's early-view top, after its detailed route, ``signoff run --only slack,clocks`` on a copy of
  the configuration that names the same early views read -20.369 ps at SS, and the flow's own
  timing of that database on those views read -20.369 ps too. From 6c0ffee every routed stage
  loads the routed views. The hold misses searched by the routed repairs' own steps were also
  taken at FF only, while the top's input ports bind at SS, where the clock arrives later against
  the same minimum input delay; from 897d885 the top searches both corners.
- The clock slew. ``store_req_credit`` (``u_store_request.credit_q``) is placed at the writeback
  partition's credit pin, 82 um west of the strip's one leaf buffer, which the tree builder hangs
  all six plain strip registers on. From 02185c8 a strip register more than 40 um from the strip's
  tap gets a tap of its own beside it, which the branch padding balances (3 BUFx12 here).

The partitions
--------------

Every stage of both partitions gave the figures of run 044, to the tenth of a picosecond:

=========================  =====================  =====================
Stage                      cmc_bank               cmc_writeback
=========================  =====================  =====================
placement                  -2.7 / +4.0 ps         +12.1 / -9.6 ps
clock tree repair          +0.8 / -17.3 ps        -1.3 / +7.0 ps
global route               +1.9 / -12.8 ps        +0.8 / +8.6 ps
detailed route             -3.7 / -6.9 ps         -36.2 / +6.5 ps
routed repair              +4.7 / +2.0 ps         +1.6 / +6.5 ps
SLVT swaps                 (none)                 +11.6 / +7.2 ps
final (extracted)          +10.9 / +1.9 ps        +11.6 / +7.2 ps
=========================  =====================  =====================

(setup WNS / hold WNS). The bank's detailed route took 23 min, the writeback partition's 59 min
(18.6 GB peak), and the writeback partition's routed repair routed every net again in 50 min.

``make signoff-cmc_bank`` (``signoff run signoff/cmc_bank.toml -j 8 --record``)::

    figures: ... synth_cells=29070 die_area_um2=14053 core_area_um2=13043 cell_area_um2=4550.9 wire_length_um=2.0874e+05 power_mw=35.309 period_ns=0.943 setup_slack_ns=0.012042 hold_slack_ns=0.001885 timed_endpoints=22074 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS cmc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``make signoff-cmc_writeback`` (``signoff run signoff/cmc_writeback.toml -j 8 --record``)::

    figures: ... synth_cells=40237 die_area_um2=13168 core_area_um2=11985 cell_area_um2=7499.1 wire_length_um=4.3716e+05 power_mw=9.7318 period_ns=0.943 setup_slack_ns=0.011606 hold_slack_ns=0.007184 timed_endpoints=41106 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS cmc_writeback: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. image:: 045-bank-routed.png

.. image:: 045-writeback-routed.png

The top
-------

The top was built on these partitions' routed views from synthesis (``make
build/cmc_top/6_final.gds``, the flow of ``make signoff``), at 1fe283e. A second build, placed,
clocked and routed on the early views, was stopped twice in its routed repair by the kernel's
out-of-memory killer: its repair's session (17 GB) waits while a session of its own routes every
net (15 GB), beside the first build's detailed route, so it was given up. Only the first build
is reported here.

========================  ===========  ==========  ==========
Top stage                 Setup WNS    Setup TNS   Hold WNS
========================  ===========  ==========  ==========
placement                 +17.4 ps     0           -30.2 ps
clock tree repair         +1.3 ps      0           +9.1 ps
shift-mode hold repair    (shift)      0           +10.3 ps
global route              -20.4 ps     -99.0 ps    +10.1 ps
detailed route            -22.5 ps     -551.6 ps   -9.0 ps
routed repair, extracted  +12.4 ps     0           +2.3 ps
second routed repair,     +7.6 ps      0           +3.3 ps
extracted
final (extracted)         +7.6 ps      0           +3.3 ps
========================  ===========  ==========  ==========

The detailed route ended with 0 markers in 35 min (16.9 GB peak). The clock tree stage gave
``store_req_credit`` its own tap (``FLW-0178 Strip register store_req_credit$_SDFF_PN0_ at x
135.6 um has a clock tap of its own``). The first routed repair swapped 435 cells to SLVT and
inserted 13 slew buffers and 31 hold buffers; its incremental route of the 87 changed nets
stopped on ``bs_req_data[541]$_DFF_P_/SE`` with no access point (DRT-1231), so it routed every
net again in a session of its own, to 0 markers. The second repair's clock plan found nothing to
pad or upsize (``-24.8 to +40.8 ps from the mean against a window of 47.2 ps``); it buffered 18
nets over the slew limit less 10%, and its incremental route stopped the same way on
``u_store_request.input_data[289]$_DFF_P_/SE`` and routed every net again (27 min, 18.3 GB
peak). The repairs' own closing lines (hold -29.3 ps and -28.3 ps) are timed on the new wires
before extraction; the next stage's extracted figures are those in the table.

That second route of every net moved one wire past the limit: ``net13033``, from the SLVT
BUFx24 ``wire13037`` at (275.0, 79.7) um down to ``store_rsp_data[271]$_DFF_P_/SI`` at
(287.3, 8.4) um, 37.4 fF of wire, reads 334.9 ps against 320 ps at SS. The SLVT swaps that
follow can do nothing for it: its driver is already the strongest cell of its footprint, and a
buffer needs a route, which this flow's incremental route at the top does not finish (DRT-1231).

Top sign-off, ``signoff run signoff/cmc_top.toml -j 12 --record --out build/signoff/cmc_top``
(the command of ``make signoff-cmc_top``, run directly so that the partitions' sign-off runs of
this run stand)::

    FAIL  electrical   7 of 13 items passed, 80 s
            fail slew/func/SS: 1 pins over; worst store_rsp_data[271]$_DFF_P_/SI 0.3349 ns (at most 0.32)
            (the same pin in every mode and corner: TT 0.3323 ns, FF 0.3314 ns)
    PASS  slack        30 of 30 items passed, 82 s
    PASS  clocks       16 of 16 items passed, 412 s
    PASS  crossings    9 of 9 items passed, 59 s
    PASS  power        4 of 4 items passed, 196 s
    PASS  ir           2 of 2 items passed, 651 s
    OPEN  drc          3 of 4 items passed, 1714 s
            fail rule/M4.W.3: 778 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    figures: ... synth_cells=16973 die_area_um2=1.1525e+05 core_area_um2=1.1217e+05 cell_area_um2=3570.4 wire_length_um=4.5146e+05 power_mw=159.16 period_ns=0.943 setup_slack_ns=0.007623 hold_slack_ns=0.000553 timed_endpoints=26282 exceptions=18 excepted_endpoints=1850 max_delays_ns=10.943
    SIGNOFF FAIL cmc_top (not signed off): 27 passed; failed: electrical; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Run 044's four misses are gone: crossings, slack (setup +7.6 ps, hold +0.6 ps over every mode
and corner) and clocks pass. IR drop reads 1.30% (VDD) and 1.52% (VSS, 10.6 mV) against 2.4%.
The drc row stays open on the 'tool:' row of signoff/pending; ``make check-top-drc-sram``
finds all 778 M4.W.3 markers on SRAM supply pins (u_bank0 266, u_bank1 400, u_bank2 112) and
233,879 markers of 17 stock rules, as the run counted them. The top is not signed off: its one
true miss is the slew on that scan input.

Flat timing (``make flat-timing``, stitched parasitics, the partitions' and the top's sign-off
netlists and SPEF of this run)::

    flat-timing: func SS setup worst slack -18.3 ps        (u_writeback/fill_op[2] into u_bank0/u_op_queue.entry1[11])
    flat-timing: func SS hold worst slack 4.1 ps
    flat-timing: func FF setup worst slack 184.1 ps
    flat-timing: func FF hold worst slack 1.1 ps
    flat-timing: shift SS hold worst slack 4.1 ps, shift FF hold worst slack 3.3 ps
    flat-timing: every session: max slew violations 1 pins, 0 of them inside the partitions
    flat-timing: every session: parasitics missing on 3053 driver pins (annotation.rpt)

Against run 037 (-60.0 ps at SS, 15 pins inside the partitions over the slew limit), setup at SS
improved by 41.7 ps and no pin inside a partition is over the limit; the one pin over is the
top's scan input above. Setup at SS still misses by 18.3 ps: 20 of 50 timed bank buses use more
than their budget at SS (evict_credit in u_bank0 the most, 74.4 ps over), none at FF.
``make budget-record`` wrote the after column of doc/budget_record.rst from this run. The 3,053
driver pins without parasitics were not read in this run.

Own checks on this run's final layouts (``make -k own-checks``)::

    count_slvt: 592 of 30544 cells are SLVT (1.9%, limit 32%)          (bank; writeback 4.2%, top 2.7%)
    check_floorplan: PASS                                               (each level: utilization, macros, pins, chains, outline 1.93, channels 7.78 to 8.21 um)
    check_clock_tree: clk at ss, 34570 pins, insertion 541.7 to 681.8 ps, mean 587.7 ps, skew 140.1 ps, bar 47.2 ps
    check_clock_tree: FAIL clk: 713 of 19839 port registers lie beyond 47.2 ps of the mean, worst u_writeback/req_valid$_SDFF_PN0_/CLK at 70.3 ps off
    check_clock_tree: PASS                                              (FF)
    check_figures: PASS                                                 (hit latency 7 cycles, 4,000 lookups per 1,000 cycles)
    top_power_ir: PASS power 183.67 mW (top cells 32.71), VDD 13.67 mV 1.953%, VSS 10.26 mV 1.465%, limit 2.4%
    check_drc_sram_pins: PASS 778 M4.W.3 markers, all 778 on SRAM supply pins

The flat clock tree check fails at SS: the writeback partition's registers spread over 115.0 ps
(566.9 to 681.8 ps), and its latest ones sit up to 70.3 ps from the mean of all port registers;
the banks' spread is 36.5 ps each. Run 037 failed the same check with 1,004 registers, 59.0 ps
the worst. It passes at FF.

``make -k check-sims``: the four-state reset simulation passes at every level (``xprop: PASS``,
the top with default, idle-X and 64-cycle resets), and the scan flush of the bank's routed
netlist passes. The scan flush of the writeback partition passes; the top's (all 16 chains through the partitions' netlists) was still simulating at this commit and has no verdict here.

``make handoff`` wrote the 38 files of build/handoff from this run's final databases, the top's
included; the top's database is not signed off. ``signoff run signoff/cmc_bank.toml --release -j 4`` on this run's bank::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cmc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``signoff run signoff/cmc_writeback.toml --release -j 4`` on this run's writeback partition::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cmc_writeback: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top had no release run. Release 1.0 is not marked: the top is not SIGNOFF PASS.

.. image:: 045-top-floorplan.png
