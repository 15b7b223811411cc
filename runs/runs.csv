run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
eq_channel-place-1,2026-12-20,eq_channel,5_dpl,0.00,0.00,-0.88,,,582250,21799,first placement; setup +0.96 ns on the FIR SRAM read; hold from cfg_wdata into the correction SRAM; ideal clocks
urial_eq-place-1,2026-12-20,urial_eq,5_dpl,0.00,0.00,-0.47,,,422126,22390,setup +0.76 ns after a 300 um band and boundary register fences; hold into the output buffers; ideal clocks
eq_channel-synth-taps,2026-12-20,eq_channel,synth,,,,,,,18601,TAPS 10/11/12 gave 17218/18282/19385 logic cells; TAPS set to 11
power-idle-1,2026-12-20,urial_eq,synth,,,,,,461144,11068,idle/full-load cells 31.3% to 6.2% by the power script on synthesized netlists without wires (14.5% to 5.0% with ideal clocks); clock gates at the top 1 to 402 after timing the reset bypass ports in synthesis; tags written in rows of eight; SRAM capture only after reads; routed figures open
