Writeback partition placed with scan enable held low
====================================================

Run 005 missed setup by 93 ps, and every failing path started at ``scan_en``. The functional
constraints left ``scan_en`` free, so the placer timed the 9,784 flop SE pins and the clock
gates' test enable as functional data with a 300 ps budget, and repair built a 20-stage buffer
tree across the partition for them. In functional operation ``scan_en`` is held low, so the
functional SDC of every level now sets ``set_case_analysis 0`` on it. The shift SDC already held
it high. Its input delay stays, because the top's limits still bind that port's budget.

Two more changes went into this run. The partition's core is now 213.408 um wide, so that its die
spans banks 1 and 2 and the channel between them (see run 009). The park buffer moved from the
middle of the core to the north-west corner, mirrored with its pins facing east. In the middle it
blocked M2 to M4 over half the core's height, and run 005's 77 overflows stood in a column beside
it (x 99.7 to 110.6 um). The congestion estimate now runs as a stage of its own
(``make congestion-cmc_writeback``), outside placement.

::

  [INFO FLW-0110] Cells 6487 um2, macros 234 um2, outline 213.408 x 56.160 um, utilization 56.1%.
  [INFO MPL-0035] Macro u_walker.u_park.u_macro placed. Bounding box (2.160um, 30.240um), (10.520um, 58.240um). Orientation MY
  4_1_GLOBAL: setup WNS 36.6 ps, TNS 0.0 ps, hold WNS -10.7 ps
  [INFO RSZ-0098] No setup violations found
  4_PLACE: setup WNS 34.4 ps, TNS 0.0 ps, hold WNS -10.2 ps
  Total          1632879        680232           41.66%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 00:00:58

The worst path is now a register-to-register path in the RTL. It starts at
``corrected_descriptor[4]`` (``merge_slot``, the read-modify-write slot that a corrected backing
word belongs to), fans out through three buffers (fanouts 32, 19 and 60, 268 ps) to the 4:1 select
of the slot's line data, goes through the sector merge (5 cells) and the check-bit encode (six
XNOR2 levels), and ends at ``g_slot[1].u_slot.u_word.q[65]``. That is 16 cells, 850 ps of 884 ps.
It meets timing here. If it binds after the clock tree, the select can leave the cycle by
registering the slot's line data, half, sector and write flag in the cycle where the response
descriptor is accepted, since the slot does not change while its read is outstanding.

The worst hold is on the park buffer's address pins (``park_read_pointer[5]`` to
``u_walker.u_park.u_macro``, -10.2 ps at FF with ideal clocks). Hold is repaired after the clock
tree is built, and shift-mode hold on the scan chains is left to that stage too.

Why placement took 17 minutes in run 005: the stage ended with a global route used only for the
congestion figures (the database kept no routes). With 77 overflows left after the first pass,
FastRoute ran all 20 extra rip-up rounds, 9.5 minutes in all. Placement doesn't need it. The next
stage routes globally again anyway. On this placement the same route finds no overflow and takes
58 seconds.

=============================  ============  ============
Figure                         Run 005       This run
=============================  ============  ============
Core                           204.3 x 58.3  213.4 x 56.2
Setup WNS, placed (ps)         -93.2         34.4
Setup TNS, placed (ps)         -165,901.5    0.0
Hold WNS, ideal clocks (ps)    -10.9         -10.2
Global route overflow          77            0
Wire length, global (um)       511,675       478,476
Placement stage (min)          17            1.7
Global placement stage (min)   6             6.7
=============================  ============  ============

.. image:: 008-writeback-placement.png

.. image:: 008-writeback-congestion.png

The first picture is the placement density, and the second the global route's usage with a
quarter of each layer held back. Not checked: the clock tree, hold with a real tree, scan shift
hold, detailed routing.
