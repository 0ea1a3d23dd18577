Run 049: the mended RTL laid out again from an empty build folder
=================================================================

The RTL was mended for seven port defects and for the two faults that the review of the mends
found (doc/design_review.rst, P1 to P9). This run laid every level out again from an empty
build folder, in a clean clone with the build folder under /var/cache, at 8 threads a stage.
It began at 15:44 UTC as ``make -j 3 -k signoff PARTITION_VIEWS=early`` at commit 38c63f4. Four
faults that the run itself showed were mended as it went, each in a commit of its own, and the
clone was brought forward to each. Only the stages whose inputs changed were built again (the
stamps go by content), through make invocations of their own beside the first.
flow/step_timer logged every step in build/steps.tsv; the excerpt is in
runs/049-steps.tsv.

========  ==========  ================================================================================
Time      Commit      Event
========  ==========  ================================================================================
15:44     38c63f4     ``make -j 3 -k signoff PARTITION_VIEWS=early`` from an empty build folder
16:16     fa818ed     The top's clock tree stage stopped (``invalid command name "NULL"``): the clear
                      command's registers, placed in the channel west of the writeback partition, went
                      to an ingress tap 200 um north and ended on the root net. They now hang on the
                      strip's trunk. The top was built again from synthesis, with 02450c6 (P8, P9)
16:38     1dc6e44     The writeback partition's global route read -68.5 ps of setup from the
                      ``fill_credit`` input through the walker's new order logic. The credit is now
                      registered first; the partition was built again from synthesis (-0.5 ps at its
                      global route), and the top from its floorplan on the new early views
17:56                 The writeback partition's detailed route was stopped by the kernel for memory
                      (exit 137, 18.1 GB) when the bank's routed repair was started beside it and the
                      top's detailed route; it was run again alone beside the top's
17:38     acf14f1     The bank's sign-off failed slack on one endpoint: hold -1.6 ps at SS from
                      ``scan_in[0]`` into ``evict_data[17]/SI``. The routed repair searched hold misses
                      at the fast corner alone; it now searches both
18:55     e10bd6a     The bank's sign-off then failed electrical: the repair had slowed the port's
                      input buffer to a hold cell, 402 ps of slew at the SI pin against 320. Buffer
                      slowing now stops before a step that adds a pin over the slew limit; the
                      repair put an HB4 at the SI pin instead (hold +8.5 ps there)
19:50     d5f1a5b     The writeback partition's sign-off failed electrical on two buffered nets of 53
                      and 88 pins, up to 336 ps at SS and 354 ps at FF against 320, where its repair
                      at a 5% margin had seen none over 304. Its repair now takes a 20% margin and
                      routed 45 nets again. The top's repairs were already running, so its first
                      three routed repairs (6_3 to 6_6) were timed on the partition's views from
                      before this repair, and the later stages on the new ones
========  ==========  ================================================================================

The first make stopped the writeback partition's detailed route at 17:56 by starting the bank's
repair beside it and the top's detailed route: three routing sessions of 18, 14 and 13 GB do not
fit in 47 GB. Every later step kept to two.

Partitions
----------

Both partitions were signed off at d5f1a5b's flow, with the testbench of 58b943b::

    SIGNOFF PASS cmc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cmc_writeback: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ==================  ==================  ==================  ==================
Figure                     cmc_bank, run 048   cmc_bank, run 049   writeback, run 048  writeback, run 049
=========================  ==================  ==================  ==================  ==================
Cells at synthesis         29,070              29,715              40,237              40,831
Global route, repaired     +1.9 / -12.8 ps     +1.1 / -7.8 ps      +0.5 / +6.7 ps      -0.5 / +7.4 ps
Detailed route             30 min              45 min              50 min              53 min
Sign-off, setup / hold     +12.1 / +1.9 ps     +10.1 / +1.9 ps     +13.5 / +3.5 ps     +11.1 / +8.0 ps
Power (TT)                 35.308 mW           35.779 mW           10.935 mW           10.36 mW
=========================  ==================  ==================  ==================  ==================

The bank's routed repair now finds the slow corner's hold misses on its input ports, which the
fast corner's search had left::

    [INFO FLW-0193] holdpad_0 (HB4xp67_ASAP7_75t_L) put ahead of evict_data[17]$_DFF_P_/SI, hold slack now 8.5 ps, setup slack 130.1 ps.
    [INFO FLW-0192] 4 buffers slowed and 1 hold cells put at endpoints; hold WNS 1.6 ps.

The writeback partition's global route read -68.5 ps before the walker's credit was registered
and -0.5 ps after it::

    Startpoint: fill_credit[3] (input port clocked by clk)
    Endpoint: u_walker.order_state[1]$_SDFFE_PN0P_
                             -68.5   slack (VIOLATED)

The top
-------

The top was placed, clocked and routed on the partitions' early views of 1dc6e44 and repaired
on their routed views. Its slew repair stage put two buffers in and routed every net again
(27,580 nets, 0 markers), since that stage still goes to a route of every net::

    6_1_GROUTE: setup WNS -13.9 ps, TNS -16.1 ps, hold WNS 10.0 ps
    6_3_ECO: setup WNS 13.9 ps, TNS 0.0 ps, hold WNS -44.1 ps
    6_7_SWAP: setup WNS 14.7 ps, TNS 0.0 ps, hold WNS 2.1 ps
    6_FINAL: setup WNS 10.2 ps, TNS 0.0 ps, hold WNS -3.4 ps

Its sign-off was started with make's ``-o`` on the top's final database, because the stamps of
its first three repairs hold the writeback views from before d5f1a5b; ``make signoff`` at that
commit repeats the top's routed repairs from 6_3::

    SIGNOFF FAIL cmc_top (not signed off): 25 passed; failed: slack, clocks, goals; open: drc
    FAIL  slack        24 of 30 items passed
            fail hold/func/SS: -0.001641 ns (at least 0), req0_data[42] to u_port0.request0[23]$_DFFE_PP_/D; 2 of 12542 endpoints miss
            fail hold/shift/SS: -0.062587 ns (at least 0), preset_n to u_config.u_apb_pin_sync.stage1$_DFF_P_/D; 3 of 12545 endpoints miss
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 172.68 ps (at most 60), u_apb.snap_range_lost[1]$_SDFFE_PN0P_/CLK; 46 of 4467 pins over
    FAIL  goals        2 of 3 items passed
            fail die_area_um2: 1.1627e+05 (at most 1.1525e+05)
    OPEN  drc          3 of 4 items passed (895 M4.W.3 markers, on the 'tool:' row)

The crossings check passes and takes the registered ``bs_req_valid`` and the new ``preset_n``
synchronizer as their entries state; rtl, equiv, lvs, gatesim (24 of 24), mutants, power
(162.43 mW) and ir pass. The shift miss is the new synchronizer's input, which has a hold false
path in the func constraints and none in the shift ones. The die grew because the floorplan
sizes the top's outline from the partitions and the bands (FLW-0121), and the writeback
partition of the mended RTL is larger at its 56% starting utilization.

Flat timing on the partitions' and the top's sign-off netlists and parasitics::

    flat-timing: func SS setup worst slack 6.9 ps
    flat-timing: func SS hold worst slack -20.4 ps
    flat-timing: func FF setup worst slack 196.3 ps
    flat-timing: func FF hold worst slack -15.6 ps
    flat-timing: shift SS hold worst slack -62.6 ps
    flat-timing: shift FF hold worst slack -57.1 ps

The func miss is the top's own hold miss against the flat mean register. The shift miss runs from
``preset_n`` into ``u_config.u_apb_pin_sync.stage1``, whose input has a hold false path in the func
constraints and none in the shift ones.

``make check-sims`` (with ``-o`` on the top's final database) passes on run 049's netlists: the
four-state reset simulation of every level, and the scan flush of both partitions and of the
top's chains through the partitions' netlists::

    xprop: PASS
    scan_flush: cmc_bank PASS
    scan_flush: cmc_writeback PASS
    scan_flush: cmc_top PASS

Not done in this run: an ECO for the top's two hold endpoints, the cause of the ``pclk`` tree's
slew, the shift constraints of the new synchronizer, holding the partitions to the frozen
outline, the own checks, the budget record and the
flat clock tree check on the new top, and ``signoff run --release`` and ``make handoff``. The
first make's three dropped stages and the killed route are in runs/049-steps.tsv with exit
statuses 1, 137 and 143.
