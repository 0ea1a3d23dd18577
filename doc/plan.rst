Plan of porpoise-cmc
====================

porpoise-cmc is the compression-metadata cache of one L2 slice, built in
ASAP7 for a 1.06 GHz core clock. It holds the 4-bit comptag of every 128-byte
sector, 256 bits per 8 KB line, for up to eight GPU instances. The top level,
``cmc_top``, contains four copies of the hardened bank partition ``cmc_bank``
(``u_bank0`` to ``u_bank3``), one hardened writeback partition
``cmc_writeback`` (``u_writeback``) and the top's own logic. The three module
names are also the sign-off level names.

A request goes to the bank that ``line[1:0]`` selects. The bank looks it up
against the lines that the requesting instance owns, and answers a hit after
six cycles. A miss is fetched from the backing store through the writeback
partition. The writeback partition also clears an instance. It walks the
instance's sets, writes its dirty lines back and invalidates them, while the
other instances keep working. What is seen at the ports and registers is
specified in Interface of cmc_top. This document specifies how it is built.

The sizes in the following sections are the plan's estimates. `Measured
sizes`_ sets them against the first synthesis and placement.


Design overview
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Level
     - Cells (estimate)
     - Contents
   * - ``cmc_bank``, four placed
     - 20,000 each
     - 64 sets of 4 ways, 4 tag macros, 2 data macros, pipeline, fill
       buffer, write buffer, valid and dirty flops
   * - ``cmc_writeback``
     - 20,000
     - Evict intake, read-modify-write, SEC-DED, fill return, clear walker,
       park buffer macro
   * - Top logic
     - 12,000
     - Request ports and crossbar, response merge, backing-store registers,
       fill and evict bus wiring, APB registers, clock-domain crossings

That is 52,000 unique cells, about 112,000 as placed, and 25 macros.

.. list-table:: Memories
   :header-rows: 1
   :widths: 22 22 10 46

   * - Memory
     - Macro
     - Count
     - Word
   * - Tag, one per way
     - ``fakeram7_64x28``
     - 4 per bank
     - ``[27]`` parity, ``[26]`` dirty, ``[25]`` valid, ``[24:22]`` owner,
       ``[21:0]`` tag, indexed by set
   * - Data
     - ``fakeram_256x128``
     - 2 per bank
     - 32 sectors of one line, indexed by ``{set, way}``
   * - Park buffer
     - ``fakeregfile_64x64``
     - 1
     - One parked operation

Each macro is used only behind its wrapper (``cmc_tag_ram``, ``cmc_data_ram``,
``cmc_park_ram``), which the RTL, the testbench and the flow share. The macros
are single-port (the park buffer has one read and one write port) and have no
write mask, so a sector write is a read-modify-write of one 128-bit word.
Their Liberty is typical only, so every timing figure on a macro path is an
estimate and carries a 10% derate.

Tag parity is even over owner and tag, ``parity = ^{owner, tag}``. Valid and
dirty are written into the tag word at install, but only the flops are used
(512 per bank). The tag word is written only at install, so a lookup never
waits for a tag write.

A line at ``{set, way}`` occupies that word of both data macros. Sector s is
in macro ``s[0] ^ set[0] ^ way[0]``, at bits ``4*s[5:1] +: 4``, so sector
streams and strided lines spread over both macros.


Partitions and their interfaces
-------------------------------

Every partition runs on ``clk`` and the top's synchronized core reset
``rst_n``. Every partition output is driven from a flop, and every partition
input reaches a flop through a few gates, so no combinational path crosses a
partition. Flow control between levels is by credits. A sender sends only with
a credit, and the receiver returns one credit with a one-cycle pulse. The port
lists of ``cmc_bank``, ``cmc_writeback`` and ``cmc_top`` are fixed.

.. list-table:: Bank ports
   :header-rows: 1
   :widths: 18 52 30

   * - Group
     - Signals
     - Wires
   * - ``cfg_``
     - ``cfg_bank_id`` (tied in the top), ``cfg_enable[7:0]``,
       ``cfg_base[63:0]``, ``cfg_size[31:0]`` (the core's copy of the
       instance table, instance i at bit i, bits 8i+7:8i and bits 4i+3:4i),
       ``cfg_inject_parity``, ``cfg_parity_error`` out
     - 108
   * - ``req_``
     - ``valid``, ``port``, ``op``, ``inst``, ``id``, ``wdata``, ``sector``,
       ``line[21:0]`` (``line[23:2]``), ``req_credit`` out
     - 49
   * - ``rsp_``
     - ``valid``, ``port``, ``id``, ``status``, ``ctag``, out, no credit
     - 19
   * - ``fill_``
     - ``valid``, ``bank``, ``op``, ``entry``, ``err``, ``inst``, ``set``,
       ``way``, ``port``, ``id``, ``sector``, ``wdata``, ``read``,
       ``data[255:0]``, ``fill_credit`` out
     - 299
   * - ``evict_``
     - ``valid``, ``kind``, ``line``, ``entry``, ``set``, ``way``, ``port``,
       ``id``, ``sector``, ``wdata``, ``read``, ``data[255:0]`` out,
       ``evict_credit`` in
     - 315
   * - Scan
     - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - 5

.. list-table:: Writeback ports
   :header-rows: 1
   :widths: 18 82

   * - Group
     - Signals
   * - ``cfg_``
     - ``cfg_clear_start`` with ``inst``, ``base`` and ``size`` in, and
       ``cfg_clear_busy`` (level), ``cfg_clear_done``, ``cfg_fill_error`` and
       ``cfg_write_error`` (one-cycle pulses) out
   * - ``req_``
     - Backing-store request: ``valid``, ``write``, ``addr[22:0]``,
       ``tag[5:0]``, ``data[575:0]`` out, ``req_credit`` in
   * - ``rsp_``
     - Backing-store response: ``valid``, ``tag``, ``data[575:0]`` in,
       ``rsp_credit`` out
   * - ``fill_``
     - The fill bus out, one copy for all four banks, ``fill_credit[3:0]`` in
   * - ``evict_``
     - Four evict buses in, slice b from bank b, ``evict_credit[3:0]`` out
   * - Scan
     - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``

.. list-table:: Credits after reset
   :header-rows: 1
   :widths: 40 32 28

   * - Link
     - Receiver storage
     - Credits at the sender
   * - Top crossbar to bank ``req_``
     - Bank input queue, 7 entries, bypassed when empty
     - 7 per bank, in the top
   * - Bank ``evict_`` to writeback
     - Writeback intake, 4 entries per bank
     - 4, in each bank
   * - Writeback FLUSH and REPLAY to bank ``fill_``
     - Bank operation queue, 2 entries
     - 2 per bank, in the writeback
   * - Writeback ``req_`` to the top's backing-store stage
     - Top request stage, 2 entries
     - 2, in the writeback
   * - Top backing-store response stage to writeback ``rsp_``
     - Writeback response intake, 2 entries
     - 2, in the top

The counts are partition parameters, and the top never overrides them. The
top may add one pipeline register on each bus where the floorplan shows it is
needed. The loops above still cover such a register. The request link has
seven credits for a loop of three cycles, so that a bank that holds its input
for a cycle now and then absorbs the backlog in its queue and no request port
is held (the workload run measured 3,199 lookups per 1,000 cycles with four).

The bank returns a request credit when the request leaves its input queue
into cycle 2. It returns one response per request on ``rsp_``, at most one per
cycle, with no back-pressure. It pulses ``fill_credit`` when one of its two
operation slots frees.

Fill bus
~~~~~~~~

The fill bus runs from the writeback partition to all four banks. A bank acts
on a beat when ``fill_valid`` is high and ``fill_bank`` equals its
``cfg_bank_id``, or when the operation is a broadcast. A bank's FILLs arrive
in the order of its FETCHes.

.. list-table::
   :header-rows: 1
   :widths: 7 16 28 49

   * - Op
     - Name
     - Fields
     - Bank action
   * - 0
     - FILL
     - bank, entry, err, data
     - Line data for fill-buffer entry ``entry``, ``err`` = 1 when
       uncorrectable. It needs no credit, since the FETCH allocated the entry.
   * - 1
     - FLUSH
     - bank, set, inst
     - Flush instance ``inst`` from the set (credit)
   * - 2
     - REPLAY
     - bank, set, way, sector, wdata, read, port, id
     - A parked operation (credit)
   * - 3
     - CLEAR_BEGIN
     - inst, broadcast
     - Start the clear of ``inst``
   * - 4
     - HOLD
     - broadcast
     - The walk has finished. Hold requests, then send MARKER.
   * - 5
     - RELEASE
     - broadcast
     - The clear is done. Clear the pins, end the clearing state and take
       requests again.

Evict bus
~~~~~~~~~

Each bank has its own evict bus, one ordered channel, into slice b of the
writeback partition. The writeback takes one beat per cycle from the four,
round-robin. The full line address at the writeback is ``{evict_line, b}``.

.. list-table::
   :header-rows: 1
   :widths: 7 16 28 49

   * - Kind
     - Name
     - Fields
     - Writeback action
   * - 0
     - FETCH
     - line, entry
     - Read pair ``{line, b}[23:1]``, send FILL with the corrected half and
       ``err``
   * - 1
     - WRITEBACK
     - line, data
     - Read-modify-write of the line's 256 bits into its pair word
   * - 2
     - WRITE
     - line, sector, wdata
     - Read-modify-write of one sector, for a write with no replaceable way
   * - 3
     - PARK
     - set, way, sector, wdata, read, port, id
     - Append to the park buffer
   * - 4
     - MARKER
     - none
     - Every PARK of this bank before it has been delivered (answer to HOLD)


Bank
----

A bank takes one lookup per cycle. Requests come from the top through the
input queue. Fill installs, FLUSH and REPLAY operations enter the same
pipeline ahead of requests, so every access to the arrays is ordered by the
pipeline.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Cycle
     - Level
     - Work
   * - 0
     - top
     - Request accepted into the port register
   * - 1
     - top
     - Bank select, arbitration per bank, crossbar, into the
       bank's input register
   * - 2
     - bank
     - Set index from the instance range, tag read issued to all four ways
   * - 3
     - bank
     - Parity, owner and tag compare with the valid flops, fill-buffer match,
       hit-way encode, victim choice, into a register
   * - 4
     - bank
     - Data read issued at ``{set, hit way}``
   * - 5
     - bank
     - Write-buffer forward, sector select or merge, into the bank's response
       register
   * - 6
     - top
     - Per-port response merge into the response port register

The response port register loads six cycles after the request is accepted,
against the specification's bound of 9. The three spare cycles may be spent
only on wire stages that placed timing shows are needed, never on logic depth.
Cycle 3 holds the critical compare after the tag macro's clock-to-output of
about 220 ps. It comes to about 600 of the 943 ps at the slow corner with the
derated macro, and cycles 2, 4 and 5 to about 550 ps.

The following rules hold in the pipeline.

* Cycle 3 reads the valid and dirty flops and updates them at its end, so the
  lookup one cycle behind already sees a victim's invalidation or a write's
  dirty bit.
* A fill-buffer entry holds owner, line and the requests waiting on it. A
  request matches an entry only on owner and line. The match is made in cycle
  3 and includes the entry that the operation one ahead allocates in the same
  cycle. A way reserved for a fill never reports a hit. An entry is released
  only when the installed tag and valid bit are visible to the next lookup.
* An entry whose fill is aborted by a clear stays allocated and matches no
  request until its FILL returns. That FILL is dropped and frees the entry.
* A request enters cycle 2 only if the free fill entries outnumber the lookups
  ahead of it, so an entry can be allocated for it whatever those lookups do.
  An entry holds up to four waiting requests. The number of entries is the
  parameter ``FILL_ENTRIES``, allowed from 2 to 6 and set at 4 (see `Measured
  sizes`_).
* At install the waiting requests are applied in arrival order, and each read
  returns the sector as it stood when that read joined. A write that missed is
  acknowledged when it is applied. An install pass takes its list of waiting
  requests in its cycle 3, and an install with several waiting requests takes
  one pipeline pass for each of them.
* The victim is an invalid way if there is one, else the pseudo-LRU way among
  the requester's own ways. Pinned ways, ways reserved by another fill and
  other instances' ways are never chosen. With no replaceable way, a read is
  served by a FETCH whose fill answers the read and installs nothing, and a
  write goes out as WRITE and is acknowledged at once. A write that joins a
  fill that installs nothing is sent as WRITE when the fill returns, and is
  acknowledged then.
* A victim is invalidated when it is chosen. If it is dirty, it is read in
  cycle 4 of the same pass and sent as WRITEBACK ahead of the miss's FETCH.
  Misses and evictions are queued in cycle 5, in pipeline order, on the one
  ordered evict channel, so a refill always follows its own writeback. A
  request enters the pipeline only when the evict output has room for every
  beat that it may send.
* A lookup that finds a valid way with bad parity invalidates every such way
  of the set, whatever its owner, writes none of them back, pulses
  ``cfg_parity_error`` and answers ``ERR_TAG_PARITY``. If a pinned way is
  dropped, its parked write is discarded at replay and a parked read answers
  ``ERR_TAG_PARITY`` at replay. Note that the lost write is then reported only
  by the ERROR register.
* A write merges its sector into the word read in cycle 5 and goes into a
  write buffer of six entries with its set and way. It is acknowledged when it
  enters the buffer. The buffer drains into a data macro in a cycle with no
  read of that macro, entries aged 8 cycles or more first. An entry older than
  16 cycles, or a full buffer, holds one request for a cycle to force a drain.
  A write enters cycle 2 only if the buffered words and the writes in cycles 2
  to 4 leave an entry free, and a replayed write waits for the same. A write
  that merges into a buffered word, or into an older write in flight to the
  same word, needs no new entry, and a drain that is certain within the next
  two cycles counts as a free entry.
* Reads and later writes to a buffered word take the buffered value, and an
  eviction or flush read of a line forwards from the buffer too. The forward
  in cycle 5 sees the buffer as it stood at the start of the cycle, including
  a word that drains in that cycle. When a way is invalidated, its buffered
  words are dropped after that forward, so they can never drain into the next
  line.
* Requests to one sector take effect in the order in which they enter the
  pipeline.

With accesses spread over both data macros, the bank sustains one lookup per
cycle. When every access falls in one macro, a read costs one access and a
write two, so three reads and a write cost 1.25 macro cycles per lookup and
the bank sustains about 0.8 lookups per cycle. The workload run measures one lookup
per cycle (see `Known limitations`_).


Writeback partition and clear
-----------------------------

The writeback partition owns the backing store. It takes FETCH, WRITEBACK,
WRITE, PARK and MARKER beats from the four evict intakes and sends FILL, FLUSH,
REPLAY and the broadcasts on the fill bus.

* Fill data is decoded and corrected by SEC-DED before it goes to a bank. A
  FILL carries only the requesting bank's 256 bits. If one of their four
  codewords is uncorrectable, the FILL carries ``err`` = 1 and
  ``cfg_fill_error`` pulses.
* Every write to the backing store is a read-modify-write of the 576-bit word.
  A WRITEBACK gives its line's four codewords new check bits, and a WRITE
  gives new check bits to the codeword of its sector. Every other codeword
  goes back corrected, or unchanged when uncorrectable. A WRITE into an
  uncorrectable codeword leaves it unchanged and pulses ``cfg_write_error``.
* The beats of each bank's evict channel are taken in the order in which
  they were sent.
* Up to four read-modify-writes are in flight, never two to one pair address.
  A FETCH of a pair waits while a read-modify-write of that pair has not
  issued its write. Each read-modify-write slot takes its read data into its
  own register, so a backing response never waits for a request credit.
* The four slots are allocated in rotation and issue their writes in the same
  rotation. Responses return in read order, so the writes reach the backing
  store in the order in which their WRITEBACK or WRITE beats were taken.
* Read tags 0 to 62 are used for ordinary reads. After every core reset the
  partition first issues a fence read with tag 63, discards every response
  until the fence returns, and issues no fill before then.

A clear of instance D runs as follows.

1. On ``cfg_clear_start`` the walker latches D, base and size, raises busy and
   broadcasts CLEAR_BEGIN(D). Each bank marks D as clearing. New requests of D
   get ``ERR_CLEARING``. D's outstanding fills are not installed, so the
   requests waiting on them get ``ERR_CLEARING`` too.
2. The walker sends FLUSH(set, D) for each global set g of the range in
   ascending order (bank ``g[1:0]``, set ``g[7:2]``). The bank reads the set's
   tags in its pipeline. It sends each of D's dirty lines as WRITEBACK in way
   order, with data forwarded from the write buffer, and invalidates every
   line of D. A valid way with bad parity is invalidated whatever its owner
   and never written back. The next FLUSH waits until the writebacks of this
   one have been taken from the intake, as described below, so the writes
   reach the backing store in walk order.
3. While the walk runs, a write of another instance that hits is not written
   to the data array. The bank sends it as PARK with its set and hit way,
   acknowledges it and pins the line. A read that hits a pinned line is parked
   behind it. A request enters a bank's pipeline only with a park credit, 16
   per bank per clear, which share out the 64 entries of the park buffer. A
   full share stops requests and nothing else, because FLUSH and REPLAY never
   wait for requests. Only a request that carries a park credit can park, so
   a request that entered cycle 2 before the bank saw CLEAR_BEGIN never
   parks. A write that misses during the clear is applied at install and is
   not parked.
4. After the last FLUSH the walker broadcasts HOLD. Each bank stops taking
   requests. It sends MARKER behind its last PARK once the FLUSH operations
   queued before HOLD have passed and no request remains in its pipeline.
   When all four markers have arrived, the walker replays the park buffer in
   order as REPLAY beats. A replayed write
   writes its sector into ``{set, way}`` without a tag compare and gets no
   second response. A replayed read returns its response.
5. When all four markers have arrived, the park buffer is empty, every
   REPLAY credit has come back and every read-modify-write of the walk has
   issued its write, the walker broadcasts RELEASE, drops busy and pulses
   ``cfg_clear_done``. A bank applies RELEASE only when no replay is left in
   its cycles 2 to 5. It then clears its pins, ends the clearing state and
   takes requests again.

The markers close the gap between a write's acknowledgement and its arrival in
the park buffer. Without them a clear could complete while an acknowledged
PARK was still on its way.

The intake serves the four evict channels round-robin, so it keeps walk order
only if no two FLUSH operations have writebacks in flight together. A FLUSH
has ended in its bank when its fill credit returns. Its writebacks are then in
the bank's evict queue, which holds at most four entries of at most two beats.
The writeback partition mirrors each bank's evict credit count, which it can
do because the evict bus and its credits carry no register in the top. A
cycle in which the bank holds a credit and sends no beat shows an empty evict
queue. The walker counts the FLUSH's writebacks as sent from the first such
cycle after the credit, or once eight beats have arrived, and then waits until
the intake has popped every beat that it held at that point, or holds no
WRITEBACK at all. A FLUSH of a set with no dirty line of D therefore takes
about eight cycles, and a walk of 256 sets about 2,200 cycles with the
backing store idle. A pipeline register on the evict bus would need the same
delay in the mirror.

A parked operation carries its hit way, so the replay writes the array without
a second tag compare. This follows the one-way access of "Low-Power 2-level
Cache Architectures for Embedded System", section 3.2, in which each
write-buffer entry keeps the way of the line that it updates.


Top logic
---------

The top holds:

* the four request ports with their skid registers and the bank crossbar,
  with four request credits for each bank,
* the per-port response merge and the response port registers,
* the backing-store port registers, a request stage of two entries and a
  response stage,
* the wiring and at most one pipeline register of the fill bus (broadcast)
  and of each evict bus,
* the APB registers and the clock-domain crossings.

The instance table lives in the ``pclk`` domain. The table and the clear
command cross to ``clk`` by a toggle handshake, with the data held stable until
it is acknowledged, and status crosses back the same way. The core's copy of
the table is registered in the top and drives ``cfg_enable``, ``cfg_base`` and
``cfg_size`` of every bank. For a range-lost instance the top starts the clear
with base 0 and size 8. Every synchronizer is a ``cmc_sync`` of two stages.

Each domain's synchronized reset also crosses to the other domain as a level,
and each handshake receiver reloads its last-seen toggle while in reset. Two
core-side flags make the resets safe:

* A flag set by a core reset is cleared only by an acknowledge from the
  ``pclk`` domain after it has sent the whole table again. ``reqP_ready`` stays
  low until then, so a core reset too short for ``pclk`` to see still gets the
  table resent.
* A range-lost flag per instance is set by an APB reset that begins while the
  core is out of reset, and cleared by a core reset or by a completed clear
  of that instance that walked all 256 sets. While it is set, enable and range
  writes of the instance are refused.

The register map and every write rule are in Interface of cmc_top, section
Registers. The rule that a range changes only after a clear follows the
partitioned cache of "Low-Power Data Cache Architecture and
Microarchitecture-level Management Policy for Multimedia Application",
section 3, which writes back a partition's dirty data before its address range
changes.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 35 35

   * - Clock
     - Port
     - Functional
     - Scan shift
   * - ``clk``
     - ``clk``
     - 943 ps (1.06 GHz)
     - 10 ns
   * - ``pclk``
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

The modes are ``func`` and ``shift``. Setup uncertainty is 30 ps and hold
uncertainty 8 ps, with 5% OCV. Setup is signed off at the slow corner (SS,
0.63 V, 100 C), and hold at the slow and fast corners. The cells are LVT, with
SLVT on at most 32% of them.

``rst_n`` and ``preset_n`` are each synchronized in their own domain and used
synchronously, because ASAP7's scan flops have no asynchronous reset. Each
must be held low for at least four cycles of its clock.


Clock gating and scan
---------------------

Clock gates are ASAP7 ICG cells behind the wrapper ``cmc_clock_gate``, with
the test enable on ``scan_en``. They gate the wide registers: the fill-buffer
lines, the write buffer, the evict data and the backing-store data registers.

Every flop is a scan flop. Chains stay inside one partition and one clock
domain and are balanced within a partition. They are stitched by placement
first, and stitched again once the clock tree is built, so that neighbours on
a chain share a leaf clock net and their shift paths need no hold buffer. The
scan ports are declared in the partitions' RTL, where ``scan_out`` is tied
low and ``scan_in`` unused, and the chains are inserted by the flow. At the
top the backing-store strip lies south of the writeback partition, and the
other top logic north of it. Split five ways in one order from the south
edge, the third ``clk`` chain began in the strip and took its scan input
from the north edge by a wire of 185 um round the partition (run 045). The
strip's flops therefore go on the three chains whose ports stand on the
south edge beside it, and the others on the two of the north edge, each
region's chains of equal length (``scan_regions`` in the top's settings);
so no chain runs round a partition. The two regions' chains differ in length
(run 048: 796 and 919 flops), which costs no shift time, since every
partition's chains are longer.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Level
     - Chains
     - Top ports
   * - ``u_bank0`` to ``u_bank3``
     - 2 each
     - 2b and 2b+1 for bank b
   * - ``u_writeback``
     - 2
     - 8 and 9
   * - Top, ``clk``, backing-store strip
     - 3
     - 10 to 12
   * - Top, ``clk``, the rest
     - 2
     - 13 and 14
   * - Top, ``pclk``
     - 1
     - 15


Floorplan
---------

This section gives the plan's estimates. The partitions came out larger, so
the outline will grow (see `Measured sizes`_).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Estimate
   * - Bank
     - 20,000 cells, about 2,200 um2 of cells and 3,160 um2 of macros,
       9,600 um2 at 56%, about 80 x 122 um
   * - Writeback partition
     - 20,000 cells and the park buffer, 4,400 um2 at 56%, about 125 x 36 um
   * - Top logic
     - 12,000 cells, about 1,700 um2
   * - Top outline
     - about 350 x 190 um, near 2:1

The macro area comes from the macro abstracts. Four tag macros of 14.63 x
6.0 um (88 um2 each) and two data macros of 16.72 x 84.0 um (1,404 um2 each)
make 3,160 um2. With 2,200 um2 of cells the bank holds 5,360 um2, which at 56%
needs 9,570 um2. At 80 x 122 um (9,760 um2) it is drawn at 55%. The writeback
partition holds about 2,200 um2 of cells and the 8.36 x 28.0 um park buffer
(234 um2), 2,430 um2 in all, which needs 4,350 um2 at 56%. At 125 x 36 um
(4,500 um2) it is drawn at 54%.

::

    north: req/rsp pins, port p above bank p
   +----------------------------------------------------------+
   | ingress and egress band (top logic), 18 um               |
   +--------+  +--------+  +--------+  +--------+             |
   | bank 0 |  | bank 1 |  | bank 2 |  | bank 3 |  10 um       |
   | tags N |  |        |  |        |  |        |  channels    |
   | data S |  |        |  |        |  |        |              |
   +--------+  +--------+  +--------+  +--------+             |
   |            spine: bus drops and registers                |
   +-------------+------------------------+-------------------+
   | APB, cfg,   | writeback partition    | bank 3 buses      |
   | bank 0      +------------------------+                   |
   | buses       | backing-store registers|                   |
   +-------------+------------------------+-------------------+
    west: APB            south: backing-store pins under the writeback

.. list-table:: Regions (estimates, origin at the south-west corner)
   :header-rows: 1
   :widths: 34 33 33

   * - Region
     - x (um)
     - y (um)
   * - Banks 0 to 3
     - 0, 90, 180, 270, each 80 wide
     - 50 to 172
   * - Ingress and egress band
     - 0 to 350
     - 172 to 190
   * - Writeback partition
     - 112.5 to 237.5
     - 5 to 41
   * - Backing-store register strip
     - 112.5 to 237.5
     - 0 to 5
   * - Spine
     - 112.5 to 237.5
     - 41 to 50
   * - West and east corner regions
     - 0 to 112.5, 237.5 to 350
     - 0 to 50

Four banks of 80 um and three channels of 10 um make the 350 um width. Banks
1 and 2 are the near contexts and banks 0 and 3 the far ones.

Bands and tracks
~~~~~~~~~~~~~~~~

In ASAP7 the horizontal layers are M2, M4 and M6, and M7 is vertical.
Partitions route M1 to M6, so the top can cross a partition only on M7. Every
east-west top wire therefore runs in a band of top logic, and the bands are
sized from their track count, not from cell area. M4 (48 nm pitch) gives 20.8
tracks per um of height and M6 (64 nm) 15.6, 36.5 together, of which about
70% (25.5 per um) can be used.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Wires
     - Count
     - Derivation
   * - Ingress band at its middle
     - about 430
     - Crossbar, responses and the instance table, 16.9 um needed, 18 um
       planned
   * - One bank's buses
     - 614
     - Fill 298 and its credit, evict 314 and its credit
   * - Backing store
     - 1,192
     - Request 608 (valid, ready, write, 23 address, 6 tag, 576 data) and
       response 584 (valid, ready, 6 tag, 576 data)

The writeback partition is centered under banks 1 and 2, whose evict buses
drop straight into its north edge through the spine. The evict buses of banks
0 and 3 run down into the bottom corner regions and enter the writeback
partition on its west and east edges, so no band carries the evict buses of
more than one bank. In each corner region the far bank's evict bus and fill
branch need about 24 um of the 50 um height.

The fill bus leaves the writeback partition once, on its north edge, and is a
broadcast. Its branches to banks 0 and 3 run east and west through the spine
before they turn into the corner regions, so the spine carries about 300
east-west wires and needs about 12 um. Under the banks the outline leaves
50 um, of which the writeback partition takes 36 um and the register strip
about 5 um, which leaves the spine 9 um. The floorplan runs settled this with
a 20 um spine and a taller outline, kept near 2:1 by a wider bank (see
`Measured sizes`_).

The top's backing-store registers lie in a strip directly under the writeback
partition, between its south edge and the pins, so the 1,192 wires run only
north and south. About 1,190 scan flops of 1.35 x 0.27 um fill about 435 um2,
which at 70% is a strip of about 5 um over the 125 um width. On the south edge
of the writeback partition the 1,192 pins use 46% of the 2,600 M5 tracks. Its
north edge takes the evict buses of banks 1 and 2 and the fill bus, about 930
pins, 36% of its M5 tracks. Its west and east edges each take one evict bus,
315 pins, 24% of the M4 and M6 tracks of the 36 um edge.

Pins and macros
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Edge of the top
     - Pins
   * - North
     - ``reqP_*`` and ``rspP_*``, port p above bank p, 83 pins per port, and
       bank b's scan ports ``scan_in`` and ``scan_out`` bits 2b and 2b+1
       above bank b
   * - South
     - ``bs_*`` and ``rst_n``, under the writeback partition
   * - West
     - ``apb_*``, ``pclk``, ``preset_n``, ``clk``, ``scan_en`` and the other
       scan ports

The partitions' origins lie on a 0.432 um grid, a multiple of the site and of
the M3 and M5 pitches, so that their pins stand on the top's tracks.

The macros block M1 to M4 and have their pins on their west edge on M4. In
the bank the two data macros stand at the south corners, the west one mirrored
so that both pin edges face the middle. The four tag macros stand at the
north, two on each side, pins inward. Between the data macros a column of
about 46 um is left for the logic. Request, response and configuration pins
(about 180) are on the bank's north edge. The fill and evict pins (614) are on
its south edge, toward the spine, where they use 37% of the 1,670 M5 tracks
over the 80 um and can cross the data macros on M5 and M6.


Clock tree and routing
----------------------

Each level gets its clock tree from BUFx12 cells, with clock wires estimated
on M5. At the top the core clock enters in the middle of the north edge, over
the channel between banks 1 and 2, and a trunk of placed BUFx12 cells follows
the bands from a root buffer under the pin: eight taps in the ingress band, two
chains of stations along the ingress band, west and east, on which each bank
hangs by its pin on its north edge, and a drop down the channel into the
spine. From the spine's middle one buffer drives the writeback partition's
clock pin, which stands in the middle of its north edge, and a branch runs round
the writeback partition's west end into the backing-store strip. The tree
builder works only below the taps and the clock gates. Each branch is then
padded with BUFx12 cells until its registers arrive with the latest one, at SS
and FF together: a branch takes the count that leaves the smaller of its two
worst misses. A partition's insertion delay comes from its view at each
corner: the midpoint of its registers' insertion delays. Up to run 047 the
writeback partition was balanced on its minimum, since its outputs feed the
strip's registers directly, but that minimum was one register hung high in a
gate's branch, and the partition's port registers arrived up to 64 ps after the
banks' (run 048).

Within the writeback partition the tree builder balances its 40 clock gates
against the ungated registers with delay buffers, on its own delay estimate,
which left the gates' branches 20 to 40 ps ahead of the ungated registers at SS
and the partition's port registers 70 ps apart (run 048). At the start of the
tree's repair a register that the builder hung on a branch net moves to the
nearest leaf net below it, and each branch (a clock gate with its registers, or
a leaf of the ungated registers) is padded with BUFx12 cells at its input to the
latest branch, measured as the flow times it at SS and FF, in two passes
(flow/clock_balance.tcl): 168 buffers, and the port registers 31 ps apart at SS
and 25 ps at FF on the placement's wire estimate.

The clock pin's place was chosen for insertion delay. From the west edge, as
built up to run 037, the trunk ran about 480 um to bank 3's pin, the mean
insertion delay at SS was 728 ps, and the late and early derates took a tenth
of it from every path between partitions, which cost hold buffers on the
partition inputs (runs/026). From the middle of the north edge no bank pin is
more than about 180 um of trunk away. A partition's clock pin likewise stands
where the top's trunk reaches it, and its own tree is rooted there: the bank's
on its north edge under its station, and the writeback partition's under the
spine's middle. On its west edge the writeback partition's pin had lain
120 um from its tree's root (run 037).

The APB clock has a tree of its own. Its registers stand in three groups, at
the west edge by the APB pins, in the channel between banks 0 and 1 and in the
ingress band beside the instance table, and the tree builder's H-tree over
them hung registers up to 90 um from their leaf buffers, whose clock pins read
up to 172.7 ps at TT against the 60 ps limit (run 049). The flow instead gives
each 20 um square of ``pclk`` registers its own leaf BUFx12 at their centre,
with at most 24 registers a leaf, and drives every leaf from one root BUFx12 at
the leaves' centre. The skew between leaves matters little at 10 MHz, and hold
repair covers it.

The top's repairs hold its registers to the top's own mean arrival, but the
flat clock tree check holds every port register to the mean over all levels,
which the partitions' 30,000 registers set. In run 050 the top's mean at SS
lay 15.9 ps after the flat mean, and 215 of the top's port registers on the
ingress taps of ports 1 to 3 arrived up to 60.7 ps after it, against a bar of
47.2 ps. A last routed repair of the top (flow/top_clock_flat_plan.tcl) takes
each partition's registers at its clock pin's arrival plus the midpoint of its
view's insertion delay under the late derate, weighted by its count of
registers, and swaps the clock buffers above each late port register for their
SLVT twins, nearest to the register first, until every port register lies
within 80% of the bar. A swap keeps the footprint and pins, so only the swapped
buffers' nets are routed again. On run 050's layout the estimate read each
partition 2 to 9 ps earlier than flat timing had, which moves the plan a
little earlier than needed. In run 051 it swapped 71 buffers on five ingress
taps, and the flat check passed: every port register within 44.2 ps of the
mean at SS (the top's latest at 38.4 ps) and 41.6 ps at FF.

The SRAMs' clock pins are taken off the clock net while the tree is
built and are then hung on the nearest leaf of the register tree, so that an
SRAM is clocked with the registers that feed it rather than on a tree of its
own. In the writeback partition the park register file gets a BUFx12 of its
own instead, beside that leaf's driver and on the same input net, because its
two clock pins took the shared leaf's slew over the limit in run 027. The scan chains are then stitched again by leaf clock net, and the tree is
saved. Setup and hold are repaired in functional mode in a session of its own
on the saved tree, and hold is repaired once more with the shift constraints.
Hold repair may use the delay cells HB1xp67 to HB4xp67, which the other steps
do not use. Each HB4xp67 gives about 33 ps at FF, where a BUFx2 gives 14 ps,
and most hold misses are short paths from input ports that need 30 to 60 ps.

Global routing keeps back a quarter of each layer for detailed routing. The
writeback partition keeps back 15%, because each of its 60 um side edges takes
about 330 pins. Detailed routing stops after twelve passes at the writeback
partition and the top, which needed eight and seven in runs 027 and 028.

After detailed routing, the routed repair works on the extracted wires. It
first swaps the LVT cells on every path with less than 10 ps of slack for their
SLVT twins, which share footprint and pins, so no wire moves, and then gives the
driver of every net with a pin over its slew limit its SLVT twin too. Both come
before the global router starts to track changes: it takes every net of a cell
whose master changes while it tracks as changed, and its incremental end removes
those nets' wires, which in run 042 sent every net on the writeback partition's
1,318 swapped cells back to the detailed router. A partition pin whose late path
runs past it and back is then fed from the nearest point of that path, with an
inverter of its own where the polarity needs one. In run 028 the core reset
reached the writeback partition through an inverter among the banks' pins,
150 um away. Slew and capacitance are repaired next, then setup and hold, with
the delay cells allowed. Where repair_hold leaves a miss (run 042: the bank's
``req_wdata`` inputs, behind a hold buffer that the setup repair had swapped to
SLVT), a buffer on the path is slowed, to its LVT twin and then to the hold
cells, or, where the path has none, a hold cell is put at the pin, while the
setup slack stays at 10 ps or more. From the swaps on, the global router tracks
the changed nets, so that only they get new guides and every other net keeps the
guide that its wires were routed in. The cells are legalized with a site free on
each side of every new or resized cell; the nets on new, moved or resized cells
lose their wires and are routed again, and the others keep theirs. Where the
router stops on a pin with no access point (DRT-1231) or ends with markers,
every net, the clock nets too, loses its wires, and a session of its own routes
them all on the kept guides (flow/eco_route.tcl); the stage fails when that
route too ends with markers. Up to run 047 the writeback partition's and the
top's incremental routes always stopped so: run 043's probes on the writeback
partition's detailed route, with nothing changed, stopped on the scan enable of
one flop in a new session. The cause lay in the routing cells, which the global
router lays 0.570 um square, fifteen M2 tracks: their boundaries cross every
ninth row 30 nm above its foot, through the M1 pins that end 27 nm above it,
and a router box that takes in such a pin by its via finds none of its access
points inside. Before the incremental route the repair now lays the cells
0.540 um square on the rows and sites (flow/route_grid.tcl), so that no
boundary crosses a pin: in run 048 every routed repair of every level routed
its changed nets incrementally to 0 markers (the writeback partition's 6 nets
in 21.5 minutes, the top's 111, 16 and 59), and none routed every net.

Every session that times extracted wires reads the SDC after the parasitics:
the port delays refer to the register nearest the mean clock arrival, which is
picked when the SDC is read, and picked on unannotated wires it sat 15.2 ps
early at SS in the writeback partition, whose inputs then met setup by 10.5 ps
in the flow and missed it by 4.7 ps in sign-off (run 043).

The writeback partition's routed repair was built to change no footprint,
since up to run 047 any cell that it added cost a route of every net (48
minutes to 2 h 12 min). Its SLVT swap stage keeps a slew margin of 2% in place of
5%, on extracted wires that sign-off extracts afresh with the same rules: the
SLVT twin of ``net2461``'s driver takes its four pins from 322.1 to 323.1 ps to
312.3 ps against 320 ps at SS, and no other pin is over 313.6 ps, so nothing is
buffered and no net is routed again. One register clock pin,
``g_slot[1].u_slot.u_word.q[50]``, hangs on a branch of the clock tree, not a
leaf, and reads 65.3 ps at TT against sign-off's 60 ps (73.1 ps at SS). Its
fix is a stronger driver from the clock plan, which needs that route of every
net, so the partition's one routed repair applies the clock plan
(flow/eco_clock_plan.tcl, on the detailed route's extracted wires, whose wires
the repair otherwise keeps) and upsizes a slow clock driver to a BUFx24 SLVT: a
probe on run 043's final database read 63.3 ps at TT behind the BUFx12's SLVT
twin, 59.9 ps behind a BUFx16f SLVT and 58.9 ps behind a BUFx24 SLVT. Since that
route moves every wire, the repair then keeps the 5% slew margin of the other
levels (on the 2% margin, net2461 came back from the new route at up to
334.6 ps against 320 ps), and a stage of SLVT swaps on the new wires follows
it before the final stage (``6_4_swap``): the stronger driver brings its
branch's registers in earlier, and the final timing of the repair alone read
-7.7 ps (run 044). With both, the partition's final timing read +11.6 ps setup
and +7.2 ps hold, and sign-off gave SIGNOFF PASS (run 044).

The top has a second routed repair (``make eco2-cmc_top``) on the wires of the
first, timed on parasitics extracted after it. A session with only the slow
corner loaded, as sign-off times it, first plans clock repairs: a register's
arrival is taken midway between its early and late arrival, and a leaf buffer
whose earliest register lies more than 80% of the port-skew window (5% of the
period) ahead of the registers' mean gets a BUFx12 ahead of it, where its
latest register leaves room; a clock net with a register pin slower than
64 ps at SS, which reads about 57.5 ps at TT against the bar of 60 ps, gets a
BUFx16f driver. The trunk is balanced at FF, and at SS one half of the
ingress band's central branch arrived up to 54.6 ps ahead of the mean (run
036). The repair then runs again with a slew margin of 10%: after the first one,
sign-off found 15 pins over the slew limit, on long nets into the banks
(run 036). In this stage every pin is held to the slow corner's limit of
320 ps, the partitions' input pins too, whose views carry no limit: after the
first repair, 1,309 partition pins on 407 long nets read over 320 ps at SS,
up to 875 ps at the far bank of a configuration bit, where each partition was
built for a BUFx4 at its inputs. A driver whose own pin still reads over the
limit on the extracted wires gets a stronger cell. A further stage swaps LVT
cells for their SLVT twins on the paths that the new buffers left under
10 ps of setup slack, timed on the second repair's extracted wires; the swaps
keep every footprint and pin, so no wire moves. The top's last routed repair
(``make clock-cmc_top``) swaps the clock buffers of its late port registers for
their SLVT twins, planned against the whole design's mean (see the clock tree
above). An incremental global route, which gives new guides
only to the changed nets, was tried on the bank (runs/033): the router still
took a pass over the whole die in each of its first three iterations, and it
ended with 159 markers on clock nets that the repair had not touched. Fill cells go in next,
SLVT fillers beside SLVT cells, and the GDS is streamed with the cells'
layouts. The SRAMs have no layout and stay as their abstracts.

Synthesis leaves one tie cell of each kind for a whole level. Placement gives
every constant pin a tie cell of its own beside it, because at the top one
TIELO net spanned the die with 2.57 ns of slew in run 028.

The flow times routed databases on parasitics that it extracts and reads back
from a SPEF, one corner at a time. On the bank of run 023 its setup and hold
figures equal sign-off's. A partition's timing views are written the same way,
one corner a session, without the port drivers. Early views are written the
same way from the global route (``make abstract-early-LEVEL``, files named
``LEVEL.early.*``). The top is floorplanned, placed, clocked and routed on the
partitions' routed views, and its trunk is balanced to the clock latency that
they give. With ``PARTITION_VIEWS=early`` it is built on the early views
instead, so that it can be built while the partitions are in detailed routing;
its routed repair, final timing and sign-off then still read the routed views,
whose LEF has the same outline, pins and obstructions. Run 035 was built so:
the early views put the bank's clock 10 to 12 ps later at FF than its routed
views do, and the routed repair had 33 slew misses and 11 hold buffers to
route. A change of a partition's routed views reruns the top from its
floorplan.

The core reset's last register drives the rst_n pin of every partition and the
top's registers in all three bands. Global placement pulled it to the bottom
edge beside the rst_n port (run 028), so the top's plan places it before global
placement at the free site nearest the middle of the partitions' rst_n pins,
which is in the channel between banks 1 and 2. From its output a trunk of
BUFx12f cells, no more than 45 um apart, runs up the channel and along the foot
of the ingress band to a station above each bank's pin, which stands on the
bank's north edge, and down the channel, west along the spine and down beside
the writeback partition to its pin on its west edge. A branch runs from the
spine straight over the writeback partition to the backing-store strip, and
takes the reset loads of the store request and response logic, since the
strip's clock gates are clocked about 250 ps ahead of the ingress band. The
other reset loads stay on the synthesized net and its repair buffers. With the
register in the channel and no trunk, the reset missed setup at four of the
five partition pins at the clock tree, by up to 111.6 ps (run 035).


Power grid
----------

Partitions have M1 and M2 rails and M5 and M6 straps, and their supply pins
are on M6. The M5 straps reach the macros' M4 supply pins. Over each tag SRAM
and over the park register file, which are only 6 um tall and 8.4 um wide, the
M5 straps are 0.216 um wide and 1.35 um apart, so that each of the macro's
supply stripes gets several vias to M5 and from there to M6. The top adds M7
straps, which also reach the partitions' M6 pins, and an M8 and M9 mesh. For
static IR drop the top is fed at a bump array, VDD and VSS each on a 50 um
grid, on the M9 straps under each bump. Each bump lands on a pad 16 um square,
which joins every M9 strap of its rail that lies under it; sign-off's feed
points are taken every 4 um along each such strap under the pad
(``make bump-sources`` writes them into the top's sign-off configuration from
its power grid). M8 and M9 carry only power, so each rail has a strap on both
every 6.25 um, 1.92 um wide, and a pad stands over two or three straps of its
rail. Run 031 had one strap of each rail every 12.5 um, 1.6 um wide, and one
feed point a bump, and the top's own drop was 6.2%. Its worst drop lay at the
foot of the ingress band, where the rails reach an M6 strap only through the M5
straps. The top's M5 straps therefore stand 2.7 um apart, as in the bank, and its
M6 straps half a pitch higher than before, so that the first pair in the
ingress band lies 2.6 um above its lowest row (runs/032). The core straps
stop one row short of the placement halo round each partition, so that the M5
straps reach the rail on the edge of each band. The die takes ten columns by five rows
of VDD bumps, and the VSS array, which stands 21.8 um right of and above it,
nine by five.

The specification allows 3% per rail. Because the drops of the two levels
add, it is shared out as 2.4% for the top and 0.6% for each partition, about
16.8 mV and 4.2 mV at the typical corner's 0.70 V. Macros were taken at 3 mW for each data macro and
0.5 mW for each smaller one, so a bank's macros would draw 8 mW. At the
workload the SRAMs' Liberty gives a bank's macros 26.0 mW, and the bank's drop
was 1.2% with M5 straps 5.4 um apart (runs/019) and is 0.79% with them 2.7 um
apart (runs/023). The cell power comes from the activity of
the ``workload`` run.


Budgets
-------

The top's port budgets are the specification's, all against the mean clock
arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Outside
     - Left inside the 943 ps, after 30 ps uncertainty
   * - ``reqP_*``, ``rspP_*``
     - 380 ps
     - 533 ps
   * - ``bs_*``
     - 470 ps
     - 443 ps
   * - ``apb_*``
     - 4 ns
     - 5.97 ns of the 10 ns ``pclk`` period

The port registers stand next to their pins (the ingress band under the north
pins, the strip over the south pins), so the inside share is a short wire and
the register.

The minimum delay of 0 ps at these inputs is measured from the mean clock
arrival of the registers that the timer sees. At the top, on the partitions'
views, these are the top's own registers. Flat timing also sees the
partitions' registers, whose mean arrived 16 to 20 ps earlier in run 049, and
there the request inputs missed hold by up to 20.4 ps at SS. The top's repairs
therefore hold its core-domain inputs 20 ps ahead of the minimum delay
(``input_hold_margin_ps`` in the top's settings, read by its functional
constraints). The final timing, sign-off and the hand-off constraints leave the
margin out.

One constraint set for ``cmc_bank`` must hold in all four placed contexts.
The first budgets came from the floorplan: 300 ps outside for every bank port,
as if a top register drove each wire. The fill bus, however, runs from the
writeback partition straight to all four banks, and each evict bus from its
bank straight to the writeback partition. Both partitions kept about 613 ps
inside for those ports, so the wire got what was left, and flat timing missed
by 60.0 ps into bank 3 and by 38.9 ps into bank 0 at SS (run 037).

The ports were therefore rebudgeted once, from the flat timing of run 037 on
stitched parasitics, the first with extracted wires of both levels. Each bank
bus gets the outside share that the worst of its four contexts used at SS,
plus a margin of 47 ps. Every budget is measured from the partition's mean
clock arrival, and a port register may lie up to 5% of the period (47.15 ps)
from that mean, the bound on port-register skew, so a later build can move a
measured arrival by that much. A bus that runs straight between the banks and
the writeback partition gives the writeback partition the rest of the cycle,
after the 30 ps uncertainty, less the bank's budget and plus the worst wire
between the two partitions' pins in any context. The driver's inside share, the
worst wire and the receiver's inside share then add up to 913 ps. The
writeback partition's configuration and backing-store ports keep 300 ps and
150 ps. Early budgets stay 0 ps, the near context taken as no delay.

The partitions' views give every data input a transition limit of 150 ps,
so the top's repairs hold those nets to it from placement on. The top's
constraints cannot name a macro pin in ``set_max_transition``. In run 037,
1,309 partition input pins on 407 nets read over 320 ps at the top before its
second routed repair, and in flat timing the wire from a partition's pin to its
loads added up to 167.5 ps of slew, so 150 ps at the pin keeps those loads
under the cells' 320 ps. Each partition is still timed with the
specification's BUFx4 at every input: sign-off requires that driving cell, and
OpenSTA ignores ``set_input_transition`` on a port that has one.

The budgets are written into the partitions' constraints by
``scripts/derive_budgets.py`` from the port tables of that flat run
(runs/037-flat-ports), and the table it derives is in `Port budgets
<budgets.rst>`_. The budget record of ``make flat-timing`` gives each bank
bus its budget against its flat arrival in all four contexts at SS and FF.
Timed against these budgets, the banks of run 033 missed by up to 107.3 ps
(``fill_op``) and the writeback partition of run 034 by up to 30.9 ps
(``evict_line``), both before their rebuild.


Protocol models
---------------

The ordering and replay rules of the fill, evict and clear messages, and the
bank pipeline that reads and writes the line state, are model-checked in
Murphi before their RTL is written. ``make model`` runs both models outside CI
with rumur, compiling its C with ``-O2 -mcx16``. Idle fields are left
undefined to keep the state count down. A model that runs past five minutes is
cut down, and this section then says what it leaves out.

* The message model covers a bank, the writeback partition and the backing
  store, with misses, fills, evictions, read-modify-writes, clears, parks,
  markers and replays.
* The pipeline model covers the bank pipeline cycle by cycle, with its fill
  buffer, write buffer, pins and park credits, and only the stalls and
  bypasses that this plan states.

They run at two instances and one bank with one set of two ways. Two lines
share that set of bank 0, and one instance uses both while the other uses one,
so the set can fill and a line must be replaced. The message model has a third
line in bank 1, which shares a backing word with one of them. Bank 1 appears
only as the traffic on that line, and the pipeline model, which covers one
bank, leaves it out. Both models allow two requests in flight, two fill
entries and a park share of one.

Both models check ownership, data, order and deadlock, and treat a message
that a state does not expect as an error. Deadlock is checked as an
invariant, which requires that some step other than a new request can be
taken whenever work is outstanding. The pipeline model also asserts the fixes
of DR-1, DR-2 and DR-3 (see Design review).

.. list-table:: Model runs (4 threads)
   :header-rows: 1
   :widths: 20 18 12 50

   * - Model
     - States
     - Time
     - Reductions
   * - Message model
     - 13,925,080
     - 143 s
     - One read-modify-write slot for each pair, and an instant fill bus and
       credits. No parity, uncorrectable data or resets. Each instance has
       its own backing copy.
   * - Pipeline model
     - 23,027,607
     - 155 s
     - One sector per line, a write buffer of one entry with an age limit
       of 1, no response bandwidth, parity, errors or resets.

Both models pass. Writing them settled the rules on park credits, RELEASE,
write-buffer room, forwarding in cycle 5, fill-entry allocation, install
passes, aborted fills, MARKER and the evict channels that `Bank`_ and
`Writeback partition and clear`_ now state. Before those rules the pipeline
model found three counterexamples in the plan, and each is now a testbench
case.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Case
     - Failing case
     - Test
   * - P1
     - A write that entered cycle 2 just before CLEAR_BEGIN parked without a
       park credit, and the bank exceeded its park share
     - ``+test=clear``
   * - P2
     - RELEASE overtook a replay still in the bank's pipeline
     - ``+test=clear``
   * - P3
     - Back-to-back writes to one word overflowed the write buffer
     - ``+test=hazards``

To show that the models can fail, each of the following faults was planted
in them and caught.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Planted fault
     - Testbench case
   * - A FETCH that does not wait for the read-modify-write of its pair
     - ``+test=hazards``, a sector write with no replaceable way, then a read
   * - MARKER sent without waiting for the pipeline
     - ``+test=clear`` (second review, case 2)
   * - Fill entries matched on line only
     - ``+test=hazards`` (second review, case 3)
   * - Dirty bit set late
     - ``+test=hazards`` (DR-2)
   * - No drop of buffered words at eviction
     - ``+test=hazards`` (DR-3)


Verification
------------

The testbench is self-checking at the top level, against a transaction-level
reference model, and is written from Interface of cmc_top alone. Its runs
include ``workload`` (sustained throughput and the activity for power),
``same_macro`` (the one-macro worst case), ``hazards``, ``ranges``,
``clear``, ``ecc``, ``core_reset``, ``apb_reset`` and ``reset_in_clear``.
Design review lists which of them covers each fault that the review found.


Measured sizes
--------------

Every level was synthesized with the project's flow (Yosys, ASAP7 LVT cells
mapped for the slow corner, scan flops not yet swapped in), and the partitions
were then placed on their own. The figures come from the runs in runs/,
starting with First synthesis of every level, and stay estimates until the
design is routed.

.. list-table::
   :header-rows: 1
   :widths: 34 20 22 24

   * - Level
     - Planned cells
     - Synthesized cells
     - Cell area in um2, macros included
   * - ``cmc_bank``, ``FILL_ENTRIES`` at 4
     - 20,000
     - 28,034
     - 6,628
   * - ``cmc_writeback``
     - 20,000
     - 40,730
     - 6,110
   * - ``cmc_top``, own logic
     - 12,000
     - 16,055
     - 2,212

.. list-table:: Bank size against ``FILL_ENTRIES``
   :header-rows: 1
   :widths: 30 70

   * - ``FILL_ENTRIES``
     - Synthesized cells
   * - 2
     - 23,213
   * - 3
     - 25,449
   * - 4
     - 28,034

``FILL_ENTRIES`` stays at 4. Because a request enters cycle 2 only if the free
entries outnumber the lookups ahead of it, fewer entries cannot sustain one
lookup per cycle. At 3 the ``+test=workload`` run measured 2,666 lookups per
1,000 cycles, against 3,199 at 4.

The writeback partition is about twice its estimate, mostly in storage that
this plan requires, 7,552 of its 9,966 flops.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Storage
     - Flops
   * - Evict intake, 4 entries of 256 bits for each of the four banks
     - 4,096
   * - Four read-modify-write slots of 576 bits
     - 2,304
   * - Response and corrected-word registers
     - 1,152

If its area must come down, the first candidate is an intake of 2 entries per
bank.

The six-entry write buffer and the seven-entry request queue (see `Known
limitations`_) brought the bank to 29,732 cells at synthesis. Synthesis keeps
every state register in its RTL encoding (Yosys ``-nofsm``), since FSM recoding
gave RTL names to one-hot bits of another meaning and loaded the bank's
``inst_fail_status``, which has no reset, from the wrong state. The counts are
then 29,076 for the bank, 40,238 for the writeback partition and 16,033 for the
top's own logic (runs/023).

The top outline grows from its estimate of 350 x 190 um. The table gives the
placed shapes, all at the slow corner with ideal clocks, scan flops, clock
gates, 5% OCV and 30 ps of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 16 20

   * - Level
     - Die (um)
     - Placed cells
     - Setup WNS (ps)
     - Run
   * - ``cmc_bank``
     - 108.4 x 129.6, 56% at start
     - 28,869
     - +10.0
     - 014
   * - ``cmc_writeback``
     - 217.7 x 60.5, 56% at start
     - 42,204
     - +29.8
     - 013
   * - ``cmc_top``
     - 467.9 x 239.8, 1.95:1
     - 16,957
     - +18.4
     - 015

The mends after release 1.0 made the bank one row taller (108.4 x 131.8 um at
56%, run 050). The die stays as fixed at RTL freeze, so the ingress band gives
up a row and is 17.28 um high, which still holds its 430 wires at 25 a um, and
the spine keeps 19.44 um.

The spine is 20 um rather than the 10 um of the first estimate. The fill bus is
one broadcast from the writeback partition's north edge, so its wires to banks
0 and 3 run east and west along the spine beside the drops of banks 1 and 2,
about 450 wires at its busiest cut. With 20 um the global route of the top
(run 015) finds no overflow in the ingress band, the spine or either corner
region, 6 in the backing-store strip and 630 over the writeback partition,
where the top has only M7. Those last two are still open. The outline is
fixed at RTL freeze.


Known limitations
-----------------

The top counts the fences that the backing store still owes from before a
core reset in six bits, so at most 63 fence reads may be outstanding at once.
The count is cleared only while the synchronized core reset and the APB reset
are both asserted, as at power-up. A fence read that is still outstanding then
is forgotten, and its response is taken as the next fence.

The testbench runs of the current design measure the following throughput.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Lookups per 1,000 cycles
     - Target
   * - ``+test=workload``
     - 3,980, the lowest of 16 windows of 1,000 cycles
     - At least 3,960, the specification's goal
   * - ``+test=same_macro``
     - 3,824
     - None. The bound of about 3,200 in `Bank`_ is not reached, because
       every write of this run falls in one buffered word and merges there.

The offered load of the workload equals the banks' capacity. A bank that
holds a request for a write-buffer drain therefore keeps the extra request in
its input queue for good, and once that queue is full, the next hold refuses
one port's head. That port is then a cycle behind the others, and its head
meets another port's head at every bank that it reaches. The bank arbiter
serves a head that has just arrived ahead of one that has already waited, so
the late port waits four cycles, until the others have moved past its bank,
and the ports are in step again. Each hold at a full queue costs four lookups,
and there is no lock-in. Plain round robin served the same ports four lookups
in five cycles from the first such hold on.

The workload run offers its traffic for 16 windows of 1,000 cycles after
warm-up, long enough for such holds, and reports the lowest window (3,980 at
commit 38c63f4 with seed 1). Other spreads of the same load do less well in
single windows. With one write in every cycle from a port that changes each
cycle, banks 0 and 2 take every write and hold more often, and a simulation
of that mix over 25,000 cycles, outside the testbench's runs, had its lowest
window at 3,952, four lookups for each hold at those banks. With a new random
permutation of the banks over the ports in every cycle, the two ports that
meet at a holding bank stay together for as long as the permutations keep them
there. Variants of the workload run with that spread and 40 windows, outside
the testbench's runs (commit 38eb49d, seeds 1 to 4), had their lowest windows
at 3,632 to 3,788 with each request a write with chance 1/4, and at 3,319 to
3,869 with one random port writing in each cycle. Their means over the 40,000
cycles stayed at 3,966 to 3,994.
