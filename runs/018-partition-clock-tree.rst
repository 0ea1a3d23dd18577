Run 018: partition clock trees and scan restitch
================================================

Commit 247727a, ``make gds-cmc_bank`` and ``make gds-cmc_writeback``, 8 threads each.

The first clock trees of both partitions were built on the placed databases of runs 013 and 014,
with the SRAM clock pins taken off the net during the build and hung on the nearest register
leaf afterwards. Each SRAM landed 4 to 15 um from its leaf driver. Hold repair after the tree
then found most of the writeback's flops in violation::

    [INFO RSZ-0046] Found 11155 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11775 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    5_1_CTS: setup WNS 3.1 ps, TNS 0.0 ps, hold WNS -36.4 ps

The worst paths ran from one scan flop's QN to the next flop's SI. The chains had been stitched
by placement before the tree existed, so neighbours on a chain often sat on different gated
branches. At the fast corner the launch clock arrived at 193.6 ps and the capture clock at
251.6 ps, and no common path gave back any pessimism.

The fix restitches every chain after the tree is built. Flops are grouped by their leaf clock
net, the groups are ordered along a serpentine of their centres, and each group is walked in
placement order. A chain now changes leaf net 223 to 482 times in 2,566 to 4,892 flops, and a
hop inside one leaf needs no buffer.

=================================  ===========  ===========  ===========  ===========
After the tree and repair           bank before  bank after   wb before    wb after
=================================  ===========  ===========  ===========  ===========
hold endpoints before repair        2,985        1,747        11,155       5,678
hold buffers inserted               3,087        1,759        11,775       7,550
setup WNS (SS, ps)                  +11.2        +10.4        +3.1         +0.3
hold WNS (FF, ps)                   +9.8         +9.8         -36.4        +9.9
=================================  ===========  ===========  ===========  ===========

Shift-mode hold repair then added 52 buffers to the bank. Global routing of the bank finished
with no overflow, at -26.0 ps before repair and +10.5 ps setup and +10.0 ps hold after it.

Detailed routing of the writeback stopped at once on 660 pins of its side edges::

    [ERROR DRT-0074] No access point for PIN/evict_way[6].

The floorplan gave every pin four widths along y, which suits the vertical layers of the north
and south edges. On the side edges the pins are on M4, which runs east and west, so each pin
was 24 nm deep into the die and had no legal access. Pins are now drawn along their own layer's
direction, and the writeback was rebuilt from the floorplan. The bank has pins on its north
and south edges only, and its floorplan came out unchanged.

The remaining hold buffers (7,550 in the writeback) mostly repair functional paths between gated
and free branches of the tree. The tree builder balances those branches coarsely, and that is
still open.
