Run 043: the routed repair's stops found, the partitions signed off again, the top on their views
==================================================================================================

Run 043 continues run 042's build folder, which began empty at c824542. Every stage up to the
detailed route kept run 042's result: their inputs did not change in content, so ``make`` did not
run them again. Only the routed repair, final and abstract scripts changed, each in a commit of
its own, and the stages that read them ran again at each:

========  ================================================================================
Commit    Change
========  ================================================================================
bee022d   SLVT swaps before the global router starts to track changes; 83acd20's stripping
          of passing nets and two-site padding taken out again
512995e   A net over the slew limit first gets the SLVT twin of its driver; the writeback
          partition's repair margin is 2%
83320e3   Those swaps taken from the pins over their own limits, with no design-wide limit
074392e   Constraints read after the extracted parasitics (routed repair, clock plan, final
          timing, abstracts)
6f8ef74   Where the incremental route stops or ends with markers, every net is stripped and
          routed in a session of its own (flow/eco_route.tcl)
========  ================================================================================

Every OpenROAD stage ran at 8 threads, the probes at 2 to 6.

Why the writeback partition's routed repair stopped
---------------------------------------------------

Run 042 blamed the route's three stops on the scan enable of
``g_intake[1].u_intake.g_entry[2].u_control.q[20]$_DFF_P_`` on nothing that it could find. Two
causes were found in this run, one in the flow and one in the router.

The flow: ``global_route -end_incremental`` removes the wires of every net that the global router
saw change since ``-start_incremental``, and a master swap counts as a change. A probe on run
042's detailed route database swapped one buffer (``load_slew6302``, the scan enable's driver)
after ``-start_incremental``; the net kept its wire through the swap and lost it at
``-end_incremental`` (unwired signal nets 36 before, 38 after). So the 1,318 SLVT swaps of run
042 had sent every net on those cells back to the detailed router, where the repair's own count
said 4. With the swaps moved before ``-start_incremental`` (bee022d), the repair logs what the
router gets::

    [INFO FLW-0162] 4 nets touch new, moved or resized cells.
    [INFO FLW-0172] 4 nets to route again: 4 on changed cells, 0 more taken by the global router.

The router: the route still stopped on the same pin, with those 4 nets only (bee022d, stopped by
hand). Three probes on run 042's detailed route database, ``detailed_route`` in a session of its
own at the stage's settings:

==============================================  ===================================================
Probe                                           End
==============================================  ===================================================
The routed database, nothing changed            first pass at 80% with 214 markers, then DRT-1231
                                                on the same scan enable pin
The same, with ``-no_pin_access``               the same
Every wire stripped and the database written,   first pass ends with 21,830 markers, the figure of
then routed in a new session                    the detailed route stage's own first pass; stopped
                                                by hand in the second
==============================================  ===================================================

So the detailed router cannot route again the database that it routed, whatever the repair
changes, but routes it afresh as it did the first time. The cause inside the router is not
found: the pin's preferred access point lies 15 nm above a routing-cell boundary (the flop's row
starts 30 nm below it), which may put the pin in one worker and its access points in the next.
The top's first routed repair stopped the same way in this run (``store_rsp_data[50]$_DFF_P_/SE``,
flow at 83320e3, stopped by hand). Since 6f8ef74 the routed repair tries the incremental route
and, where it stops or ends with markers, strips every wire and routes every net in a session of
its own; the writeback partition, whose incremental route always stops, goes straight there.

What the writeback partition's repair does now
----------------------------------------------

Its four pins over the slew limit (net2461: ``_63810_/A1`` 323.1 ps and three more, limit 320 ps
at SS) get no buffer: the SLVT twin of the net's driver ``place2461`` (BUFx6f) brings them to
312.3 ps with no wire moved, and the partition's repair margin is 2%, so repair_design adds
nothing, no net is routed again, and the stage takes 6 minutes.

Sign-off's timing disagreed with the flow's by 15.2 ps on the inputs (512995e's build): the flow
had setup +10.5 ps, sign-off -4.7 ps on ``evict_sector[3]`` into
``g_intake[0].u_intake.head_control[29]``, 2 endpoints. The SDC's input delays refer to the
register nearest the mean clock arrival, which the sign-off library picks when the SDC is read;
the flow read it before the parasitics, and took a register at 308.9 ps at SS where sign-off took
one at 324.1 ps. From 074392e the routed repair, clock plan, final timing and abstracts read the
SDC after the parasitics, once (a second read would add its input delays to the first).

=========================  ===========  ==========  ==========
Writeback stage (074392e)  Setup WNS    Setup TNS   Hold WNS
=========================  ===========  ==========  ==========
detailed route             -36.2 ps     -3,725.8    +6.5 ps
routed repair              +10.7 ps     0           +6.5 ps
final (extracted)          +10.7 ps     0           +6.5 ps
=========================  ===========  ==========  ==========

The repair swapped 1,332 cells for setup and ``place2461`` for slew (FLW-0174), touched no net,
and its database came out byte for byte the same at 83320e3 as at 512995e.

Sign-off of the partitions
--------------------------

``signoff run signoff/LEVEL.toml -j 8 --record`` on the 074392e builds (the builds at 6f8ef74 are
the same databases: the routed repair's route script does not run where no net changed, and the
bank's incremental route ended clean)::

    cmc_bank:      setup_slack_ns=0.012042 hold_slack_ns=0.001885 power_mw=35.309
    SIGNOFF PASS cmc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    cmc_writeback: setup_slack_ns=0.010658 hold_slack_ns=0.006536 power_mw=9.7296
    SIGNOFF FAIL cmc_writeback (not signed off): 26 passed; failed: clocks
        fail slew/func/TT: 65.317 ps (at most 60), g_slot[1].u_slot.u_word.q[50]$_DFF_P_/CLK; 1 of 9776 pins over

The writeback partition's one miss is a register clock pin on a branch of its clock tree, not a
leaf: ``clkbuf_2_0__f_g_slot[1].u_slot.u_word.gated_clk`` (BUFx12) drives 13 leaf buffers, a
dummy load and that one flop, whose pin reads 73.1 ps at SS and 65.3 ps at TT. The slew is the
wire's: the driver's SLVT twin gives 63.3 ps at TT, BUFx16f SLVT 59.9 ps and BUFx24 SLVT 58.9 ps
(probe on the final database). Each needs a new footprint, so the net must be routed again, which
in this partition means every net (above). The flow's clock plan finds the same pin (73.1 ps at
SS over its 64 ps bar) and plans that one upsize.

The bank's routed repair at 074392e swapped 111 cells to SLVT, slowed 1 buffer for hold, and
routed its 28 changed nets incrementally to 0 markers; its final timing read setup +10.9 ps and
hold +1.9 ps, and sign-off +12.0 ps and +1.9 ps (above).

A fix for the writeback partition's clock pin, tried
----------------------------------------------------

The clock plan (flow/eco_clock_plan.tcl at SS) on the partition's routed repair database planned
one upsize, of ``clkbuf_2_0__f_g_slot[1].u_slot.u_word.gated_clk``, and no pad. The routed repair
was run once more by hand on that database as a stage of its own (``ECO_FROM=6_3_eco
ECO_STAGE=6_3_clk``, the plan, ``ECO_CLOCK_STRONG=BUFx24_ASAP7_75t_SL``). The new footprint sent
it to the route of every net in a session of its own, which ended with 0 markers in 48 min 30 s
(19 GB peak)::

    6_3_CLK: setup WNS 1.6 ps, TNS 0.0 ps, hold WNS 6.5 ps      (placement estimates on new nets)

The final timing and sign-off of that database did not run: the machine stopped during its final
stage. From ff07101 the partition's one routed repair applies the clock plan itself (run 044).

The top on the partitions' views (d57df23)
------------------------------------------

``make -k -j 2 build/cmc_top/6_final.gds`` on the 074392e partitions, every stage at 8 threads:

=========================  ===========  ==========  ==========
Top stage (d57df23)        Setup WNS    Setup TNS   Hold WNS
=========================  ===========  ==========  ==========
placement                  +31.9 ps     0           -41.7 ps
clock tree repair          +3.3 ps      0           +8.6 ps
global route               -104.2 ps    -1,932.9    +9.0 ps
detailed route             0 markers
routed repair, before      -7.1 ps                  -14.5 ps
routed repair, after       +10.8 ps     0           -22.9 ps
=========================  ===========  ==========  ==========

The routed repair swapped 126 cells to SLVT and 4 drivers for slew (FLW-0174), added 11 buffers
and 9 hold buffers, and routed its 40 changed nets incrementally to 0 markers; its hold figure is
on placement estimates for the new nets. The second routed repair (clock plan: no pad, one
upsize) had started when the machine stopped; the top's final stage, GDS and sign-off did not
run in this run.

Run 043 has no layout picture: its build folder was lost with the machine before one was drawn.

Not run in run 043: the top's sign-off, the flat timing, the own checks on final layouts, the
budget record and the hand-off views.
