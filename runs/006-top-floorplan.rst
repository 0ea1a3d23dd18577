Top floorplan on the partitions' abstracts
==========================================

The top was floorplanned on the abstracts written from the placed partitions (LEF by
``write_abstract_lef``, Liberty by ``write_timing_model``, one session a corner).

::

  [INFO FLW-0120] Banks 95.5 x 142.6 um, writeback 208.7 x 62.6 um: the bands need 415.9 x 243.2 um, the plan gives 350.0 x 190.0 um.
  [WARNING FLW-0121] The partitions do not fit the planned outline; the outline grows to the bands' size.
  [INFO FLW-0112] 1192 pins on the bottom edge (M5) between 105.8 and 314.5 um, 0.175 um apart.

The bands are as planned: an 18 um ingress band, the four banks with 8 um channels, a 10 um
spine, the writeback partition centered under banks 1 and 2 with the corner regions beside it,
and a 10 um backing-store strip under it. Each port's request and response pins stand above
its bank.

=======================  ==============  ===============
Item                     Plan            This run
=======================  ==============  ===============
Bank                     80 x 122 um     95.5 x 142.6 um
Writeback partition      125 x 36 um     208.7 x 62.6 um
Top outline              350 x 190 um    416.0 x 244.1 um
=======================  ==============  ===============

.. image:: 006-top-floorplan.png

Not run: the top's power grid and placement. The planned outline needs the partitions back
near their planned cell counts.
