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

Two builds of the top run on these partitions: one on the routed views from synthesis (``make
build/cmc_top/6_final.gds``, the flow of ``make signoff``), and one placed, clocked and routed on
the early views and repaired on the routed views (``make PARTITION_VIEWS=early``). Neither had
reached its final stage when this part of the record was written, and the top has no sign-off
verdict in it.
