run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001,cmc_bank,synthesis,,,,,,6628,28034
002,cmc_writeback,synthesis,,,,,,6110,40730
003,cmc_top,synthesis,,,,,,2212,16055
004,cmc_bank,placement,0.8,0.0,4.0,0,,7112,27115
005,cmc_writeback,placement,-93.2,-165901.5,-10.9,77,,7049,
006,cmc_top,floorplan,,,,,,101543,
007,cmc_bank,placement,8.9,0.0,4.1,0,,7347,28270
008,cmc_writeback,placement,34.4,0.0,-10.2,0,,7063,42541
009,cmc_top,placement,-280.9,-280.9,4.2,,,72281,
010,cmc_top,placement,33.9,0.0,4.2,,,72278,16966
011,cmc_top,global route,33.9,0.0,4.2,165905,,72278,16966
013,cmc_writeback,placement,29.8,0.0,-13.5,0,,7033,42204
013,cmc_top,global route,34.9,0.0,4.2,127406,,72278,16959
014,cmc_bank,placement,10.0,0.0,4.1,0,,7393,28869
015,cmc_top,global route,18.4,0.0,4.1,109681,,72268,16957
018,cmc_bank,clock tree,10.4,0.0,9.8,,,,
018,cmc_writeback,clock tree,0.3,0.0,9.9,,,,
019,cmc_bank,GDS,2.8,0.0,6.4,0,0,7650,31726
020,cmc_writeback,global route (stopped),-38.4,-2945.7,-0.5,47,,,
021,cmc_top,clock tree,-932.5,-4344.1,-155.3,,,,
022,cmc_bank,global route,10.4,0.0,10.1,0,,,
023,cmc_bank,GDS,19.1,0.0,3.6,0,0,7729,31282
024,cmc_top,clock tree (stopped),-929.3,-3772.5,-190.4,,,,
025,cmc_writeback,detailed route (stopped after 7 passes),-41.0,-214.6,8.1,0,2698,8178,
026,cmc_top,clock tree trial (no repair),,,-59.4,,,,
027,cmc_writeback,GDS,16.2,0.0,6.1,0,0,7628,48554
028,cmc_top,GDS,-79.9,-97.2,-7.1,0,0,3125,20804
029,cmc_bank,GDS,14.8,0.0,6.6,0,0,7731,30299
031,cmc_top,final (no GDS),4.9,0.0,0.3,0,0,,20456
032,cmc_top,placement (power grid trials),-0.2,-0.2,-56.2,,,,
033,cmc_bank,GDS,14.8,0.0,6.6,0,0,7731,30299
034,cmc_writeback,GDS,9.9,0.0,9.0,0,0,7639,48700
035,cmc_top,routed repair (stopped: 455 markers),-7.6,-37.2,-5.1,0,455,,
036,cmc_top,sign-off (FAIL: electrical 15 pins; clocks port skew and TT slew; drc markers in SRAM footprints),5.7,0.0,6.0,0,814,3167,21080
037,cmc_top,sign-off (OPEN: power; ir; drc on tool rows),8.7,0.0,6.7,0,824,3429,21963
038,cmc_top,global route on early views (trial),1.1,0.0,9.6,0,,,
039,cmc_bank,routed repair (stopped: DRT-1231 then 794 markers),6.4,0.0,-8.6,0,794,,
042,cmc_bank,GDS and sign-off (SIGNOFF PASS; --release PASS),9.9,0.0,1.9,0,0,7754,30555
042,cmc_writeback,routed repair (stopped: DRT-1231 on one scan enable pin three times),-36.2,-3728.9,4.3,0,7406,,
043,cmc_bank,sign-off (SIGNOFF PASS),12.0,0.0,1.9,0,0,,
043,cmc_writeback,sign-off (FAIL: clocks; one register clock pin 65.3 ps at TT),10.7,0.0,6.5,0,0,,
043,cmc_top,routed repair (second repair and sign-off not run),10.8,0.0,-22.9,0,0,,
044,cmc_bank,GDS and sign-off (SIGNOFF PASS),12.0,0.0,1.9,0,0,,
044,cmc_writeback,routed repair with the clock plan (final -7.7 ps; 8 pins over the slew limit),-7.7,-32.1,7.4,0,0,,
044,cmc_writeback,GDS and sign-off (SIGNOFF PASS),11.6,0.0,7.2,0,0,,
044,cmc_top,final on early views (hold -9.1 ps; sign-off not ended),11.8,0.0,-9.1,0,0,,
045,cmc_bank,GDS and sign-off (SIGNOFF PASS),12.0,0.0,1.9,0,0,,
045,cmc_writeback,GDS and sign-off (SIGNOFF PASS),11.6,0.0,7.2,0,0,,
045,cmc_top,global route on the routed views,-20.4,-99.0,10.1,,,,
045,cmc_top,detailed route on the routed views,-22.5,-551.6,-9.0,,0,,
045,cmc_top,final (extracted),7.6,0.0,3.3,0,0,,
045,cmc_top,GDS and sign-off (SIGNOFF FAIL: one scan input at 334.9 ps against 320 ps; drc open on the tool row),7.6,0.0,0.6,0,0,,
045,flat,flat timing func SS (stitched parasitics),-18.3,,4.1,,,,
046,cmc_top,build A third routed repair final (20% slew margin; one scan input at 327.5 ps),7.5,0.0,2.9,,0,,
046,cmc_top,build A slew repair final (buffer legalized beside the driver; scan input at 342.7 ps),13.8,0.0,-0.3,,0,,
046,cmc_top,build B global route on the derated views,0.0,0.0,7.4,,,,
046,cmc_top,build B detailed route on the derated views (extracted),-23.7,-248.1,-15.3,,0,,
046,cmc_top,build B final on the derated views,5.4,0.0,-0.3,,0,,
047,cmc_top,final from the flow of b53d5f8 (build B's database; slew stage and swaps found nothing),5.4,0.0,-0.3,,0,,
047,cmc_bank,sign-off in make signoff (SIGNOFF PASS; release PASS),12.0,,1.9,,0,,
047,cmc_writeback,sign-off in make signoff (SIGNOFF PASS; release PASS),11.6,,7.2,,0,,
047,cmc_top,sign-off in make signoff (SIGNOFF OPEN on rtl and drc tool rows),5.4,,2.2,,0,,
047,flat,flat timing func SS (stitched parasitics),12.1,0.0,26.2,,,,
047,flat,flat timing func FF (stitched parasitics),180.4,0.0,1.1,,,,
048,cmc_bank,global route (empty build folder),1.9,0.0,-12.8,0,,,
048,cmc_bank,routed repair (28 nets incremental),4.7,0.0,2.0,,0,,
048,cmc_bank,sign-off (SIGNOFF PASS),12.1,,1.9,,0,,
048,cmc_writeback,clock tree with branch balance (af0d2b3),10.1,0.0,9.1,,,,
048,cmc_writeback,global route,0.5,0.0,6.7,0,,,
048,cmc_writeback,detailed route (59 min),,,,,0,,
048,cmc_writeback,routed repair (6 nets incremental on aligned routing cells),2.2,0.0,6.4,,0,,
048,cmc_writeback,final after SLVT swaps,10.8,0.0,7.0,,0,,
048,cmc_writeback,sign-off (SIGNOFF FAIL on clocks: one clock pin 67.0 ps at TT),10.8,,6.9,,0,,
048,cmc_top,placement on early views (scan_regions),63.1,0.0,-54.8,,,,
048,cmc_top,global route on early views,3.6,0.0,8.5,0,,,
048,cmc_top,detailed route (43 min),,,,,0,,
048,cmc_top,routed repairs on routed views (111/16/59 nets incremental),18.0,0.0,2.5,,0,,
048,cmc_top,final,17.4,0.0,2.3,,0,,
048,cmc_top,sign-off (SIGNOFF FAIL on crossings and levels; drc open on its tool row),17.4,,4.9,,0,,
048,flat,flat timing func SS (stitched parasitics),12.1,0.0,15.7,,,,
048,flat,flat timing func FF (stitched parasitics),218.2,0.0,-9.2,,,,
048,cmc_writeback,rebuilt from the tree with d720dc2: final,13.5,0.0,3.4,,0,,
048,cmc_writeback,rebuilt with d720dc2: sign-off (27 passed; FAIL on record only: power 10.935 mW against 9.7318 recorded),13.5,,3.5,,0,,
049,cmc_bank,global route (mended RTL),1.1,0.0,-7.8,0,,,
049,cmc_bank,sign-off at e10bd6a (SIGNOFF PASS; first at 38c63f4 failed slack hold -1.6 ps at SS; then electrical),10.1,0.0,1.9,,0,4585,29715
049,cmc_writeback,global route at 38c63f4 (fill_credit into the walker's order logic),-68.5,-211.8,4.4,0,,,
049,cmc_writeback,global route at 1dc6e44,-0.5,-0.5,7.4,0,,,
049,cmc_writeback,sign-off at d5f1a5b (SIGNOFF PASS; at 1dc6e44 failed electrical on two nets up to 354 ps),11.1,0.0,8.0,,0,7617,40831
049,cmc_top,global route,-13.9,-16.1,10.0,0,,,
049,cmc_top,final (slew stage routed every net; 0 markers),10.2,0.0,-3.4,,0,,
049,cmc_top,sign-off at d5f1a5b (FAIL slack hold -1.6 ps on 2 endpoints; FAIL clocks pclk slew 172.7 ps; drc/lvs/mutants not ended when recorded),,,-1.6,,,,17219
049,flat,flat timing func FF (stitched parasitics),196.3,0.0,-15.6,,,,
049,flat,flat timing shift FF (stitched parasitics),6766.9,0.0,-57.1,,,,
049,flat,flat timing func SS (stitched parasitics),6.9,0.0,-20.4,,,,
049,flat,flat timing shift SS (stitched parasitics),6318.6,0.0,-62.6,,,,
050,cmc_top,placement (fixed die),13.8,0.0,-81.5,,,,
050,cmc_top,global route,0.5,0.0,9.9,0,,,
050,cmc_top,final (0 markers),12.6,0.0,3.7,,0,,
050,cmc_top,sign-off at 7210cf0 (SIGNOFF OPEN; drc on its tool row; die 115249 um2),12.6,0.0,3.7,,824,3711,17214
050,cmc_bank,sign-off of run 049's layout at 7210cf0 (SIGNOFF PASS; --release PASS),10.1,0.0,1.9,,0,4585,29715
050,cmc_writeback,sign-off of run 049's layout at 7210cf0 (SIGNOFF PASS; --release PASS),11.1,0.0,8.0,,0,7617,40831
050,flat,flat timing func SS (stitched parasitics),3.6,0.0,15.9,,,,
050,flat,flat timing func FF (stitched parasitics),201.2,0.0,1.4,,,,
050,flat,flat timing shift SS (stitched parasitics),6444.0,0.0,15.9,,,,
050,flat,flat timing shift FF (stitched parasitics),6831.3,0.0,3.7,,,,
051,cmc_top,clock plan against the whole design's mean (6_10_clock; 71 SLVT clock buffers; 0 markers),16.9,0.0,2.2,,0,,
051,cmc_top,final (0 markers),20.6,0.0,6.5,,0,,
051,cmc_top,sign-off at 136d345 (SIGNOFF OPEN; drc on its tool row; die 115249 um2),20.6,0.0,6.5,,824,3711,17214
051,flat,flat timing func SS (stitched parasitics),11.4,0.0,19.1,,,,
051,flat,flat timing func FF (stitched parasitics),200.6,0.0,1.3,,,,
051,flat,flat timing shift SS (stitched parasitics),6444.1,0.0,19.1,,,,
051,flat,flat timing shift FF (stitched parasitics),6831.3,0.0,6.5,,,,
