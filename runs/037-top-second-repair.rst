Run 037: the top's second routed repair, SLVT swaps and sign-off
=================================================================

Commit 00fbf66, ``make gds-cmc_top`` on run 036's first routed repair (``-o`` for it and for
every partition view, GDS and final database), then ``signoff run signoff/cmc_top.toml -j 8
--record``.

.. image:: 037-top-routed.png

Second routed repair (stage 6_4_eco)
------------------------------------

The clock plan, timed at SS with that corner alone loaded, read run 036's layout as sign-off
had (mean 732.4 ps, -54.6 to +25.5 ps), and padded the early half of the central ingress
branch::

    [INFO FLW-0195] Clock plan at ss: 3893 registers, mean 732.4 ps, -54.6 to +25.5 ps from it against a window of 47.2 ps; 18 leaves to pad, 1 drivers to upsize.
    [INFO FLW-0190] Clock plan applied: 18 leaf buffers padded, 1 drivers upsized.

A first try of this stage, with the slew margin raised to 10% but no limit on the partitions'
pins, routed clean, and sign-off then passed clocks (16 of 16) but still found two of run 036's
slew pins (place3208/Y 325.0 ps, place3235/Y 321.1 ps): repair_design had not buffered their nets.
Reading that layout with a limit of 320 ps on every pin showed why the flow's repairs had left
long nets alone: 1,309 input pins of the partitions, on 407 nets, read over 320 ps at SS, up to
875.0 ps at bank 3's cfg_base[0], driven by one INVx4 across all four banks (79 fF of wire). The
partitions' views carry no slew limit on their inputs, and each partition was built for a BUFx4
driving each input. Sign-off of the top does not see this either. The stage now sets the slow
corner's limit on every pin before it repairs (ECO_MAX_SLEW)::

    [INFO RSZ-0034] Found 438 slew violations.
    [INFO RSZ-0038] Inserted 863 buffers in 438 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO FLW-0162] 1372 nets touch new, moved or resized cells.
    [INFO DRT-0199]   Number of violations = 7233.
    [INFO DRT-0199]   Number of violations = 272.
    [INFO DRT-0199]   Number of violations = 161.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.                     (24 minutes, 18.1 GB peak)
    6_4_ECO: setup WNS 11.1 ps, TNS 0.0 ps, hold WNS 6.9 ps           (new nets on placement estimates)

A trial of a driver upsizing pass that also took drivers of slow load pins, on run 036's final
database, cascaded: stronger drivers loaded the nets ahead of them, and load pins read up to
875 ps after three rounds. The pass now takes only drivers whose own pin misses; in this run
repair_design left none.

SLVT swaps (stage 6_5_swap) and final
-------------------------------------

On the extracted wires the new buffers cost setup on 13 endpoints::

    6_5_SWAP_BEFORE: setup WNS -2.6 ps, TNS -5.6 ps, hold WNS 6.7 ps
    [INFO FLW-0161] 81 cells swapped to SLVT in all.
    6_5_SWAP: setup WNS 12.6 ps, TNS 0.0 ps, hold WNS 6.7 ps
    6_FINAL: setup WNS 12.6 ps, TNS 0.0 ps, hold WNS 6.7 ps
    Design area 73059 um^2 65% utilization.

The clock plan's reading of the final layout at SS: mean 728.3 ps, -38.3 to +24.0 ps against
the window of 47.2 ps, and no register clock pin over 64 ps of slew.

Sign-off
--------

``signoff run signoff/cmc_top.toml -j 8 --record``::

    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    OPEN  power        0 of 1 items passed
    OPEN  ir           0 of 1 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/M4.W.3: 824 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    SIGNOFF OPEN cmc_top (not signed off): 26 passed; open: power, ir, drc; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=3429.1 wire_length_um=4.6087e+05 period_ns=0.943 setup_slack_ns=0.008703 hold_slack_ns=0.006725 ...

All 824 drc markers lie inside the banks' SRAM footprints, as in run 036. ``--record`` wrote
the figures to runs/signoff.csv.

Own checks on this layout
-------------------------

- ``make check-top-power-ir``: 182.1 mW (top cells 31.1 mW), VDD 1.97%, VSS 1.72% against 2.4%.
- SLVT share 6.5% (1,423 of 21,963 cells); floorplan check passes.
- ``make scan-flush-cmc_top``: all 16 chains flush through the partitions' netlists (2,334 s).
- ``make flat-timing`` (sign-off netlists and parasitics of runs 033, 034 rerun and 037). Read
  as the files were, top and partitions apart, it gave:

  ====== ============ ============ ==========================================
  mode   corner       setup WNS    hold WNS
  ====== ============ ============ ==========================================
  func   SS           -18.4 ps     -60.4 ps (writeback outputs into the strip)
  func   FF           +167.8 ps    -45.2 ps (the same)
  shift  SS           +4745.2 ps   -21.5 ps
  shift  FF           +4849.0 ps   +0.8 ps
  ====== ============ ============ ==========================================

  The flat run showed the writeback partition's clock reaching its tree's first buffer with
  0.0 ps of wire and 8.3 ps of slew at FF, where the partition's own timing gives 28.9 ps and
  87 ps over its 120 um wire from the pin: the wire on one side of a net that crosses a
  partition's edge was lost. A first stitching of each such net into one network, which named
  a net driven inside a partition after its inner name, left 2,269 such drivers unannotated;
  named after the top's net, every driver is annotated (3,053 unannotated
  drivers, as without stitching; the banks' share was read in run 033 as unconnected dummy
  clock loads, unread inputs and unread SRAM outputs, and the rest was not looked into). With
  ``scripts/stitch_spef.py`` (4,097 nets stitched; commit 1996e5e):

  ====== ============ ============ ========== =====================================
  mode   corner       setup WNS    hold WNS   pins over the slew limit
  ====== ============ ============ ========== =====================================
  func   SS           -60.0 ps     +12.1 ps   15, all inside partitions, worst 487.5 ps
  func   FF           +171.9 ps    +4.4 ps    6, worst 398.9 ps
  shift  SS           +4745.2 ps   +18.2 ps   15
  shift  FF           +4849.0 ps   +6.6 ps    6
  ====== ============ ============ ========== =====================================

  The setup misses are the writeback partition's fill outputs into bank 3 (-60.0 ps; 261 ps of
  slew at bank 3's input buffer) and bank 0's inputs (-38.9 ps). The partitions' mean clock
  arrivals at SS lie within 704.2 to 759.3 ps against the top's 728.3 ps. The budget record
  finds 49 of 50 timed bank port buses over budget at SS and 17 at FF in functional mode, 2 in
  shift mode.
- ``make check-clock-tree``: passes at FF (all partitions' means within 489 to 505 ps, the top's
  490 ps, late arrivals) and fails at SS, with 1,004 of 19,835 port registers beyond 47.2 ps of
  the mean, the worst in bank 1 at 59.0 ps. It gave the same figures on the files read apart
  and on the stitched files; it reads them after the constraints, where the flat timing read
  them before. Its partition means differed from the unstitched flat timing's by up to 89 ps at
  FF, and agree with the stitched run's to within the derates. What made the unstitched timing
  run lose the wire was not established.
