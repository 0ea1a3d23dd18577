Top power grid and placement on the partitions' abstracts
=========================================================

The top was floorplanned, given its power grid and placed on the abstracts of the placed bank
(run 007) and writeback partition (run 008): their LEF, and Liberty written one corner a session.
The bands are those of run 006 (an 18 um ingress band, 8 um channels, a 10 um spine and a 10 um
backing-store strip). The reshaped partitions bring the outline from 1.7:1 to 1.95:1.

::

  [INFO FLW-0120] Banks 105.0 x 133.9 um, writeback 217.7 x 60.5 um: the bands need 453.9 x 232.4 um, the plan gives 350.0 x 190.0 um.
  [INFO FLW-0110] Cells 2483 um2, macros 69402 um2, outline 454.032 x 233.280 um, utilization 67.9%.
  [INFO FLW-0112] 1192 pins on the bottom edge (M5) between 120.3 and 338.0 um, 0.183 um apart.
  4_1_GLOBAL: setup WNS -836.0 ps, TNS -1873.4 ps, hold WNS 4.0 ps
  4_PLACE: setup WNS 33.9 ps, TNS 0.0 ps, hold WNS 4.2 ps

The grid has rails on M1 and M2 and straps on M5 and M6 in the bands, M7 straps (0.544 um,
10.8 um pitch) across the whole core, and an M8 and M9 mesh (1.6 um, 25 um pitch) with the top's
supply pins on M9. The M7 straps reach each partition's M6 supply pins through a macro grid that
adds only the M6 to M7 connection: 234 via arrays over bank 1 and 209 over the writeback
partition, and ``check_power_grid`` finds every shape of VDD and VSS connected. The M6 to M7
vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, since the default arrays break
the deck's cut spacing.

The first placement (run 009) ended at -280.9 ps on one endpoint. It ran from
``clear_command_inst[1]`` (pclk) to ``u_config.full_walk_q`` (clk), a register that the top RTL
had gained since the constraints were written. It loads from the held clear command, as ``clear_base`` does, so it
now has the same one-period bound as the rest of that crossing. The top also holds the banks'
tied ``evict_entry[2]`` outputs low (run 012). Run 010 placed it again with both changes.

The worst path is the tail of scan chain 10: ``u_store_response.input_data[489]`` in the
backing-store strip to ``scan_out[10]`` on the west edge, four BUFx16f repeaters over about
200 um (33.9 ps against the 380 ps port budget). At global placement, before repair, it was the
-836 ps path. The worst hold is ``scan_in[6]`` into ``u_bank3`` (4.2 ps at FF, ideal clocks).

==========================  ==============  ==============  ==============
Figure                      Run 006         Run 009         Run 010
==========================  ==============  ==============  ==============
Core (um)                   416.0 x 244.1   454.0 x 233.3   454.0 x 233.3
Aspect ratio                1.70            1.95            1.95
Synthesized cells           16,055          15,917          15,917
Setup WNS, placed (ps)                      -280.9          33.9
Setup TNS, placed (ps)                      -280.9          0.0
Hold WNS, ideal clocks                      4.2             4.2
==========================  ==============  ==============  ==============

.. image:: 009-top-placement.png

The picture is the placement density of run 013, which differs from run 010 only in the writeback
partition's north pins.

Stage times: synthesis 0.5 minutes, floorplan 0.6, power grid 0.3, global placement 4.6,
placement 1.0. Slack at the top rests on the partitions' abstracts and the macros' typical-only
Liberty, so it is an estimate. Not checked: the clock tree, flat timing across the levels, static
IR drop, detailed routing.
