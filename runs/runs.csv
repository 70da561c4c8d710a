run,netlist,stage,mclk_wns_ns,aclk_wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,mclk_insertion_ns,mclk_skew_ns,aclk_insertion_ns,aclk_skew_ns,note
placement-1,rtl CHIEN_WIDTH 72,cts,0.000,0.000,0.000,,,,678538,49,6.61,1.58,4.27,0.37,stock tree over flops and gates; placed slack mclk +0.62 aclk +3.71
placement-2,rtl CHIEN_WIDTH 72,cts,0.000,0.000,0.000,,,,709537,49,4.86,0.74,3.58,0.50,leaf gates of 32 flops and 150 um; tree over leaf cells only; placed slack mclk +2.16 aclk +3.45
