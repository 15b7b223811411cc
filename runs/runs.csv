run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
eq_channel-place-1,2026-12-20,eq_channel,5_dpl,0.00,0.00,-0.88,,,582250,21799,first placement; setup +0.96 ns on the FIR SRAM read; hold from cfg_wdata into the correction SRAM; ideal clocks
