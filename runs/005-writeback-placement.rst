Writeback partition through placement
=====================================

The writeback partition ran the same stages as the bank, with its park buffer in the middle of
the core and its backing-store pins along the whole south edge.

::

  [INFO FLW-0110] Cells 6487 um2, macros 234 um2, outline 204.336 x 58.320 um, utilization 56.4%.
  [INFO FLW-0104] Chain scan_in[0] to scan_out[0] on clk: 4892 flops.
  4_1_GLOBAL: setup WNS -1762.3 ps, TNS -6869706.8 ps, hold WNS -11.0 ps
  4_PLACE: setup WNS -93.2 ps, TNS -165901.5 ps, hold WNS -10.9 ps
  Total          1619295        720086           44.47%             5 /  2 / 77

Every one of the worst paths starts at ``scan_en``: its 300 ps budget and a buffer tree to the
SE pins of 9,784 flops across 204 um do not fit in 943 ps. The worst hold is on the park
buffer's address pins (``park_read_pointer`` to ``u_park.u_macro``, -10.9 ps with ideal clocks).
Global routing ends with 77 overflows (M4 44, M2 16, M6 15) after 20 rounds and 9.5 minutes.

Cause: the partition is twice its planned size at the same aspect ratio, so its 2,781 pins and
scan enable spread over 204 um. Fix to follow: a registered copy of ``scan_en`` in the partition
(RTL), and an outline and pin plan for the size the RTL settles at.

Not checked: clock tree, routing, timing without the scan enable paths (a report is still due).
