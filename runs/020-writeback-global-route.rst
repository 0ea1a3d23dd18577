Run 020: writeback global route
================================

Commit 902f29d, ``make gds-cmc_writeback``, rebuilt from the floorplan after the side-edge pins
were redrawn along M4 (run 018).

The rebuilt partition placed at +34.5 ps, and the restitched chains (4,892 flops each, on 440 and
463 leaf clock nets) left 5,702 hold endpoints after the tree. Repair inserted 7,129 hold buffers
and reached +0.9 ps setup and +10.0 ps hold. Shift mode needed 2 more.

The first global route, with a quarter of each layer kept back, stopped::

    [ERROR GRT-0116] Global routing finished with congestion.
    Total          1632448        827996           50.72%            16 /  8 / 776

The markers read from its report lay 7 to 10 um from the west edge, which takes bank 0's evict
slice (about 315 pins) and the port buffers behind it, and each overflowed by one to three
tracks. The route now keeps back 15% for this level only, and finishes with its overflow
reported instead of stopping. With 15% the router needed all 100 of its extra iterations and
still left 47 overflows, in 35 cells that all lie within 10 um of the west edge::

    Total          1820671        797580           43.81%             6 /  2 / 47
    6_1_GROUTE_BEFORE: setup WNS -38.4 ps, TNS -2945.7 ps, hold WNS -0.5 ps

The incremental route after the first slew repair (two buffers) ran for 50 minutes on one
thread and then stopped the run::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The partition has no GDS and no sign-off run yet.

All 35 overflowing cells lie between 2 and 9 um from the west edge and between 1 and 21 um from
the south edge, directly below the park buffer, which stands in the north-west corner from
30.2 to 58.2 um. The west edge takes bank 0's evict slice (about 315 pins on M4 over the whole
60 um) and the configuration, clock, reset and scan pins. The wires of the pins beside the park
buffer, which blocks M1 to M4, crowd into the strip below it, while the east edge, with bank 3's
slice and no macro, routes clean. The park buffer was put in that corner because in the middle
of the core it blocked the east-west traffic between the slots (run 008). The next run must
give the west pins room: a place for the park buffer away from both side edges, or the west
slice held below it and spread over M4 and M6.

==================================  ==============  ==============
Figure                              Run 013         This run
==================================  ==============  ==============
Setup WNS, placed (ps)              +29.8           +34.5
Setup, hold after the tree (ps)                     +0.9, +10.0
Hold buffers after the tree                         7,129
Global route overflow, 25% back                     776
Global route overflow, 15% back                     47
Setup WNS at global route (ps)                      -38.4
==================================  ==============  ==============
