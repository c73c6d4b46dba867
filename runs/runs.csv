stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
prach_corr 4_cts (one clock buffer a macro),47ec17d,6.9,0.0,6.0,,,5534.8,SS setup FF hold; clock slew 65.8 ps at SS on a macro buffer; insertion 216/159/126 ps SS/TT/FF
prach_corr 4_cts (one clock buffer a macro pin),47ec17d,6.0,0.0,5.4,,,5530.6,clock slew 53.6/40.5/36.1 ps SS/TT/FF; insertion 216.2/158.7/126.3 ps; 671 hold buffers
prach_corr 5_1_grt,47ec17d,5.1,0.0,6.0,0,,5534.9,global route M2-M6 usage 16.2%; 27 hold buffers and 72 resizes in repair
prach_corr 6_final (placement before macro grids),47ec17d,22.0,0.0,2.2,0,0,5553.8,extracted per corner; sign-off fails ir 0.63% (limit 0.30) and port_buffers scan_out[2:3]; insertion 193.4/143.2/115.5 ps SS/TT/FF
prach_corr 4_cts (macro grids; port buffers; hold margin 10),d37a9cc,5.8,0.0,9.8,,,5559.8,1059 hold buffers; clock slew 54.2/42.8/38.3 ps SS/TT/FF; insertion 215.2/157.9/125.7 ps
prach_corr 5_1_grt (macro grids),d37a9cc,5.3,0.0,10.0,0,,5564.9,M2-M6 usage 16.4%
prach_top 3_place (stock repair; reset pins timed as inputs),2146862,-787.5,-414340.5,,,,5222.5,SS placement parasitics; RTL of 18:50; 2067 endpoints under -47 ps; 351 of 1264 partition input pins over 320 ps slew
prach_top 3_place (320 ps slew limit on partition pins; resets bounded in flow),a0e5f0c,-309.9,-3304.4,,,,5268.7,RTL of 19:35; 72 violating endpoints; worst s_axil_*ready from rst_n; clk group -60.5 (port registers 200 um from their pins)
prach_top 3_place (port registers held at the pins),a0e5f0c,-312.1,-1338.1,,,,5165.8,RTL of 19:35; 10 violating endpoints; clk group -76.4 profile half_data and -64.5 noise cross_product; SLVT 5.9%; -76.4 and TNS -388.7 with the flow reset exception
prach_top 3_3_place_gp (regions for lag sum and noise estimator),a0e5f0c,,,,,,,before repair against the same stage of the run before: half_data +162.1 (was -365.3); total_data +60.1 (-471.2); noise_est +128.9 (-137.9); report +126.1 (-66.7); tone_fanout +19.4 (-126.4) ps
prach_top 3_place (regions for lag sum and noise estimator),a0e5f0c,-3.1,-5.0,,,,4715.5,RTL of a0e5f0c with the flow committed next; 0 failing endpoints under -47 ps after repair; SLVT 4.7%; 32044 cells; limit -47.1 met
prach_corr 6_final (macro grids; port buffers keep the port net),b74e58c,21.2,0.0,0.01,0,0,5564.9,extracted per corner; hold at FF 0.01 ps at u_tone_buffer_a ce_in; insertion 191.7/141.7/114.1 ps SS/TT/FF; clock slew 50.8/40.9/37.3 ps
prach_corr 5_1_grt (memory clocks one level up; slew and cap margin 20%),b74e58c,5.0,0.0,10.0,0,,5552.1,3 slew nets split; 32 hold buffers
prach_corr 6_final (memory clocks one level up; slew and cap margin 20%),b74e58c,15.6,0.0,7.9,0,0,5552.1,insertion 193.8/143.3/115.4 ps SS/TT/FF; memories 161-168 ps at SS; clock slew 51.9/42.0/38.3 ps
prach_top 3_place (routed partition views),fb13838,-4.5,-9.5,,,,4686.1,SS placement parasitics; 31646 cells; SLVT 4.6%; report FIFO region 0.6; check-top 0 failures
prach_top 4_cts (stock insertion-delay split; trial on the abstract placement),fb13838,,,,,,,CTS-0036 inserted 0 delay buffers; outer partitions +63.5 to +66.5 ps SS and +58.5 to +61.2 FF off the register mean; axil_clk 149 ps before clk
prach_top 4_cts (partition clock chains; root delays),fb13838,-32.3,-511.9,9.8,,,5022.6,m_rpt_tready to u_report.out_beat (FIFO over 220 um); partitions -5.5 to +16.2 ps SS; 1879 hold buffers
prach_top 4_cts (report FIFO region 0.6; leaf outliers moved),fb13838,3.2,0.0,9.9,,,4950.2,clk mean 501.5/378.8/310.6 ps SS/TT/FF; partitions -7.1 to +22.6 ps SS; port registers -22.9 to +24.0 ps; register clock slew 52.3 ps TT; 34293 cells; SLVT 4.9%
prach_top 5_1_grt (layer reserve 25%),fb13838,,,,6745,,,two rounds only; overflow M2 2691 M4 2898 M6 379 at the spine centre x 350-375 um
prach_top 5_1_grt (reserve 15% M2 and 5% above),fb13838,,,,,,,not converged after 30 rounds and a second series without clock NDR; stopped
prach_top 4_cts (report FIFO region 0.4; lag sums south half),fb13838,-17.7,-59.9,10.0,,,4963.5,isolated to scan_out[6] through the clamp enable tree; partitions -7.5 to +21.5 ps SS; 1817 hold buffers
prach_top 5_1_grt (report FIFO region 0.4),fb13838,,,,654,,,diagnostic route with congestion allowed; not converged in the flow's 30 rounds
prach_top 4_cts (spine 130 rows; private build),fb13838,6.9,0.0,9.9,,,5057.2,partitions -3.7 to +18.2 ps SS and -5.6 to +20.9 FF; port and boundary registers -24.9 to +33.8 ps; 2150 hold buffers; 34673 cells; SLVT 4.7%
prach_top 5_1_grt (spine 130 rows; private build),fb13838,5.1,,,0,,,zero overflow after 9 extra rounds; layer reserve 15% M2 and 5% above; setup after repair at SS with global route parasitics; hold repair of 1533 endpoints stopped with the run
prach_top 5_1_grt (clock nets free; spine 130 rows),be647d6,5.2,0.0,0.9,0,,,clock-pin slew 355.5 ps; spread 134.2 ps SS; port registers -45.8 to +88.2 ps outside the 47 ps window; 10441 buffers; 59 min
prach_top 5_1_grt (clock nets on M4-M7),d612e7e,5.3,0.0,8.3,0,,,clock-pin slew 180.1 ps; spread 68.2 ps SS; port registers -30.7 to +37.5 ps; 7940 buffers; 14 min
prach_top 6_final (routed; final report),d612e7e,-36.2,-973.3,-6.5,,0,5093.7,detailed route 0 violations 575985 um in 93 min; partitions -4.1 to +17.1 ps; 35020 cells
prach_top eco (routed database),7fbe4af,,,,,,,182 slew and 207 hold buffers and 73 resizes; 1559 nets rerouted; detailed route stopped for time (first run killed for memory)
prach_top release 5_1_grt (clean clone),d612e7e,,,,66,,,partition rebuilt from the edited RTL gives another netlist; overflow M2 33 M4 30 M6 3; wirelength 677617 um; stopped
prach_top sign-off (routed),5dcc91a,-36.2,-973.3,-11.5,,14952,5094.1,SIGNOFF FAIL 24 passed; repeat 25 passed with ir 2.106% and record failing once partition power counted
prach_corr sign-off (RTL of afb405b),afb405b,15.6,0.0,7.9,,0,5570.95,SIGNOFF PASS 28 checks on the fb13838 layout
flat timing (routed top),939d4c9,-52.2,-1166.9,-10.3,,,,7 of 8 runs fail; partition-to-top hold +6.9 ps at FF
prach_corr 6_final (clean checkout; assertions out of synthesis; addressed twiddles),26416a6,8.9,0.0,5.0,0,0,5578.0,42010 cells; insertion 194.6/143.9/115.8 ps SS/TT/FF; detailed route restarted once after a kill for memory
prach_corr sign-off (layout of 26416a6; bench of 1c301b1),1c301b1,8.9,0.0,6.0,,0,5596.9,27 passed; record failed on power_mw 39.242 against 74.377 recorded (memories counted once); mutants 90.0/85.0
prach_top 3_place (trial; column copies with steering regions),fbb5201,-2.6,-5.9,,,,,old partition views; legalized HPWL 630084 um; grt 21 extra rounds then GRT-0232 after repair; scan_out[0] -420 ps estimated
prach_top 3_place (trial; column copies without regions as 68bfe9c),5b7b153,-1.5,-1.5,,56,,,old partition views; HPWL 546890 um; grt 56 tracks over in 52 gcells at x 367 um with 5% or 2% reserve
prach_top 4_cts (build of record on the 26416a6 views),56f8deb,-6.5,-9.9,26.5,,,,placed -1.8 ps; HPWL 539142 um; 368 partition outputs dont-touch; clamps set back 4 and 3
prach_top 5_1_grt (build of record),56f8deb,,,,2,,,overflow M2 1 M4 1 after 30 rounds; wirelength 674233 um; stopped by the stock incremental round (GRT-0116); rerun with 86d2566
prach_corr sign-off (layout of 26416a6; memories as black boxes),74a13e2,8.9,0.0,6.0,,0,5596.9,28 passed with record; mutants 100.0/90.0 survivors 96 102; coverage 99.68/99.52 without the corr_mbist exclusion
prach_corr scan-final-corr (build of record; Verilator),34b1012,,,,,,,4 chains 4554 stages 0 wrong; 130 s on one core
prach_top 5_1_grt (trial 4; wider south port region; clamp tree; far port buffers),7a956a3,-173.1,-8246.0,29.2,0,,,overflow 0 after 3 rounds; worst the clamp enable leaf net (529 ps wire); scan_out[0] -5.4 scan_out[1] +10.3 at global route; not in the flow
prach_top 5_2_route (build of record; not converged),56f8deb,,,,,841,,25022 to 841 violations in 14 rounds; all at x 360-380 um y 117-150 um (LR-12)
prach_top 3_place (build of record; south port region 0.1),9b711d4,-41.0,-49.7,,,,,s_tone_tready against the flow's output budget; region x 328.6-386.5 um
prach_top 4_cts (build of record),9b711d4,-32.7,-43.9,20.2,,,,s_tone_tready; 8 port buffers moved to the spine edge (LR-11)
prach_top 5_1_grt (build of record),9b711d4,-56.4,-957.1,26.2,0,,,no overflow after 2 extra rounds (40 s); 728 repair buffers; 732 hold buffers; scan_out[3..6] after the clamp set-back
prach_top 5_2_route (build of record; 12 threads),9b711d4,,,,,0,,24500 to 0 violations in 12 rounds; 1 h 22 min; 638770 um
prach_top 6_final (build of record; flow constraints),9b711d4,-30.0,-147.0,-21.3,,0,,hold at FF against the flow's 25 ps input margin; u_profile_sum total_data setup
prach_top eco (build of record),9b711d4,,,,,,,stopped: DRT-1231 on u_axil_regs.r_data[28] SE; neighbour reroute and padding tried; padding crashed the placer
prach_corr sign-off (build of record; partition bench added),50ed3e2,8.9,0.0,6.0,,0,5596.9,29 passed with lock and record; mutants 100.0/95.0 survivor 102; coverage 99.68/99.52
prach_top eco trial (build of record; hold margin 10 ps),9b711d4,-12.7,,,,196,,45 slew and 289 hold buffers; DRT-1231 caught and rerouted; 196 violations after 64 rounds at the west port column
prach_top eco trial (build of record; hold to the extraction),9b711d4,-20.4,,,,66,,45 slew and 16 hold buffers; 66 violations on 40 nets after two routes of 20 rounds; stopped
prach_top eco (build of record; threshold voltages only),96f8752,-23.1,-93.1,,,,,20 swaps; 38963 wires unchanged; flow constraints on the extraction
prach_top 3_5_place_dp (clamps on the pins),2e80c70,-55.5,-3852.8,,,,,368 clamps moved onto their partition pins; pin swaps and cloning off
prach_top 5_1_grt (clamps on the pins),2e80c70,-90.9,-6347.2,,0,,,scan_out[3] through partition 4's clamps; stopped in hold repair
prach_top 3_5_place_dp (clamps within 60 um),be90576,-33.8,-3818.2,,,,,20 of 368 clamps pulled back to 60 um of their pins
prach_top 4_1_cts (clamps within 60 um),be90576,-29.7,-6009.8,,,,,2605 hold buffers
prach_top 5_1_grt (clamps within 60 um),be90576,-44.7,-364.3,-0.9,0,,,scan_out[6]; 3 hold buffers; hold at FF against the flow's 25 ps input margin
prach_top 5_2_route (clamps within 60 um; 12 threads),be90576,,,,,0,,24432 to 0 violations in 12 rounds; 1 h 12 min; 638374 um
prach_top 6_final (clamps within 60 um; flow constraints),be90576,-24.8,-144.7,-45.5,,0,,hold at FF against the flow's 25 ps input margin
prach_top eco (clamps within 60 um; threshold voltages only),96f8752,-24.8,-85.3,,,,,11 swaps; 38862 wires unchanged; s_tone_tready not improved
prach_top sign-off subset (build of 96f8752; before the ECO),96f8752,-18.5,,-6.3,,,,parasitics slack electrical clocks; output setup -6.6 on s_tone_tready; 6 pins over slew (329.2 ps)
prach_top sign-off subset (build of 96f8752; after the ECO),96f8752,,,-6.3,,,,register setup passes; output setup -6.6 on s_tone_tready; hold s_tone_tdata[30]; 6 pins over slew (329.2 ps)
prach_top sign-off subset 2 (build of 96f8752; after the ECO),96f8752,,,,,,5691.8,placement routing lvs ir pass; IR VDD 0.63 VDD_PRACH 1.11 VSS 1.02 %; 638370 um
prach_top sign-off subset 3 (build of 96f8752; after the ECO),96f8752,,,,,,,grid macros power corners pass; power 338.46 mW at TT
prach_top eco trial (clamps within 60 um; hold and slew swaps; no leaf swap),657a9ae,-24.8,-85.3,-9.7,,,,47 late swaps; leaf pass of the trial made none; flow constraints with sign-off's input hold bound
prach_top eco (clamps within 60 um; hold slew and leaf swaps),657a9ae,-15.1,-38.4,-9.8,,,,11 setup and 49 late swaps; 38862 wires unchanged; flow constraints with sign-off's input hold bound
prach_top sign-off subset (build of 96f8752; ECO trial without leaf swaps),657a9ae,-6.6,,4.0,,,,parasitics slack electrical; output setup s_tone_tready; 1 pin over slew (321.9 ps)
prach_top sign-off subset (build of 96f8752; ECO of 657a9ae),657a9ae,2.2,,3.9,,,,slack and parasitics pass; 1 pin over slew (_48838_/A 321.9 ps)
prach_top sign-off subsets 2 and 3 (build of 96f8752; ECO of 657a9ae),657a9ae,,,,,14366,5691.8,placement grid macros corners power lvs ir routing and 14 more pass; drc tool row 14366 M4.W.3; goals not judged in a split run
prach_top flat timing (build of 96f8752; ECO of 657a9ae),50eded6,3.7,0.0,3.9,,,,8 of 8 runs pass; top to partition +28.5 setup SS +18.2 hold FF
prach_top sign-off (clean checkout of 0853c44; make signoff),0853c44,-6.6,,-6.3,,14366,5691.8,SIGNOFF FAIL 26 passed; record failed; drc slack electrical open; figures equal to the top of 96f8752 after the ECO of 96f8752
prach_top netlist simulations (build of 96f8752; ECO of 657a9ae),657a9ae,,,,,,,power cycle 7992 cycles 0 errors 2697 s; BIST 11220 cycles 0 errors 4324 s
prach_top ir-maps and layout-figures (build of 96f8752; ECO of 657a9ae),657a9ae,,,,,,,VDD 5.575 VDD_PRACH 11.626 VSS 11.401 mV of 19.0 at 1.25x; SL 6.68% of top cells
prach_top handoff (build of 96f8752; ECO of 657a9ae),657a9ae,,,,,,,every handoff check passes; UPF 2357 checks; views of both levels; not from a clean checkout
prach_corr make signoff steps (clean checkout of 0853c44),0853c44,8.9,0.0,6.0,,,5596.9,views-corr signoff-corr scan-final-corr xcheck pass; netlists and slow view equal to the build of record
prach_top make signoff top steps (clean checkout of 0853c44),0853c44,,,,,,,eco-top scan nested copies check-upf ir-maps power-cycle pass; flat-timing 1 of 8; bist figures proofs not ended in the session
prach_corr make signoff steps (release 1.0; clean checkout of 9de404e),9de404e,8.9,0.0,6.0,,,5596.9,views-corr signoff-corr scan-final-corr xcheck pass; SIGNOFF PASS 29 checks; netlists and slow view equal to the build of record
prach_top sign-off (release 1.0; clean checkout of 9de404e; make signoff),9de404e,2.2,,3.9,,14366,5691.8,SIGNOFF FAIL 27 passed; record failed on the setup figure against the recorded -30.0; drc and electrical open; final netlist equal to the top of 96f8752 after the ECO of 657a9ae
prach_top make signoff top checks (release 1.0; clean checkout of 9de404e),9de404e,3.7,0.0,3.9,,,,eco-top 6256 s; flat timing 8 of 8; scan nested copies check-upf mutant proofs pass; power cycle 2303 s and BIST 3004 s pass; ir-maps layout-figures pass; whole run 3 h 16 min
prach_top ECO slew buffer trials (build of 96f8752; ECO of 657a9ae),9de404e,,,,,,,5 trials with a session script outside the repository; DRT-1231 at an untouched pin in each; 122 violations after one round; router check finds 576 markers on the flow's routed database; after two rounds 587 with 11 added incl. 2 M4 shorts; no clean route
prach_top netlist simulation variants (release 1.0 netlists; clean checkout of 9de404e),9de404e,,,,,,,+rail_off_early power cycle fails at cycle 1118 with 200 errors; BIST with read bit 17 of the 64x64 two-port model stuck at one fails on STATUS e0 and register 014
prach_top handoff (release 1.0; clean checkout of 9de404e),9de404e,,,,,,,every handoff check passes; UPF 2357 checks; 783 top pins and 381 arcs a corner; func +2.857 ps SS setup and +3.936 ps FF hold; 31 min on one core
prach_top second slew pass trial (clock tree of 96f8752; flow of b41c87c),b41c87c,2.5,,3.0,0,,,signoff --only electrical and slack pass; worst slew 309.1 ps at m_rpt_tdata[52]; _48838_/A 84.3 ps; 21 buffers in 53 nets at global route; 9 + 39 ECO swaps
release 1.1 make signoff (clean checkout of b41c87c),b41c87c,2.5,,3.0,0,14366,5697.3,16 of 16 steps pass in 3 h 58 min; partition SIGNOFF PASS 29; top SIGNOFF OPEN 29 passed open drc (tool row); record 16 of 16; flat +1.6/+3.0 ps 8 of 8; 338.5 mW
prach_top handoff (release 1.1; clean checkout of b41c87c),b41c87c,,,,,,,every handoff check passes; UPF 2357 checks; 783 top pins and 381 arcs a corner; func +2.777 ps SS setup and +3.021 ps FF hold; pin tables equal to release 1.0; 38 min on one core
prach_top netlist simulation variants (release 1.1 netlists; clean checkout of b41c87c),b41c87c,,,,,,,+rail_off_early power cycle fails at cycle 1118 with 200 errors (383 s); BIST with read bit 17 of the 64x64 two-port model stuck at one fails on STATUS e0 and register 014
prach_corr memory supply pads (5967fe2; kit deck M4 V4 M5 rules on release 1.1 GDS),5967fe2,,,,,0,,8855 vias given 72 nm M4 pads; M4.W.3 gone from both via cells at partition and top; 7584 other hierarchical markers unchanged; own IR estimate worst memory 0.337 to 0.376 mV
release 1.2 make signoff (clean checkout of 5967fe2),5967fe2,2.5,,3.0,0,0,5697.3,16 of 16 steps pass in 4 h 43 min; partition SIGNOFF PASS 29; top SIGNOFF PASS 30; drc 0 markers on 389 of 1944 windows; record 16 of 16; flat +1.6/+3.0 ps 8 of 8; 338.5 mW
prach_corr signoff --release (release 1.2 build),5967fe2,8.9,,6.0,,0,5596.9,SIGNOFF PASS 29 checks in 1774 s; mutants 30 of 30 and control 18 of 20 without the partition-alone bench
hand-off build make signoff (clean checkout of 754a8c5; stopped in the top's clock tree),754a8c5,8.9,,6.0,,0,5596.9,partition branch 4 of 4 steps pass; views-corr 5382 s against 3179 s; partition detailed route 49 min against 18 min 44 s; top not built
prach_corr signoff --release (hand-off build of 754a8c5),754a8c5,8.9,,6.0,,0,5596.9,SIGNOFF PASS 29 checks with lock in 5546 s; mutants 30 of 30 and control 18 of 20
prach_corr signoff --record (hand-off build of 754a8c5),754a8c5,8.9,,6.0,,0,5596.9,28 passed; runs/signoff.csv partition power_mw 39.2416 to 39.2259; top rows release 1.0's
prach_corr drc seeds 2 to 9 (hand-off build of 754a8c5),754a8c5,,,,,0,,each 41 of 204 windows passes; nine draws about 121 windows (59%) by estimate
prach_corr handoff views (hand-off build of 754a8c5),754a8c5,,,,,,,206 pins; 48 arcs a corner; 4 modes 0 failed; GDS 185 cells; 4965 s on one core
RR-03 patch bench (eco/rr03 on a copy of rtl and tb),d66865d,,,,,,,32 of 32 runs pass incl bist_restart seeds 1 to 10; release 1.2 RTL fails the restart runs
netlist-sim-variants (final partition netlist of the 754a8c5 build under the RTL top),d66865d,,,,,,,rail_off_early fails at cycle 1118 with 200 errors; stuck-bit BIST STATUS e0; stuck-bit power cycle occasion 2 beats 0-2 wrong; 3 of 3 fail as they must
prach_top route (hand-off build of 754a8c5; session of 2026-12-29),754a8c5,-14.0,-65.4,-34.7,0,0,,before eco-top; flow constraints; route 1:57:21 on 12 threads; 0 violations
prach_corr RR-03 ECO (eco-corr on the 754a8c5 partition),46b751b,8.6,0.0,5.9,0,0,5579.6,22 cells added; 5 removed; 0 moved; 58 nets rerouted; LEF equal to release 1.2's
prach_corr signoff --record (first partition build of the 0a2a2be RTL),0a2a2be,12.1,0.0,8.0,0,0,5588.5,SIGNOFF FAIL 25 passed; ir VSS 0.345% (limit 0.3%) at corr_macro_clock_buffer_4/_5; gatesim 0/24 with the old bench then 24/24; 39.1 mW
prach_top 5_1_grt (same build),0a2a2be,-31.5,-134.4,2.3,0,,,detailed route at 2 violations from 03:45 and still iterating at 03:55; no routed database
prach_corr signoff (build of 98f1a3b; clone of 136e47c),136e47c,15.7,0.0,7.3,0,0,5588.6,SIGNOFF PASS 28 passed; 39.1 mW; scan flush 4 chains 4555 stages 0 wrong
prach_top 5_1_grt (same build),98f1a3b,-38.8,-250.1,4.8,0,,,flow constraints; worst isolated to scan_out[4]
prach_top signoff (same build; before ECO),98f1a3b,-411.3,,-18.8,0,0,5984.5,SIGNOFF FAIL slack electrical record; scan_en shift -411.3 ps; 96 axil_clk to clk hold misses at FF; slew 395.6 ps at m_rpt_tdata[50]
prach_top signoff (same build; ECO of fb84590),fb84590,-16.4,,3.0,0,0,5984.5,SIGNOFF FAIL slack electrical record; isolated to scan_out[4] -16.4 ps and u_corr5/scan_in[2] -8.4 ps; 5 port slews; flat timing 6 of 8
prach_top 4_cts (top rebuilt with the clamp enable tree),6b09fc3,-14.0,-45.5,9.7,,,6097.5,SS setup FF hold; isolated to scan_out[5] -8.4 ps; core reset synchronizer to s_tone_tready -14.0 ps; clock_early pad -28.4 ps at slow
prach_top 5_1_grt (same build),6b09fc3,-16.1,-6112.0,,0,,,resizer's count after its setup pass; stopped in hold repair with ODB-0445 after GRT-0273 on 70 PORT_NDR nets; no database
prach_top 5_1_grt (top rebuilt from the clock tree without PORT_NDR),3714a03,-51.6,-1760.6,-6.5,0,,,worst core reset synchronizer to s_tone_tready; isolated to scan_out[5] -44.6 ps; stopped in detailed route at the session's end
prach_corr signoff (clone of eee608d moved to ee65326 after the partition),ee65326,15.7,0.0,7.3,0,0,5588.6,SIGNOFF PASS prach_corr 28 passed; scan flush and four-state reset check pass; same figures as the partition of 98f1a3b
prach_top 5_1_grt (trial on the partition's 4_cts abstract; channels closed on M2 M3 M5),ee65326,-3.1,-3.1,-14.4,0,,6270.6,worst rst_n to u_tone_fanout.frontier[2]; u_corr4 +4.4 ps; s_tone_tready +5.1 ps; M7 usage 2.25%
prach_top 5_1_grt (same build as the partition),ee65326,-50.9,-213.4,-6.7,0,,6255.8,isolated to scan_out[5] -50.9 ps with 113 ps on the port wire; scan_out[5] and m_rpt_tdata[50] routed on M3 in the partitions' free 1.08 um edge strips; s_tone_tready -7.1 ps
prach_top 5_1_grt (trial from the 4_cts of ee65326; M2 M3 M5 closed over both partition rows),ee65326,,,,0,,,M7 demand 53191 against 21105; timing repair started from -857.2 ps on tone inputs into u_tone_fanout.hold_stream after 659 slew buffers; stopped in repair
prach_top 5_1_grt (trial from the 4_cts of ee65326; channel regions widened 1.2 um each side),ee65326,,,,0,,,M7 demand 52250; timing repair started from -936.8 ps on the same tone input paths after 673 slew buffers; stopped in repair
prach_top 6_final (same build as the partition),ee65326,-51.1,-116.6,-15.5,0,0,6255.8,detailed route 4863 s with 0 violations; scan_out[3] -51.1 scan_out[5] -36.2 scan_out[4] -15.3 s_tone_tready -6.5 ps at SS; port wire of scan_out[3] along u_corr0's east edge strip
prach_top eco_apply (same build as the partition),ee65326,-33.2,-51.4,3.1,0,0,6255.8,10 setup 54 late 52 slew 1 hold swaps; wires unchanged; scan_out[3] -33.2 scan_out[5] -18.3 ps at SS; sign-off not run in the session
prach_corr signoff (clean clone of 1b8bae3),1b8bae3,15.7,0.0,7.3,0,0,5588.6,SIGNOFF PASS prach_corr 28 passed; scan flush and four-state reset check pass; same figures as the partition of 98f1a3b
prach_top 5_1_grt (trial on the partition's 4_cts abstract),1b8bae3,,,,0,,,M7 demand 16662; timing repair held s_tone_tready at -39.4 ps for its last thousand iterations; stopped in repair
prach_top 5_1_grt (clean clone of 1b8bae3),1b8bae3,-20.5,-25.7,-2.6,0,,6260.5,worst core reset synchronizer to s_tone_tready; isolation paths met (+15.5 ps at scan_out[3] with routes redone); m_rpt_tdata[50] 115 ps slew; M7 demand 15812
prach_top 5_1_grt (rerun from the same 4_cts with gate cloning allowed),1b8bae3,-20.4,,,0,,,resizer's count after its setup pass; 29 clones; s_tone_tready still worst; stopped in hold repair
prach_top 5_1_grt what-if (port gate split by hand; no repair),1b8bae3,-15.5,,,,,,s_tone_tready from -28.0 to +20.4 ps; u_profile_sum.column_tag[3][1] from -6.4 to -15.5 ps on the loaded reset tree leaf; routes redone in a scratch session
prach_top 6_final (clean clone of 1b8bae3),1b8bae3,-22.6,-98.8,-11.7,0,0,6260.5,detailed route 8020 s with 0 violations after 15 iterations; u_tone_fanout.stream_enable_2[3] -22.6 s_tone_tready -10.9 ps at SS; hold -11.7 ps at FF on s_tone_tdata[37]; ECO and sign-off not ended when recorded
prach_top eco_apply (clean clone of 1b8bae3),1b8bae3,-22.6,-40.0,4.2,0,0,6260.5,27 setup 7 late 3 hold 4 slew swaps; wires unchanged; s_tone_tready met; u_tone_fanout.stream_enable_2[3] -22.6 [2] -15.6 [0] -1.8 ps at SS from start_1; sign-off not ended when recorded
prach_top 4_cts (clone of fb1094a moved to ecf328e before the top),ecf328e,4.9,0.0,8.0,,,6073.7,stage report with scan_en and test_mode held; shift mode probe -8.4 ps at u_corr1/scan_en and -8.1 at u_corr5/scan_en at SS on placement parasitics; 38154 cells
prach_top 5_1_grt (clone of fb1094a moved to ecf328e before the top; 8b9becf from global route),8b9becf,-22.9,-795.2,-5.7,0,,,worst u_tone_fanout.hold_stream[25] to framing_stretch[28] (launch clock 688.9 ps capture 534.8 ps at SS); M7 demand 15653; make probe-shift-top: partition scan_en pins +49.9 ps setup at SS (u_corr4) and +313.9 ps hold at FF in the shift mode
prach_top 6_final (same clone; detailed route 4769 s),8b9becf,-16.3,-222.6,-15.3,0,0,,flow final report on extraction; ECO and sign-off follow
prach_top eco_apply (same clone),8b9becf,-4.5,-9.0,-1.8,0,0,6308.2,21 setup 8 late 2 hold 6 slew swaps; wires unchanged; s_tone_tvalid to skid_data[35] -4.5 ps at SS; hold s_tone_tdata[48] -1.8 ps at FF; eco_shift +47.8 ps no swap; sign-off not ended when recorded
prach_top signoff --record (ECO database of the same clone; checkout of 7542b38),8b9becf,-21.4,-385.8,-1.8,0,0,6308.3,SIGNOFF FAIL 26 of 30: port_buffers 69 inputs; slew s_axil_rdata[2] 338.4 ps SS; setup s_tone_tvalid to skid_data[35] SS func capture mbist; hold scan hop to u_passthrough.stage2_data[62] FF; port skew 50.7 ps SS; shift setup +28.2 ps SS; drc routing lvs ir pass
prach_top eco_route trial (make eco-route-top on a copy of the ECO database),4019ff6,-14.8,,2.9,,1849,,27 leaf skew swaps; 70 input buffers; 5 port buffers moved; 2 hold buffers; detailed route 64 rounds left 1849 violations (959 shorts) so not used; slacks from its own extraction of the shorted route
