Writeback north pins under their banks
======================================

Run 011 found most of the top's overflow inside the writeback partition's outline and in the
spine. Its north pins stood in bus order across the whole edge, so the evict slices of banks 1
and 2 and the fill bus all had to move sideways in the 8.7 um spine. The pin rules now give each
of those slices the span right under its bank's own bus pins (22.0 to 82.9 um of the bank's
south edge), and the fill bus the span between them, under the channel between banks 1 and 2.
The writeback partition and the top were then placed and routed globally again.

::

  [INFO FLW-0112] 316 pins on the top edge (M5) between 21.9 and 82.8 um, 0.193 um apart.
  [INFO FLW-0112] 316 pins on the top edge (M5) between 134.9 and 195.8 um, 0.193 um apart.
  [INFO FLW-0112] 298 pins on the top edge (M5) between 82.8 and 134.9 um, 0.175 um apart.
  4_PLACE: setup WNS 29.8 ps, TNS 0.0 ps, hold WNS -13.5 ps        (cmc_writeback)
  4_PLACE: setup WNS 34.9 ps, TNS 0.0 ps, hold WNS 4.2 ps          (cmc_top)
  Total          6162628        717285           11.64%            27 / 11 / 127406
  [INFO FLW-0130] Overflow 7615 in all.
  [INFO FLW-0131] Overflow 0 in the ingress band (0.0 216.0 458.4 237.6 um).
  [INFO FLW-0131] Overflow 2027 in the spine (120.3 73.4 338.0 82.1 um).
  [INFO FLW-0131] Overflow 0 in the west corner region (0.0 0.0 120.3 82.1 um).
  [INFO FLW-0131] Overflow 0 in the east corner region (338.0 0.0 458.4 82.1 um).
  [INFO FLW-0131] Overflow 24 in the backing-store strip (120.3 0.0 338.0 13.0 um).

The overflow markers fall from 16,931 to 7,615, and the top's wire length from 523,901 to
459,363 um. More of what is left now stands in the spine (2,027), since fewer wires take the
way across the partition. The spine is still too low for the broadcast fill bus (run 011). The
writeback partition itself routes globally without overflow (454,239 um, 1 minute 45 seconds).

=========================================  ==============  ==============
Figure                                     Run 010/011     This run
=========================================  ==============  ==============
Writeback setup WNS, placed (ps)           34.4            29.8
Writeback hold WNS, ideal clocks (ps)      -10.2           -13.5
Writeback global route overflow            0               0
Top setup WNS, placed (ps)                 33.9            34.9
Top overflow markers, all                  16,931          7,615
Top overflow markers, spine                1,201           2,027
Top overflow, router total                 165,905         127,406
Top wire length, global (um)               523,901         459,363
=========================================  ==============  ==============

.. image:: 013-top-congestion.png

.. image:: 013-writeback-congestion.png

Stage times at the top: floorplan 0.6 minutes, power grid 0.3, global placement 4.6, placement
1.0, global route 5.8. Not checked: a spine of 20 um together with this pin plan, and the M6
overflow that the router's total shows over the partitions.
