run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
fp1-trial-grid,2026-12-20,cccca8c,floorplan,,,,,,22163,37909,development netlist; cells and macros; static drop at estimated peak VDD 1.23% VDD_CMP 1.99% VSS 1.45%
pl1-trial-place,2026-12-20,6599ed7,place,,,,9764 gcell edges over adjusted capacity by 17506 tracks; 0 short; 10% of die over 100% (max 145%),,22548,49895,development netlist; utilization 51.4%; cells and area count taps and macros; slack unread (report printed seconds as ns)
pl2-full-300,2026-12-20,8343681,place,-0.171,-3.634,,13028 gcell edges over adjusted capacity by 13843 tracks; 0 short,,27078,83689,full netlist of the day; utilization 61.7% before the clock tree; outline too small
fp2-grid-340,2026-12-20,eb788a7,floorplan,,,,,,26309,65524,outline 340 x 170 um; static drop at estimated peak VDD 1.20% VDD_CMP 1.48% VSS 1.07%
pl3-place-340,2026-12-20,eb788a7,place,-0.046,-0.587,,1667 gcell edges over adjusted capacity by 1704 tracks; 0 short,,27031,83097,outline 340 x 170 um; utilization 47.8% before the clock tree; 65019 synthesized cells and 9539 placement buffers and 7952 taps
synth_first,2026-12-20,d9cffcf,synth,0.001,,,,,21738,35763,committed RTL with window FIFO counters and receiver still stubs; slack is the synthesis estimate with ideal clocks; 6838 flops; 14 SRAMs; LVT and RVT with 0% SLVT
pl4-grid-strip,2026-12-20,7772d50,place,-0.174,-9.014,,,,28066,85632,scan flops and chains in; density 0.55; placed drop estimate VDD 1.53% VDD_CMP 2.59% VSS 1.60%
pl5-density-040,2026-12-20,3fd2658,place,-0.082,-4.497,,4418 gcell edges over adjusted capacity by 4749 tracks; 0 short,,28096,86130,density 0.40; placed drop estimate VDD 1.51% VDD_CMP 2.08% VSS 1.25%; floorplan check passes all 8 targets
pl6-m6-window,2026-12-20,bc82d71,place,-0.075,-4.289,,6988 gcell edges over adjusted capacity by 7412 tracks; 0 short,,28098,86139,M6 window only over the banks (none on this die); placed drop estimate VDD 1.51% VDD_CMP 1.08% VSS 0.91%
cts1-sram-clocks,2026-12-20,9842358,cts,-0.018,-0.346,0.010,,,,85890,copy of the 340 x 170 um placement before scan; SRAM clocks 23 to 68 ps before the registers; SRAM inputs met hold before repair; 194 hold buffers
rt2-stock-repair,2026-12-20,ad0dd04,route,-0.034,-0.099,0.006,291 tracks over adjusted capacity; 0 short,101,23243,52602,clean checkout; scan_en free in the global route's setup repair; 1746 hold buffers; SLVT 11.5%; drc: 97 M8 grid spacing and 4 M4 at abutted table banks
rt2-scan-en-repair,2026-12-20,79bf7f8,route,-0.019,-0.026,0.006,217 tracks over adjusted capacity; 0 short,101,23130,51864,same placement; setup repaired with scan_en held low; 1444 hold buffers (14 at SRAM inputs); SLVT 5.9%
so1-first-signoff,2026-12-20,ad0dd04,signoff,-0.011,-0.019,-0.005,,4,23243,52602,SIGNOFF FAIL with 15 checks passed; RTL before the window unit landed so bench power and drop did not run; routing 4 M4 markers at abutted banks; hold misses at scan inputs
so3-macro-power,2026-12-20,e0ac126,signoff,,,,,,,,power check alone: block 75.7 mW by Liberty (SRAMs 39.6 mW); 256x64 2.852 mW and 64x256 2.811 mW on average; macro_mw 0.15 and 3.19
rt3-clamps-kept,2026-12-20,6b91dc0,route,,,,,,,,clamps kept with set_dont_touch through the repairs; check-clamps 305 of 305 and scan-shift 16 chains pass on the routed copy (were 270 of 303 and chain 3 broken)
so2-complete-rtl,2026-12-20,cfbe833,signoff,0.008,0.000,0.004,,4,27760,78066,first whole sign-off of the complete RTL at 340 x 170 um; 24 checks pass; routing 4 M4 markers at abutted banks; power and ir not run (workload named without its seed); utilization 49.1%; own checks: clamps 270 of 303 and chain 3 broken
rt4-outline-330,2026-12-20,0f60c6e,route,0.004,0.000,0.015,7752 tracks over adjusted capacity; 0 short,92,,79969,outline 330 x 165 um on the same RTL; placed WNS -0.050 ns; utilization 52.0% after routing (flow report)
so4-full,2026-12-20,6b91dc0,signoff,-0.009,-0.023,0.011,,0,27363,76597,"full design at 340 x 170 um from make signoff; 25 checks and all 5 own checks pass; fails drop VDD 2.59% at the band's west end, setup at in_data into the window registers, port skew 83 ps at the history write registers; power 101.4 mW"
so5-outline-330,2026-12-20,ba68aae,signoff,0.006,0.000,0.003,,0,27645,77404,first whole sign-off at 330 x 165 um; 27 checks pass with routing clean and all own checks passing; ir not judged (feed points still at the 340 x 170 um bumps); utilization 51.9%; power 102.5 mW; SLVT 6.0%
so6-hold-ports,2026-12-20,47ef663,signoff,,,-0.019,,0,,,tree with SRAM clock buffers beside their drivers and setup repair 20 ps past zero; hold misses on 8 wbus_in to stage-1 paths (-19 ps at SS); drop VDD 2.69% against 2.4% at the write bus input buffers; VDD_CMP and VSS pass; run stopped after ir
so7-final,2026-12-20,6f36b0a,signoff,0.047,0.000,0.001,,0,27371,76995,make signoff from a clean checkout; 27 checks pass; ir fails on VDD 2.64% (VDD_CMP 1.14% VSS 1.01%); hold on input ports repaired to 50 ps on the global routes; utilization 51.8%; SLVT 7.2%; power 102.4 mW; all own checks pass
ir1-band-straps,2026-12-20,2c9b4de,floorplan,,,,,,,,"drop at the floorplan by the router's analysis (estimate) with the strip's alternate VDD straps on M7 and M8 run the whole width: VDD 1.69% to 1.23%, VDD_CMP 1.43% to 1.57%, VSS 1.14% unchanged; not committed to the flow, sign-off not run"
rt5-final-stages,2026-12-20,6f36b0a,route,-0.011,-0.012,0.004,6424 tracks over adjusted capacity on 6271 edges; all with free tracks,92,27371,84821,flow's reports of the so7-final layout: 1533 hold buffers (33 at SRAM inputs) and 379 port hold buffers; SRAM clocks 27 to 56 ps early; registers within 7.1 ps of the mean after the tree; SLVT 6.5%; router markers all M8 supply spacing
ft1-final-timing,2026-12-20,48186d6,final,0.035,0.000,-0.008,,,,,flow's final timing of the so7-final layout per mode and corner in sessions of their own; worst setup and hold of every mode and corner 5 to 13 ps below sign-off's (29 ps on the shift crossing path); wbus_out[287] +35.3 ps against +47.2; write bus input hold -8.1 ps at SS where sign-off reads +1.4
mu1-survivors,2026-12-20,5f9c32e,signoff,,,,,,,,sign-off's bench coverage and mutants only; same 50 mutants and verdicts as so7-final (28 of 30 and 20 of 20 caught); survivors 10 and 24 change no port and stay; 10 is caught by fourstate-cmp-off; isolation run now reads STATUS and every counter with VDD_CMP off
checks-faults-so7,2026-12-20,5f9c32e,checks,,,,,,,,make checks-faults on the so7-final design of 6f36b0a: 12 of 12 deliberate test bugs rejected by their checks with none fixed; new case clamp_counter_open for mutant 10
fp2-lane-channels,2026-12-20,22c679a,route,,,,2211 tracks over adjusted capacity (so7-final 6424); 562 with the table bank region,0,,,trials to the global route of wider aligner channels; a taller gap between the lane rows with a soft blockage; lane regions; the table bank region cleared the bank column but failed the clock tree at sign-off; committed without it
eco1-routed-repair,2026-12-20,1d9569e,eco,0.022,0.000,0.007,562,0,,,ECO on the routed layout took func setup at SS from -6 to +22 ps by the flow's timing (17 cells resized; 44 nets routed again); on a trial floorplan setup -17 to +23 ps and hold -2 to +7 ps
so8-closure,2026-12-20,a326fe4,signoff,0.034,0.000,0.005,562,0,27554,78843,make signoff from a clean checkout; 27 checks pass; clocks fail (slew 75.2 ps at TT on 728 table bank registers against 60; port skew 63.8 ps at SS on one); drop VDD 1.80% VDD_CMP 1.73% VSS 1.67%; power 103.4 mW
so9-release,2026-12-21,a38c30b,signoff,0.039,0.000,0.011,2211,0,27576,79469,make signoff from a clean checkout; 28 checks pass including rebuilt views and clocks; ir fails on VDD 2.49% at the write bus input buffers on the west edge (VDD_CMP 1.87% VSS 1.29%); ECO mended 3 setup and 1 hold miss; all own checks pass; power 102.9 mW
checks-faults-so9,2026-12-21,a38c30b,checks,,,,,,,,make checks-faults on the so9-release design after its make checks passed all seven checks: 12 of 12 deliberate test bugs rejected by their checks
so10-release,2026-12-21,26d0013,signoff,0.044,0.000,0.009,2397,0,27528,78731,SIGNOFF PASS with pending empty: 29 checks pass including rebuilt views; drop VDD 2.19% VDD_CMP 1.73% VSS 1.14%; clock slew 53.2 ps at TT; power 103.6 mW; layout built by make gds views at ac41e67 and its views committed as 26d0013
so10-release-bars,2026-12-21,26d0013,signoff,0.044,0.000,0.009,2397,0,27528,78731,signoff run --release on the so10-release build: SIGNOFF PASS with 30 checks passed including record; release 1.0
ft2-parasitics,2026-12-21,2b779cd,final,0.040,0.000,0.007,2397,0,,,route extraction and report then ECO and final stage rerun on the so10-release routed database with OpenROAD's extraction (equal to sign-off's SPEF) and a 5% coupling margin; five worst endpoints of every mode 0.0 to 11.4 ps below sign-off (up to 29.9 before) and none above; ECO 1 hold buffer (5 before); sign-off slack on the result setup +44.1 ps hold +9.2 ps; estimates fitted to the extraction but placement not rerun
dr1-mutants-seed2,2026-12-21,b0f1917,signoff,,,,,,,,sign-off's mutants only with --seed 2 on the release 1.0 bench: 26 of 30 and 19 of 20 caught; survivors 3 4 10 19 and 97 (control)
dr1-mutants-seed3,2026-12-21,b0f1917,signoff,,,,,,,,sign-off's mutants only with --seed 3 on the release 1.0 bench: 29 of 30 and 19 of 20 caught; survivors 15 and 98 (control)
dr1-mutants-bench,2026-12-21,6e4930f,signoff,,,,,,,,new bench checks (rec_data held with rec_valid low; RECORDS read at a count ending in binary 11; conflict run to 73392 lookup drops): seed 2 28 of 30 and 19 of 20; seed 3 30 of 30 and 19 of 20; no seed 28 of 30 and 20 of 20 as before; bench and gatesim (24 of 24) pass; coverage lines 776 of 776 and branches 282 of 282
dr1-drc-seed2,2026-12-21,b0f1917,signoff,,,,,0,,,sign-off's drc only with --seed 2 on the so10-release layout: no marker judged; 166103 stock markers; 113 of 561 windows; with so10-release's draw 195 windows (34.8%) holding 51.4% of the placed cells; 24 min and 83 CPU min at -j 4
dr1-drc-seed3,2026-12-21,dda5073,signoff,,,,,0,,,make drc-draws DRC_SEEDS=3 on the so10-release layout: no marker judged; 163199 stock markers in 15 rules; with the draws of so10-release and seed 2 250 of 561 windows (44.6%) holding 64.6% of the placed cells; 22 min and 74 CPU min at -j 4
at2-so10-complete,2026-12-21,a47a5f2,atpg,,,,,,,,make atpg on the so10-release routed netlist at four threads to the last fault: fault coverage 84.26% test coverage 91.73%; 10979 patterns; 25819 faults (5.3%) behind the SRAMs; 11014 aborted (10773 cone cut and 241 conflict limit); 0 not tried; ATPG 406 s with SAT in the engine against 1281 s before; cross-check 40 of 40
ir2-columns,2026-12-21,f008174,gds,0.021,0.000,0.006,2211,0,27576,79469,seven bump columns at x 15 to 315 with four VDD sites and centred rows; sign-off ir alone: drop VDD 1.21% VDD_CMP 1.62% VSS 1.47%; routing 0 markers; DRC passes; flow's own timing; same placement as so9-release
ir3-rows-trial,2026-12-21,f008174,floorplan,,,,,,,,rows moved to y 45 95 145 (uncommitted trial); floorplan grid spliced into the ir2-columns routed DEF; sign-off ir alone: drop VDD 1.01% VDD_CMP 1.35% VSS 1.37% (estimate on ir2-columns' placement)
ir4-rows-north,2026-12-21,24c1b8c,gds,0.022,0.000,0.007,2783,,27703,79843,rows at y 50 100 150; sign-off ir alone: drop VDD 1.23% at the band's lowest row where one M8 strap over the band stayed VDD_CMP; VDD_CMP 1.33% VSS 1.44%; routing check stopped; flow's own timing
ir5-band-strap,2026-12-21,22bea1c,gds,0.020,0.000,0.005,2853,0,27717,78864,rows at y 50 100 150 with the band's two M8 VDD straps; sign-off ir alone: drop VDD 1.29% VDD_CMP 1.30% VSS 1.58%; routing 0 markers; DRC passes; grid check passes; flow's own timing; same grid on ir2-columns' placement 0.96% 1.29% 1.35%
at3-so12-complete,2026-12-21,44f4c4e,atpg,,,,,,,,make atpg on the so12-release routed netlist at four threads: fault coverage 83.91% test coverage 91.33% 11011 patterns none untried 325 s; 27602 faults behind the SRAMs (5.7%); the so11-release netlist gave 83.91% and 91.34%
fp3-v1,2026-12-21,b0f1917,route,,,,473,,,,table bank region with new cells joining it and tree flags -max_sink_slew 55 -distance_between_buffers 60: leaves of 39 loads; CTS skew 65.7 ps latency +90 ps; routed clock slew at TT 55.7 ps (own reading)
fp3-v1b,2026-12-21,b0f1917,route,-0.056,-0.577,0.009,427,0,,,table bank region with new cells joining it and stock tree flags: tree leaves of 48 to 53 loads built outside the region; setup -56 ps at route
fp3-v1d,2026-12-21,117a65a,final,-0.019,-0.059,0.008,480,0,,,regions lifted for the tree and joined cells moved to their loads: CTS skew 11.6 ps; routed clock slew at TT 35.6 ps; sign-off slack and clocks pass (setup +12.1 ps hold +11.4 ps clock slew 34.6 ps) but electrical fails on a window register's 142 um output wire (434 ps at SS)
fp3-v1e,2026-12-21,436755c,final,0.012,0.000,0.009,630,0,,,V1d with unrouted wires over 80 um buffered at the tree stage: 5062 buffers; routed clock slew at TT 36.5 ps
so11-release,2026-12-21,f1347d2,signoff,,,,465,0,,,SIGNOFF FAIL electrical: scan_in[14] drives a buffer 235 um away (340 ps at SS against 320); stopped before clocks; drop VDD 1.24% VDD_CMP 1.43% VSS 1.43%
so12-release,2026-12-21,dc77e82,signoff,0.034,0.000,0.012,465,0,27802,80984,SIGNOFF PASS with pending empty: 29 checks pass including rebuilt views; drop VDD 1.24% VDD_CMP 1.43% VSS 1.43%; clock slew 31.8 ps at TT; port skew 33.2 ps; power 104.4 mW; ECO buffered six scan inputs at their pins
so12-release-bars,2026-12-21,dc77e82,signoff,0.034,0.000,0.012,465,0,27802,80984,signoff run --release on the so12-release build: SIGNOFF PASS with 30 checks passed including record; release 1.1
dr2-release-draws,2026-12-21,dc77e82,signoff,,,,,0,,,make drc-draws with seeds 2 to 7 on the so12-release layout: every draw passes with no marker; with the release run's own draw 352 of 561 windows read (62.7%) holding 91.1% of the placed cells
sy1-repeated-pins,2026-12-21,fdfedeb,synth,,,,,,26239,72104,synthesis of the release 1.2 RTL as released and with AO32x1/OA332x1/AO332x1 barred (26528 um2 and WNS -362.5 ps against 26239 and -249.8 by ideal clocks) and their whole families barred (26541 and -291.6); the joined pins move to other cells (4255 and 2615 cells left of 19519); the cells stay
at4-r12-placed,2026-12-21,fdfedeb,atpg,,,,,,,,make atpg with scan_mode held at 1 on a placed release 1.2 netlist (engine 19b0f0a) at four threads: fault coverage 89.97% test coverage 97.72% (96.78% by scan alone) 7557 patterns none untried 207 s; 4874 faults detected by the memory test; 2177 behind the SRAMs (0.39%); 2 aborted; cross-check 40 of 40
mt1-bench-draws,2026-12-21,6132c54,bench,,,,,,,,"bench 12 of 12 in Verilator (11.2 s) and four-state; fourstate-cmp-off and fourstate-reset pass on RTL and synthesized netlist; mutants seed 2 26/30 and 20/20, seed 3 30/30 and 19/20, seed 4 28/30 and 20/20, default 27/30 and 20/20"
fl1-base,2026-12-21,025d6fc,final,0.023,0.000,0.010,881,0,,,release 1.2 RTL on release 1.1's flow with the scan_mode pin; sign-off slack 51 of 51; electrical FAIL 23 pins over 320 ps at SS on the scan_mode tree (399 ps); hold buffers 2084 (33 at SRAM inputs)
fl1-memory-test,2026-12-21,2410950,final,0.046,0.000,0.009,637,0,30026,93727,collars beside their pins; tree cells kept in their regions; scan_mode freed for slew repair; ECO bars the flow's cells; sign-off slack 51 of 51 (setup +61.7 ps; hold +10.8 ps); electrical FAIL 37 pins over at SS (471 ps); VDD_CMP flops spread 42.7 ps at SS; clocks group stopped unread
fl1-feeder,2026-12-21,2410950,route,0.027,0.000,,955,0,,,trial not committed: feeder margin 15% and repair buffers stepping inside region edges from the tree stage on; 15 pins over 320 ps at SS before the ECO (378 ps) but overflow 955
at5-so13-release,2026-12-21,465e66c,atpg,,,,,,,,"make atpg with scan_mode held at 1 on the routed netlist of the release 1.2 build at four threads: fault coverage 90.13% test coverage 97.74% (96.81% by scan alone) 7233 patterns none untried 182 s; 4864 faults detected by the memory test; 2218 behind the SRAMs (0.39%); 2 aborted; cross-check 40 of 40"
so13-release,2026-12-21,fc292bc,signoff,0.0087,0.000,0.0093,1024,0,,95514,"make signoff --record from an empty build folder: SIGNOFF PASS with pending empty, 29 checks pass including rebuilt views; worst pin slew 289.2 ps at SS; clock slew 26.9 ps at TT; port skew 26.0 ps; drop VDD 1.27% VDD_CMP 1.62% VSS 1.46%; power 105.8 mW; release bars not run"
so13-release-bars,2026-12-21,370ba18,signoff,0.0087,0.000,0.0093,1024,0,,95514,"signoff run --release on the so13-release build (layout of fc292bc): SIGNOFF PASS with 30 checks passed including record; release 1.2"
mt2-bypass-bench,2026-12-21,866d9ca,bench,,,,,,,,"bypass part on the framing run (+then=bypass, scan_mode high over the workload); sign-off refuses a 13th run and a bind into the design, so the bypass checker runs in make bench only (14 collars, 0 mismatches); bench 12 of 12 in 13.7 s (13.5 s before); coverage lines 952/952 branches 361/361 (948/952 and 360/361 before); mutants seed 2 26/30 and 20/20, seed 4 28/30 and 20/20, default 27/30 and 20/20, bypass survivors unchanged in the draws, all three caught by hand under make bench; gatesim not run"
rb1-release-1.1-rebuild,2026-12-21,dc77e82,signoff,0.034,,0.0116,,,,,"release 1.1 rebuilt from its commit in an empty build folder with make gds at eight threads: DEF and netlist SHA-256 equal the release 1.1 manifest, GDS of the same size (dated records); signoff --only slack PASS 51 of 51 with setup +34.0 ps hold +11.6 ps; worst SRAM write at SS +92.3 ps lanes +162.2 ps banks (release 1.2 +42.4 and +112.4)"
dr3-release-1.2-draws,2026-12-22,fc292bc,signoff,,,,,0,,,"make drc-draws with seeds 2 to 7 on the so13-release layout: every draw passes with no marker; with the full sign-off's own draw 342 of 561 windows read (61.0%) holding 90.8% of the placed cells"
sl1-slew-margin-15,2026-12-22,ba9ce52,final,0.000,0.000,0.009,1024,0,,,"trial not committed: ECO slew margin 15% instead of 10% on a copy of the so13-release build; the same driver sized the same way and the net routed again came out worse: worst pin slew at SS 329.6 ps in the flow (299.1 ps before)"
sl1-routed-repair,2026-12-22,ba9ce52,final,0.000,0.000,0.009,1024,0,,,"trial not committed: the router's own routed-timing repair after the ECO with the session's slew limit at 288 ps: worst pin slew 285.2 ps in the flow; moved cells up to 23 um and is one router's command, left out"
sl1-slew-pass,2026-12-22,f2d8851,final,0.000,0.000,0.009,1024,0,,,"ECO second pass on the extracted route: 12 drivers within 10% of a limit, 10 resized, 8 buffers, 30 nets routed again, no marker; worst pin slew at SS 283.8 ps in the flow (299.1 ps before); final timing summary unchanged"
fp4-band-room,2026-12-22,f2d8851,route,-0.047,-4.050,0.008,820,0,,107364,"trial not committed: lane row gap 0.52 of the spare height (30.5 um) instead of 0.62, 5.9 um more rows under the band over the upper lanes; overflow 820 tracks against 1024 but setup -47.3 ps at SS on 243 ends (write bus outputs with up to seven hold buffers) and 5149 hold buffers against 1994"
at6-so14-release,2026-12-22,f2d8851,atpg,,,,,,,,"make atpg with scan_mode held at 1 on the routed netlist of the release 1.2.1 build at four threads: fault coverage 90.13% test coverage 97.74% (96.81% by scan alone) 7350 patterns none untried 166 s; 4864 faults detected by the memory test; 2218 behind the SRAMs (0.39%); 2 aborted; cross-check 40 of 40"
so14-release,2026-12-22,62733e5,signoff,0.0087,0.000,0.0093,1024,0,,95522,"make signoff --record on a copy of the so13-release build with the ECO, final, GDS and view stages redone at f2d8851: SIGNOFF PASS with pending empty, 29 checks pass including rebuilt views; worst pin slew 275.8 ps at SS (289.2 before); clock slew 26.9 ps at TT; port skew 26.0 ps; drop VDD 1.27% VDD_CMP 1.62% VSS 1.46%; power 105.8 mW; all 7 own checks pass"
so14-release-bars,2026-12-22,e020739,signoff,0.0087,0.000,0.0093,1024,0,,95522,"make views from an empty build folder at e020739 (DEF, netlists and small views equal to release 1.2.1's byte for byte; GDS and SPEF differ only in their date), then signoff run --release: SIGNOFF PASS with 30 checks passed including record in 36 min; release 1.2.1"
dr4-release-1.2.1-draws,2026-12-22,e020739,signoff,,,,,0,,,"make drc-draws with seeds 2 to 7 on the so14-release-bars layout (release 1.2.1 rebuilt from an empty folder): every draw passes with no marker; with the release bars' own draw 342 of 561 windows read (61.0%) holding 90.8% of the placed cells"
ci3-release-1.2.1,2026-12-22,caa6549,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME: CI PASS in 747 s, with the release 1.2.1 layout build of run so14-release-bars at eight threads beside it"
eco2-held-route,2026-12-22,f17f290,eco-route,0.0002,0.000,0.0086,,0,,,"make eco-route on the release 1.2.1 DEF with the stand-in edit tests/cases/eco_route/tie_moves.tcl at four threads: 6 nets touched, 99489 held as special wiring, 0 router markers, 6 of 99497 nets differ (splice PASS) in 32 s; unheld route moved 1 more net (splice FAIL); make eco-route-final in 237 s: 0 wiring faults, 0 rule markers, timing against release 1.2.1 at worst -10.9 ps on one endpoint through added coupling; the later steps on release 1.2.1's own DEF give its SPEF and timing exactly; make eco-route-faults PASS"
wn1-window-bench,2026-12-22,af9f38a,bench,,,,,,,,"release 1.3.1 window field as eco/ patches on a copy of the tree; window case on the long_offset run (+then=window), windows 3 and 1 in config_change for the reset and isolation runs; bench 12 of 12 in Verilator (9.8 s) and four-state (22.6 s); sign-off design, bench and coverage pass from the copy; mutants default draw 27/30 and 20/20, the same 53 mutants as 713c2cb; eco faults 3 of 3 rejected; synthesis 12,175 flops against 12,165"
mt3-bypass-draws,2026-12-22,e06b9b1,bench,,,,,,,,"framing run's bypass part predicts every length in scan mode from the fold (one_bit case, 14492 lengths) and reads held bypass values after a memory test with scan_mode high (held_bypass, 511 positions, records from the model); bench 12 of 12 in 15.0 s (13.7 s before); make bench 12 of 12 in Verilator and four-state; coverage 952/952 and 361/361; gatesim 24 of 24 on the release 1.2.1 netlists; mutants seed 2 27/30 and 20/20, seed 4 29/30 and 20/20, default 28/30 and 20/20; the three bypass survivors caught by test=framing,seed=8,then=bypass"
sp1-spares,2026-12-22,1172fc6,cts,-0.036,-0.215,0.021,638,0,,100949,"spare groups in the flow on release 1.2.1's netlist: first trial 44 groups stopped at legalization (dont_touch tie took no supply pin), then tree spread 39.4 ps with spare flops as sinks; spare flops hung after the tree on the nearest flop's leaf, gated branches' first buffers beside their gates; grid holes filled to 48 um; figures at the tree stage and the route's overflow of the 51-group build"
eco1-window,2026-12-22,6a13ccf,eco-route,0.0246,0.000,0.0093,,0,,,"make eco-window on release 1.3's routed database: 113 touched nets of 99446 rerouted with every other net held, 0 router markers, 0 rule markers, 0 wiring faults; 49 spare cells used (10 flops); worst touched-net slew 274.1 ps at SS; untouched endpoints within -13.5/+14.8 ps of release 1.3's slack; flow's final timing"
ci4-release-1.3,2026-12-22,b1768b8,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME: CI PASS in 1,953 s, beside release 1.3's release run and release 1.3.1's sign-off (spares in the placed netlist proved equal to the RTL by the equivalence check)"
so15-release-1.3,2026-12-22,5157511,signoff,0.0320,0.000,0.0099,638,0,12957.5,95940,"release 1.3, spare cells in the base layers, built from an empty folder at 456f88e (views 01f778c): make signoff --record failed equiv alone (42 spare flops undecided); equivalence against the synthesized netlist with the spare flops added; make signoff --release at 5157511 on the same build: SIGNOFF PASS with 30 checks including record, 8 of 8 own checks; ATPG 97.73% test coverage"
so16-release-1.3.1,2026-12-22,0670379,signoff,,,,,0,,,"release 1.3.1 not signed off: first full run (layout of 6a13ccf) passed frozen, crossings, timing and electrical and failed rtl on 8 registers (used spare flops stored the true value while their named QN nets held the complement); flops now store the complement (114 touched nets, worst touched slew 265.7 ps); logic checks on the mended layout: frozen, crossings, electrical pass, rtl and equiv fail on p11_eligible[3:0]; whole sign-off not rerun"
ts1-reset-and-enable-tests,2026-12-23,acdaf7f,bench,,,,,,,,"two bench parts: core reset after an isolation in mid-block at the end of the core_reset run (workload blocks 0 and 1, records after the reset and every counter against the model), CONFIG 0x286 landing between beat 0 and the first position of engine_off block 2 at the end of the config_change run (handshake and block span read off in_ready); before the mends in scratch copies core_reset fails (old clear rule: first record after the reset is byte 1184, BLOCKS 2, FRAMING 1) and config_change fails (old rank assertion at block 2 position 0, both simulators); after, bench 12 of 12 in Verilator (8.7 s) and four-state (17.0 s); value lands 3 to 5 cycles after beat 0 of block 2 over seeds 1 to 40 and five clk_ring periods (probe)"
eco3-window-select,2026-12-23,7ae0cf4,eco-route,0.0248,0.000,0.0048,,0,,,"release 1.3 rebuilt at 2361310; make eco-window with each window slot taken by its element (element 0 in the upper flat bits): 114 touched nets, 0 router markers, 0 rule markers, 0 wiring faults, worst touched slew 249.7 ps at SS, untouched endpoints within -17.8/+14.9 ps of release 1.3 (flow's final timing); make eco-gates fails on the unmended ECO and passes on the mended one, 12 of 12 bench runs on its netlist from X; whole sign-off on the mended layout: 29 passed, failed equiv (8 new registers without reset unpaired, p11_eligible[3:0]) and record (no --record row); with the reference holding the ECO's registers in complement, equiv 6 of 6, rtl 7 of 7, size pass; views rebuilt"
so17-release-1.4,2026-12-23,61794a8,signoff,0.0279,0.000,0.0111,625,0,12964.0,95935,"release 1.4, a new layout of the RTL with the window field, the mid-block flop cleared by isolation and reset together, block_enabled at beat 0 and scan_en free in the shift mode: make signoff --record from an empty folder at 2d661cb passed 29 checks and its figures were committed; make signoff --release from a second empty folder at 61794a8 passed 30 checks with pending empty and the same figures; 9 of 9 own checks passed"
ci5-release-1.4,2026-12-23,8cea757,ci,,,,,,,,".ci/run in a fresh clone with an empty HOME: CI PASS in 497 s, beside release 1.3.1's record sign-off; lock not applicable there, since the clone has no locked limits beside it"
so18-release-1.3.1,2026-12-23,5549185,signoff,0.0319,0.000,0.0066,,0,12957.5,95940,"release 1.3.1, the window field in metal on release 1.3 with the mended ECO script and the equivalence reference in complement: signoff/mcg_eco.toml --record from an empty folder at 9857e17 passed 30 checks (figures committed as 5549185); --release from a second empty folder at 5549185 passed 31 checks with pending empty; ATPG on the ECO netlist 97.73% test coverage"
