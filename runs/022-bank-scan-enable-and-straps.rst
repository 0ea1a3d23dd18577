Run 022: bank with a buffered scan enable and denser M5 straps
==============================================================

Commit 273af96 and the M5 strap pitch of the next commit, ``make gds-cmc_bank`` from the power
grid onward.

Run 019 left two layout misses that the flow causes. The scan enable had no buffer tree (5,146
SE pins over their slew limit), and the tag SRAMs saw 1.2% of IR drop against 0.6%. The
placement stage now repairs the scan enable with its case analysis lifted, and the bank's M5
straps stand 2.7 um apart instead of 5.4 um, which doubles the M4 to M5 vias that feed each
SRAM's supply stripes. The M5 straps then block about 12% of M5, where the routed bank of run
019 used M5 for 22,535 um of its 212,644 um of signal wire.

::

    [INFO RSZ-0038] Inserted 221 buffers in 1 nets.
    4_PLACE: setup WNS 9.9 ps, TNS 0.0 ps, hold WNS 4.1 ps
    5_1_CTS: setup WNS 13.2 ps, TNS 0.0 ps, hold WNS 9.5 ps
    6_1_GROUTE: setup WNS 10.4 ps, TNS 0.0 ps, hold WNS 10.1 ps
    Total          1431658        368721           25.75%             0 /  0 /  0

The global route has no overflow, and M5 demand is 14.8% of its reduced capacity. Detailed
routing was still running when this record was written, so the IR drop and the slew of the
new enable tree are not measured yet.

==================================  ==========  ==========
Figure                              Run 019     This run
==================================  ==========  ==========
Placed setup WNS (ps)               +10.0       +9.9
Scan enable buffers                 0           221
Hold endpoints after the tree       1,747       1,745
Hold buffers after the tree         1,759       1,771
Setup, hold at global route (ps)    +10.5, +10.0  +10.4, +10.1
Global route overflow               0           0
==================================  ==========  ==========
