Design review
=============

The plan was reviewed before any design work, from the requirements and the
plan alone. The review worked concrete cases through the plan and kept only
faults that it could show with a failing case. Each was fixed in the plan and
is covered by the test or run in the last column. Tests are testbench runs
(``+test=NAME``), and the two Murphi models are the pipeline model and the
message model.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Two requests miss on one line in consecutive cycles. The second looks
       for a fill entry before the first has made one, so the line is fetched
       and installed twice, and a stale copy can be read or written back.
     - critical
     - The fill-buffer match moves to cycle 3 and includes the entry that the
       operation one ahead allocates in the same cycle. An entry is released
       only once its tag and valid bit are visible to the next lookup.
     - ``+test=hazards``, pipeline model
   * - DR-2
     - A write one cycle behind a miss read the tags before the miss
       invalidated its dirty victim. It hits the victim after the eviction
       has read it, and the acknowledged write is lost at install.
     - critical
     - Valid and dirty live in flops, read in cycle 3 and updated at its end.
       A way reserved for a fill never hits. Misses are queued with
       evictions in cycle 5, in pipeline order.
     - ``+test=hazards``, pipeline model
   * - DR-3
     - A buffered write to a line is kept from draining by a read stream to
       its macro. The line is evicted and another installed in its way, and
       the late drain overwrites the new line. A flush fails the same way.
     - critical
     - A way's buffered words are dropped after they are forwarded into its
       eviction or flush. An entry older than 16 cycles, or a full buffer,
       forces a drain.
     - ``+test=hazards``, pipeline model assertion
   * - DR-4
     - With every sector in one half of the line and three reads to a write,
       one data macro needs 1.25 accesses a lookup, and tag writes for dirty
       bits and invalidations have no slot. The cache reaches 3,200 lookups per
       kcycle against the goal of 3,960.
     - high
     - Valid and dirty in flops, so tags are written only at install.
       Sectors are spread over the two macros by ``sector[0] ^ set[0] ^
       way[0]``. The one-macro worst case, about 0.8 per bank, is stated.
     - ``+test=workload``, ``+test=same_macro``
   * - DR-5
     - A read misses and a later write from the same port to that sector
       joins the fill. The write is merged before install, and the read
       returns the later value, unlike the same pair on a hit.
     - medium
     - Waiting requests are applied in arrival order, each read returning
       the sector as it stood when it joined. The interface states the
       outcome wherever requests meet.
     - ``+test=hazards``
   * - DR-6
     - An instance writes a line, is disabled, gets a smaller range and is
       enabled again. Its old dirty line lies outside the range that a later
       clear walks, and the next tenant of the instance number hits it.
     - critical
     - A range write is refused unless the instance is disabled and has been
       cleared since it was last enabled. The walker latches the range at
       the start of a clear.
     - ``+test=ranges``
   * - DR-7
     - Fill reads are outstanding at a core reset. After it the read tags
       restart at 0, and an old response with a reused tag is installed as
       a new line.
     - high
     - After a core reset the writeback partition sends a fence read with a
       reserved tag, discards every response until it returns and issues no
       fill before then.
     - ``+test=core_reset``
   * - DR-8
     - One line of a pair has a double-bit error. The other line is evicted,
       every codeword of the word is recomputed, and the bad data later
       returns with a good status.
     - high
     - Only the codewords that a write changes are recomputed, the others go
       back corrected or unchanged. A sector write into an uncorrectable
       codeword leaves it unchanged and reports it. An uncorrectable fill is
       not installed.
     - ``+test=ecc``
   * - DR-9
     - An APB reset leaves the table toggle where the core saw it last, so
       the core keeps instances enabled that software sees disabled. A core
       reset during a clear never answers it, so the APB side stays busy.
     - high
     - Each domain's reset crosses to the other as a level. An APB reset
       forces the core's table copy to its reset value. A core reset ends a
       running clear as aborted, and the table is sent again after it. Each
       receiver reloads its last-seen toggle in reset.
     - ``+test=core_reset``, ``+test=apb_reset``, ``+test=reset_in_clear``,
       ``+test=ranges``
   * - DR-10
     - The ingress band and the spine together had 27 um, while their 430 and
       600 east-west wires need about 17 and 24 um at 70% of the M4 and M6
       tracks.
     - high
     - The far banks' buses run through the bottom corner regions into the
       writeback partition's west and east edges. The ingress band gets
       about 18 um, and the planned outline stays near 350 x 190 um. The
       synthesized partitions make it grow (plan, Measured sizes).
     - Global route of the top with the congestion map, floorplan check
   * - DR-11
     - The 1,192 backing-store wires enter under the writeback partition,
       where the top has only M7, and had to reach registers beside it,
       needing 49 um of band or 91% of the partition's edge tracks.
     - high
     - The backing-store registers sit in a strip between the writeback
       partition's south edge and the pins, so the wires run only north and
       south.
     - Global route of the top, floorplan check (pin sides)

The review also recomputed, without finding a fault, the 6-cycle hit path
against the bound of 9, the cycle-3 compare (about 600 of 943 ps at the slow
corner with the derated macro), cycles 2, 4 and 5 (about 550 ps), the far
banks' bus paths (350 to 450 ps), the 380 and 470 ps port budgets, the macro
count and tag word, the park buffer entry width, the read-modify-write
interlock and refill order, the freedom from deadlock with a full park buffer,
the IR split, the synchronous resets and the clock-gate test enable in shift.


Second review
-------------

A second reading of the fixed plan found six more faults.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - An APB reset alone loses the set ranges while the core keeps the
       lines, so a new range can strand them outside any later clear.
     - critical
     - A core-side range-lost flag per instance is set by an APB reset
       alone. While it is set, enable and range writes of the instance are
       refused, and its clear walks all 256 sets.
     - ``+test=apb_reset``
   * - SR-2
     - An acknowledged write can still be on its way to the park buffer when
       the clear completes, so it is never replayed.
     - critical
     - After HOLD each bank sends a MARKER behind its last PARK. The clear
       completes only with all four markers, an empty park buffer and every
       replay done.
     - ``+test=clear``, message model
   * - SR-3
     - A request joins an outstanding fill of the same line for another
       instance and is served that instance's data.
     - critical
     - Fill-buffer entries match on owner and line.
     - ``+test=hazards``
   * - SR-4
     - A core reset too short for the ``pclk`` domain to see (four ``clk``
       cycles are less than one ``pclk`` cycle) leaves the table unsent.
     - high
     - A core-side flag set by the reset is cleared only by an acknowledge
       from the ``pclk`` domain after it has resent the table.
       ``reqP_ready`` stays low until then.
     - ``+test=core_reset``
   * - SR-5
     - A dirty line whose tag has a parity error is written back under its
       corrupted tag, over a different line.
     - high
     - A way with bad parity is never written back. It is invalidated
       whatever its owner, and a sticky ERROR bit is set.
     - ``+test=ecc``
   * - SR-6
     - At the planned size of two lines, neither Murphi model can ever
       replace a line, so no replacement hazard is checked.
     - medium
     - The set of two ways now meets three copies. Two lines share it, one
       instance uses both and the other uses one. The message model adds a
       third line in bank 1 that shares a backing word with one of them.
     - Size of both models (plan, Protocol models)


Pipeline model
--------------

The pipeline model, run on the fixed plan, found three more faults. Each
counterexample is now a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A write of another instance enters cycle 2 just before its bank sees
       CLEAR_BEGIN, hits and parks without a park credit. The bank exceeds its
       share of 16, so the park buffer can overflow and lose an acknowledged
       write.
     - critical
     - Only a request that carries a park credit parks. A request that
       entered cycle 2 before CLEAR_BEGIN never parks.
     - ``+test=clear``, pipeline model
   * - P2
     - RELEASE reaches a bank while a replay is still in its pipeline. The
       pins are cleared before the replay lands, so a request taken after
       RELEASE can replace the line, and the replay then writes its sector
       into the new line.
     - critical
     - The writeback partition sends RELEASE only after every REPLAY credit
       has come back, and a bank applies RELEASE only when no replay is left
       in cycles 2 to 5.
     - ``+test=clear``, pipeline model
   * - P3
     - Writes to one word in consecutive cycles pass the full-buffer check
       while earlier writes are still in cycles 2 to 4. The last of them
       finds the write buffer full in cycle 5.
     - critical
     - A write enters cycle 2 only if the buffered words and the writes in
       cycles 2 to 4 leave an entry free. Replayed writes wait for the same.
     - ``+test=hazards``, pipeline model


Changes after the first testbench runs
--------------------------------------

The workload run measured 3,199 lookups per 1,000 cycles against the goal of
3,960. The change that followed enlarged the bank's write buffer and request
queue, so it was reviewed again in the same way, by working cases through the
changed RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Every bank is offered one lookup per cycle. A write that finds the
       four-entry write buffer short of room holds its bank for a cycle.
       Arrivals equal service, so the queue stays one deeper for good, two
       holds exhaust the four request credits, a port drops ``reqP_ready``,
       and the ports' rotation locks into serving four lookups in five cycles.
     - high
     - The room check counts merges into buffered words and drains that are
       certain within two cycles, the write buffer has six entries drained
       oldest first, and the bank's request queue and credits go from four to
       seven.
     - ``+test=workload`` (4,000 with seeds 1 to 10)

Working the changed RTL through cases found no functional fault: the buffer
never overflows, counted merges land in live entries, forced drains still
happen, and the seven credits match the seven queue entries. It did find
that the merge compare now feeds the cycle-2 issue path, which became the
bank's worst path after placement with 8.9 ps of slack. That path is a risk
for the clock-tree and routing stages, and the cut is to void both drain
credits whenever a cycle-5 merge is under way.


Findings of the closure
-----------------------

The first full pass, with every level routed and timed flat (run 037), showed these faults in
the plan and the flow. Each was fixed at its cause.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C2
     - Three core resets in a chain, each before the previous fence returns. The third takes
       the second's fence as its own and accepts the reads that the second issued behind the
       first fence as data.
     - critical
     - The top counts the fences still owed at a core reset and drops every response up to
       the last of them.
     - ``+test=double_reset`` (runs/041)
   * - R2
     - The bank's and the writeback partition's constraints budgeted the fill and evict
       buses as if a top register drove each wire, so both kept about 613 ps inside and flat
       timing missed by 60.0 ps into bank 3 at SS.
     - high
     - One rebudget from run 037's flat timing: each bank bus gets its worst context plus
       47 ps, and the writeback partition's matching buses the rest of the cycle plus the
       wire (Port budgets).
     - Budget record, ``make flat-timing``
   * - R3
     - The partitions were built for a BUFx4 at every input, but their views carried no
       transition limit, so the top left 1,309 partition input pins over 320 ps until its
       second routed repair.
     - high
     - The views give every data input a limit of 150 ps, which the top's repairs hold from
       placement on.
     - Sign-off electrical at the top, ``make flat-timing``
   * - R4
     - The core clock entered on the west edge, 480 um of trunk from bank 3, with a mean
       insertion of 728 ps at SS and the trunk balanced at FF only. The writeback
       partition's clock pin lay 120 um from its tree's root.
     - high
     - The clock pin stands over the channel between banks 1 and 2, each partition's pin
       where the trunk reaches it, and the trunk is padded at SS and FF together.
     - Run 038, ``make check-clock-tree``
   * - R5
     - The top's drc row was stood in for by the bank's own drc, which checks 36 of its 143
       windows and leaves out markers on SRAM pins.
     - medium
     - ``make check-top-drc-sram`` shows each M4.W.3 marker on an SRAM supply pin of a placed
       bank, and fails on a marker moved off its pin.
     - ``make own-checks``, ``make own-checks-selftest``
   * - R6
     - ``make signoff`` had never run end to end, and the partitions' routed repair and final
       scripts had changed after their signed-off builds.
     - medium
     - One ``make signoff`` from a clean checkout with an empty build folder.
     - Run 042, not to its end: the bank reached SIGNOFF PASS, with the release bars too;
       the writeback partition's routed repair stopped on one scan pin three times, so the
       top was not built. Run 044, from an empty build folder: the bank and the writeback
       partition reached SIGNOFF PASS, with three changes to the writeback partition's
       routed repair during the run; the top's build and sign-off had not ended (open)
   * - R7
     - The README opened with a picture of the bank, and run 037's picture of the top was
       nearly black at its size.
     - low
     - ``make picture-top`` draws the partitions outlined and named, their SRAMs and the top's
       cells, without wires.
     - runs/037-top-floorplan.png
   * - R8
     - The top's sign-off of run 044 failed on four items: the rst_n pin reached the fence
       counter's register through the port's valid mask; the early-view build's routed
       repairs and final stage had loaded the partitions' early views, so that the flow read
       +11.8 ps of setup where sign-off read -8.9 ps; the repairs' own hold steps searched
       FF only, while an input port missed at SS; and a strip register 82 um from its clock
       leaf read 101.2 ps of clock slew at TT.
     - high
     - A two-stage synchronizer counts the sent fence, listed as a reset crossing; every
       routed stage loads the routed views; the top searches hold at SS and FF; a far strip
       register gets a clock tap of its own.
     - Run 045: ``signoff run --only crossings`` passes on the placed top; the flow's own
       timing and a sign-off slack run of one database agree at -20.369 ps; the top's full
       sign-off on run 045: crossings, slack and clocks pass (runs/045)
   * - R9
     - The partitions' timing views carried no on-chip variation in their setup and hold
       arcs: ``write_timing_model`` leaves ``set_timing_derate`` out of every arc, and the top
       derates a view's delay arcs but not its checks. The top met setup on the views by
       7.6 ps where flat timing missed it by 18.3 ps (run 045); the bank's ``fill_op[2]``
       setup arc read 186.6 ps in the view and 215.9 ps flat.
     - high
     - Each input pin's setup and hold arcs get the slack that the level's derates take from
       its worst path, timed with and without them (flow/view_derate.tcl, ef4b5cb).
     - Run 046: the arc reads 216.7 ps; the top rebuilt on the derated views passes sign-off
       slack in every mode and corner (setup +5.4 ps, hold +2.2 ps). Run 047: flat timing on
       that top meets setup by 12.1 ps at SS (was -18.3 ps) and hold at SS and FF in both modes
       (runs/047)
   * - R10
     - The run 045 top's one slew miss is the head of scan chain 12: a register in the
       backing-store strip, south of the writeback partition, fed from the north edge by a
       wire that runs 185 um round the partition on M2 and M3. repair_design sizes on
       placement estimates and left the net alone.
     - medium
     - A slew repair stage on the routed wires puts a buffer on the middle of such a wire
       (flow/top_slew.tcl, 480bc25). The chain's assignment, the cause, is unchanged.
     - Run 046: the stage's buffer lands in the channel east of the partition (run to its
       unrouted database only); the top on the derated views has no pin over the limit. Run
       047: on that top the stage finds no net to repair, and sign-off's electrical check and
       flat timing find no pin over the limit (runs/047)
   * - R11
     - Sign-off's rtl check (signoff 1.6d) reported ``apb_rdata``'s next state as different
       from the RTL, with a counterexample, on the top of run 046's build B, and proved every
       register on run 045's top, although the two netlists' registers have the same
       next-state functions (a ``sat`` proof over all 4401 flip-flops).
     - medium
     - The row stands in signoff/pending as 'tool:'. An own check proves every register bit of
       the final netlist against the RTL with registers and partition outputs cut
       (scripts/check_rtl_registers.py, b53d5f8). The design was not changed.
     - Run 047: ``make check-top-rtl-registers`` passes, 4414 of 4414 bits; its self-test
       fails on a rewired D pin (runs/047)
   * - R12
     - The release run from an empty build folder took more than eight hours. Half of the
       writeback partition's time was its routed repair's second route of every net: routed
       again, its detailed route database stopped on a flop's scan enable with no access
       point (DRT-1231, runs/043), in any session and with nothing changed.
     - high
     - The global router's routing cells are 0.570 um square, so their boundaries cross
       every ninth row 30 nm above its foot, through the M1 pins that end 27 nm above it.
       Before the incremental detailed route the routed repair lays the cells 0.540 um square
       on the rows and sites (flow/route_grid.tcl, 48ad118), and the writeback partition no
       longer goes straight to the route of every net. The release run is ``make -j 2 -k
       signoff``, the partitions side by side.
     - Run 048: the writeback partition's repair routes its 6 changed nets incrementally to 0
       markers in 21.5 minutes, and the top's three repairs 111, 16 and 59 nets, with no route
       of every net; the writeback partition's detailed route took 59 minutes. The release run
       from an empty folder with this flow has not run (runs/048)
   * - R13
     - The writeback partition's own tree spread 115 ps at SS (run 047), its intake and fill
       registers up to 70 ps after the mean in the flat clock tree check. The tree builder's
       latency balance, on its own delay estimate, left the clock gates' branches up to 50 ps
       ahead of the ungated registers.
     - high
     - Each branch (a clock gate, or a leaf of the ungated registers) is padded with BUFx12s
       to the latest, measured as the flow times it at SS and FF (flow/clock_balance.tcl,
       af0d2b3), and the top balances each partition's trunk on the midpoint of its view's
       insertion delay (48ad118).
     - Run 048: the writeback partition's port registers span 30.7 ps at SS and 24.5 ps at
       FF on the tree's wire estimate; flat, the partition spreads 65.3 ps at SS and 34.9 ps
       at FF, and the flat clock tree check passes at SS (worst 41.2 ps) and fails at FF on
       182 of the top's own request registers (worst 59.9 ps), which is still open (runs/048)
   * - R14
     - 15 of 50 bank buses arrived later in flat timing at SS than the bank's constraints
       allow (run 047), mostly those launched by the writeback partition's late registers.
     - medium
     - The writeback partition's tree (R13) and the trunk's balance on its midpoint; the
       bank's constraint set stays as it is.
     - Partly: run 048's flat timing has 7 buses over at SS (fill_err +13.3 ps, was +59.2)
       and none at FF, with evict_credit (+72.0 ps) and three request buses later than in
       run 047; the release run's 15 stay in signoff/pending (budget-record) (runs/048)
   * - R15
     - Own checks that failed on the release run (the flat clock tree check, the budget
       record) were written in the README only.
     - low
     - Each stands in signoff/pending under a key without a colon, with its figure and cause
       (af0d2b3).
     - ``signoff run --only lock`` reads the file with the two rows (runs/048)
   * - R16
     - The head of scan chain 12 was a strip register fed from the north edge by a wire of
       185 um round the writeback partition (R10's cause): the top's five clk chains were
       split in one serpentine from the south edge, and the strip holds 56% of their flops.
     - medium
     - The strip's flops go on chains 10 to 12, whose ports stand on the south edge beside
       it, and the others on chains 13 and 14, each region's chains of equal length
       (``scan_regions``, af0d2b3); the top's floorplan check now checks the chains by region
       and fails on a strip flop moved north. The slew repair stage stays as a guard.
     - Run 048: 795/796/796 and 919/919 flops at the top's placement; the check passes and
       its self-test fails (runs/048)
   * - R17
     - The top's APB chain ended on two synchronizers' first stages, and the stitch's swap of
       the last two links left one feeding ``scan_out[15]``, which sign-off's crossings check
       fails (run 048).
     - medium
     - The last flop that is not a synchronizer's first stage goes last (flow/scan.tcl,
       ``scan_tail_off_sync``, e2a4936).
     - A trial of the top's tree stage on run 048's placement ends chain 15 on
       ``table_enable[2]``; the top was not rebuilt with it (runs/048)


Defects at the ports after release 1.0
--------------------------------------

Cases run against the top of release 1.0 showed seven faults, each with an
input that the specification allows. Each was mended at its cause in the RTL,
and each case is now a phase of a testbench run that fails on the RTL of
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Power-up with ``rst_n`` released 30 ns before ``preset_n``. The core
       sends its fence while the APB side is still in reset, and the fence
       counters were cleared on the core's wait for its table and the APB
       reset together, so the fence was not counted and its response took the
       count from 0 to 63. The next core reset then dropped every response,
       its own fence included, and every later miss hung.
     - critical
     - The counters are cleared only while the synchronized core reset and
       the APB reset are both asserted, and the count never goes below zero.
     - ``+test=apb_reset``, core released first
   * - P2
     - ``rst_n`` falls 200 ps before the edge at which the backing store takes
       a waiting fence, and the store's input flop sees the port 400 ps after
       the top's own flops. ``bs_req_valid`` was the port register ANDed with
       the pin, so the store and the fence counter sampled different values:
       the store took three fences and the top counted two, and misses hung
       after the third reset.
     - critical
     - ``bs_req_valid`` is the port's valid register, which also takes the
       pin and falls at the first edge after it. The sent fence is counted
       from that registered handshake.
     - ``+test=double_reset``, store input 400 ps late
   * - P3
     - Instance 4 is enabled again while its own clear runs, writes a line,
       and is then moved. The completed clear had marked it cleared, so the
       range change was accepted and the dirty line stayed outside the new
       range, where no clear walks. A later read returned the old data.
     - critical
     - An INST write that sets the enable is refused while a clear of that
       instance is busy.
     - ``+test=clear``, enable during its own clear
   * - P4
     - An instance is cleared while one of its fills is out, enabled again,
       and reads the same line. The read joined the aborted fill and got
       ``ERR_CLEARING`` when that fill returned.
     - medium
     - The fill buffer's request match and head search skip cancelled
       entries, so the read starts a fill of its own.
     - ``+test=reset_in_clear``, aborted fill
   * - P5
     - A CLEAR write meets a core reset. The core took it while waiting for
       its table and walked an empty cache, or acknowledged it without taking
       it, and STATUS reported result 1 (done) with this or the previous
       clear's instance.
     - high
     - The core takes no clear in reset or while it waits for its table, and
       marks one that it drops as aborted with its instance. The status word
       carries busy, result and instance of one clear together.
     - ``+test=reset_in_clear``, CLEAR around a core reset
   * - P6
     - A clear with dirty lines in several banks' sets, and a store that
       holds back writes. The walker sent FLUSHes on fill credits alone, the
       intake served the banks in turn, and slots wrote lowest first, so
       writes reached the store in global sets 0 2 0 0 1 3 0.
     - medium
     - The walker sends the next FLUSH only once the previous one's
       writebacks have been taken, and the slots are allocated and write in
       one rotation.
     - ``+test=clear``, walk order
   * - P7
     - The workload ran at 4,000 lookups per 1,000 cycles until a bank's
       drain holds filled its input queue, and then at 3,200 for as long as
       it ran. The bank's round robin kept meeting two port heads in every
       cycle. The workload run measured one window, which ended before the
       first such hold.
     - high
     - Each bank serves a head that has waited four cycles first, then a head
       that has just arrived from a port other than the one served last, so
       a late port falls back into step.
     - ``+test=workload``, 16 windows of 1,000 cycles

The mended RTL was reviewed again in the same way, by working cases through it
with a bench of the review's own. Two more faults showed, one of them brought
in by the mend of P1.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P8
     - A core reset leaves its fence held by the store. Then ``rst_n`` and
       ``preset_n`` fall on one edge with the store reset with the block,
       ``rst_n`` low for 6 cycles. The APB reset took about 25 ns to reach
       the core domain, so it never overlapped the synchronized core reset,
       the fence count stayed at 1, and every later fence was dropped as
       stale. No miss was answered again.
     - critical
     - The core domain also synchronizes the ``preset_n`` pin and counts the
       APB side as down from the earlier of the two paths, so an APB reset is
       seen within three ``clk`` edges, inside the shortest core reset.
     - ``+test=double_reset``, both resets on one edge
   * - P9
     - Power-up from a random flop state, ``rst_n`` released after 4 cycles and
       ``preset_n`` after 6 ``pclk`` cycles. The core took a random table
       toggle before the APB reset had crossed, left its wait for the table,
       and then marked every range lost, or hung on a random fence count
       (15 of 50 start states, and from all ones).
     - high
     - The same synchronizer. The core holds its receivers from its first
       edges, while ``rst_n`` is still low.
     - ``+test=apb_reset`` power-up, in sign-off's gate-level runs from
       random and all-ones starts
