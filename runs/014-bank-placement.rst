Bank placed with the six-entry write buffer
===========================================

The bank RTL now has a six-entry write buffer drained oldest first and a seven-entry input queue,
which adds 432 synthesized cells to run 007's bank. It was taken through synthesis, floorplan,
power grid, global placement and placement, and its abstracts were written again for the top
(run 015). The core is now 104.112 um wide, up from 100.656, so that the top stays near 2:1 with
its 20 um spine (run 015). The height follows from the cell area at 56%, as before, and comes
out 4.3 um lower.

::

  [INFO FLW-0110] Cells 4199 um2, macros 3160 um2, outline 104.112 x 125.280 um, utilization 56.4%.
  [INFO FLW-0112] 614 pins on the bottom edge (M5) between 22.0 and 86.4 um, 0.105 um apart.
  4_1_GLOBAL: setup WNS -14.8 ps, TNS -56.5 ps, hold WNS 4.1 ps
  4_PLACE: setup WNS 10.0 ps, TNS 0.0 ps, hold WNS 4.1 ps
  Design area 7393 um^2 57% utilization.
  Total          1475965        327069           22.16%             0 /  0 /  0
  [INFO GRT-0303] Global routing runtime = 00:01:20

The cycle-2 issue path was expected to be the worst, near +9 ps. It is not. Its endpoints, the input
queue's entries behind ``req_issue``, have 19.4 ps (``u_input_queue.entry[5][34]``), and the queue's
count has 145 ps. The worst path starts at fill-buffer entry 0's ``ready`` flag and ends at
``s3_ctag[1]`` (10.0 ps, 19 cells, 868 ps of arrival against 878 ps required). The three worst
endpoints are ``s3_ctag`` bits from that flag, and a tag macro's inputs follow at 16.7 ps. Before
repair the worst path ran from ``s5_way[1]`` to ``rsp_ctag[3]`` (-14.8 ps), which repair closed. The
worst hold is still on the configuration inputs (4.1 ps at FF with ideal clocks).

==========================  ==============  ==============
Figure                      Run 007         This run
==========================  ==============  ==============
Synthesized cells           29,300          29,732
Legalized cells                             28,869
Core (um)                   100.7 x 129.6   104.1 x 125.3
Die (um)                    105.0 x 133.9   108.4 x 129.6
Utilization, sized          56.0%           56.4%
Design area (um2)           7,347           7,393
Setup WNS, placed (ps)      8.9             10.0
Setup TNS, placed (ps)      0.0             0.0
Hold WNS, ideal clocks      4.1             4.1
Global route overflow       0               0
==========================  ==============  ==============

.. image:: 014-bank-placement.png

.. image:: 014-bank-congestion.png

``make ci-flow`` passes on this bank (``check_design`` in the functional mode and
``check_floorplan``, 5,133 scan flops on two balanced chains).

Stage times: synthesis 2.0 minutes, floorplan 0.5, power grid 0.3, global placement 7.6,
placement 1.2, abstracts 1.0, congestion estimate 1.7. Other jobs shared the machine, so global
placement ran about a minute longer than in run 007. Not checked: the clock tree, hold with a real
tree, scan shift hold, detailed routing, and the writeback partition against the wider bank (its
die still spans 217.7 um, 7.1 um less than banks 1 and 2 with their channel).
