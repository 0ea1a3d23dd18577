Run 036: top on the partitions' routed views, routed repair clean, first sign-off since run 028
================================================================================================

Working tree of commit 3f125f6 up to its routed repair (the top's floorplan, placement, clock
tree, routes and first routed repair on the routed views of runs 033 and 034), ``make
gds-cmc_top`` with ``-o`` for every partition view, GDS and final database, so that make did not
walk the partitions' stages. Then ``signoff run signoff/cmc_top.toml -j 8``. The second routed
repair that this run's misses called for is run 037.

Why the routed views
--------------------

Run 035 built the top on the early views and took the routed views only at its routed repair,
which then had 33 slew misses, 11 hold buffers and 164 SLVT swaps to route and stuck at 455
router markers. With both partitions signed off (runs 033, 034), the top is now built on their
routed views from the floorplan (``PARTITION_VIEWS=early`` keeps the old way). The routed repair
also gained a fallback that routes every signal net again on its global route when the
incremental route ends with markers; this run did not need it.

Flow figures
------------

::

    4_PLACE: setup WNS 1.1 ps, TNS 0.0 ps, hold WNS -59.1 ps
    5_1_CTS: setup WNS -12.4 ps, TNS -16.8 ps, hold WNS 8.9 ps
    6_1_GROUTE: setup WNS -9.5 ps, TNS -14.9 ps, hold WNS 10.1 ps     (0 overflow)
    [INFO DRT-0199]   Number of violations = 0.                          (7 passes, 26:43)
    6_3_ECO_BEFORE: setup WNS -61.5 ps, TNS -7222.9 ps, hold WNS 0.1 ps
    [INFO FLW-0160] Round 1: 579 endpoints under 10 ps, 1209 cells swapped to SLVT, setup WNS 11.3 ps, hold WNS 2.1 ps.
    [INFO RSZ-0034] Found 40 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 24 nets.
    [INFO FLW-0162] 55 nets touch new, moved or resized cells.
    [INFO FLW-0166] Routing again with the wires of net5058 stripped, for u_merge0.queue\[93\]$_DFFE_PP_/SE.
    [INFO DRT-0199]   Number of violations = 0.                          (4 passes)
    6_FINAL: setup WNS 11.1 ps, TNS 0.0 ps, hold WNS -0.9 ps

The extracted detailed route read 52 ps worse than the global route's estimate, worst on paths
from the banks' response outputs through the crossbar; the SLVT swaps took it to +11.3 ps. The
routed repair routed clean in four passes, where run 035's stuck.

Own checks on this layout: ``make check-top-power-ir`` 180.7 mW, VDD 1.97%, VSS 1.75% against
2.4%; SLVT share 6.4% (1,342 of 21,080 cells); the floorplan check passes.

Sign-off
--------

``SIGNOFF FAIL``: 24 checks pass, slack among them (30 of 30 items, setup +5.7 ps, hold +6.0
ps); power and ir stay open on their 'tool:' rows; four fail::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 15 pins over; worst place3223/Y 0.3471 ns (at most 0.32), _16636_/Y 0.3375 ns (at most 0.32)
    FAIL  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.052057 ns (at most 0.04715), u_port3.outstanding[1]$_SDFF_PN0_/CLK at 0.6803, mean 0.7324; 26 of 1690 port registers over
            fail slew/func/TT: 60.091 ps (at most 60), store_req_credit$_SDFF_PN0_/CLK; 1 of 4069 pins over
    FAIL  drc          3 of 4 items passed
            fail rule/M4.W.3: 814 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
            note: the deck ran on 240 of the die's 1200 windows; --seed draws others
    FAIL  record       17 of 18 items passed
            fail setup_slack_ns: 0.005658, recorded as -0.079921 (within 0.0189)

Diagnosis of each:

- Slew: the 15 pins drive long nets into the banks (BUFx2 cells carrying cfg_base to banks 2
  and 3 over 225 to 232 um, and AO21x1 cells of the bank 2 arbiter over 90 to 105 um). The
  flow's own timing on sign-off's SS parasitics gave the same 15 pins and figures. The routed
  repair had repaired slew on the detailed route's parasitics, before its own reroute.
- Port skew: every register over the window sits on one half of the leaves of clktrunk_34,
  the ingress band's central branch (18 leaf buffers, -54.6 to -37.3 ps from the mean at SS).
  The branch's 532 registers spread over 463 to 493 ps at FF at the clock tree stage, and the
  trunk pads whole branches at FF. At FF the early registers sit about -18 ps from the mean,
  inside the window; at SS the spread grows to -54.6 to +25.5 ps.
- Clock slew at TT: one leaf (clkbuf_1_0_0_clktrunk_39_net, six pins in the strip) read 66.9
  ps at SS for 60.09 ps at TT.
- DRC: all 814 markers lie inside the SRAM footprints of the four banks (a script placed each
  marker against the tag and data SRAM outlines of the bank's DEF). They are the vertical edges,
  0.096 um long, of the M4 pads of the bank's via arrays onto the SRAMs' M4 supply pins, whose
  LEF shapes are 0.096 um high. The SRAMs have no layout; in the bank's own run signoff takes
  them as their LEF pins, and its drc passed (runs 033, on 36 of 143 windows), but at the top it
  does not carry them inside the hardened bank. This is the limitation that stops power and ir,
  and the drc row in signoff/pending says so.
- Record: runs/signoff.csv held run 028's figures; a run with ``--record`` writes the new ones.

A layout that only the second repair changes is pictured in run 037.
