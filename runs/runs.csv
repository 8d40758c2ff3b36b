run,date,commit,stage,wns_7p3_ns,tns_7p3_ns,wns_7p0_ns,wns_6p25_ns,hold_ns,overflow,drc,cells,std_cell_and_sram_area_um2,note
placement_01,2026-12-25,7dad70f,synthesis,,,,,,,,40638,1750054,rtl/files.f of the working tree; area includes the 12 macros (1043127 um2)
placement_01,2026-12-25,7dad70f,detailed placement,-0.397,-0.397,-0.688,,-0.690,0,,49551,1935675,ideal clocks; hold before the tree; 996 gcell edges over the adjusted capacity by 2278 tracks and none over the full; see placement_01.rst
placement_02,2026-12-25,dfd1543,detailed placement,0.371,0.000,0.080,,-0.683,0,,,,40994 cells after synthesis; ideal clocks without the SRAM clock advance; see placement_02.rst
placement_02,2026-12-25,dfd1543,detailed placement,0.870,0.000,0.579,,0.021,0,,,,same RTL with the 0.7 ns SRAM clock advance in the flow's timing
placement_02,2026-12-25,dfd1543,detailed placement,0.876,0.000,0.585,,0.044,0,,47891,1895180,RTL of 39276 cells after synthesis; with the advance
route_01,2026-12-25,dfd1543,sign-off,0.330,0.000,0.039,,0.054,0,0,50181,1926651,earlier RTL of 39276 cells; whole run: slack electrical clocks routing drc lvs passed; WNS at 7.0 ns from the sign-off's parasitics; see route_01.rst
route_01,2026-12-25,d708a10,global route,0.481,0.000,,,0.083,0,,,,RTL of 39206 cells; both corners after repair on the global routes; hold -0.145 before it; no gcell edge over its full capacity
route_01,2026-12-25,d708a10,detailed route,0.660,0.000,0.372,,0.066,0,0,49993,1934614,flow extraction at both corners; area without fill and with the 12 macros (1043127 um2)
route_01,2026-12-25,d708a10,sign-off,0.482,0.000,0.191,,0.071,0,0,49993,1934614,whole run: 23 passed and bench coverage mutants gatesim structure crossings record failed; WNS at 7.0 ns from the sign-off's parasitics
route_01,2026-12-25,7db8997,sign-off,0.554,0.000,0.264,,0.083,0,0,50289,1936960,RTL of 39468 cells; whole run: 27 passed and structure crossings record failed; WNS at 7.0 ns from the sign-off parasitics
eco_01,2026-12-25,d708a10,sign-off,,,0.350,,0.071,,,49993,,RTL of 39206 cells; round 1 resized 4 logic cells from +0.190 ns; signoff slack and frozen only
eco_01,2026-12-25,d26ef8c,sign-off,,,0.342,,0.083,,,50289,1936962,RTL of 39468 cells; round 1 resized 1 SRAM read buffer from +0.264 ns; signoff slack electrical clocks frozen equiv passed
eco_01,2026-12-25,ea2cb6d,eco round 1,,,0.461,,0.019,,0,51076,,flow extraction at both corners after the round; 4 cells resized of 2043 allowed; see eco_01.rst
eco_01,2026-12-25,ea2cb6d,sign-off,,,0.329,,0.041,,,51076,,ECO database from +0.198 ns; signoff slack electrical clocks frozen equiv passed; TNS 0 at 7.0 ns; sdc fails on the setup uncertainty of core_clk
signoff_03,2026-12-25,0895377,sign-off,0.340,0.000,,,0.028,0,0,53014,1984171,whole run from a clean clone: SIGNOFF PASS, 29 passed; see signoff_01.rst
placement_03,2026-12-25,0895377,detailed placement,-2.709,-34.170,-3.009,,0.015,0,,,,42262 cells after synthesis; L_Q reply into the FIFO counters; see placement_03.rst
eco_01,2026-12-25,a5cd6ce,sign-off,,,0.237,,0.091,0,0,53135,,whole run from a clean clone: SIGNOFF PASS scsi_engine_eco, 30 passed; 162 of 53014 instances changed (0.31%)
placement_04,2026-12-26,0918983,detailed placement,0.364,0.000,0.064,,0.013,0,,44094,1795899,frozen RTL; 44094 cells after synthesis (44082 by the sign-off's count); 399 gcell edges over the adjusted capacity and none over the full; see placement_04.rst
signoff_02,2026-12-26,f4f2a50,sign-off,0.664,0.000,,,0.034,0,0,55602,2027176,frozen RTL of 0918983; whole run from a clean clone: SIGNOFF PASS, 29 passed; SRAM advance 0.561 ns; see signoff_02.rst
signoff_02,2026-12-26,0061ed3,sign-off,0.324,0.000,,,0.050,0,0,55287,2022758,frozen RTL; SRAM branch aimed 0.1 ns earlier (advance 0.727 ns); whole run from a clean clone: SIGNOFF PASS, 29 passed; see signoff_02.rst
eco_02,2026-12-26,0061ed3,eco round 1,,,0.496,,0.060,,0,55300,,frozen base from +0.024 ns at 7.0 ns with the sign-off's parasitics; 4 cells resized of 2212 allowed; flow extraction after the round; see eco_02.rst
eco_02,2026-12-26,0061ed3,sign-off,,,0.352,,0.050,0,0,55287,2022771,whole run from a clean clone: SIGNOFF PASS scsi_engine_eco, 30 passed; 4 of 55300 instances changed (0.01%)
extraction_01,2026-12-26,b60acd9,final timing,0.290,0.000,,,0.051,0,0,,,layout of 0061ed3 unchanged; flow extraction at 1.12/0.88 times the capacitance and the technology via resistance (was +0.639/+0.060); sign-off +0.324/+0.050; see extraction_01.rst
release_01,2026-12-26,8442c66,sign-off,0.324,0.000,,,0.050,0,0,55287,2022758,layout of 0061ed3 rebuilt unchanged; whole run with the release bars from a clean clone: SIGNOFF PASS, 30 passed; see release_01.rst
release_01,2026-12-26,8442c66,sign-off (ECO),,,0.352,,0.050,0,0,55287,2022770,ECO round 1 on the same base; whole run with the release bars from a clean clone: SIGNOFF PASS scsi_engine_eco, 31 passed; 4 cells resized; see release_01.rst
placement_05,2026-12-26,da10101,final,0.543,0.000,,,0.079,0,0,,,trial: the kit's SRAM Liberty; placed -0.887/-1.614 at 7.3 and -1.187/-2.214 at 7.0; 43935 cells; core two sites narrower than the frozen outline; not kept; see placement_05.rst
placement_05,2026-12-26,421bb62,eco round 1,0.198,0.000,0.111,,0.081,0,0,,,trial: the kit's SRAM Liberty on the frozen outline; placed -0.036 at 7.3 and -0.336 at 7.0; base -0.104 ns at 7.0 with the sign-off's parasitics; ECO changed 1721 of 55031 cells; not kept; see placement_05.rst
abstract_trial_01,2026-12-26,fcdab56,abstract trial,,,,,,,0,,,base views in a one-instance chip; 747 of 747 signal pins routed to the die edge; 803 of 803 TopMetal2 crossings joined; no TopMetal2 obstruction; outline equals the die (2202.08 x 1573.58 um) after the floorplan fix; the views of b629788 failed it; 1.6 s; see abstract_trial_01.rst
signoff_03,2026-12-26,7ada405,sign-off,0.581,0.000,,,0.055,0,0,55601,2023175,make signoff in a clean clone; layout from the floorplan with the die at the origin; SIGNOFF PASS scsi_engine 30 passed; all own checks passed; see signoff_03.rst
signoff_03,2026-12-26,7ada405,sign-off (ECO),,,0.380,,0.055,0,0,55601,2023186,same run; ECO round 1 from +0.280 at 7.0 ns resized 3 of 55614 cells; SIGNOFF PASS scsi_engine_eco 31 passed; period goal 7 (at most 7); see signoff_03.rst
layout_probes_02,2026-12-26,76dd375,density and fill timing,0.555,0.000,0.345,,0.059,,,,,density below the kit's minimum as before (Activ 33.55%, Metal2 17.04%); fill by the platform's rules costs 84 ps (base) and 125 ps (ECO); see layout_probes_02.rst
release_02,2026-12-26,76dd375,sign-off,0.581,0.000,,,0.055,0,0,55601,2023175,release 1.0: make signoff in a clean clone; SIGNOFF PASS scsi_engine 30 passed; all own checks passed; placed +0.356/+0.056; see release_02.rst
release_02,2026-12-26,76dd375,sign-off (ECO),,,0.380,,0.055,0,0,55601,2023186,release 1.0: ECO round 1 from +0.280 resized 3 of 55614 cells; SIGNOFF PASS scsi_engine_eco 31 passed; make handoff-all: views within 2.6 ps of flat, hand-off SDC within 0.1 ps; see release_02.rst
fill_01,2026-12-26,784b434,fill probes,0.250,0.000,0.267,,0.058,,0,,,the sign-off's extraction passes over a DEF's fill section and counts ground wires; slacks here are the grounded-fill timing; fill as ground wires breaks placement and lvs; rules and densities tried; see fill_01.rst
release_03,2026-12-26,784b434,sign-off,0.581,0.000,,,0.055,0,0,55601,2023175,release 1.1: filled base; make signoff and --release in a clean clone; SIGNOFF PASS scsi_engine 30 passed; with the fill as ground wires +0.250/+0.059; density rules pass but TM2.c (pending; the chip's); see release_03.rst
release_03,2026-12-26,784b434,sign-off (ECO),,,0.426,,0.056,0,0,55601,2023238,release 1.1: ECO round 1 from -0.050 at 7.0 ns with grounded-fill parasitics resized 27 of 55614 cells; refilled; SIGNOFF PASS scsi_engine_eco 31 passed; with the fill as ground wires +0.267/+0.058; make handoff-all: views within 2.6 ps of flat, hand-off SDC within 0.1 ps; see release_03.rst
fill_02,2026-12-26,784b434,fill cost,0.378,0.000,,,,,,,,release 1.1's base in the flow's extraction with and without fill (0.555 without); most of the cost is fill over and under long Metal4/Metal5 nets; a keep-out around 1008 critical nets left 20 ps (63 ps at sign-off); see fill_02.rst
patch_01,2026-12-26,b09b93d,functional patch,-3.575,,,,-0.014,,0,,,the L_Q store as a patch of release 1.1's base: 1670 registers changed 208 added 100 removed; 19498 cells changed (35% with spares) against 4%; two trial changes went in at 0.53% and 0.43%; see patch_01.rst
release_04,2026-12-27,8539596,sign-off,0.377,0.000,,,0.074,0,0,57151,2050202,release 1.2: the L_Q store built from synthesis on release 1.1's floorplan with 504 spares; make signoff in a clean clone; SIGNOFF PASS scsi_engine 31 passed (frozen: pins and outline of release 1.1 kept); with the fill as ground wires +0.295/+0.086; see release_04.rst
release_04,2026-12-27,8539596,sign-off (ECO),,,0.360,,0.074,0,0,57151,2050204,release 1.2: ECO round 1 from -0.004 at 7.0 ns with grounded-fill parasitics resized 1 of 57164 cells; SIGNOFF PASS scsi_engine_eco 31 passed; with the fill as ground wires +0.035/+0.086; see release_04.rst
fill_03,2026-12-27,4d0c145,fill kept off critical nets,0.324,0.000,0.313,,0.081,,,,,release 1.2's layout refilled with 1.0 um keep-outs around 2258 nets under 0.6 ns of slack at 7.0 ns; slacks are the sign-off's with the fill as ground (before +0.295 and +0.035); density rules pass but TM2.c; see fill_03.rst
patch_02,2026-12-27,4d0c145,functional patch,0.325,,,,0.086,,0,,,release bases rebuilt from their commits' own trees byte for byte; two trial patches of release 1.2's base at 0.41% and 0.61% of the cells; patch-signoff passed; see patch_02.rst
handoff_views_01,2026-12-27,4d0c145,hand-off views,,,,,,,,,,release 1.2's views rebuilt one corner a session byte for byte; minimum periods now checked against flat timing; a fast view with slow delays refused; the LEF without ANTENNA lines matches release 1.2's; see handoff_views_01.rst
power_01,2026-12-27,4d0c145,power breakdown,,,,,,,,,,release 1.2's workload power (80.7 mW base; 84.1 mW ECO) by group unit and memory: registers' clock pins 39.4 mW; every FIFO read used; see power_01.rst
power_02,2026-12-27,a60402b,power recovery,0.583,0.000,0.376,,0.006,0,,34575,1992503,clock gates from synthesis: 48.2 mW base and 50.3 mW ECO at typical (from 80.7 and 84.1); clock slew and sizing trials not kept; sign-off --only groups on the working build; see power_02.rst
release_05,2026-12-27,444e878,sign-off,0.583,0.000,,,0.006,0,0,47280,1992503,release 1.3: clock gates from synthesis and fill kept off critical nets; make signoff in a clean clone; SIGNOFF PASS scsi_engine 31 passed (frozen: pins and outline of release 1.2 kept); 48.2 mW at typical; with the fill as ground wires +0.514/+0.026; see release_05.rst
release_05,2026-12-27,444e878,sign-off (ECO),,,0.376,,0.077,0,0,47360,1993103,release 1.3: ECO round 1 from +0.214 at 7.0 ns added 80 and resized 15 of 47292 cells; SIGNOFF PASS scsi_engine_eco 31 passed; 50.3 mW at typical; with the fill as ground wires +0.342/+0.086; see release_05.rst
clock_01,2026-12-27,f4cc457,clock tree,0.460,0.000,,,0.118,0,,34575,2011962,trunk from the pin to a hub 573 um down with the routed hold repair: sign-off insertion 1.655 ns at slow (release 1.3: 1.850); skew 219 ps and port skew 96 ps; 48.64 mW at typical; own top above a cut and the gate move not kept (skew); sign-off --only timing and power on routed trial bases; see clock_01.rst
release_06,2026-12-27,4126cdd,sign-off,0.460,0.000,,,0.118,0,0,50142,2011962,release 1.4: clock trunk to a hub 573 um down with inverters in the tree and the routed hold repair; make signoff in a clean clone; SIGNOFF PASS scsi_engine 31 passed (frozen: pins and outline of release 1.3 kept); insertion 1.655 ns at slow (target 1.50 missed); 48.64 mW at typical (release 1.3: 48.22); with the fill as ground wires +0.397/+0.119; see release_06.rst
release_06,2026-12-27,4126cdd,sign-off (ECO),,,0.336,,0.118,0,0,50142,2011978,release 1.4: ECO round 1 resized 4 of 50154 cells; SIGNOFF PASS scsi_engine_eco 31 passed; 50.70 mW at typical (release 1.3: 50.27); with the fill as ground wires +0.302/+0.119; see release_06.rst
speed_01,2026-12-27,2aeb3f1,global route,,,,0.361,-0.121,,,34793,,release 1.4's flow and RTL with CORE_PERIOD 6.25 from synthesis on (cells after synthesis); before the stage's repair; 20 worst endpoints all SRAM reads at +0.370 to +0.428 (make path-classes); see speed_01.rst
speed_01,2026-12-27,2aeb3f1,sign-off,,,,0.415,0.131,,,,,"trial: --only timing,power; 55.79 mW at typical; with the fill as ground wires +0.339/+0.130; 2265 hold buffers at a 0.1 ns margin; see speed_01.rst"
speed_01,2026-12-27,52f77db,sign-off,,,,0.356,0.055,,,34781,2004476,160 MHz grade's first build with the 0.041 ns hold margin: 1305 hold buffers; 55.88 mW at typical; with the fill as ground wires +0.337/+0.050; insertion 1.728 ns and skew 363 ps; see speed_01.rst
release_07,2026-12-27,cc00660,sign-off,0.460,0.000,,,0.118,0,0,50142,2011962,release 1.5: base is release 1.4's byte for byte; make signoff in a clean clone of bdb7cc1; SIGNOFF PASS scsi_engine 31 passed (frozen: pins and outline of release 1.3 kept) and --release PASS; with the fill as ground wires +0.397/+0.119; see release_07.rst
release_07,2026-12-27,cc00660,sign-off (ECO),,,0.336,,0.118,0,0,50142,2011978,release 1.5: ECO database is release 1.4's byte for byte (4 resized of 50154); SIGNOFF PASS scsi_engine_eco 31 passed and --release PASS; with the fill as ground wires +0.302/+0.119; see release_07.rst
release_07,2026-12-27,cc00660,sign-off (160 MHz grade),,,,0.356,0.055,0,0,49525,2004476,release 1.5: 160 MHz grade at 6.25 ns with a 0.041 ns hold margin and no ECO round; SIGNOFF PASS scsi_engine_160 31 passed (frozen: pins and outline of release 1.4 kept) and --release PASS; 55.88 mW at typical; with the fill as ground wires +0.337/+0.050; see release_07.rst
release_08,2026-12-28,c42b5de,sign-off,0.505,0.000,,,0.132,0,0,51864,2031601,release 1.6: ten RTL fixes laid out by a new run of the flow; make signoff in a clean clone of c42b5de; SIGNOFF PASS scsi_engine 31 passed (frozen: pins and outline of release 1.5 kept) and --release PASS; with the fill as ground wires +0.451/+0.130; see release_08.rst
release_08,2026-12-28,c42b5de,sign-off (ECO),,,0.332,,0.132,0,0,51878,2031612,release 1.6: new ECO round on the new base (7 resized of 51878); SIGNOFF PASS scsi_engine_eco 31 passed; with the fill as ground wires +0.288/+0.130; see release_08.rst
release_08,2026-12-28,c42b5de,sign-off (160 MHz grade),,,,0.366,0.040,0,0,51050,2022899,release 1.6: 160 MHz grade at 6.25 ns; SIGNOFF PASS scsi_engine_160 31 passed (frozen: pins and outline of release 1.5 kept); 56.93 mW at typical; with the fill as ground wires +0.312/+0.040; see release_08.rst
release_09,2026-12-28,e84a832,sign-off,0.662,0.000,,,0.130,0,0,51372,2033599,release 1.7: the queue manager's fix laid out by a new run of the flow; make signoff in a clean clone of e84a832; SIGNOFF PASS scsi_engine 31 passed (frozen: pins and outline of release 1.6 kept) and --release PASS; with the fill as ground wires +0.577/+0.128; see release_09.rst
release_09,2026-12-28,e84a832,sign-off (ECO),,,0.407,,0.130,0,0,51372,2033606,release 1.7: new ECO round on the new base (2 resized and 1 moved of 51388); SIGNOFF PASS scsi_engine_eco 31 passed and --release PASS; with the fill as ground wires +0.323/+0.128; see release_09.rst
release_09,2026-12-28,e84a832,sign-off (160 MHz grade),,,,0.418,0.048,0,0,49873,2021105,release 1.7: 160 MHz grade at 6.25 ns; SIGNOFF PASS scsi_engine_160 31 passed (frozen: pins and outline of release 1.6 kept) and --release PASS; 56.91 mW at typical; with the fill as ground wires +0.392/+0.046; typical view's core_clk minimum period 44 ps over flat timing; see release_09.rst
release_10,2026-12-28,32b7874,sign-off,0.719,0.000,,,0.130,0,0,52181,2038498,release 1.8: the FIFO control's cut queue laid out by a new run of the flow; make signoff in a clean clone of 32b7874; SIGNOFF PASS scsi_engine 31 passed (frozen: pins and outline of release 1.7 kept) and --release PASS; with the fill as ground wires +0.670/+0.129; see release_10.rst
release_10,2026-12-28,32b7874,sign-off (ECO),,,0.419,,0.130,0,0,52181,2038498,release 1.8: ECO round on the new base changed no cell (start +0.369 against its 0.3 aim); the ECO database is the base; SIGNOFF OPEN scsi_engine_eco 30 passed (frozen open: tool) and --release FAIL (frozen); with the fill as ground wires +0.370/+0.129; see release_10.rst
release_10,2026-12-28,32b7874,sign-off (160 MHz grade),,,,0.406,0.055,0,0,50327,2036224,release 1.8: 160 MHz grade at 6.25 ns; SIGNOFF PASS scsi_engine_160 31 passed (frozen: pins and outline of release 1.7 kept) and --release PASS; 56.75 mW at typical; with the fill as ground wires +0.320/+0.054; views written at 4b81b61 after the reset-arcs fix; see release_10.rst
