Integration of porpoise-cmc
===========================

``cmc_top`` is the compression-metadata cache of one L2 slice, and the GPU
places one copy in each of its 64 slices. It faces the slice's data arrays on
its north edge, the fabric on its south edge and the configuration bus on its
west edge. It runs on the core clock at 1.06 GHz and on an APB clock of
100 MHz. Inside, four instances of the bank partition ``cmc_bank`` and one of
the writeback partition ``cmc_writeback`` are hardened on their own and placed
as abstracts. Every port and register is specified in Interface of cmc_top,
and this note does not repeat it.


Outline and pins
----------------

The outline was fixed at RTL freeze. The die is 472.176 x 244.080 um
(115,249 um2, 1.93:1), and the core is inset by 2.16 um on every side, which
leaves 467.856 x 239.760 um. All places below are measured from the die's
south-west corner. The four banks stand in a row under the north edge, bank 0
in the west, and the writeback partition is centered under banks 1 and 2, just
above the south edge.

Signals are routed on M1 to M7. M8 and M9 carry only the power mesh, and the
supply pins ``VDD`` and ``VSS`` are its M9 straps. The LEF obstructs every
layer from M1 to M9 over the whole block, so you cannot route chip wires
across it. The east edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 9 8 53 30

   * - Edge
     - Layer
     - Pins, in order along the edge
     - Place (um)
   * - North
     - M5
     - ``req0_*``, ``rsp0_*``, then ``scan_in`` and ``scan_out`` bits 0 and 1
     - x 7.9 to 115.2, above bank 0
   * - North
     - M5
     - ``req1_*``, ``rsp1_*``, then scan bits 2, 3, 13 and 14
     - x 124.1 to 231.4, above bank 1
   * - North
     - M5
     - ``clk``
     - x 236.076, over the channel between banks 1 and 2
   * - North
     - M5
     - ``req2_*``, ``rsp2_*``, then scan bits 4 and 5
     - x 240.8 to 348.0, above bank 2
   * - North
     - M5
     - ``req3_*``, ``rsp3_*``, then scan bits 6 and 7
     - x 357.0 to 464.2, above bank 3
   * - South
     - M5
     - scan bits 8 to 12
     - x 100.4 to 124.4, west of the backing-store pins
   * - South
     - M5
     - ``bs_req_*``, ``bs_rsp_*``, then ``rst_n``, 1,193 pins
     - x 127.5 to 345.1, under the writeback partition
   * - West
     - M4
     - ``apb_*``, ``pclk``, ``preset_n``, ``scan_en``, then scan bit 15
     - the whole edge

The places are those of the top's pin rules from this build on, and the
spans above bank 0 to bank 3 and under the writeback partition are those of
the LEF of run 037. In run 037 ``clk`` entered on the west edge, on M4 at
y 222.7 um, scan bits 10 to 15 stood on the north edge and bits 8 and 9 on the
west edge. Now ``clk`` stands in the middle of the north edge, on the M5 track
at x 236.076 um, where the top's clock trunk starts. Scan bit 12 stood on the
north edge up to run 047; it now stands on the south edge with bits 10 and 11,
since its chain holds flops of the backing-store strip (Scan, below). Pins are spread evenly
over their spans, so take their exact places from the LEF of the build that
you use.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 10 22 20 16 10 22

   * - Clock
     - Period
     - Pin
     - Insertion at SS
     - At TT
     - At FF
   * - ``clk``
     - 943 ps, 10 ns in scan shift. In functional mode, at most 0.4 times
       the ``pclk`` period
     - North edge, M5 (west edge in run 037)
     - 529.3 ps (top's registers); 507.9 to 569.7 ps (each partition's)
     - Not recorded
     - 331.1 ps (top's registers); 322.5 to 346.5 ps (each partition's)
   * - ``pclk``
     - 10 ns in both modes, asynchronous to ``clk``
     - West edge, M4
     - Not recorded
     - Not recorded
     - Not recorded

The insertion delays of ``clk`` are the mean arrivals at the registers in flat
timing of the released layouts (run 047, functional mode, stitched parasitics):
the top's own 4,225 registers, and each partition's registers in banks 0 to 3
and the writeback partition. The clock enters at the middle of the north edge,
where the top's trunk starts, and the trunk is balanced at SS and FF against
each partition's insertion at that corner. In run 037, with the pin on the west
edge, the mean insertion at SS was 728.3 ps.

The block's Liberty model gives the insertion of both clocks at each corner as
clock tree paths. Balance the chip's tree against it, because the port budgets
count from the mean arrival at the port registers, not from the pins.

Setup uncertainty is 30 ps and hold uncertainty 8 ps, with 5% OCV. Setup is
timed at SS (0.63 V, 100 C), and hold at SS and FF (0.77 V, 0 C). ``pclk``
needs no phase relation to ``clk``. Keep both clocks running while either
reset is asserted or released, because each domain's reset is also passed to
the other domain.


Port budgets
------------

The budgets are the specification's. They are the delays outside the block,
measured against the mean clock arrival at the block's port registers, and the
top's SDC declares them as input and output delays, with a minimum of 0. The
port registers stand next to their pins, so the inside share is a short wire
and the register.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 20 28

   * - Ports
     - Clock
     - Outside
     - Left inside
     - Other side
   * - ``reqP_*``, ``rspP_*``
     - ``clk``
     - 380 ps
     - 533 ps of 943 ps
     - Adjacent slice
   * - ``bs_req_*``, ``bs_rsp_*``
     - ``clk``
     - 470 ps
     - 443 ps of 943 ps
     - Fabric, one tile away
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 5.97 ns of 10 ns
     - Configuration bus
   * - ``scan_in``, ``scan_out``, ``scan_en`` in functional mode
     - ``clk`` (bit 15 ``pclk``)
     - 380 ps
     -
     - Test controller
   * - Every port in scan shift
     - ``clk`` or ``pclk``
     - 2.5 ns
     -
     - Test controller

The left inside column subtracts the 30 ps setup uncertainty. The block was
closed with a ``BUFx4_ASAP7_75t_L`` driving every input, the clocks included,
and a load of 6 fF on every output (8 fF on the backing-store outputs), so
drive its inputs at least that strongly. Every ``clk``-domain output is driven
from a flop. The flop of ``bs_req_valid`` also takes ``rst_n`` (see
`Resets`_).

``rst_n`` and ``preset_n`` have no budget, because they are asynchronous at
the pins. The SDC bounds the wire from each to its synchronizer, and from
``rst_n`` to the flop of ``bs_req_valid``, to one period of its clock.

The budgets of the partitions' own ports, which hold inside the block, are in
the document Port budgets.


Power and bumps
---------------

Feed the block at a bump array over its whole outline. Each rail has a bump
every 50 um in x and y, and each bump lands on a pad 16 um square that joins
every M9 strap of its rail under it. M8 and M9 carry a strap of each rail every
6.25 um, 1.92 um wide. The top's sign-off configuration feeds the block at
these bumps.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - Center of the first bump (um)
     - Columns by rows
   * - ``VDD``
     - 10.36, 10.36
     - 10 by 5
   * - ``VSS``
     - 32.16, 32.16
     - 9 by 5

The specification allows a static IR drop of 3% per rail, counted from the
bumps, so the chip's drop up to the bumps is not part of it. Because the drops
of the levels add, the 3% is shared out as 2.4% inside the top and 0.6%
inside each partition.

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 38

   * - Figure
     - Limit
     - Measured
     - Source
   * - Power of the block
     -
     - 158.5 mW
     - Sign-off (``--only power,ir``) on the layout of run 037
   * - Static IR drop in the top
     - 2.4%
     - 1.52%
     - The same sign-off run
   * - Static IR drop in a bank
     - 0.6%
     - 0.37%
     - Sign-off, run 044
   * - Static IR drop in the writeback partition
     - 0.6%
     - 0.25%
     - Sign-off, run 044

Sign-off counts each partition with the power of its own run, which takes the
specification's 3 mW for each data macro and 0.5 mW for each smaller one. The
project's own check on the layout of run 037 (``make check-top-power-ir``)
gives 182.1 mW, with a drop of 1.97% on VDD and 1.72% on VSS.


Bringing up an instance
-----------------------

After power-up every instance is disabled, and ``reqP_ready`` rises once the
instance table has reached the core. To give instance i its sets, write
INST[i] once with the enable, a base and a size ``k`` from 2 to 8. The instance
owns the ``2^k`` global sets from the base, aligned to their size. Ranges may
overlap, but then the instances compete for the ways of the shared sets.

To hand an instance number to a new tenant, clear it first:

1. Write INST[i] with the enable at 0.
2. Write i to CLEAR.
3. Poll STATUS until bit 0 (busy) is 0, and check that bits 2:1 read 1 (done).
4. Write INST[i] with the new range and the enable.

The clear writes every dirty line of i to the backing store and invalidates
all of them. Other instances keep working meanwhile, with longer latency. A
range write to an instance that is enabled, or that has not been cleared since
it was last enabled, is refused with ``apb_slverr``. So is a CLEAR of an
enabled instance, one while another clear is running, or one while the core is
in reset. The full rules are in Interface of cmc_top, section Registers.

Poll the ERROR register from time to time. Its bits tell you that a tag
parity error dropped lines, or that the backing store returned uncorrectable
data on a fill or under a sector write. Write 1 to a bit to clear it.


Scan
----

The block has 16 scan chains, all shifted at 10 ns with ``scan_en`` high. Keep
``scan_en`` low in functional mode. Each chain stays inside one partition and
one clock domain, and the clock gates pass the clock whenever ``scan_en`` is
high.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``scan_in`` / ``scan_out`` bits
     - Chain
   * - 2b, 2b+1
     - Bank b, ``clk``
   * - 8, 9
     - Writeback partition, ``clk``
   * - 10 to 12
     - Top logic, ``clk``: the backing-store strip, south of the writeback
       partition
   * - 13, 14
     - Top logic, ``clk``: the ingress band, the channels between the banks
       and the spine
   * - 15
     - Top logic, ``pclk``

The chain lengths are set by scan insertion and can be read from the netlist.
The top's ``clk`` chains are of equal length within each of their two regions,
not across them (run 048: 2,387 strip flops on chains 10 to 12, 1,838 on 13
and 14); every one of them is shorter than the partitions' chains, which set
the shift length.
All 16 chains were flushed through the partitions' netlists on the layout of
run 037 (``make scan-flush-cmc_top``).


Resets
------

``rst_n`` resets the core domain and ``preset_n`` the APB registers. Each may
assert and release at any time and must stay low for at least four cycles of
its own clock. Each is synchronized inside the block by two flops in its own
domain, so you need not synchronize them. ``rst_n`` also clears the flop of
``bs_req_valid`` at the first rising edge of ``clk`` after the pin falls, so a
backing-store request that is waiting then is either taken at that edge or
never issued. At power-up ``bs_req_valid`` and the request fields are undefined
until the first rising edge of ``clk`` with ``rst_n`` low. The backing store
must take no request up to and including that edge, for example by holding
``bs_req_ready`` low while its own power-up reset lasts.

You can reset either domain alone. What each reset does at the ports and
registers is specified in Interface of cmc_top, section Resets, and the table
below gives what it means for you.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - What happens and what to do
   * - Both (power-up)
     - The cache is empty and every instance is disabled. The first
       backing-store request is the fence read. ``reqP_ready`` rises once the
       instance table has been sent, and then you can program the instances.
   * - Core alone
     - The cache content is gone, dirty lines included, and requests in
       flight get no response, so the slice must not wait for them. A
       read-modify-write whose write has not been issued never writes. The
       registers keep their values, the block sends the table to the core
       again, and ``reqP_ready`` rises when that is done. A clear that was
       running reads as aborted (2) and need not be repeated. The first
       backing-store request is again the fence read.
   * - APB alone
     - The registers are back at their reset values and every instance is
       disabled, so requests get ``ERR_DISABLED``. The lines stay in the
       cache, and STATUS bits 15:8 show every instance as range lost. Wait
       until STATUS shows no clear busy, then clear each instance that you
       want to use (each clear walks all 256 sets) before you program and
       enable it again.

The backing store must carry out requests in order and return every read, the
fence read with tag 63 included, in that order with its tag unchanged. After
each core reset the block discards every response up to its fence's.
Responses carry no generation, so the block also counts the fences that are
still owed when a core reset comes and discards every response up to the last
of them. You can therefore assert ``rst_n`` again before the backing store has
answered the previous fence, up to 63 fences outstanding (Interface of
cmc_top, section Backing store).

The count is cleared only while both resets are asserted together, as at
power-up (Plan of porpoise-cmc, section Known limitations). Assert ``rst_n``
and ``preset_n`` together only when the backing store owes no read, or is
reset with the block. An APB reset alone, or one that begins after the core
reset has ended, keeps the count.


Hand-off views
--------------

``make handoff`` writes the views into build/handoff (``HANDOFF_DIR=DIR`` puts
them elsewhere) from each level's final database, the one that ``make
signoff`` judges. It lists every file with its level, corner or mode, use,
SHA-256 and size in MANIFEST.txt, and rewrites only the views whose source has
changed. The views of ``cmc_top`` below are the ones that the chip needs.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 40

   * - View
     - File
     - Corner or mode
     - Use
   * - GDS
     - ``cmc_top.gds``
     -
     - Layout of the block with the partitions' layouts inside, for chip
       assembly, DRC and LVS
   * - LEF
     - ``cmc_top.lef``
     -
     - Outline, pins and obstructions, for the chip floorplan and routing
   * - Liberty
     - ``cmc_top.ss.lib``
     - SS, 0.63 V, 100 C
     - Timing model of the ports for setup and hold, with the block as a
       black box
   * - Liberty
     - ``cmc_top.tt.lib``
     - TT, 0.7 V, 25 C
     - The same, for estimates only
   * - Liberty
     - ``cmc_top.ff.lib``
     - FF, 0.77 V, 0 C
     - The same, for hold
   * - Netlist
     - ``cmc_top.v``
     -
     - Netlist with scan and the partitions as instances, for simulation,
       equivalence and timing
   * - Power netlist
     - ``cmc_top.pwr.v``
     -
     - The netlist with supply connections, for LVS and power analysis
   * - SPEF
     - ``cmc_top.ss.spef``, ``.tt.spef``, ``.ff.spef``
     - SS, TT, FF
     - Parasitics of the top's own wires, up to the partitions' pins
   * - SDC
     - ``cmc_top.func.sdc``, ``cmc_top.shift.sdc``
     - ``func``, ``shift``
     - Clocks, port delays and exceptions of each mode
   * - Assembled netlist
     - ``cmc_top.assembled.v``, ``cmc_top.assembled.pwr.v``
     -
     - The top's netlist followed by the partitions', for flat simulation,
       flat timing and LVS of the block's GDS

The partitions have the same set of views (``cmc_bank.*``,
``cmc_writeback.*``). You need them only to time or simulate the block flat,
or to check a partition alone. Their SDC files carry the port budgets on which
each partition was closed.

The kit's extraction rules have one process corner, so the three SPEF files of
a level hold the same extraction under three names. The Liberty models of
``cmc_top`` were written from its functional constraints without the input
drivers, with the partitions' models inside and on the top's own parasitics,
and they hold no power data. For scan shift, time the netlist with the shift
SDC. The SDC files are written by the timer from the repository's constraints,
which give the reason for every exception. Their port delays refer to the
clock pin of the register nearest the mean clock arrival, which each file
names.


What rests on an estimate
-------------------------

The SRAM macros (``fakeram7_64x28``, ``fakeram_256x128`` and
``fakeregfile_64x64``) come from the ASAP7 kit with a typical-only Liberty
model. They are timed at every corner with a derate of 10%, twice the cells'
5%, so every timing figure on a path through a macro is an estimate.

The SRAMs have no layout, only their LEF abstracts. Their cells are empty in
every GDS, and DRC and LVS see them only as their abstracts.

At the top the partitions are abstracts too. The top was floorplanned,
placed, routed and signed off on the partitions' LEF and Liberty views, so its
sign-off timing stops at their pins. Timing across all three levels is the
project's own check (``make flat-timing``), which stitches the top's and the
partitions' parasitics at the partitions' pins. It is not part of sign-off.


What is not signed off
----------------------

Release 1.0 is built from commit b53d5f8 by the release run (run 047): one
``make -k signoff``, then ``signoff run --release`` at each level. A level is
signed off only when its verdict is SIGNOFF PASS. The partitions are signed
off; the top, and so the block, is not.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - Level
     - Verdict
     - Run
     - Open
   * - ``cmc_bank``
     - SIGNOFF PASS; release PASS
     - 047
     - Nothing: setup +12.0 ps and hold +1.9 ps, IR drop 0.37%.
   * - ``cmc_writeback``
     - SIGNOFF PASS; release PASS
     - 047
     - Nothing: setup +11.6 ps and hold +7.2 ps, IR drop 0.25%.
   * - ``cmc_top``
     - SIGNOFF OPEN; release FAIL
     - 047
     - Not signed off. 27 checks pass, setup +5.4 ps and hold +2.2 ps in
       every mode and corner, no pin over a limit, power 159.3 mW and IR
       drop 1.30% (VDD) and 1.52% (VSS). Two rows are open as faults of
       signoff 1.6d, each in signoff/pending with an own check standing in.
       rtl reports ``apb_rdata``'s next state as different from the RTL,
       although it proved the same next-state functions on run 045's top;
       ``make check-top-rtl-registers`` proves all 4,414 register bits
       against the RTL. drc finds 788 M4.W.3 markers, all on the M4 supply
       pins of the tag SRAMs inside banks 0 to 2, which signoff does not draw
       inside a hardened partition; ``make check-top-drc-sram`` accounts for
       every marker.

Flat timing of the released layouts (``make flat-timing``, stitched
parasitics) meets setup by 12.1 ps at SS and 180.4 ps at FF, and hold by
26.2 ps at SS and 1.1 ps at FF in functional mode (26.2 ps and 2.2 ps in scan
shift); no pin, inside the partitions included, is over the slew limit. Run
045 missed setup by 18.3 ps at SS. The budget record (doc/budget_record.rst) gives each
bank bus's budget and its flat arrivals before and after the rebudget:
15 of 50 timed buses use more than their budget at SS (``evict_credit`` the
most, 60.9 ps over) and none at FF, while the paths meet setup.

The flat clock tree check passes at FF and fails at SS: 1,033 of 19,840
port registers lie beyond 47.2 ps (5% of the period) of the mean arrival,
717 of them late inside the writeback partition, whose own tree spreads
115 ps at SS, and 314 early in bank 1; the worst is 70.5 ps.

``make signoff`` ran as one command in a build folder that already held the
routed partitions of run 045 and the top of run 046; it has not run from an
empty build folder. The hand-off views of the tables above were built by
``make handoff`` from these databases.
