Top with a 20 um spine
======================

The fill bus is one broadcast from the writeback partition's north edge to all four banks, so
about 300 fill wires to banks 0 and 3 run east and west along the spine (run 011). With 8.7 um
of clear spine the global route overflowed there (2,027 markers in run 013). The plan now gives
the spine 20 um, sized from its busiest cut, under the bus pins of bank 1 or 2. The 298 fill wires
pass there, and so do about 150 evict drops of that bank, because the drops squeeze from their
61 um slice on the writeback partition into the bank's 33 um of evict pins. About 450 wires at
25 usable tracks per um on M4 and M6 need 18 um. The band heights moved from the top's settings
into the outline plan, and the floorplan stage now reruns when that plan changes.

The outline rounds its height up to whole rows. Rounding to the nearest row took 0.5 um, and
putting the writeback partition and the row of banks on whole rows took 2.2 um more, all of it
out of the spine, which would have left 17.3 um of the 20. With the height rounded up, the
spine is 19.4 um clear (73.4 to 92.9 um), the ingress band 19.4 um and the backing-store strip
10.8 um.

The extra 10 um of height would have brought the top from 1.95:1 to 1.87:1. The bank's core is
now 104.112 um wide and 4.3 um lower (run 014), so the row of banks grows to 457.7 um and the top
stays at 1.95:1. The top was then floorplanned, given its power grid, placed on the abstracts of
run 014's bank and run 013's writeback partition, and routed globally.

::

  [INFO FLW-0120] Banks 108.4 x 129.6 um, writeback 217.7 x 60.5 um: the bands need 467.7 x 239.8 um, the plan gives 350.0 x 190.0 um.
  [INFO FLW-0110] Cells 2483 um2, macros 69379 um2, outline 467.856 x 239.760 um, utilization 64.1%.
  [INFO PSM-0040] All shapes on net VDD are connected.
  [INFO PSM-0040] All shapes on net VSS are connected.
  4_1_GLOBAL: setup WNS -904.2 ps, TNS -2531.3 ps, hold WNS 4.0 ps
  4_PLACE: setup WNS 18.4 ps, TNS 0.0 ps, hold WNS 4.1 ps
  M6              792956        244041           30.78%            16 /  0 / 108884
  Total          7074345        737795           10.43%            23 /  2 / 109681
  [INFO FLW-0130] Overflow 636 in all.
  [INFO FLW-0131] Overflow 0 in the ingress band (0.0 222.5 472.2 244.1 um).
  [INFO FLW-0131] Overflow 0 in the spine (127.2 73.4 345.0 92.9 um).
  [INFO FLW-0131] Overflow 0 in the west corner region (0.0 0.0 127.2 92.9 um).
  [INFO FLW-0131] Overflow 0 in the east corner region (345.0 0.0 472.2 92.9 um).
  [INFO FLW-0131] Overflow 6 in the backing-store strip (127.2 0.0 345.0 13.0 um).
  [INFO GRT-0303] Global routing runtime = 00:01:28

The spine and both corner regions route without overflow. Of the 636 markers, 630 lie inside the
writeback partition's outline (``capacity:0 usage:1``, where the top has no layer but M7) and 6
in the backing-store strip. These are the same counts that the 20 um trial of run 011 gave. The
global route took 1.5 minutes, against 5 minutes in run 011.

The worst setup path is still the tail of scan chain 10, from ``u_store_response.input_data[521]``
in the backing-store strip to ``scan_out[10]`` on the west edge (18.4 ps against the 380 ps port
budget). That is 16.5 ps less than in run 013, on an outline 13.8 um wider. The next is
``scan_in[6]`` into ``u_bank3`` (22.4 ps). The worst hold is 4.1 ps at FF with ideal clocks.

=====================================  ===============  ===============  ===============
Figure                                 Run 013          Trial, run 011   This run
=====================================  ===============  ===============  ===============
Spine band, planned (um)               10               20               20
Spine, clear (um)                      8.7                               19.4
Bank die (um)                          105.0 x 133.9    105.0 x 133.9    108.4 x 129.6
Top core (um)                          454.0 x 233.3    454.0 x 243.4    467.9 x 239.8
Aspect ratio                           1.95             1.87             1.95
Overflow, ingress band                 0                0                0
Overflow, west corner region           0                0                0
Overflow, east corner region           0                0                0
Overflow, spine                        2,027            0                0
Overflow, backing-store strip          24               6                6
Overflow markers, all                  7,615            636              636
Router total, all layers               127,406          125,804          109,681
Wire length, global (um)               459,363                           460,699
Setup WNS, placed (ps)                 34.9                              18.4
Setup TNS, placed (ps)                 0.0                               0.0
Hold WNS, ideal clocks (ps)            4.2                               4.1
Placed cells                           16,959                            16,957
=====================================  ===============  ===============  ===============

.. image:: 015-top-placement.png

.. image:: 015-top-congestion.png

The first picture is the placement density, and the second the global route's usage with a
quarter of each layer held back. The partitions show red because the top may not use M1 to M6
over them.

``make check-cmc_top`` fails with 7 problems, none of them about the spine or the pin sides:
the planned utilization of 0%, the bank abstracts judged by the SRAM rules (pins on the M4
tracks, and bank 0's pins facing the middle), and the M8 and M9 mesh above M7. The check applies
the partitions' rules to the top, so run 013's top should fail in the same seven ways. It was
not run on that placement, which is no longer in the build.

Stage times: synthesis 0.5 minutes, floorplan 0.5, power grid 0.5, global placement 5.2,
placement 0.9, congestion 1.8. Still open: the 630 markers over the writeback partition and the
router's total on M6 (108,884 of 109,681), which the markers do not show by region. The writeback
partition was not rerun for the wider bank, so its die (217.7 um) is 3.6 um short of banks 1 and
2 on each side, and its north pin slices keep the spans of the narrower bank. Not checked: the
clock tree, flat timing across the levels, static IR drop, detailed routing.
