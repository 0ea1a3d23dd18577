run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
001,cmc_bank,synthesis,,,,,,6628,28034
002,cmc_writeback,synthesis,,,,,,6110,40730
003,cmc_top,synthesis,,,,,,2212,16055
004,cmc_bank,placement,0.8,0.0,4.0,0,,7112,27115
005,cmc_writeback,placement,-93.2,-165901.5,-10.9,77,,7049,
006,cmc_top,floorplan,,,,,,101543,
