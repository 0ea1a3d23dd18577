Bank reshaped for a top near 2:1
================================

The top's outline is four banks and three channels wide, and the ingress band, a bank, the spine,
the writeback partition and the backing-store strip high. With the bank at 91.2 x 138.2 um (run
004) the top came out 416 x 244 um, 1.7:1. The bank's core is now set by its width, 100.656 um,
and its height follows from the cell area at 56%. The writeback partition spans banks 1 and 2
(run 008). The data macros (16.72 x 84 um) still stand at the south corners and the tag macros
(14.63 x 6 um) at the north, so the plan inside the bank is unchanged, with 26 um between the data
and tag macros on each side.

The functional SDC now holds ``scan_en`` low (run 008), and every input, ``clk`` included, is
driven by a BUFx4. Repair runs with 10 ps of setup margin, because run 004's placement lost 3.4 ps
in legalization after repair had closed at 0.3 ps.

This run took the bank RTL as it stood when the run started, which has 1,266 cells more than run
001 (a write-buffer change). The RTL has changed again since, and is not in this run.

::

  [INFO FLW-0110] Cells 4152 um2, macros 3160 um2, outline 100.656 x 129.600 um, utilization 56.0%.
  4_1_GLOBAL: setup WNS 0.3 ps, TNS 0.0 ps, hold WNS 4.1 ps
  4_PLACE: setup WNS 8.9 ps, TNS 0.0 ps, hold WNS 4.1 ps
  Design area 7347 um^2 56% utilization.
  Total          1474661        340516           23.09%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 00:01:17

The worst path runs from ``s5_set[4]`` to ``head_data[43]`` (8.9 ps). The cycle-3 compare,
``inst_index[0]`` to ``s3_ctag[0]``, has 13.5 ps. The worst hold is on the ``cfg_base`` inputs
(4.1 ps at FF with ideal clocks).

==========================  ==============  ==============
Figure                      Run 004         This run
==========================  ==============  ==============
Synthesized cells           28,034          29,300
Core (um)                   91.2 x 138.2    100.7 x 129.6
Die (um)                    95.5 x 142.6    105.0 x 133.9
Setup WNS, placed (ps)      0.8             8.9
Setup TNS, placed (ps)      0.0             0.0
Hold WNS, ideal clocks      4.0             4.1
Global route overflow       0               0
==========================  ==============  ==============

.. image:: 007-bank-placement.png

.. image:: 007-bank-congestion.png

Stage times: synthesis 1.7 minutes, floorplan 0.5, power grid 0.3, global placement 6.7,
placement 1.4, congestion estimate 1.6. Not checked: the clock tree, hold with a real tree, scan shift hold, detailed
routing.
