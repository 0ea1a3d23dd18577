Bank through placement
======================

The bank ran synthesis, floorplan, power grid, timing-driven global placement with the scan
stitch, repair and detailed placement, with the functional constraints at SS and ideal clocks.

::

  [INFO FLW-0101] Swapped 4702 flops for scan flops.
  [INFO FLW-0110] Cells 3918 um2, macros 3160 um2, outline 91.152 x 138.240 um, utilization 56.2%.
  [INFO FLW-0104] Chain scan_in[0] to scan_out[0] on clk: 2351 flops.
  4_1_GLOBAL: setup WNS -26.5 ps, TNS -92.4 ps, hold WNS 4.1 ps
  4_PLACE: setup WNS 0.8 ps, TNS 0.0 ps, hold WNS 4.0 ps
  Total          1418764        320643           22.60%             0 /  0 /  0

The worst path runs from ``inst_index[0]`` to ``s3_ctag[2]`` through 15 gates and 6 buffers
(888 ps of 913). The next ones run from ``inst_running`` to ``work_line[*]`` at 5 to 9 ps of
slack. Global routing overflows nowhere; M3 is the busiest layer at 44%.

The first placement of this RTL left the cells that repair added off the supply nets, since
the power grid's global connection ran before them. The constraint check found it
(``place2953/VDD is not on VDD``, PSM-0069); both placement scripts now connect supplies before
they write the database.

=========  =========  ========  =====  ========
Stage      WNS ps     TNS ps    Hold   Overflow
=========  =========  ========  =====  ========
global     -26.5      -92.4     4.1
placed     0.8        0.0       4.0    0
=========  =========  ========  =====  ========

.. image:: 004-bank-placement.png

Not checked: clock tree, hold at FF with a real tree, routing. Slack is against ideal clocks.
