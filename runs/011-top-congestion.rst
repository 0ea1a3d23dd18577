Top global route on its outline
===============================

The placed top of run 010 was routed globally on M2 to M7, with a quarter of every layer held
back for detailed routing (``make congestion-cmc_top``). Over the partitions the top has only
M7, so every east-west top wire must run in a band of top logic. The overflow markers were summed
by region, the regions taken from the placed partitions.

::

  M6              692259        288774           41.71%            23 /  1 / 154346
  Total          6162517        815799           13.24%            27 / 15 / 165905
  [INFO FLW-0130] Overflow 16931 in all.
  [INFO FLW-0131] Overflow 0 in the ingress band (0.0 216.0 458.4 237.6 um).
  [INFO FLW-0131] Overflow 1201 in the spine (120.3 73.4 338.0 82.1 um).
  [INFO FLW-0131] Overflow 0 in the west corner region (0.0 0.0 120.3 82.1 um).
  [INFO FLW-0131] Overflow 0 in the east corner region (338.0 0.0 458.4 82.1 um).
  [INFO FLW-0131] Overflow 113 in the backing-store strip (120.3 0.0 338.0 13.0 um).
  [INFO GRT-0303] Global routing runtime = 00:05:08

The ingress band (DR-10) and both bottom corner regions (DR-10, DR-11) route without overflow.
The overflow is in the spine and, for the rest (about 15,600 of the 16,931), inside the outline
of the writeback partition, where the top has no horizontal layer: the markers there read
``capacity:0 usage:1``. Of the nets in them, 6,028 markers name ``fill_data`` and most of the
rest the evict buses of banks 1 and 2.

Cause: the fill bus is one broadcast from the writeback partition's north edge to all four
banks. The plan sends the far banks' evict buses through the corner regions, but the fill bus to
banks 0 and 3 has no way there except east and west along the spine, so the spine carries about
300 fill wires on top of the drops of banks 1 and 2. Its 8.7 um between the writeback partition
and the banks is too little, and the router pushed the excess across the partition. The
partition's north pins also stood in bus order across its whole edge, so the drops of banks 1
and 2 had to shift sideways in the spine as well.

Two changes were tried. A spine of 20 um, with everything else as in run 010 (a trial, not
committed), brought the overflow markers from 16,931 to 636, none of them in the spine. The
writeback partition's north pins now stand under their banks (run 013), which halves the
overflow but leaves the spine short. The spine needs about 20 um, which is a change to the plan's
bands and the outline (about 1.87:1 at the present bank width).

====================================  ===============  ===============
Region                                Spine 10 um      Spine 20 um
                                      (run 011)        (trial)
====================================  ===============  ===============
Ingress band                          0                0
Spine                                 1,201            0
West corner region                    0                0
East corner region                    0                0
Backing-store strip                   113              6
All (markers)                         16,931           636
Router total, all layers              165,905          125,804
Top outline (core, um)                454.0 x 233.3    454.0 x 243.4
====================================  ===============  ===============

.. image:: 011-top-congestion.png

The picture is the global route's usage with a quarter of each layer held back. The partitions
show red because the top may not use M1 to M6 over them. The router's own total stays high in
both, almost all of it on M6 (154,346 and 125,088), which the markers do not show by region. It
has not been traced yet.
