Run 021: top clock tree on a placed writeback view
==================================================

Commit 902f29d, ``make final-cmc_top`` with the writeback's views held back (``make -o``).

To find the top's problems before the writeback partition is routed, the top was floorplanned,
placed and given its clock tree on the routed bank's views and on writeback views written from
the writeback's shift-hold database (5_2_shift, placement parasitics). The outline was the one
of run 015, 467.9 x 239.8 um of core, and placement reached +5.3 ps setup with ideal clocks.

The clock tree then failed in two ways::

    5_0_TREE: setup WNS -932.5 ps, TNS -4344.1 ps, hold WNS -155.3 ps
    [INFO RSZ-0032] Inserted 2376 hold buffers.
    [INFO DPL-0034] Detailed placement failed on the following 18 instances:
    [INFO DPL-0035]  u_store_response.input_data\[226\]$_DFF_P_

The tree builder balances the top's registers against the insertion delay that each partition's
Liberty view states. The placed writeback view gave 290 to 363 ps at SS, from the placement
estimate of its clock wires, against 138 to 174 ps in the routed bank's view. The builder put 14
BUFx12 delay stages (426 ps at SS) ahead of the top's register tree to match, so that every top output path
started about 430 ps late. The 2,376 hold buffers that followed did not fit in the 10.8 um
backing-store strip.

The top's clock tree must therefore be built on the routed writeback view, which gives its real
insertion delay, and the strip must leave room for hold buffers on the 1,192 backing-store
wires. The top was not routed in this run, and no sign-off run was made on it.

=======================================  ===========================
Figure                                   This run
=======================================  ===========================
Top core (um)                            467.9 x 239.8
Placed setup WNS, ideal clocks (ps)      +5.3
Placed hold WNS, ideal clocks (ps)       -60.0
Setup WNS after the tree (ps)            -932.5
Hold WNS after the tree (ps)             -155.3
Hold endpoints, hold buffers             1,891, 2,376
Scan chains 10 to 14, flops              778 to 779, on 44 to 72 leaf nets
Scan chain 15 (pclk), flops              177, on 16 leaf nets
=======================================  ===========================
