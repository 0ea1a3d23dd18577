Run 019: bank routed to GDS and through sign-off
================================================

Commit 902f29d, ``make gds-cmc_bank`` on the clock tree of run 018, then
``signoff run signoff/cmc_bank.toml --out build/signoff/cmc_bank --record`` with the unread inputs, the constant output and the
scan ports listed in the bank's sign-off configuration.

Detailed routing took 1 hour 33 minutes on 8 threads, shared with the writeback's runs. It
started from a global route with no overflow and converged in six passes::

    [INFO DRT-0199]   Number of violations = 11289.
    [INFO DRT-0199]   Number of violations = 1434.
    [INFO DRT-0199]   Number of violations = 974.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.

The fill stage first stopped on the bank's 35 SLVT cells (``DPL-0050 No fillers found for
SLVTN``), and now offers SLVT fillers beside the LVT ones.

Sign-off, both modes, every check:

=============  ========  ===============================================================
Check          Verdict   Figure
=============  ========  ===============================================================
slack          pass      setup +2.8 ps (func, SS), hold +6.4 ps (func, FF)
clocks         pass      skew 46.9 ps, latency 226.6 ps, clock slew 44.0 ps, port skew 26.9 ps
routing        pass      212,644 um of signal wire, 354,848 vias, no marker
drc, lvs       pass      the SRAMs are black boxes taken as their LEF pins
gatesim        pass      synthesized and final netlists, three random starts and all ones
equiv          pass      final against synthesized, with scan_en held at 0
power          pass      35.2 mW at the workload, 26.0 mW of it in the SRAMs
ir             open      1.21% on VDD and 1.23% on VSS against 0.6%, at ``g_tag[0]``
electrical     open      5,146 SE pins over their slew limit, up to 136 ns
rtl            fail      331 registers unmatched, 3 differ and 8 undecided
=============  ========  ===============================================================

All other checks pass: lock, design, bench, coverage, mutants, size, structure, crossings,
placement, macros, grid, corners, parasitics, sdc, constrained and exceptions.

The slew misses are all on ``scan_en``. Functional and shift mode both hold it by case
analysis, so neither the port buffering nor any repair in the flow touched it, and it reaches
5,133 scan flops and 12 clock gates as one net. The fix is a repair in the placement stage with
the case analysis lifted. A scripted repair on the routed database (a buffer tree of 223 cells
and 913 hold buffers) was tried, but its detailed route reported 434,235 markers in its first
pass and was stopped, so the stage is not in the flow.

The IR drop peaks at the west tag SRAMs, at the top corner of the core, fed only over the 24
M6 pin shapes of each supply. The SRAMs' Liberty gives them 26.0 mW at the workload, where the
plan's share of 0.6% for a partition was worked out for 8 mW.

The rtl check compares the final netlist with the RTL. It could not pair 331 registers, among them the 256
bits of ``work_line`` behind the work clock gate, 36 stage-3 registers, the first compare unit's
``line`` and ``inst``, and the fill buffer's ``ready`` and ``active`` flags. Three registers
that it did pair (``inst_entry[1]``, ``inst_entry[2]`` and ``inst_fail_status[0]``) have
different next states in its proof, and 8 are undecided. Four registers of the RTL have no
partner in the netlist (``inst_entry[0]``, ``inst_fail_status[3]``, ``s3_entry[2]`` and
``s4_entry[2]``). Part of the cause is plain in the RTL. A register that only holds its value or loads one
constant is replaced by that constant in synthesis, which takes its start as undefined:
``inst_fail_status`` always loads 0x9 or 0xB, so its bits 0 and 3 are always 1 once loaded,
and ``inst_entry``, ``s3_entry`` and ``s4_entry`` carry a top bit that four fill-buffer entries
never set. From a start state where such a bit holds the other value, the RTL differs. Keeping
these flops in synthesis (Yosys's ``-keepdc``) is the candidate fix. Why the 331 registers go
unpaired was not settled in this run. The equiv check passes on the same netlist, and the
testbench passes on it from four starts.

The flow's own extraction after fill read hold at -33.2 ps at FF, where sign-off reads +6.4 ps.
The clock nets extract at about half of the delay that the placement estimate gives them.

The scan flush (``make scan-flush-cmc_bank``) passes on the final netlist, which carries the
chains as restitched after the tree: 2,566 and 2,567 flops, one chain inverted, 249 s of
simulation.

=================================  ==========  ==============
Figure                             Run 014     This run
=================================  ==========  ==============
Stage                              placement   GDS
Setup WNS (ps)                     +10.0       +2.8
Hold WNS (ps)                      +4.1        +6.4
Placed cells (no fill or taps)     28,869      31,726
Cell area (um2)                    4,233       4,490
Utilization                        56.7%       59.0%
Router markers                                 0
=================================  ==========  ==============

.. image:: 019-bank-routed.png
