run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
eq_channel-place-1,2026-12-20,eq_channel,5_dpl,0.00,0.00,-0.88,,,582250,21799,first placement; setup +0.96 ns on the FIR SRAM read; hold from cfg_wdata into the correction SRAM; ideal clocks
urial_eq-place-1,2026-12-20,urial_eq,5_dpl,0.00,0.00,-0.47,,,422126,22390,setup +0.76 ns after a 300 um band and boundary register fences; hold into the output buffers; ideal clocks
eq_channel-synth-taps,2026-12-20,eq_channel,synth,,,,,,,18601,TAPS 10/11/12 gave 17218/18282/19385 logic cells; TAPS set to 11
eq_channel-cts-1,2026-12-20,eq_channel,6_cts,1.21,0.00,0.10,,,585986,21943,tree and repair on the plan's outline at 53.0%; core cut to 350 rows (800.16 x 1330.56 um) for 56%; SRAM leads 0.59 to 0.61 ns by estimate
eq_channel-route-1,2026-12-20,eq_channel,8_route,,,,0,1,588880,22164,Metal5 straps over rails shorted to the rails' via stacks (743 then 382 markers); straps centred between rails at 1.6 um; 47 antenna nets cured by a 30% margin and a round after routing
eq_channel-final-1,2026-12-20,eq_channel,final,1.48,0.00,-0.32,0,1,587331,22080,the router's extraction read SRAM hold -0.32 ns and a 0.43 ns lead where sign-off reads +0.25 ns; routed stages now use an OpenROAD extraction with the kit's via resistance
eq_channel-signoff-1,2026-12-20,eq_channel,signoff,1.13,0.00,0.08,0,1,587331,22077,FAIL on unread test_mode; one Metal2 spacing at the correction SRAM pins (routing and drc); no record row; 25 checks pass
power-idle-1,2026-12-20,urial_eq,synth,,,,,,461144,11068,idle/full-load cells 31.3% to 6.2% by the power script on synthesized netlists without wires (14.5% to 5.0% with ideal clocks); clock gates at the top 1 to 402 after timing the reset bypass ports in synthesis; tags written in rows of eight; SRAM capture only after reads; routed figures open
urial_eq-cts-1,2026-12-20,urial_eq,6_cts,0.00,0.00,0.05,,,403717,17191,trees at fanout 8 balanced to the partition views; output buffers lead their flops by 0.56 and 0.57 ns; setup +0.28 ns slow and hold +0.05 ns fast on estimates
urial_eq-route-1,2026-12-20,urial_eq,7_route,0.00,0.00,0.04,0,0,,,overflow 922 at adjustments 0.65/0.5 fell to 0 at 0.3 on Metal2 with partition keep-outs; extracted with the kit's rules +0.10 ns setup slow and +0.04 ns hold fast
eq_channel-route-2,2026-12-20,eq_channel,9_eco,1.24,0.00,0.06,0,0,586757,21909,Metal2 markers between neighbouring SRAM pin exits: a Metal2 strip along the pin edges took 5 to 3 and the ECO moving their cells apart took 3 to 0
eq_channel-final-2,2026-12-20,eq_channel,final,1.24,0.00,0.06,0,0,586757,21909,final layout on the OpenROAD extraction; leads 0.60/0.59/0.53 ns; 55.8% utilization
eq_channel-signoff-2,2026-12-20,eq_channel,signoff,1.18,0.00,0.04,0,0,586757,21906,SIGNOFF PASS with 28 checks; figures recorded in runs/signoff.csv
urial_eq-signoff-1,2026-12-20,urial_eq,signoff,0.33,0.00,0.10,0,0,417085,17807,whole sign-off PASS on the partition's final views; setup +0.33 ns slow; drop 0.58% after TopMetal1 pairs in the channels (1.88% before); partition reset nets of their own; 14 min
scripts-1,2026-12-20,both,scripts,0.55,0.00,-0.07,,,,,project scripts on the final views: scan 20 chains, xprop, power 7.9%/27.6%, drop 0.62%, BIST 14 of 14, floorplan pass; flat timing fails hold -0.070 ns fast on s_axis_tdata inputs
urial_eq-flathold-1,2026-12-20,urial_eq,final,-0.26,-0.49,-0.06,0,,,,0.25 ns hold uncertainty at 84 input registers: flat hold -0.070 to -0.057 ns but flat setup +0.545 to -0.259 ns on cfg_ack across the boundary; taken back, signed-off top restored
urial_eq-flathold-2,2026-12-20,urial_eq,final,0.61,0.00,0.06,0,0,,,0.3 ns hold uncertainty at 103 input registers in the ECO only: flat hold -0.070 to +0.037 ns with flat setup unchanged at +0.545 ns
urial_eq-signoff-2,2026-12-20,urial_eq,signoff,0.32,0.00,0.10,0,0,419720,,whole sign-off PASS after the input hold ECO; drop 0.59%; 15 min 47 s; figures recorded in runs/signoff.csv
scripts-2,2026-12-20,both,scripts,0.55,0.00,0.04,,,,,all seven project scripts pass: flat hold +0.037 ns; power 8.0%/27.6%; drop 0.63%; scan, xprop, BIST, floorplan
clean-signoff-1,2026-12-20,both,signoff,0.32,0.00,0.10,0,0,,84247,clean clone: eq_channel PASS (record 18 of 18); two faults of the signoff recipe fixed; urial_eq PASS with record; all seven scripts pass; views and top DEF identical to the working build
urial_eq-band-1-300,2026-12-20,urial_eq,7_grt,0.52,0.00,0.03,0,,417083,17787,300 um band baseline at global route (die 3360.48 x 1674.54); clean on 3 of 3 placement seeds
urial_eq-band-1-290,2026-12-20,urial_eq,7_grt,0.35,0.00,0.03,0,,413012,17542,290 um band trial (die 3360.48 x 1666.98; -25405 um2): clean on 3 of 3 seeds; 280 um clean on 2 of 3
urial_eq-band-1-270,2026-12-20,urial_eq,7_grt,0.18,0.00,0.05,11,,405992,17942,270 um band trial: overflow 11 tracks on TopMetal1 at the west output buffer's pin edge; 260 um overflows 19; band stays 300 um (derived bound about 295 um)
spef-corners-1,2026-12-20,both,scripts,0.18,0.00,0.02,,,,,corner SPEF at the capacitance factors 1.12/0.88 that sign-off applies: flat setup +0.542 to +0.183 ns slow and hold +0.037 to +0.019 ns fast; leads 0.524-0.649 ns partition and 0.565-0.792 ns output buffers on the slow SPEF
urial_eq-antenna-1,2026-12-20,urial_eq,antenna,,,,,0,,,stricter antenna deck on the top GDS: no marker at or over 200; worst metal ratio 199.8 (band buffer input); near partition pin edges 115.2 with partition diodes and 198.0 without; 14 min on 4 threads
eq_channel-signoff-3,2026-12-20,eq_channel,signoff,1.18,0.00,0.04,0,0,586757,21909,rebuilt from an empty build; whole sign-off PASS with --record; slow and fast views now timed on the partition's own corner parasitics
urial_eq-signoff-3,2026-12-20,urial_eq,signoff,0.41,0.00,0.10,0,0,411807,18344,top rebuilt on the corner-timed partition views; whole sign-off PASS with --record; drop 0.585%; mutants 29 of 30 and 18 of 20 with the fault bench
scripts-3,2026-12-20,both,scripts,0.21,0.00,0.02,,,,,all ten project scripts pass: flat setup +0.214 ns slow and hold +0.019 ns fast on corner SPEF; power 8.1%/27.7%; drop 0.623%; leads 0.405-0.746 ns top and 0.524-0.649 ns partition; stricter antenna worst 199.8
release-1,2026-12-20,both,release,0.41,0.00,0.02,0,0,,,new clone at 32bacda with an empty build: make signoff --release in 2574 s, SIGNOFF PASS at both levels, all ten scripts pass; make handoff 110 s, 40 files; DEFs and netlists equal to closure-1, GDS equal with dates zeroed
eq_channel-signoff-4,2026-12-20,eq_channel,signoff,1.18,0.00,0.04,0,0,586757,21909,capture mode and full-load power window; rebuilt from an empty build with the same DEF and netlist; whole sign-off PASS with --record; capture +26.981/+0.041 ns; 38.68 mW and drop 0.050%
urial_eq-signoff-4,2026-12-20,urial_eq,signoff,0.41,0.00,0.10,0,0,411807,18344,capture mode and full-load power window; same DEF and netlist as release-1; whole sign-off PASS with --record; capture +24.263/+0.100 ns; 180.08 mW and drop 0.755%
scripts-4,2026-12-20,both,scripts,0.21,0.00,0.02,,,,,ten scripts pass; flat capture +24.177/+0.019 ns and scan_en into the partitions +24.177/+0.674 ns; combined drop 0.805%; capture simulation 973440 bits with no mismatch; hand-off constraints equal on every port
release-1.1,2026-12-20,both,release,0.41,0.00,0.02,0,0,,,new clone at a764467 with an empty build: make signoff --release in 2566 s, SIGNOFF PASS at both levels with the capture mode and full-load power, all eleven scripts pass; make handoff 248 s, 70 files, plain constraints equal; DEFs and netlists equal to release-1 and closure-2
library-1,2026-12-20,both,signoff,0.86,0.00,0.02,,,,,release 1.1 layouts timed by sign-off with the PDK's Liberty 0.1.4 in place of the flow's 0.1.3: partition setup 1.184 to 0.860 ns slow and hold 0.041 to 0.019 ns fast; top 0.408 to 0.284 and 0.100 to 0.076 ns
eq_channel-signoff-5,2026-12-20,eq_channel,signoff,0.39,0.00,0.02,0,0,588672,22356,release 1.2 layout: PDK Liberty; 27 spare groups; tie merging and downsizing to 55.94%; whole sign-off PASS with --record and the extra DRC rules; 40.24 mW and drop 0.035%
urial_eq-signoff-5,2026-12-20,urial_eq,signoff,0.13,0.00,0.05,0,0,431836,18686,release 1.2 layout: 16 spare groups; 12 um channel straps; ECO on scaled wires; --record over every check but drc, 29 passed; whole run with the extra DRC rules SIGNOFF PASS (31); drop 0.581% at 187.46 mW
scripts-5,2026-12-20,both,scripts,0.13,0.00,0.02,,,,,twelve scripts on the closure-3 databases; flat +0.128/+0.021 ns; combined drop 0.616%; leads 0.594-0.684 and 0.520-0.680 ns; stricter antenna worst 149.9; no vertex off the grid outside the kit's SRAMs
release-1.2,2026-12-20,both,release,0.13,0.00,0.02,0,0,,,new clone at 5bcf9cf with an empty build: make signoff --release in 4037 s, SIGNOFF PASS at both levels, all twelve scripts pass; make handoff 280 s, 70 files, plain constraints equal; DEFs and netlists equal to closure-3, GDS equal with dates zeroed
eq_channel-eco-1,2026-12-21,eq_channel,signoff,0.39,0.00,0.02,0,0,588672,22356,release 1.3 ECO on the 1.2 database: 16 spare gates in g18 g22 g23; 43 nets routed with every other net held; no cell added removed resized or moved; whole sign-off PASS with --record and the extra DRC rules; 40.27 mW and drop 0.035%
urial_eq-eco-1,2026-12-21,urial_eq,signoff,0.11,0.00,0.05,0,0,431836,18686,release 1.3 ECO on the 1.2 database: a21oi and inv of g09 for ID bit 0; 7 nets routed; whole sign-off PASS (31) with --record and the extra DRC rules; top setup 0.130 to 0.112 ns through the new partition views; drop 0.581% at 187.57 mW
scripts-6,2026-12-21,both,scripts,0.11,0.00,0.03,,,,,fifteen scripts on the eco-1 databases; floorplan check failed on the 18 spares used and now takes the ECO patch reports; flat +0.111/+0.025 ns; leads 0.608-0.697 and 0.520-0.680 ns; antenna worst 149.9 top and 138.3 partition alone; 0 of 89 directed cases fail
release-1.3,2026-12-21,both,release,0.11,0.00,0.02,0,0,,,new clone at 6538bfb with an empty build: make signoff --release in 4449 s rebuilt 1.2 and applied the ECO; SIGNOFF PASS for eq_channel_eco (31) and urial_eq_eco (32); all fifteen scripts pass; make handoff 291 s, 96 files with the patched RTL; 1.2 and ECO DEFs, netlists and GDS equal to release-1.2 and eco-1
scan-1,2026-12-21,both,place,0.00,0.00,-0.51,,,578344,21337,spare flops joined to chains of their domains with the domain reset and scan_en; partition 4_gpl chains 742/742/741/742 with 8 spares each and top 5_dpl 1304/1304/1302/280 with 4; shift PASS with all 144 spares carrying both values; capture PASS 982656 bits; ideal clocks
fold-1,2026-12-21,both,equivalence,,,,,,,,release 2.0 RTL (ae349ac) against 7293eca with the eco RTL patches and ID 0x4551_0200 from a new clone with history; top 3317/3317 points and 15946+8 register bits; forms 45827/45827; partition 749/749 and 8246/8246; all proved; ID and clip controls differ as expected on the forms; 2 RTL controls at the top gave no answer (listed misses); run once and not at release
bench-20,2026-12-21,both,function,,,,,,,,release 2.0 testbench: twelve runs with +test=range (89 cases); latency exactly 35 and equal across woken channels; worst access 200.0 of 215.7 ns and 260.0 of 395.7 ns after an APB reset; top 28/30 and 19/20 alone and 29/30 and 20/20 with the fault bench; partition 29/30 and 17/20; mutants 104 and 106 killed by the latency run
closure-20,2026-12-21,both,final,0.31,0.00,0.01,0,0,588739,22234,release 2.0 layouts at 8 threads; partition 55.950% with 32 spare groups; top tap and delay cell at each partition pin from the shipped flop means; flat partition means -0.056 to +0.009 ns slow and -0.033 to -0.001 ns fast; second ECO round took flat setup from +0.087 to +0.312 ns; flat hold +0.010 ns
signoff-20,2026-12-21,both,signoff,0.31,0.00,0.02,0,0,,,whole --record runs with the extra DRC rules: SIGNOFF PASS eq_channel (29) and urial_eq (30); setup +0.471/+0.312 ns; hold +0.022/+0.058 ns; drop 0.038% + 0.541%; power 39.40/183.25 mW
scripts-7,2026-12-21,both,scripts,0.31,0.00,0.01,,,,,thirteen scripts on the closure-20 databases and signoff-20 runs: all pass; flat +0.312/+0.010 ns with partition means within 0.056 (slow) and 0.033 ns (fast); 144 spare flops shift both values; leads 0.537-0.646 and 0.494-0.689 ns; antenna 147.3 top and 138.5 partition alone; drop 0.579%
release-2.0,2026-12-21,both,release,0.31,0.00,0.02,0,0,,,new clone at 1822ed1 with an empty build: make signoff --release in 3698 s; SIGNOFF PASS eq_channel (30) and urial_eq (31); all thirteen scripts pass; make handoff 249 s, 94 files; DEFs, netlists and GDS equal to closure-20 and signoff-20
bench-30,2026-12-21,both,function,,,,,,,,testbench at 6.25 ns with ID 0x4551_0300 on the 2.0 RTL: 640.0 MS/s; latency exactly 35; access sweep steps the core clock phase and is held to the last APB edge within the bound (160.0 of 198.75 ns; 220.0 of 366.25 ns after an APB reset); mutants and coverage as bench-20
compare-1,2026-12-21,urial_eq,compare,,,,,,,,port comparison with release 2.0 (1822ed1 with ID 0x4551_0300): all 12 bench runs equal at all 31 ports on 252955 core_clk and 79050 apb_clk edges in 22 to 36 s; seen to fail on m_axis_tdata one cycle late (11 of 12 runs; idle sends no beat) and on base commit 0000000
speed-1,2026-12-21,both,study,-0.58,-78.65,0.02,,,,,release 2.0 layouts timed at 6.25 ns at each level and flat: setup -0.421 partition (61 ends) / -0.580 top (212) / -0.580 flat (463); flat recovery -0.130 (21 in u_chan3); no hold failure (+0.022/+0.056/+0.022 fast); s_axis_tready -0.128 top; m_axis_tready -0.089 top; SRAM reads +0.037 to +0.676; 7.142 ns check reproduces +0.471/+0.312/+0.312
area-1,2026-12-21,both,7_grt,0.18,0.00,0.04,1,,595149,22649,160 MHz grade area: partition to global route and top to route against the 2.0 partition at 6.25 ns; growth +1390 um2 at 7_grt and +2751 um2 at the top's tree; no endpoint fails; the ECO's downsizing recovers 3112 um2 but leaves 56.104% with 32 spare groups; trial outlines fit at 55.95% with 32 groups at +2 rows (downsizing) and +4 rows (none); below 17 rows
retime-1,2026-12-21,urial_eq,7_grt,0.08,0.00,0.02,0,,412562,18611,retiming trial of the top in a build copy (not committed): registered merge grant (+7 flops); m_axis_tready steers 12 flops and 9 gate enables instead of 124 endpoints; s_axis_tready from a flop; read response enabled by cfg_ack alone; each step cycle-exact (12 port comparisons and bench pass); global route +0.079 ns on area-1 seed (area-1 +0.096) and +0.471/+0.344 on seeds 2 and 3 (unchanged RTL -0.086/+0.231); synthesis area +1333 um2; area and cells of the routed database
speed-2,2026-12-21,both,study,0.39,0.00,0.02,,,,,trial layouts of the retiming plan (retime-1 RTL not committed; area-1 2-row partition) through final at both levels timed at 6.25 ns: no failing endpoint at any level or flat in any mode; flat setup +0.387 / hold +0.018 fast / recovery +0.623 (2.0: -0.580 at 463 / +0.022 / -0.130 at 21); command bus and BIST into u_chan3 +0.456 and +1.163; u_chan3 clears +0.768; top gate enables +0.582; s_axis_tready +1.112 and m_axis_tready +0.387 flat; flat check FAIL on balance (u_chan2 flops 0.160 ns early slow); seeds 2 and 3 balance within 0.080 and seed 3 fails the check by 0.001 ns of hold at input_ready
compare-2,2026-12-21,urial_eq,compare,,,,,,,,port comparison with release 2.0 (1822ed1 with ID 0x4551_0300) on change 1 of the retiming plan (registered merge grant; f27617b): all 12 bench runs equal at all 31 ports on 252955 core_clk and 79050 apb_clk edges in 38 s
compare-3,2026-12-21,urial_eq,compare,,,,,,,,port comparison with release 2.0 on change 2 (load of m_axis_tready cut to 21 endpoints; d92681e): all 12 bench runs equal at all 31 ports on 252955 core_clk and 79050 apb_clk edges in 45 s
compare-4,2026-12-21,urial_eq,compare,,,,,,,,port comparison with release 2.0 on change 3 (s_axis_tready from the input_ready flop; 03ce4b9): all 12 bench runs equal at all 31 ports on 252955 core_clk and 79050 apb_clk edges in 37 s
compare-5,2026-12-21,urial_eq,compare,,,,,,,,port comparison with release 2.0 on change 4 (read response enabled by cfg_ack alone; 9d40790): all 12 bench runs equal at all 31 ports on 252955 core_clk and 79050 apb_clk edges in 36 s; states that only the APB domain makes unreachable are not reached
compare-6,2026-12-21,urial_eq,compare,,,,,,,,port comparison with release 2.0 on the synchronous fall of the stream handshakes at BIST entry (design review R28; 6c19157): all 12 bench runs equal at all 31 ports on 252955 core_clk and 79050 apb_clk edges in 37 s; zero-delay simulation cannot tell the synchronous fall from the asynchronous clear (compare-5 passes too)
bench-31,2026-12-21,both,function,,,,,,,,retimed RTL (five commits after 1822ed1): top lines/branches 99.6/99.6% alone (99.79/99.78% with fault bench); mutants 28 of 30 and 19 of 20 alone (29 and 20 with fault bench); partition 99.50/99.39% and 29 of 30 / 17 of 20; survivors as in 2.0 (top 6; partition 27 94 103 107); fault bench 10 of 10; compare-ports 12 of 12; make retime-tests (R30 access/APB reset/abort in CORE_CFG and R28 entry in test_mode 0 and 1) passes on 2.0 and tree with equal results and fails on four broken RTL copies
scan-2,2026-12-21,both,scan,,,,,,,,3.0 final netlists and DEFs: 20 chains of 16065 flops with all 144 spare flops chained; partition 742/743/740/742 (spares 8/9/7/8) and top 1306/1306/1305/280 (2.0: 742/742/741/742 and 1304/1305/1302/279); longest 1306 so N patterns take (1309 N + 1306) x 50 ns; same 704 masked flops; shift PASS; capture PASS 983104 bits; floorplan PASS 55.95% with 32 groups; 2.0 order file and damaged copies fail
bistentry-1,2026-12-21,both,check,1.03,,,,,,,BIST entry of the first 3.0 final databases: check-bist-entry PASS at both corners (setup from the entry condition +2.034 ns worst; s_axis_tready 1.023 of 3.135 ns and m_axis 1.448 of 2.435 ns after E slow); gatesim-bist-entry with slow SDF delays: BIST entry equal to the RTL at the budgets in bist and resets and no port late in any cycle but FAIL on reset assertion (core_rst_n reaches the ports 6.7 to 8.1 ns after the pin; the bench checks at 1.56 ns) and on the resets timeline parting at cycle 17611; release 2.0 fails both (no entry path; clear 1.528 and 2.424 ns late; ready and valid high at the budgets at E)
bistentry-2,2026-12-21,both,check,0.52,,,,,,,reset assertion bound of 10 ns at the stream ports (datasheet 2.1) judged flat and with delays; newest 3.0 finals (top 10:28): check-bist-entry PASS (entry setup +0.521 ns; core_rst_n to ports 7.150 ns slow) and gatesim-bist-entry PASS (ports low 6.816 ns after a fall at most; bench reset check errors recorded; bist entry as the RTL; resets compared to cycle 17610 and its entry judged alone); both in check-scripts after check-flat-timing (+125 s); release 2.0 fails both at BIST entry; bound 5 ns fails both
closure-30,2026-12-21,both,final,0.29,0.00,0.03,0,0,592104,22380,release 3.0 layouts at 6.25 ns in four passes; partition 800.16 x 1338.12 um at 55.950% with 32 spare groups; SRAM aim 0.68 ns and a strong buffer at the clock pins above 0.73 ns (FIR 0.742-0.796 untrimmed; leads 0.596-0.682); clears 60% of the period outside (flat recovery -0.017 to +0.357); enable register delay cell (0.611 ns port skew to pass); top partition delays from one- or two-cell chains (balance +0.023 to +0.043 slow and -0.035 to -0.024 fast); output buffer trims with a 0.03 ns guard (0.774 to 0.476-0.636); core inputs 0.1 ns hold margin (flat hold -0.026 to +0.027); flat setup +0.287
speed-30,2026-12-21,both,study,0.30,0.00,0.03,,,,,3.0 final layouts (closure-30) timed at 6.25 ns at each level and flat in every mode at both corners: no failing endpoint; flat setup +0.296 / hold +0.027 fast / recovery +0.357 (u_chan3 clock_enable); partition recovery +0.034 against the 60% reset budget; plan groups +0.296 (merge output register) to +2.005 (s_axis_tready); m_axis_tready +0.332 on 23 endpoints; SRAM read paths +0.603 to +0.775 with leads as timed 0.391 to 0.507 ns
signoff-30,2026-12-21,both,signoff,0.04,0.00,0.03,0,0,,,whole --record runs with the extra DRC rules on a rebuild at bc926b9 (make signoff THREADS=8 from 11:37 UTC): SIGNOFF PASS eq_channel (29) and urial_eq (30); setup +0.036/+0.299 ns; hold +0.027/+0.088 ns; drop 0.054% + 0.684%; power 43.66/204.90 mW; netlists equal to closure-30 by MD5; takes the place of the top's earlier record run which the restart cut off in drc
power-30,2026-12-21,both,power,,,,,,,,power and static drop of the signed-off 3.0 rebuild (bc926b9) at 6.25 ns replace the estimates: check-power full load 162.663 mW over its window (sign-off 204.90 mW steady) with idle cells 8.3% (limit 15%) and one channel 28.3% (limit 40%); check-ir partition 0.054% (0.8%) top 0.684% (0.72%) combined 0.737% (1.6%); top keeps 0.036 points; drop map redrawn; feed currents 170.75 mA a rail with the middle point at 23.9/25.7%; ir-top and a partition-over pair fail
scripts-8,2026-12-21,both,scripts,0.29,0.00,0.03,,,,,all fifteen checks of make check-scripts on the signed-off 3.0 rebuild (bc926b9) pass: flat +0.287/+0.027 ns at 6.25 ns with means within 0.043 (slow) and 0.035 ns (fast); leads 0.596-0.682 and 0.476-0.636 ns; BIST entry setup +1.322 ns and ports 1.136/1.487 ns after E; reset to ports 7.267 ns timed and 6.855 ns simulated (bound 10); power idle 8.3% and one channel 28.3%; drop 0.737%; antenna 140.6 top and 139.3 partition; same figures as the earlier set on the closure-30 databases
equiv-30,2026-12-21,both,equivalence,,,,,,,,retimed RTL (6c19157) against 1822ed1 with ID 0x4551_0300 unit by unit; eq_channel eq_sync eq_reset_sync and eq_mbist proved register by register (partition 749/749 and 8246/8246 points); eq_scheduler 369/369 and eq_merge 638/638 proved from reset with func_entry 0; eq_apb_regs fails the one-to-one proof at the 64 resp_data bits alone and in CORE_CFG with the held channel's cfg_req 0 and cfg_ack 1; no answer from reset for eq_apb_regs and the top (1258 and 2411 s) so both rest on simulation (compare-2 to compare-6 and bench-31); 4 controls differ; a bad ID fails the script; 2430 s with 3 units at once
release-3.0,2026-12-21,both,release,0.04,0.00,0.03,0,0,,,new clone at e82bbad with an empty build: make signoff --release in 6153 s; compare-ports 12 of 12; SIGNOFF PASS eq_channel (30) and urial_eq (31); all fifteen scripts pass; make handoff 577 s, 94 files; DEFs, netlists and GDS equal to signoff-30
bistentry-3,2026-12-21,both,check,-4.74,,0.34,,,,,functional clear at BIST entry timed flat with the 5% derate on the signed-off 3.0 databases (make check-bist-clear): 2316 cleared flops (timer and netlist walk agree) reach 6878 endpoints (410 SRAM pins 1003 gate enables 5460 flop inputs 5 ports); fast corner all settle (worst +0.014 ns); slow corner clear 1.85-5.64 ns after E and 3800 endpoints unsettled (worst -4.740 ns) of which 3719 in 14 contained groups and 81 not contained (register unit core side: handshake state and resp_data sample cfg_ack and busy bits as the clear falls; an access in CORE_RELEASE at E+1 can hang); check FAIL on 3.0; fails with a group removed; fix at the top with a spare flop holding the core side at E+1
bench-32,2026-12-21,both,function,,,,,,,,testbench of the 3.1 reset rules (releases at odd 64ths of the period by golden-ratio steps in function mode; test-mode releases with both clocks stopped 50 ns each side; +test_mode_period_ns=50; stream ports judged from 10 ns after a core_rst_n fall to the release): 12 runs pass in the simulator and Verilator and on the 3.0 finals without delay; top 99.6/99.6% and 28 of 30 / 19 of 20 alone (99.79/99.78% and 29/20 with fault bench); partition 99.50/99.39% and 29 of 30 / 17 of 20; survivors as 3.0; compare-ports 12 of 12; fall 12 ns late fails and 8 ns late passes; gatesim-bist-entry on 3.0 slow fails bist at cycle 17252 (release taken one edge later)
classes-1,2026-12-21,urial_eq,gls,,,,,,,,release 3.0 delay trial (bist and resets at the slow corner) run again with clear and sync logs: same 139 violations and traces as the trial; crossing list of 9 flops; bist 8 reset assertion and 21 design; resets 41 reset assertion and 40 stimulus (test-mode recoveries) and 29 design; no crossing row; notifier forces 10 min 6 s against 10 min 10 s without; make test-gls-classes 38 of 38
gls-flood-1,2026-12-21,urial_eq,gls,,,,,,,,delayed resets run on the 3.0 finals: flood from 110276 ns traced to the scan_en window opened at the core reference edge while the bench's 3.1 ns APB lag put the APB registers' edge inside it (u_regs.apb_pready then hold_write then partition_wake[0] then u_chan0's clock gate); runner takes the lag off the APB pin in test mode; slow 83131 to 21 violations (20 reset assertion and 1 design at 35148 ns) and fast 64307 to 0; bench passes at both corners
gls-1,2026-12-21,urial_eq,gls,,,,,,,,delayed set on the 3.0 finals with the 3.0 bench (711165f) and no contained list: 24 of 28 runs pass at both corners in 1580 s with 4 jobs (scan runs judged again after a reader fix); registers crossing 28 slow and 5 fast; resets fail at both corners (12 bench errors from the 1.56 ns reset check; 676302 and 164020 violations from test mode at 6.25 ns); bist fails at both on the reset check and at slow on 22 design rows and 7 SRAM pin breaches of the late clear at BIST entry; registers and resets part at the APB write of 04c (u_ack_sync one APB cycle late)
gls-3,2026-12-21,urial_eq,gls,,,,,,,,delayed set on the 3.1 ECO top with the 3.0 partition and the patched RTL and bench: 28 of 28 runs pass at both corners in 942 s with 8 jobs; registers crossing 25 slow and 5 fast; resets slow 22 reset assertion and 1 contained (scheduler data at a core reset); bist slow 4 reset assertion and 26 contained with 7 contained SRAM pin breaches 5.6 to 5.8 ns after E; no recovery or removal row; DOUT 5304 ps slow and 1935 ps fast against the SDF 5.302 and 1.934 ns; idle registers random and one_channel part at their swept reset release by trace sampling (0 cycles compared); fails on 3.0 (gls-1) and on a widened window a scaled path a moved SRAM enable a slow output and a crossing list without u_ack_sync
eco-31,2026-12-21,urial_eq,eco,0.09,0.00,0.09,0,0,422443,18569,metal-only ECO of the 3.0 top for BIST entry: entry_settle (spare flop of g12 on the core reset loading func_entry) holds take and CORE_RELEASE from E to E+1 and ID bit 0 gives 0x4551_0301; 8 spare cells in g12 g08 g03 and 4 moved pins on Metal1-4; 25 nets rerouted; SIGNOFF PASS urial_eq_eco (30 checks) with --record; flat setup +0.046 ns (3.0 +0.287); check-bist-clear PASS with entry_settle=1 CORE_CFG decode=0 cfg_req=0 (101 endpoints blocked; 21 fail without entry_settle and on 3.0); ports of 12 runs equal to 3.0; one-cycle later answer only for an access taken or in CORE_RELEASE at E+1 (check-eco-entry); every project script passes on the ECO
release-3.1,2026-12-21,both,release,,,,,,,,three attempts from new clones (1b05164 and cc5e93f stopped by hand; 2fcf622 failed the partition's record check on power_mw 41.605 against 43.663 mW after 2175 s); port comparisons 12 of 12; layouts equal to release 3.0; release 3.1 not declared
signoff-31,2026-12-21,both,signoff,0.04,0.00,0.03,,,,,records renewed with --record on the build of the third release attempt: SIGNOFF PASS eq_channel 29 urial_eq 30 urial_eq_eco 31; power 41.605 196.709 196.712 mW with the corrected testbench's workload run; layout figures unchanged
bench-33,2026-12-22,urial_eq,function,,,,,,,,run bist_exit of the 3.2 testbench (CTRL and RANGEn written 0 to 17 core cycles after the fall of mbist_en; 36 whole March runs): 3.2 RTL and ECO netlist 3 PSLVERR and 15 OKAY writes of each register with every value kept; control with the 3.1 entry_settle loses 6 writes that ended OKAY; make check-bist-exit 38 s; a 13th run in the ECO configuration fails the sign-off design check (at most 12 runs) so the project's own check runs it
eco-32,2026-12-22,urial_eq,eco,0.08,0.00,0.09,0,0,422443,,metal-only ECO of the 3.0 top (rebuilt at 82e2caa; DEF and netlist equal to release-3.0) for BIST entry and exit: entry_settle loads func_entry | ~(func_reset_next | hold_next) through a nand2 and an o21ai of g12; 10 spare cells and 30 rerouted nets; ID 0x4551_0302; SIGNOFF PASS urial_eq_eco (31) in a whole --record run with the extra DRC rules (setup +0.078 hold +0.088 power 196.711 mW); flat setup +0.039 ns; every project script passes; delayed set 28 of 28 with the classes of gls-3; four earlier forms failed setup into resp_data by up to 1.592 ns or touched nets on Metal5
release-3.2,2026-12-22,both,release,0.08,0.00,0.03,0,0,,,new clone at 82e2caa with an empty build: make signoff --release in 4840 s; compare-ports and compare-ports-eco 12 of 12; SIGNOFF PASS eq_channel (30) urial_eq (31) urial_eq_eco (32) with the record check; every project script on the ECO databases passes with the delayed set (28 runs in 552 s) and check-bist-exit; make handoff 248 s, 125 files; DEFs, netlists and GDS equal to eco-32 and release-3.0
