Run 028: top with its own clock trunk, routed and signed off
============================================================

Commits 86e3d43 and a04a15f, ``make final-cmc_top gds-cmc_top`` on the routed bank of run 023
and the early writeback views of run 025, then ``signoff run signoff/cmc_top.toml --record``
with the routed writeback views of run 027.

The clock trunk of run 026 is now ``flow/top_clock.tcl``, and each partition's insertion delay
is read from its FF view (the bank's midpoint, 130.8 ps, and the writeback partition's minimum,
196.8 ps). On the placed top the tree builder's hold repair fitted, with 1,017 HB4xp67 cells
where the stock tree's 7,512 BUFx2 had left 470 cells unplaced (run 024).

Three faults came to light at global route and were fixed before this run:

- The trunk's drop to the backing-store strip crossed the writeback partition on M7 in the
  placement estimate, but the global router took it round the partition's east end, 344 um of
  wire for 77. The strip was clocked about 200 ps late, and hold at global route missed by
  190 ps. The trunk now runs round the partition's west end through the corner region, with
  buffers all the way, and global-route hold came to -12 ps before repair.
- Detailed routing stopped at once on three partition pins with no access point. The partitions
  stood at origins rounded to the site only, so their pins fell between the top's M5 tracks.
  Origins now lie on a 0.432 um grid.
- Bank 3's scan input ran from the west edge (-138 ps at global route), and the reset mask of
  ``bs_req_valid`` from the west edge to the strip (-164 ps). Each bank's scan ports now stand
  above it, and the core reset beside the backing-store pins.

The last move went too far. The reset synchronizer followed its port to the strip, and the core
reset now crosses the die to the partitions::

    6_1_GROUTE: setup WNS -267.1 ps, TNS -1155.5 ps, hold WNS 10.0 ps
    [INFO DRT-0199]   Number of violations = 8677.
    [INFO DRT-0199]   Number of violations = 1305.
    [INFO DRT-0199]   Number of violations = 913.
    [INFO DRT-0199]   Number of violations = 0.
    6_3_ECO_BEFORE: setup WNS -79.9 ps, TNS -3165.7 ps, hold WNS -14.9 ps
    [INFO FLW-0161] 820 cells swapped to SLVT in all.
    6_FINAL: setup WNS -79.9 ps, TNS -97.2 ps, hold WNS -7.1 ps

Detailed routing ended clean after seven passes in 54 min.

Flat timing and own checks
--------------------------

``make flat-timing`` reads the three levels' final netlists and sign-off parasitics in one
design. It misses by more than the top's own run, because the views hide how early the
writeback partition is clocked::

    func SS: setup worst slack -134.4 ps, hold worst slack -73.6 ps
    boundary u_writeback input  setup -134.4 ps, hold 172.9 ps
    boundary u_writeback output setup 83.4 ps, hold -73.6 ps
    clk mean arrival cmc_top     642.9 ps over 3893 registers
    clk mean arrival u_writeback 566.7 ps over 9776 registers
    func FF: setup worst slack 198.8 ps, hold worst slack -59.6 ps

The worst hold paths run from the writeback partition's request registers into the strip's
input registers. The trunk balances the partition on its view's minimum insertion at FF (196.8
ps in the early view; the routed view gives 185.6 ps), and at SS its registers come 76 ps ahead
of the top's. The flat clock tree check (``make check-clock-tree``) passes at FF and fails at
SS, where 582 of 19,834 port registers lie beyond 47.2 ps of the mean, the worst 56.3 ps off.
The budget record finds 31 of 50 bank port buses over their 300 ps budget at SS, bank 3's
request fields the most (724 ps used). The session reports 3,037 driver pins with no parasitics: 85
are the top's unread inputs, 2,725 lie inside the partitions and 227 on other top nets, and
none were looked into further.

The top's scan chains flush through the partitions' netlists (``make scan-flush-cmc_top``,
16 chains, 3,103 s of simulation).

Sign-off
--------

The full run passes 22 checks, drc, lvs, routing, equiv, rtl, gatesim, clocks and the bench
among them. It fails six and leaves levels open::

    FAIL  structure    4 of 6 items passed, 70 s
    FAIL  crossings    1 of 2 items passed, 174 s
    FAIL  electrical   7 of 13 items passed, 199 s
            fail slew/func/SS: 44 pins over; worst _25164_/A 2.568 ns (at most 0.32), ...
    FAIL  slack        23 of 30 items passed, 201 s
            fail setup/func/SS: -0.079921 ns (at least 0), core_rst_n$_DFF_P_/QN to u_writeback/rst_n; 3 of 11757 endpoints miss
            fail hold/func/FF: -0.012156 ns (at least 0), req0_data[24] to u_port0.request0[5]$_DFFE_PP_/D; 16 of 11747 endpoints miss
    OPEN  levels       0 of 2 items passed, 0 s
    SIGNOFF FAIL cmc_top (not signed off): 22 passed; failed: structure, crossings, power, ir, slack, electrical; open: levels

Structure and crossings had no entries yet at this level. The constant outputs are register bits
that read as 0, and the unread inputs are the reserved request field and register bits that no
register names. The 174 crossings are the clk and pclk handshakes, the data they qualify and
the two reset synchronizers. With the entries of commit 4f46afe, ``signoff run --only
structure`` passes 7 of 7 items and ``--only crossings`` 8 of 8, on this layout.

The 44 slew misses are loads of one TIELO cell in the strip, which synthesis's single tie cell
leaves driving the banks' constant ID pins and the buffers of the constant outputs across the
die. Power and IR drop stop before any figure::

    error run power.macro_mw: fakeram_256x128 must be a macro of the layout, with a power above zero

The specification's top-level limits give each SRAM's power, and at this level the SRAMs sit
inside the hardened partitions, whose own runs count them. Both rows are pending with a reason
that starts with 'tool:'. The levels check reads the partitions' own runs: the bank's fails IR
drop, and the writeback partition's had not finished when this run began.

==================================  ==============
Figure (sign-off)                   This run
==================================  ==============
Setup slack, SS (ps)                -79.9
Hold slack, FF (ps)                 -12.2
Top registers' latency, skew (ps)   642.9, 33.2
Clock slew at TT (ps)               38.9
Top's placed cells, cell area       20,804, 3,125 um2
Router markers, DRC violations      0, 0
Signal wire (um)                    442,680
==================================  ==============

The picture is ``runs/028-top-routed.png``.
