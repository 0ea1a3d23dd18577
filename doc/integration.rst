Integration of porpoise-cmc
===========================

``cmc_top`` is the compression-metadata cache of one L2 slice, and the GPU
places one copy in each of its 64 slices. It faces the slice's data arrays on
its north edge, the fabric on its south edge and the configuration bus on its
west edge. It runs on the core clock at 1.06 GHz and on an APB clock of
100 MHz. This note tells you what the block needs from the chip and how to
bring it up. Every port and register is specified in Interface of cmc_top.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Port
     - Need
     - Notes
   * - ``clk``
     - 943 ps, 10 ns in scan shift
     - Core clock of the slice
   * - ``pclk``
     - 10 ns in both modes
     - Asynchronous to ``clk``, no phase relation needed
   * - ``rst_n``
     - Low for at least 4 ``clk`` cycles
     - May assert and release at any time
   * - ``preset_n``
     - Low for at least 4 ``pclk`` cycles
     - May assert and release at any time

Both resets are synchronized inside the block by two flops in their own
domain, so you need not synchronize them. Keep both clocks running while
either reset is asserted or released, because each domain's reset is also
passed to the other domain. You can reset either domain alone.


Port timing
-----------

The budgets below are the specification's. They are the delays outside the
block, measured against the mean arrival of the clock at the block's port
registers, and the block's SDC declares them as input and output delays.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Ports
     - Budget
     - Clock
     - Other side
   * - ``reqP_*``, ``rspP_*``
     - 380 ps
     - ``clk``
     - Adjacent slice
   * - ``bs_req_*``, ``bs_rsp_*``
     - 470 ps
     - ``clk``
     - Fabric, one tile away
   * - ``apb_*``
     - 4 ns
     - ``pclk``
     - Configuration bus

The block assumes a ``BUFx4_ASAP7_75t_L`` driving each input and a load of
6 fF on each output (8 fF on the backing store). Every ``clk``-domain output is
driven from a flop.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - North
     - ``reqP_*`` and ``rspP_*``, with port p above bank p from west to east
   * - South
     - ``bs_*``, all 1,192 under the middle of the block, under the writeback
       partition
   * - West
     - ``apb_*``, ``pclk``, ``preset_n``

The outline is not fixed yet. It will be larger than the planned
350 x 190 um, because a first floorplan of the synthesized partitions came to
about 416 x 244 um, and the floorplan runs settle it before RTL freeze. The
block routes M1 to M7, and M8 and M9 carry its power mesh.


Power
-----

Connect VDD and VSS bumps on a 50 um grid for each net over the whole
outline. The block's M9 straps run under each bump. The specification allows
a static IR drop of 3% per rail, shared out as 2.4% inside the top level and
0.6% inside each partition, so the 3% counts from the bumps. The power
estimate takes 3 mW for each of the eight data macros and 0.5 mW for each of
the 17 smaller macros, 32.5 mW in all, plus the cell power from the sustained
workload.


Scan
----

The block has 16 scan chains, all shifted at 10 ns with ``scan_en`` high.
Keep ``scan_en`` low in functional mode. Each chain stays inside one partition
and one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``scan_in`` / ``scan_out`` bits
     - Chain
   * - 2b, 2b+1
     - Bank b, ``clk``
   * - 8, 9
     - Writeback partition, ``clk``
   * - 10 to 14
     - Top logic, ``clk``
   * - 15
     - Top logic, ``pclk``

The clock gates pass the clock whenever ``scan_en`` is high. The chain lengths
are given with the netlist.


Bringing up an instance
-----------------------

After power-up every instance is disabled. To give instance i its sets, write
INST[i] once with the enable, a base and a size ``k`` from 2 to 8. The
instance owns the ``2^k`` global sets from the base, aligned to their size.
Ranges may overlap, but then the instances compete for the ways of the shared
sets.

To hand an instance number to a new tenant, clear it first:

1. Write INST[i] with the enable at 0.
2. Write i to CLEAR.
3. Poll STATUS until bit 0 (busy) is 0, and check that bits 2:1 read 1 (done).
4. Write INST[i] with the new range and the enable.

The clear writes every dirty line of i to the backing store and invalidates
all of them. Other instances keep working meanwhile, with longer latency. A
range write to an instance that is enabled, or that has not been cleared since
it was last enabled, is refused with ``apb_slverr``. So is a CLEAR of an
enabled instance, or one while another clear is running.

Poll the ERROR register from time to time. Its bits tell you that a tag
parity error dropped lines, or that the backing store returned uncorrectable
data on a fill or under a sector write. Write 1 to a bit to clear it.


After a reset
-------------

The backing store must answer the fence read (tag 63) that the block sends
first after every core reset, power-up included, and must keep its responses
in request order. Do not assert ``rst_n`` again before the backing store has
answered that fence read. Responses carry no generation, so the block could
take the old fence response for the new one.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - What to do
   * - Both (power-up)
     - Program the instances. ``reqP_ready`` rises when the block is ready.
   * - Core alone
     - The cache content is gone, dirty lines included, and requests in
       flight get no response. The registers keep their values, the block
       sends the table to the core again, and ``reqP_ready`` rises when that
       is done. A clear that was running reads as aborted (2) and need not be
       repeated.
   * - APB alone
     - The registers are back at their reset values, and every instance is
       disabled, so requests get ``ERR_DISABLED``. The lines are still in the
       cache, and STATUS bits 15:8 show every instance as range lost. Wait
       until STATUS shows no clear busy, then clear each instance that you
       want to use (each clear walks all 256 sets) before you program and
       enable it again.


Hand-off views
--------------

The Makefile builds the hand-off views from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Layout of the assembled ``cmc_top``
   * - LEF
     - Abstract of ``cmc_top``, and of ``cmc_bank`` and ``cmc_writeback``
   * - Liberty
     - Timing model for each corner, the slow corner (SS, 0.63 V, 100 C) for
       setup and the slow and fast corners for hold
   * - Netlist
     - Verilog netlist with scan inserted
   * - SPEF
     - Extracted parasitics of each level
   * - SDC
     - Constraints for each mode, ``func`` and ``shift``

The partition constraints and the budget record come with the views. The
record gives each bank port's budget against its flat arrival in all four
bank positions. The SRAM macros have typical-only Liberty, so every timing
figure on a macro path is an estimate with a 10% derate.
