Run 051: the top's clock plan against the whole design's mean
==============================================================

Run 050's top left one own check failing: the flat clock tree check at SS found 215 of 19,884
port registers beyond 47.2 ps of the mean arrival, all of them the top's own request and response
registers of ports 1 to 3, late by up to 60.7 ps. This run adds a last routed repair to the top,
6_10_clock, and takes the top from run 050's 6_9_swap database through it, the final stage and
sign-off, in run 050's build folder, whose partitions it keeps. It began at 04:10 UTC with ``make
build/cmc_top/6_10_clock.odb`` at commit 136d345 (``-o`` on the 6_9_swap database and on the
partitions' final databases, GDS and views, which builds nothing before the new stage), at 8
threads a stage. flow/step_timer logged the flow's steps and the top's sign-off; the excerpt is in
runs/051-steps.tsv.

Cause and fix
-------------

The top's repairs hold its registers to the top's own mean arrival, and the flat check holds
every port register to the mean over all levels, which the partitions' 30,397 registers set. In
run 050 the top's mean at SS lay 15.9 ps after the flat mean (574.0 against 558.1 ps). The
ingress tap ``clktrunk_26`` carried 526 registers at a mean of 615.9 ps at SS, 25 ps after its
neighbour ``clktrunk_27``, and with them the request registers of ports 2 and 3::

    TAP clktrunk_26    n= 526 mean  615.9 min  611.2 max  632.3
    TAP clktrunk_23    n= 452 mean  604.8 min  601.0 max  608.6
    TAP clktrunk_22    n= 228 mean  599.7 min  592.4 max  614.5
    TAP clktrunk_27    n= 501 mean  590.9 min  588.5 max  593.4

The new stage plans at SS with that corner alone loaded (flow/top_clock_flat_plan.tcl). Each
partition's registers are taken at its clock pin's arrival plus the midpoint of its view's
insertion delay under the constraints' late derate, weighted by its count of registers and SRAMs
in its final netlist; the top's registers at their own arrival. A top register on a port path
that arrives later than that mean by more than 80% of the window (37.7 ps) gets the clock
buffers on its path swapped for their SLVT twins, nearest to the register first, as long as the
buffer drives no partition's clock pin and keeps every port register under it within the margin
on the early side. Each swap is timed before the next. flow/eco.tcl then applies the swaps with
its usual slew, setup and hold repair, and routes the changed nets again::

    [INFO FLW-0254] Partition u_bank0: clock pin at 346.8 ps, 5142 registers at about 566.0 ps at SS.
    [INFO FLW-0254] Partition u_writeback: clock pin at 194.3 ps, 9829 registers at about 540.1 ps at SS.
    [INFO FLW-0255] Whole design at SS: 30397 partition and 4291 top registers, mean 553.0 ps; 1696 top registers on port paths; window 47.2 ps, trigger 37.7 ps.
    [INFO FLW-0258] Flat clock plan at SS: mean 552.2 ps, top port registers -12.7 to +36.7 ps from it against a window of 47.2 ps; 71 clock buffers to swap to BUFx12_ASAP7_75t_SL, 0 registers left over the trigger.

The estimate read each partition 2 to 9 ps earlier than run 050's flat timing had (bank 0: 566.0
against 571.6 ps; the writeback partition: 540.1 against 549.5 ps), so the plan lies a little
earlier than needed. The 71 buffers are the leaves and inner buffers of the taps ``clktrunk_26``
(20), ``clktrunk_23`` (34), ``clktrunk_22`` (5), ``clktrunk_27`` (9) and ``clktrunk_20`` (2), and the
padding buffer ``clktrunk_110`` ahead of ``clktrunk_26``.

The routed repair
-----------------

The stage's hold figures include the flow's 20 ps input margin::

    6_10_CLOCK_BEFORE: setup WNS 12.6 ps, TNS 0.0 ps, hold WNS -10.0 ps
    [INFO FLW-0190] Clock plan applied: 0 leaf buffers padded, 71 drivers upsized.
    6_10_CLOCK_CLOCK: setup WNS 16.9 ps, TNS 0.0 ps, hold WNS -6.1 ps
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0172] 81 nets to route again: 81 on changed cells, 0 more taken by the global router.
    6_10_CLOCK: setup WNS 16.9 ps, TNS 0.0 ps, hold WNS 2.2 ps
    6_FINAL: setup WNS 20.6 ps, TNS 0.0 ps, hold WNS 6.5 ps

The plan took 8 minutes and the repair 28, most of it the incremental detailed route, which
ended with 0 markers after six passes.

Sign-off
--------

Sign-off of the top at 136d345 (``make build/signoff/cmc_top.status``, with ``-o`` on the
partitions' results)::

    SIGNOFF OPEN cmc_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  drc          3 of 4 items passed, 2855 s
            fail rule/M4.W.3: 824 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (125.90, 219.89) in cmc_top, ...
    figures: ... die_area_um2=1.1525e+05 ... power_mw=162.57 period_ns=0.943 setup_slack_ns=0.020648 hold_slack_ns=0.006491

The drc row was tried again, as every run tries it, and stays: the same 824 markers on the tag
SRAMs' supply pins. With ``--release`` (``signoff run signoff/cmc_top.toml --release -j 6``)::

    SIGNOFF FAIL cmc_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

=========================  ====================  ====================
Figure                     Top, run 050          Top, run 051
=========================  ====================  ====================
Sign-off setup, hold       +12.6 / +3.7 ps       +20.6 / +6.5 ps
Port skew, SS/TT/FF (clk)  43.6 ps at SS         26.7 / 28.0 / 30.0 ps
Clock slew at TT           34.3 ps               34.4 ps
Power (TT)                 162.39 mW             162.57 mW
IR drop, VDD and VSS       1.31% and 1.54%       1.31% and 1.54%
Drc markers (M4.W.3)       824                   824
=========================  ====================  ====================

Checks after sign-off
---------------------

Flat timing on run 051's netlists and stitched parasitics (``make flat-timing``) meets setup and
hold in both modes::

    func/SS   setup worst slack 11.4 ps     hold worst slack 19.1 ps
    func/FF   setup worst slack 200.6 ps    hold worst slack 1.3 ps
    shift/SS  setup worst slack 6444.1 ps   hold worst slack 19.1 ps
    shift/FF  setup worst slack 6831.3 ps   hold worst slack 6.5 ps

Own checks (``make -k own-checks``):

===========================  ==============================================================================
Check                        Result
===========================  ==============================================================================
SLVT share                   PASS: 2.0% bank, 2.4% writeback, 2.6% top (limit 32%)
Floorplan                    PASS at every level, as in run 050
Flat clock tree              PASS at SS: 19,884 port registers within 47.2 ps of the mean of 557.2 ps, worst
                             ``u_bank0/evict_data[47]`` at 44.2 ps, the top's latest ``u_port3.request0[27]``
                             at 38.4 ps; PASS at FF (worst ``clear_start`` at 41.6 ps)
Workload figures             PASS: hit latency 7 cycles, 3,980 lookups per 1,000 cycles
Top power and IR             PASS: 188.16 mW with the partitions, VDD 2.04%, VSS 1.72% (limit 2.4%)
Top drc on SRAM pins         PASS: 824 of 824 M4.W.3 markers on the tag SRAMs' supply pins
Top registers against RTL    PASS: 4,480 of 4,480 register bits have the RTL's next state (SAT proof)
===========================  ==============================================================================

The top's tree now spreads 79.8 ps at SS (run 050: 94.8 ps), and its mean lies 11.8 ps after the
flat mean (run 050: 15.9 ps).

The budget record (doc/budget_record.rst, ``make budget-record``) has 8 of 50 timed bank buses
over their budget at SS (run 050: 9) and none at FF. The request buses gained most:
``req_inst`` is 14.6 ps over (run 050: 30.8 ps), and ``rst_n`` is no longer over. ``rsp_port``
rose from 13.8 to 22.4 ps over, since the top's response registers on the swapped taps now
capture earlier. ``fill_err`` (24.3 ps) and ``fill_data`` (18.8 ps) come from the writeback
partition and are about as before (24.4 and 18.9 ps).

The top's scan flush (``make scan-flush-cmc_top``) passes: all 16 chains flush through the
partitions' netlists. ``make bench`` passes its twelve runs, and ``make handoff
PARTITION_VIEWS=early`` (with ``-o`` on every level's final database and GDS) wrote its 38 files.
The four-state reset simulation and the partitions' scan flushes, which read only the RTL and
the partitions' unchanged layouts, were not run again; run 050 passed them.
