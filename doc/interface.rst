Interface of cmc_top
====================

porpoise-cmc is the compression-metadata cache of one L2 slice. It holds the
4-bit compression tag (comptag) of every 128-byte sector, 256 bits for each
8 KB line, for up to eight GPU instances. The slice's data arrays send
lookups on four request ports and receive the answers on four response ports.
Misses, evictions and clears go to a backing store, and the instance table and
clear command are written over APB. Inside, four banks each take one lookup
per cycle. Every line belongs to one instance, and a lookup hits only lines
that the requesting instance owns.

This document gives everything that you can see at the ports and registers of
``cmc_top``. It is the reference for the testbench. Where it says that an order
is free, the design may produce any of the listed outcomes and a check must
accept all of them.


Ports
-----

P stands for the port number, 0 to 3 (``req0_valid`` to ``req3_valid``).

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 943 ps (1.06 GHz). In functional mode its period must be
       at most 0.4 times the ``pclk`` period. Its pin stands in the middle of
       the north edge, where the clock tree starts (Integration of
       porpoise-cmc, Pins)
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, may change at any time
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``preset_n``
     - in
     - 1
     -
     - APB reset, active low, may change at any time
   * - ``reqP_valid``
     - in
     - 1
     - clk
     - A request is offered
   * - ``reqP_ready``
     - out
     - 1
     - clk
     - The port can take a request
   * - ``reqP_data``
     - in
     - 64
     - clk
     - Request, see `Requests`_
   * - ``rspP_valid``
     - out
     - 1
     - clk
     - One cycle high per response
   * - ``rspP_data``
     - out
     - 16
     - clk
     - Response, see `Responses`_
   * - ``bs_req_valid``
     - out
     - 1
     - clk
     - Backing-store request offered
   * - ``bs_req_ready``
     - in
     - 1
     - clk
     - Backing store takes the request
   * - ``bs_req_write``
     - out
     - 1
     - clk
     - 1 for a write, 0 for a read
   * - ``bs_req_addr``
     - out
     - 23
     - clk
     - Pair address, ``line[23:1]``
   * - ``bs_req_tag``
     - out
     - 6
     - clk
     - Read tag, returned with the read data
   * - ``bs_req_data``
     - out
     - 576
     - clk
     - Write data, see `Backing word`_
   * - ``bs_rsp_valid``
     - in
     - 1
     - clk
     - Read data offered
   * - ``bs_rsp_ready``
     - out
     - 1
     - clk
     - The design takes the read data
   * - ``bs_rsp_tag``
     - in
     - 6
     - clk
     - Tag of the read being answered
   * - ``bs_rsp_data``
     - in
     - 576
     - clk
     - Read data
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - pclk
     - APB select, enable and direction
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - Byte address, see `Registers`_
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - Read data
   * - ``apb_ready``
     - out
     - 1
     - pclk
     - Ends the access phase, may be held low to stretch it
   * - ``apb_slverr``
     - out
     - 1
     - pclk
     - Refused write, valid with ``apb_ready``
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs, see `Scan`_
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs

A transfer on a valid and ready pair takes place at a rising edge of ``clk``
at which both are high. The design keeps ``bs_req_valid`` and the request
fields stable from the cycle in which it raises valid until the transfer, and
the backing store must do the same for ``bs_rsp_valid``. Every output in the
``clk`` domain is driven from a flop. ``reqP_ready`` therefore never depends on
``reqP_valid`` in the same cycle.
A request may be withdrawn or changed in any cycle before its transfer.

The APB port follows the APB protocol with ``apb_sel`` as PSEL, ``apb_enable``
as PENABLE, ``apb_ready`` as PREADY and ``apb_slverr`` as PSLVERR.


Requests
--------

A request is 64 bits, read from bit 63 down.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - ``op``
     - 0 read, 1 write, 2 and 3 invalid
   * - 61:59
     - ``inst``
     - Requesting instance, 0 to 7
   * - 58:51
     - ``id``
     - Returned in the response
   * - 50:47
     - ``wdata``
     - Comptag to write (ignored by a read)
   * - 46:41
     - ``sector``
     - Sector within the line, 0 to 63
   * - 40:17
     - ``line``
     - Line address, slice-local byte address bits 36 to 13
   * - 16:0
     -
     - Reserved, ignored

Every request gets exactly one response, on the port that sent it, a write
included. The only exception is a core reset, which drops the requests that
are in flight (see `Resets`_). Responses can return out of order, and the
``id`` tells them apart. The design never compares ids, so several requests in
flight may carry the same ``id``.

A port holds its requests in order. ``reqP_ready`` goes low when the bank that
the oldest waiting request needs cannot take it, so one busy bank can hold up
a port's requests to other banks. It is also low during and after a core reset
until the instance table has arrived (see `Resets`_).


Responses
---------

A response is 16 bits. ``rspP_valid`` is high for exactly one cycle per
response, and there is no ready. A port gets at most one response per cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15:8
     - ``id``
     - The request's ``id``
   * - 7:4
     - ``status``
     - See the table below
   * - 3:0
     - ``ctag``
     - The sector's comptag for ``READ``, 0 for every other status

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Status
     - Name
     - Meaning
   * - 4'h0
     - ``READ``
     - Good read, the comptag is in ``ctag``
   * - 4'h1
     - ``WRITE_ACK``
     - The write has been applied, or queued to the backing store when the
       set had no way that the instance may replace
   * - 4'h8
     - ``ERR_OPCODE``
     - ``op`` is 2 or 3, nothing done
   * - 4'h9
     - ``ERR_CLEARING``
     - The instance is being cleared, nothing done
   * - 4'hA
     - ``ERR_DISABLED``
     - The instance is disabled, nothing done
   * - 4'hB
     - ``ERR_UNCORRECTABLE``
     - The line's backing data is uncorrectable, so the read data is lost or
       the write was not applied
   * - 4'hC
     - ``ERR_TAG_PARITY``
     - A valid way of the set had bad tag parity, every such way was dropped,
       nothing done

Other codes are never sent. The checks are made in this order, and the first
that applies gives the status:

1. ``op`` is invalid: ``ERR_OPCODE``.
2. The instance is being cleared: ``ERR_CLEARING``.
3. The instance is disabled: ``ERR_DISABLED``.
4. A valid way of the set, whatever its owner, has bad tag parity:
   ``ERR_TAG_PARITY``.
5. The lookup: ``READ`` or ``WRITE_ACK``, or an error from the miss.

A miss ends in an error in two cases. When the fill data has an uncorrectable
codeword among the four that hold the line, the line is not installed and
every request waiting on it gets ``ERR_UNCORRECTABLE``. When a clear of the
instance starts while the fill is outstanding, the line is not installed and
every request waiting on it gets ``ERR_CLEARING``.

A tag parity error drops lines that other instances own, dirty ones included,
and their data is lost. The next request to the set misses and proceeds
normally. You can produce a parity error with the INJECT register, which
installs every tag word with its parity bit inverted.


Addresses
---------

The request's ``line[23:0]`` and ``sector[5:0]`` name one comptag. The bank is
``line[1:0]``, so consecutive lines go to different banks. Every bank holds 64
sets of four ways.

Each instance i owns an aligned range of the 256 global sets, programmed in
INST[i] as a base ``B[7:0]`` and a size ``k`` from 2 to 8, which gives ``2^k``
global sets. The low ``k`` bits of the base are ignored. With
``mask = 2^k - 1``:

* global set ``g = (B & ~mask) | (line[7:0] & mask)``,
* bank ``g[1:0]``, which equals ``line[1:0]`` because ``k`` is at least 2,
* set within the bank ``g[7:2]``,
* tag ``line[23:2]``, the same for every ``k``.

For example, an instance with base 0x40 and ``k`` = 4 owns global sets 0x40 to
0x4F, four sets in each bank. Its line 0x123457 has global set 0x47, so it
goes to bank 3, set 17 (0x11), with tag 0x48D15.

An instance can hold at most ``4 * 2^k`` lines. Ranges of different
instances may overlap. A line is never replaced to make room for another
instance's line, so in a shared set an instance can use only invalid ways and
its own. A request that finds no way it may replace is served without
installing the line. A read then returns the backing value, and a write is
acknowledged at once and applied to the backing word by a read-modify-write.

Each instance has its own copy of a line. Two instances that use the same line
address see separate data in the cache and share its backing word.


Latency and throughput
----------------------

For an uncontended hit, read or write, take the request transfer at rising
edge t. The response port register loads at edge t+6, so ``rspP_valid`` is
high in the cycle after edge t+6, and a testbench that samples outputs at
rising edges sees it at edge t+7. The testbench reports this sampled count,
7, as ``FIGURE hit_latency_cycles``. The specification's bound is 9.

A hit takes longer when several ports send to one bank in the same cycle
(each bank serves first a request that has waited four cycles, then one
that has just reached the head of a port other than the one served last, and
otherwise the ports in turn), when fill installs, clear operations
or replays use the bank's pipeline, which they take ahead of requests, when a
bank holds a request for a cycle to drain its write buffer, and when several
banks answer one port in the same cycle. A miss adds at least one backing-store
read. A write that misses is acknowledged when the fill arrives and the write
is applied.

Each bank takes one lookup per cycle, four per cycle for the whole cache. The
testbench's ``workload`` run offers a request on every port in every cycle:
port P sends to bank (P + cycle) mod 4, and each request is a write with
chance 1/4, with random sectors and only hits after warm-up. It counts the
lookups in 16 windows of 1,000 cycles in a row and reports the lowest count as
``FIGURE lookups_per_kcycle``. The specification's goal is at least 3,960
(4,000 at one lookup per cycle per bank), and for this traffic it must hold in
every window. Other spreads of the same load keep about the same mean, but
single windows can fall to about 3,300 when ports meet at one bank (Plan of
porpoise-cmc, Known limitations).

The data memories of a bank are two single-port macros, and a line's 64
sectors are split between them by ``sector[0] ^ set[0] ^ way[0]``. A read
needs one access of the macro that holds its sector, and a write needs two (a
read to merge its sector and the write of the merged word). Three reads and a
write therefore need five accesses for four lookups. Spread over both macros,
that is 0.625 accesses per lookup on each, and one lookup per cycle holds.
When every access falls in one macro, that macro needs 1.25 cycles per lookup,
so the bank sustains about 1 / 1.25 = 0.8 lookups per cycle, 3,200 per kcycle
for four banks. It is a stated property, not a goal, and it holds when the
writes go to different words of the macro. The ``same_macro`` run keeps every
access in one macro with a fixed ``sector[0]`` on a single line per bank, so
all of its writes merge into one buffered word, and it measures more (see
Plan of porpoise-cmc, Known limitations).


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - One port, one instance, one sector
     - Requests take effect in the order that the port sent them. A read sees
       every earlier write from its port, on a hit or a miss alike. The
       responses can still come back in another order.
   * - Several ports, one instance, one sector, in flight together
     - The order is free, but the result is always one serial order of the
       requests that keeps each port's own order. A request sent after you
       have received the response of another always sees its effect.
   * - Several requests of one instance to a line that is being filled
     - They join the outstanding fill, so the line is read from the backing
       store once. At install they are applied in the order in which they
       reached the bank, and each read returns the sector as it stood when
       that read joined. Up to four requests can wait on one fill, and a
       further one waits in the bank without a second read.
   * - Requests of different instances to the same line address
     - Each instance has its own copy and its own fill, and never sees the
       other's writes in the cache. In the backing store the copy written
       back last wins.
   * - The two lines of one backing word (``2a`` and ``2a+1``, in adjacent
       banks)
     - Their writebacks are read-modify-writes that never overlap on one
       word, and each changes only its own line's codewords, so neither is
       lost.
   * - A line that is evicted and then read again
     - The refill always returns the written-back data. A read of a backing
       word waits for every read-modify-write of that word that has not yet
       issued its write.
   * - Instances whose ranges share a set
     - No instance replaces another's line. A request that finds no way it
       may replace is served without installing the line (see `Addresses`_).
   * - Requests of other instances during a clear
     - They are served, in their port order. A write that hits during the
       walk is acknowledged at once and written when the clear replays it,
       and a later read of that line waits for the replay and sees the write.
       From the end of the walk until the clear completes, every bank holds
       its requests, so ``reqP_ready`` can stay low. A bank that has used its
       park share holds them earlier (see `Clearing an instance`_).
   * - Requests of the instance being cleared
     - Requests that reach their bank while the clear runs get
       ``ERR_CLEARING``, and so do requests waiting on one of its fills when
       the clear starts. Because every bank holds its requests from the end of
       the walk until the clear completes, a request accepted during the clear
       can reach its bank only after completion and then gets
       ``ERR_DISABLED``. Either answer is allowed for a request accepted
       while the clear runs, and nothing is done for it.
   * - Requests and an INST write that changes the instance
     - Requests accepted after the APB transfer has completed see the new
       value. For requests accepted before it completes, the order is free.
   * - Installs and an INJECT write
     - INJECT reaches the core through a synchronizer and holds for every
       install after one further APB transfer has completed. For installs
       before that, the order is free.
       Requests waiting on a fill are applied at install and answered
       normally, even when INJECT inverts its parity.
   * - A new error and an ERROR write that clears the same bit in the same
       ``pclk`` cycle
     - The order is free, so the bit may stay set or be cleared.
   * - A tag parity error in a set that other instances share
     - Every valid way of the set with bad parity is dropped, whatever its
       owner. The request that found it gets ``ERR_TAG_PARITY``, and later
       requests to the dropped lines miss. If a dropped line was pinned by a
       clear, its parked write is lost although it was acknowledged, and only
       ERROR[0] reports it. A read parked behind it gets ``ERR_TAG_PARITY``
       at its replay.


Backing store
-------------

The backing store holds one 576-bit word for each pair of lines. A read
(``bs_req_write`` = 0) carries the pair address and a tag, and its
``bs_req_data`` is not used. A write (``bs_req_write`` = 1) carries the pair
address and the whole word, and gets no response. The design writes a word
only as the second half of a read-modify-write, so a write of a word always
follows a read of that word.

The backing store must carry out requests in the order in which it receives
them, and return the read data in that order on ``bs_rsp_*`` with the read's
tag unchanged. It can hold ``bs_req_ready`` low at any time and take any
number of cycles. The design can hold ``bs_rsp_ready`` low. Tags 0 to 62 are
used for ordinary reads. Tag 63 is kept for the fence read.

After every core reset, power-up included, the first backing-store request is
a read with tag 63, the fence. Its address has no meaning. The design discards
every response that arrives before the fence's and issues no other read until
the fence has returned, so responses to reads that were issued before the
reset can never be taken as new data. Responses carry no generation, so the
design also counts the fences that are still owed when a core reset comes, and
discards every response up to the last of them. This holds for any number of
core resets in a row, each before the previous fence has returned, up to 63
fences outstanding. The count is cleared only while both resets are asserted
together, as at power-up, so the backing store must owe no read then.

Memory that has never been written should read as zero. An all-zero word is a
set of valid codewords, so it reads as zero comptags.


Backing word
~~~~~~~~~~~~

The word at pair address ``a = line[23:1]`` holds the two lines ``2a``
(``line[0]`` = 0) and ``2a+1``. It is eight (72,64) SEC-DED codewords.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Bits
     - Content
   * - ``[72j+71:72j]``
     - Codeword j, for j = 0 to 7
   * - ``[72j+63:72j]``
     - Data bits of codeword j, ``D[64j+63:64j]``
   * - ``[72j+71:72j+64]``
     - Check bits ``c[7:0]`` of codeword j
   * - ``D[255:0]``, codewords 0 to 3
     - Line ``2a``
   * - ``D[511:256]``, codewords 4 to 7
     - Line ``2a+1``

Sector s of a line sits at bits ``4s+3:4s`` of the line's 256 bits. In the
576-bit word, sector s of line ``2a+h`` therefore starts at bit
``72 * (4h + s[5:4]) + 4 * s[3:0]``.


SEC-DED code
~~~~~~~~~~~~

Data bit b (0 to 63) of a codeword sits at Hamming position p(b), the b-th
integer from 3 upward that is not a power of two. So p(0) = 3, p(1) = 5,
p(2) = 6, p(3) = 7, p(4) = 9 and so on up to p(63) = 71.

* Check bit ``c[i]``, for i = 0 to 6, is the XOR of every data bit ``d[b]``
  whose position p(b) has bit i set.
* ``c[7]`` is the XOR of all 64 data bits and ``c[6:0]``.

To decode, take the syndrome ``s[6:0]`` as the stored ``c[6:0]`` XOR the check
bits recomputed from the stored data, and the overall parity as the XOR of all
72 stored bits.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Overall
     - Syndrome
     - Result
   * - 0
     - 0
     - Good
   * - 1
     - 0
     - Single error in ``c[7]``, corrected
   * - 1
     - a power of two, ``2^i``
     - Single error in ``c[i]``, corrected
   * - 1
     - p(b) for some b
     - Single error in data bit b, corrected
   * - 1
     - any other value
     - Uncorrectable
   * - 0
     - not 0
     - Uncorrectable

Some codewords to check an encoder against (data, then ``c[7:0]``):
0x0000_0000_0000_0000 gives 0x00, 0x0000_0000_0000_0001 gives 0x83,
0x8000_0000_0000_0000 gives 0xC7, 0x0123_4567_89AB_CDEF gives 0x9C and
0xFFFF_FFFF_FFFF_FFFF gives 0xFF.


Errors in backing data
~~~~~~~~~~~~~~~~~~~~~~

A fill is decoded before it reaches a bank, and single errors are corrected.
Only the four codewords of the requested line count. If one of them is
uncorrectable, the line is not installed, the waiting requests get
``ERR_UNCORRECTABLE`` and ERROR[1] is set.

Every write to the backing store is a read-modify-write of the whole word.

* A writeback of a line gives the line's four codewords new check bits.
* A sector write (a write that found no way to replace) gives new check bits
  to the codeword that holds its sector. If that codeword is uncorrectable, it
  is written back unchanged and ERROR[2] is set, so the write is lost although
  it was acknowledged.
* Every other codeword is written back corrected, or unchanged when it is
  uncorrectable, so an error in the line that was not written stays visible
  to a later fill.


Registers
---------

The registers are in the ``pclk`` domain, at 32-bit word addresses. Only the
addresses in the table are defined.

.. list-table::
   :header-rows: 1
   :widths: 12 12 9 15 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x434D_4301
     - Identifier
   * - 0x004
     - STATUS
     - RO
     - see below
     - Clear and table status, see below
   * - 0x008
     - CLEAR
     - WO
     - reads 0
     - [2:0] instance, a write starts its clear
   * - 0x00C
     - ERROR
     - RW1C
     - 0
     - [0] tag parity drop seen, [1] uncorrectable fill seen, [2] sector
       write into an uncorrectable codeword seen
   * - 0x010
     - INJECT
     - RW
     - 0
     - [0] install tag words with inverted parity
   * - 0x100 + 4i
     - INST[i]
     - RW
     - 0x0008_0000
     - [0] enable, [15:8] base ``B``, [19:16] size ``k``, for instance i = 0
       to 7

Bits that the table does not name read as 0 and are ignored on a write.

.. list-table:: STATUS fields
   :header-rows: 1
   :widths: 12 28 60

   * - Bits
     - Field
     - Meaning
   * - [0]
     - clear busy
     - A clear has been started and has not ended
   * - [2:1]
     - last clear result
     - 0 none since the APB reset or while a clear is busy, 1 done, 2
       aborted by a core reset or not run because of one
   * - [6:4]
     - last clear instance
     - Instance of the clear that [0] and [2:1] describe
   * - [15:8]
     - range lost
     - Bit 8+i is set while instance i may still hold lines from before an APB
       reset
   * - [16]
     - table update pending
     - The core has not yet acknowledged the latest instance table, as during
       and after a core reset until the table has been sent again

Each instance is either cleared or uncleared. Enabling it (enable going from 0
to 1) makes it uncleared, and a completed clear of it makes it cleared. An
instance stays disabled for the whole of its own clear, because an enable
write is refused then. After
power-up every instance is disabled and cleared, and every INST[i] holds its
reset value 0x0008_0000 (disabled, base 0, ``k`` = 8). The rules below refer
to the values before the write.

* An INST[i] write is refused if its ``k`` is outside 2 to 8.
* An INST[i] write is refused if range lost[i] is set and the write sets the
  enable or changes the base or ``k``.
* An INST[i] write is refused if it changes the base or ``k`` while instance i
  is enabled or uncleared. To move an enabled instance, you must first disable
  it in one write, clear it, and then write the new range.
  A change of any bit of ``B`` counts, the ignored low bits included.
* An INST[i] write that sets the enable is refused while a clear of instance i
  is busy (STATUS shows busy with instance i).
* A CLEAR write is refused while a clear is busy, while the named instance is
  enabled, or while the core is in reset.
* A write to ID, STATUS or an undefined address is refused.
* A read of an undefined address returns 0, and a read of CLEAR returns 0.
  Reads are never refused.

A refused write gets ``apb_slverr`` with ``apb_ready`` and changes nothing.
An accepted INST, INJECT or CLEAR write completes (``apb_ready``) only when the
core has taken it, so traffic that starts after the transfer ends sees it.
While the core is in reset, INST and INJECT writes complete without waiting
for the core, within three wait states with ``clk`` at 943 ps, and the whole
table is sent to the core when its reset ends. Reads and the other writes do
not wait for the core.

Requiring a clear before a range change keeps every line of an instance
inside the range that its clear walks. The partitioned cache of
"Low-Power Data Cache Architecture and Microarchitecture-level Management
Policy for Multimedia Application", section 3, likewise writes back a
partition's dirty data before its address range is changed.


Clearing an instance
--------------------

A clear writes every dirty line of one instance back to the backing store and
invalidates all of its lines, so that the instance number can be given to a
new tenant. To clear instance D:

1. Write INST[D] with the enable at 0. Requests of D accepted after the
   transfer get ``ERR_DISABLED``.
2. Write D to CLEAR. STATUS shows busy from the end of the transfer.
3. Poll STATUS until busy is 0. The result is 1 (done) with instance D, or 2
   (aborted) with instance D if a core reset came during the clear or around
   the CLEAR write.
4. Write INST[D] with its new range, enabled if you wish.

The clear walks the global sets of D's range in ascending order, so the banks
take turns, and in each set it writes back D's dirty lines in way order. The
writebacks reach the backing store in that order. If range lost[D] is set, the
clear walks all 256 global sets and then clears range lost[D]. A clear that
was already running when an APB reset came leaves range lost[D] set.
STATUS can show range lost[D] at 0 one ``pclk`` cycle before busy drops.

When the clear is done, no line of D is left in the cache, and every write of
D that was acknowledged reaches the backing store before any later read of
its word. A way whose tag has bad parity is dropped by the walk whatever its
owner, is never written back, and sets ERROR[0].

Other instances keep working during a clear, with the outcomes given in
`Where requests meet`_. Each bank parks at most 16 operations (writes and
reads) during one clear. While the clear runs, a request enters its bank only
if the bank has a park credit left, even a request that will not park, so a
bank that has parked 16 holds its requests until the clear completes. Only
one clear runs at a time.

An aborted clear leaves D's dirty lines unwritten, because the core reset has
dropped them with every other line.


Resets
------

``rst_n`` resets the core clock domain, which holds the cache, the banks, the
writeback logic and the ports in the ``clk`` domain. ``preset_n`` resets the
APB registers. Each reset may assert and release at any time. It is
synchronized by two flops in its own domain and then used synchronously, so
it takes hold a few cycles after the pin falls and ends a few cycles after the
pin rises. ``preset_n`` is also synchronized in the ``clk`` domain, so the
core sees an APB reset within three ``clk`` edges and sees the APB side up
again only once its own reset has ended. Both clocks must run while either
reset is asserted or released.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Reset
     - Minimum length
     - Ports during the reset
   * - ``rst_n``
     - 4 ``clk`` cycles
     - ``reqP_ready``, ``rspP_valid``, ``bs_req_valid`` and ``bs_rsp_ready``
       low. APB works, see below.
   * - ``preset_n``
     - 4 ``pclk`` cycles
     - ``apb_ready`` low. The ``clk`` ports keep working, and every instance
       is disabled.

The register that drives ``bs_req_valid`` takes the ``rst_n`` pin as well as
the synchronized reset, so ``bs_req_valid`` is low from the first rising edge
of ``clk`` after the pin falls and changes only at clock edges. A request that
is waiting when the pin falls is taken at that edge if ``bs_req_ready`` is high
then, and is otherwise withdrawn and never issued. At power-up,
``bs_req_valid`` and the request fields are undefined until the first rising
edge of ``clk`` with ``rst_n`` low, and the backing store must ignore them
up to and including that edge. The other ``clk`` ports
follow the synchronized reset and are low from the fourth ``clk`` edge after
the pin falls. Before that they can still show the state from before the
reset, or an arbitrary state at power-up, and a request taken then gets no
response.


Both resets
~~~~~~~~~~~

After both resets, as at power-up, the cache is empty, every register has its
reset value, every instance is disabled and cleared, and nothing is range
lost. The first backing-store request is the fence read. ``reqP_ready`` rises
once the APB domain is out of reset and has sent the instance table, and a
request in the first cycle with ``reqP_ready`` high is served normally.


Core reset alone
~~~~~~~~~~~~~~~~

* Every line is invalidated, dirty ones included, and everything in flight is
  dropped. Requests in flight get no response, except that responses falling
  due before the reset takes hold can still appear. A read-modify-write whose
  write has not been issued never writes, so its word keeps the old value.
* A running clear ends. STATUS shows busy 0 and result 2 (aborted).
* A CLEAR write during the reset is refused. INST and INJECT writes complete
  as in `Registers`_, and one waiting for the core when the reset comes
  completes then. The core never runs a clear that reaches it while it is in
  reset or waits for its table after the reset. A CLEAR write near the reset
  is therefore either refused or accepted and reported as aborted (busy 0,
  result 2, with the instance that was written), and the order is free. It is
  never reported as done.
* The APB registers keep their values. Every disabled instance becomes
  cleared, because it holds no lines. An enabled instance stays uncleared,
  because it can hold new lines by the time it is disabled.
* Every range-lost flag is cleared.
* After the reset, the APB domain sends the whole table again, and the core
  acknowledges it. ``reqP_ready`` stays low until then, however short the
  core reset was, and STATUS[16] is 1 until then. The first backing-store
  request is the fence read.


APB reset alone
~~~~~~~~~~~~~~~

* The registers return to their reset values. ERROR bits that were set are
  lost.
* While the reset lasts, the core's copy of the instance table is held at its
  reset value, so every instance is disabled. Requests are still accepted and
  get ``ERR_DISABLED``, or ``ERR_CLEARING`` for an instance under clear.
* The core keeps its lines and finishes a running clear.
* The core sets range lost for all eight instances. Their lines may lie
  anywhere, because the ranges are gone. An instance with range lost cannot be
  enabled or given a range until a clear of it has walked all 256 global sets.
* After the reset, ``apb_ready`` stays low until the core's status (clear busy
  and range lost) has arrived, so the first transfer is stretched until then.
  A clear that the core is still running then shows as busy. When it ends,
  busy reads 0, but its result and instance fields are not defined, so check
  busy alone.

A core reset clears every range-lost flag, and an APB reset sets all of them
only if it begins while the core is out of reset. If ``rst_n`` falls no later
than ``preset_n``, as at power-up, nothing is range lost after the two resets,
in whatever order they end.


Scan
----

``scan_en`` selects scan shift, in which ``clk`` and ``pclk`` both run at
10 ns. Keep it low in functional mode. Chains stay inside one partition and
one clock domain.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Chains
     - Contents
   * - 2b and 2b+1
     - Bank b (``u_bank0`` to ``u_bank3``), chains 0 to 7
   * - 8 and 9
     - Writeback partition (``u_writeback``)
   * - 10 to 12
     - Top logic, ``clk`` domain, the backing-store strip
   * - 13 and 14
     - Top logic, ``clk`` domain, the rest
   * - 15
     - Top logic, ``pclk`` domain

The chain lengths are set by scan insertion and are given with the netlist.
