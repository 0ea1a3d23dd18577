First synthesis of every level
==============================

Each level was synthesized once from the RTL as it first compiled, with LVT cells mapped for
delay at 943 ps (SS corner), DFFHQx4 barred and the partitions below the top as black boxes.
The cell counts are Yosys's, macros and ABC's buffers included.

=============  ======  ========  =====  ======  ==========
Level          Cells   Area um2  Flops  ICGs    Plan
=============  ======  ========  =====  ======  ==========
cmc_bank       28,034  6,628     4,702  10      20,000
cmc_writeback  40,730  6,110     9,966  40      20,000
cmc_top        16,055  2,212     4,053  4       12,000
=============  ======  ========  =====  ======  ==========

The bank area includes its six macros (3,160 um2). The bank was synthesized with
``FILL_ENTRIES`` at its default of 4; it is 40% over the planned 20,000 cells (3,519 of the cells
are BUFx2 from ABC). The writeback partition is twice its plan, mostly in flops: four
read-modify-write slots of 576 bits and four intake entries per bank. The writeback count fell
to 40,220 cells over two later RTL drops.

Outcome: the floorplan sizes each partition from this area at 56%, which gave the bank
91.2 x 138.2 um (plan about 80 x 122) and the writeback partition 204.3 x 58.3 um (plan about
125 x 36). Both no longer fit the planned top outline of 350 x 190 um.
