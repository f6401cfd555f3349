run,commit,stage,core_wns_ps,core_tns_ps,fabric_wns_ps,hold_ps,overflow,drc,instances,utilization_pct,area_um2,notes
trial_a,2cbbd8f,place,-1132.0,-99344.1,186.7,n/a,n/a,n/a,36873,52.9,5724,4 contexts; VT R; generic ABC pass; flow and top-level RTL not yet committed
trial_b,2cbbd8f,place,-566.9,-46992.0,185.9,n/a,n/a,n/a,37111,53.1,5750,as a with VT R L
trial_c,2cbbd8f,place,-260.5,-12232.9,192.2,n/a,n/a,n/a,37069,53.0,5748,as b with VT R L SL and SYNTH_NOABC 1; SLVT 7.4 %; leakage 0.290 mW
trial_d,21c217a,place,-9.1,-120.3,177.3,n/a,n/a,n/a,36454,52.8,5696,as c on the execution pipeline committed in e3065d2; SLVT 2.2 %; leakage 0.164 mW
trial_e,e3065d2,place,-20.7,-575.4,199.3,n/a,n/a,n/a,40019,53.0,5656,as d with ABC_SCRIPT area and SYNTH_NOABC 0; SLVT 3.9 %
trial_f,d0ac814,place,-13.8,-269.7,148.1,n/a,n/a,n/a,38722,52.9,6009,as d with the eight-entry pending buffer; settings committed in 1cc2342; SLVT 4.5 %; leakage 0.228 mW
trial_g,d8b9f31,place,-186.6,-13497.3,117.3,n/a,n/a,n/a,38895,53.0,6037,as f with VT R L; leakage 0.088 mW
synth_noabc,4a34231,synth,-331.1,n/a,n/a,n/a,n/a,n/a,33082,n/a,n/a,4 contexts; committed settings; synthesized netlist timed with ideal wires and RVT only; 154 failing endpoints
synth_adder_map,4a34231,synth,-344.7,n/a,n/a,n/a,n/a,n/a,31969,n/a,n/a,as synth_noabc with ADDER_MAP 1; nine FAx1 in series on the worst path; 167 failing endpoints
synth_generic_abc,4a34231,synth,-650.9,n/a,n/a,n/a,n/a,n/a,32818,n/a,n/a,as synth_noabc with SYNTH_NOABC 0; 235 failing endpoints
contexts_4,4a34231,place,-29.5,-966.4,161.2,n/a,n/a,n/a,36867,53.0,5725,CONTEXTS 4 in a copy of the package; die 192.24 x 129.60 um; SLVT 5.7 %; leakage 0.253 mW
contexts_5,4a34231,place,-12.9,-95.3,190.2,n/a,n/a,n/a,39646,53.0,6261,CONTEXTS 5 in a copy of the package; die 196.02 x 132.30 um; SLVT 4.7 %; leakage 0.247 mW
contexts_6,4a34231,place,-7.2,-105.8,300.9,n/a,n/a,n/a,41858,52.6,6743,CONTEXTS 6 in a copy of the package; die 200.34 x 135.00 um; SLVT 1.9 %; leakage 0.185 mW; chosen
main_6,898e205,place,-7.2,-105.8,300.9,n/a,n/a,n/a,41858,52.6,6743,CONTEXTS 6 in rtl; identical to contexts_6; shift WNS +6284.5 core and +6399.9 fabric; early sign-off PARTIAL with nothing failing
main_6_cts,a557714,cts,-46.5,-1029.3,290.3,-122.2,n/a,n/a,53566,57.3,7930,clock trees and setup and hold repair at both corners; 364 hold endpoints left (RSZ-0064); 9415 hold buffers; core insertion 431 to 736 ps at SS; ranks within 2.2 ps of their mean
outline_6,91c3273,place,-14.7,-305.3,300.1,n/a,n/a,n/a,41862,52.9,6744,die 200.88 x 133.92 um (1.5:1) at the frozen outline; SLVT 2.1 %; leakage 0.187 mW
tree_trial_stock,6ba72f8,cts,-220.5,-9312.9,0.0,-116.1,n/a,n/a,48399,n/a,n/a,trial: tree on outline_6 without repair; mean register arrival 616 ps at SS; 81 delay buffers; 1564 hold endpoints before repair
tree_trial_root,6ba72f8,cts,-193.9,-12682.7,0.0,-119.3,n/a,n/a,48448,n/a,n/a,trial: as tree_trial_stock with a root buffer at core_clk; mean arrival 601 ps; 5 to 95 % of arrivals within 66 ps
tree_trial_icg4,126585d,cts,-113.7,n/a,0.0,-88.2,n/a,n/a,n/a,n/a,n/a,trial: ICGx4 gates and one BUFx8 per SRAM clock pin; mean arrival 471 ps; 5 to 95 % within 48 ps; hold misses 822 scan inputs 426 SRAM inputs 513 data
tree_trial_reorder,b6a394b,cts,n/a,n/a,n/a,-79.7,n/a,n/a,n/a,n/a,n/a,trial: tree_trial_icg4 with scan chains reordered by leaf; scan-input hold misses 148; the reorder still moved 5 functional inputs (fixed in 07a1244)
main_cts_2,07a1244,cts,-0.8,-2.3,97.4,0.0,n/a,n/a,47839,56.1,7559,ICGx4 gates; SRAM clock buffers; leaf-ordered scan chains; mean register arrival 469 ps at SS; 3579 hold buffers; ranks within 1.6 ps of their mean; shift +6278 core and +6127 fabric
main_grt_25,85fb39b,grt,n/a,n/a,n/a,n/a,77,n/a,n/a,n/a,n/a,global route with 25 % of each layer held back; looped on 77 overflowed edges at the east rank's region (35 % of tracks used); stopped
main_grt,edc338d,grt,-7.6,n/a,n/a,-35.9,0,n/a,n/a,n/a,n/a,12 % held back; no overflow (30.6 % of tracks); setup and hold repaired on routed parasitics (3040 hold buffers) then lost again in legalisation and incremental routing
main_route_12,edc338d,route,n/a,n/a,n/a,n/a,0,82445,n/a,n/a,n/a,detailed route after main_grt; first pass 39 min on 12 threads with 82445 violations (M2 46 % of them: eolKeepOut 20253 and shorts 10866); second pass at 30 % after 17 min with 72125; stopped
main_route,229e0ad,route,n/a,n/a,n/a,n/a,0,42605,n/a,n/a,n/a,two detailed routing passes on 12 threads in 1 h 58 min (82445 then 42605 violations: M2 eolKeepOut 10509 and shorts 4948); filled at 7723b5d and streamed to GDS at b99085f (856519 vias in database and GDS; check_gds passes)
judge_first_place,785550c,grt,n/a,n/a,n/a,n/a,0,n/a,n/a,n/a,n/a,trial: global route of the first pass's placed database (before the tree) at the stock 25 % held back; 664245 um of wire and 29.9 % of tracks; no overflow after its extra iterations
place_trial_v1,c828ae2,place,0.1,0.0,n/a,n/a,32,n/a,40942,n/a,n/a,trial on the frozen RTL with the band's M6 straps and bump feed points uncommitted: density 0.63 from the uniform 0.55 with one site of padding and routability-driven; band logic at 50 % everywhere; global route before the tree at 25 % left 32 overflowed edges at x 40 to 45 um next to the microcode banks' south-east corner and 903713 um of wire; IR estimate 0.93 % VDD and 1.07 % VSS
place_trial_v2,c828ae2,place,n/a,n/a,n/a,n/a,22,n/a,n/a,n/a,n/a,trial: as place_trial_v1 with two sites of padding and no routability mode (density 0.70 from 0.62); 22 overflowed edges at the same place and 893192 um of wire
closure_cts,d35ad7c,cts,0.1,0.0,n/a,n/a,n/a,n/a,47162,53.1,n/a,registered gate enables and inbound isolation; density 0.74 from the uniform 0.66 with two sites of padding; 2284 hold buffers at a 3 ps margin; mean register arrival 460.1 ps at SS; inbound macros clocked 39 ps early; 337 hold buffers in front of the inbound AND gates
closure_grt,d35ad7c,grt,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,global route at 25 % held back after closure_cts: still overflowed after 50 extra iterations and a second round with a clock net's rule dropped; stopped; a trial route of its placed database left 72 overflowed edges (53 on M6) over and beside the east microcode bank
closure_cts_pockets,a9ef5c8,cts,0.0,0.0,n/a,n/a,n/a,n/a,46319,n/a,n/a,as closure_cts with the macro pockets at 20 % and hold buffers kept off the inbound data front; 1485 hold buffers; mean register arrival 462.3 ps; inbound macros 45 ps early; a trial route of its placed database left 71 overflowed edges (61 on M6) over the east microcode bank at x 27 to 43 um
place_trial_m6,75d6674,place,n/a,n/a,n/a,n/a,128,n/a,n/a,n/a,n/a,trial: closure_cts_pockets with the M6 straps at 0.16 um; trial route before the tree left 128 overflowed edges (104 on M6) over the east microcode bank; placed IR estimate 1.04 % VDD and 1.22 % VSS
place_trial_strip,75d6674,place,n/a,n/a,n/a,n/a,78,n/a,n/a,n/a,n/a,trial: place_trial_m6 with a 6 um cell-free strip east of the microcode banks (lost in legalisation); 78 overflowed edges (64 on M6); the nets named were the microcode write data with their staging flops in the channel between the banks
place_trial_hard,75d6674,place,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,trial: full blockages also on the band corners and macro pockets; density 0.87 from the uniform 0.79; legalisation failed (DPL-0036)
closure_channels,75d6674,place,n/a,n/a,n/a,n/a,44,n/a,n/a,n/a,n/a,full blockages on the channel between the microcode banks and a 6 um strip east of them kept through legalisation; density 0.82 from the uniform 0.74; trial route before the tree left 44 overflowed edges (21 on M4 and 16 on M6): the microcode write data crossing the east bank at y 100 to 107 um and rank A's scan links with buffers west of the rank
place_trial_corridor,b6d4168,place,n/a,n/a,n/a,n/a,25,n/a,n/a,n/a,n/a,"trial: closure_channels with the microcode banks 6 um below the core's north edge and a cell-free corridor above them; trial route before the tree left 25 overflowed edges (22 on M6), over the east bank at its write-data pins and at its south-east corner"
closure_channels_grt,75d6674,grt,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,global route stage at 25 % held back on closure_channels after its tree: 50 extra iterations without removing the overflow and a second round with a clock net's rule dropped; stopped
closure_corridor,b6d4168,place,n/a,n/a,n/a,n/a,12,n/a,n/a,53.0,n/a,"as place_trial_corridor with the banks 10 um below the north edge (MICROCODE_NORTH_GAP 10); trial route before the tree left 12 overflowed edges (9 on M6); tree stage: setup met, 2193 hold buffers, 46888 instances, mean register arrival 461.4 ps, inbound macros 38 ps early and microcode banks 49 ps late behind the new fetch gate"
closure_corridor_grt,b6d4168,grt,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,global route stage at 25 % held back after closure_corridor's tree: 50 extra iterations without removing the overflow and a second round with a clock net's rule dropped; still running at the end of the session
judge_cts11,b6d4168,grt,n/a,n/a,n/a,n/a,258,n/a,n/a,n/a,n/a,trial: global route of closure_corridor's tree-stage database at 25 % held back with the subtree roots' non-default rule removed: 258 overflowed edges (M4 87; M6 125; M7 28) in two clusters (beside rank A; around the inbound queue); 1065736 um of wire; the same trial with the rule kept was stopped after 2 h still iterating
place_trial_ranks,c4529e8,place,n/a,n/a,n/a,n/a,0,n/a,n/a,n/a,n/a,trial: rank A's inverters and their repair buffers held in the rank's region (845 cells); trial route of the placed database at 25 % held back: no overflow; 690879 um of wire against 946278 um on closure_corridor; 2 min 12 s
closure_ranks,c87ab5a,cts,n/a,n/a,n/a,n/a,n/a,n/a,46789,n/a,n/a,tree stage with rank A's repeaters in its region and the subtree rules dropped: 378 clock nets lose the rule; 2194 hold buffers; inbound macros 38 ps ahead of the mean at a 58 ps lead (as at 50); database identical to the release run's at the same commit and thread count
closure_ranks_grt,c87ab5a,grt,-134.1,n/a,n/a,2.6,0,n/a,n/a,n/a,n/a,global route stage at 25 % held back: no overflow after 11 extra iterations (3 min 34 s; 775927 um); setup repaired to +0.08 ps then -134.1 ps after 137 hold buffers and the incremental route (worst path alu0.a[4] to egress.push_header through an SDFHx1 QN at 17.8 fF and an INVx1 at 28 fF); detailed routing left to the release run
closure_ranks_power,c87ab5a,grt,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,make power-ratio on closure_ranks_grt's database with placement parasitics at SS: full 5.748 mW; idle 0.803 mW (14.0 %; 0.419 mW leakage); quarter 2.214 mW (38.5 %); PASS on this database only
release_attempt_1,25eb7e2,route,n/a,n/a,n/a,n/a,0,5485,n/a,n/a,n/a,make signoff NUM_CORES=8 from a clean clone with an empty build folder; stages identical to closure_ranks up to global route (same databases); detailed routing at 12 threads: 54385 26716 25110 9793 7253 6434 5939 5556 5485 violations in iterations 0 to 8 (2 h 3 min); stopped as not converging; no sign-off verdict
closure_density,e02e70a,grt,n/a,n/a,n/a,n/a,0,n/a,n/a,n/a,n/a,"trial: PLACE_DENSITY_MARGIN 0 (global placement at the uniform 0.750; timing-driven repair raised it to 0.839); 10 um squares at 60 % cell area or more after placement 51 to 17; tree stage: mean register arrival 495.4 ps (461.4 before) and 2245 hold buffers; global route after the tree converged at 25 % after 44 extra iterations in 36 min with 950689 um of wire (775927 um in closure_ranks_grt); setup on the global route's parasitics -1770.5 ps over 540 endpoints before repair (-191.1 ps in closure_ranks_grt); stopped there, so no detailed routing"
closure_padding,a37f3ec,grt,-7.37,n/a,n/a,2.12,0,n/a,47526,n/a,n/a,ranks fixed without regions; rank A's 376 west repeaters moved east of its flops by script; one site of padding on every other cell in detailed placement (abutting pairs 17039 to 791); placement setup +0.018 ps after repair; tree 2083 hold buffers with mean register arrival 459.4 ps; global route stage of 5ea6391 (second setup repair after hold): no overflow at 25 % after 10 extra iterations (2 min 38 s; 745877 um); 644 hold buffers; stage ends at -7.37 ps setup and +2.12 ps hold on estimates; cells counted without taps
release_attempt_2,5ea6391,route,n/a,n/a,n/a,n/a,0,2,n/a,n/a,n/a,make signoff NUM_CORES=8 from a clean clone with an empty build folder; databases identical to closure_padding through global route; detailed routing at 12 threads: 45358 18196 16867 3422 1118 490 199 105 50 23 9 4 2 violations in iterations 0 to 12 then 2 to the end (1 h 18 min; 643987 um; no antenna violation); the 2 are M4 spacing between each north directory way's rd_out[0] and the abutting south way; the ECO stage then stopped on congestion in its incremental global route after rerouting 6319 nets (its timing had no wire parasitics); no sign-off verdict
closure_grid,5ea6391,grt,-4.34,n/a,n/a,-24.53,0,n/a,n/a,n/a,n/a,trial not committed: core M5 straps at 10.8 um and the macros' own at 5.4 um on closure_padding's flow; global route alike (no overflow after 10 extra iterations; 745436 um); not routed in detail since the 5.4 um grid's routing converged
eco_incremental,bfb17a3,eco,1.05,n/a,n/a,5.00,n/a,n/a,n/a,n/a,n/a,trial on a copy of release_attempt_2's routed database: extracted parasitics read back as SPEF; before repair setup -70.94 ps (72 endpoints) and hold -64.29 ps; 374 hold buffers and 11 repair buffers inserted; 22 setup swaps; 2001 leakage swaps; legaliser moved 2267.6 um in all (largest 15.9 um); 3577 nets rerouted; incremental detailed route at 1000621 violations at 30 % of iteration 0 with 25.7 GB; stopped
eco_in_place,4c525ec,eco,0.13,0.0,n/a,-64.29,n/a,n/a,n/a,n/a,n/a,trial on a copy of release_attempt_2's routed database: in-place ECO; 50 cells swapped to another flavour for setup (-70.94 to +0.13 ps); none moved or added; hold unchanged at -64.29 ps (func; -42.09 ps at FF over 141 endpoints) and -23.06 ps (shift)
release_attempt_3,4e2f909,cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,make signoff NUM_CORES=8 from a clean clone; stopped at the tree stage on finding that the ECO and global route stages timed without wire parasitics and with a misplaced port reference; no verdict
grt_hold,6866729,grt,-300.97,n/a,n/a,-119.79,n/a,n/a,n/a,n/a,n/a,trial: first half of release_attempt_4's global route stage on its tree-stage database (global route then parasitics) with and without reading the SDC again: hold -119.79 ps in both over 1536 and 1523 endpoints (920 data inputs; about 530 scan inputs; 78 SRAM write data); setup -300.97 ps before repair; the worst capture clock passes the root buffer of the register file's g_context[3].result_clk subtree at 189.2 ps at SS
release_attempt_4,6866729,route,n/a,n/a,n/a,n/a,0,0,n/a,n/a,n/a,"make signoff NUM_CORES=8 from a clean clone with an empty build folder (started 09:21); global route stage: no overflow after 15 extra iterations (760406 um); setup -0.22 ps and hold -71.68 ps on its estimates (hold repair warned RSZ-0064); detailed routing at 12 threads: 49578 21571 19423 3840 1503 801 408 223 138 108 34 17 9 9 0 violations in 15 iterations (1 h 38 min; 666022 um; no antenna violation); the clone was then brought to fe47cc4 (ECO stage and records changed; every earlier stage kept by its content stamp) and make signoff continued; ECO: 11 flavour swaps took setup from -19.16 to +0.39 ps (hold -78.43 ps) and left 33 nets without wires, so the views stopped; whole sign-off run (-j 8) on that database: PASS lock size structure placement design crossings grid equiv coverage bench rtl corners power macros gatesim mutants; IR drop 2.00 % VDD and 2.15 % VSS (under the limit; its check failed only on the stale pending row); FAIL parasitics (33 open nets); routing open (33 opens and the sign-off's corner spacing on M2 to M7: 1803 6915 4579 974 27 2); drc open in six rules (V1.M2.EN.2 13927, M3.S.6 2434, M2.S.6 777, V1.S.3 15, M4.S.2 4, M2.S.2 1) and 11 shapes missing from the GDS; slack open on hold only (-78.4 ps at FF over 303 endpoints; 6 at SS); slew 179 pins at SS (worst 0.600 ns); lvs open on the 33 opens and 11 missing shapes (no short); clocks fail on port skew 75.5 ps (62.5 allowed; 16 of 191 port registers) and clock-pin slew 70.9 ps at TT on 3 pins; setup +0.9 ps; full-load power 17.944 mW; SIGNOFF FAIL: 20 passed; failed ir (stale pending row only), parasitics, clocks, record; open routing, drc, lvs, slack, electrical; own checks: scan-sim PASS (16 of 16 chains on the final netlist), reset-sim PASS, sram-idle PASS (no SRAM enabled in an idle cycle, RTL and netlist); power-ratio, check-layout, check-views and analyses could not measure (33 nets without wires, so no extraction)"
eco_reroute,3ca7626,eco,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,trial on a copy of release_attempt_2's routed database: in-place ECO (50 swaps) then global route of the 155 nets that lost their wires and detailed routing: 1322278 violations at 40 % of the first iteration with 29.4 GB; stopped
closure_gates_grt,e9480f4,grt,-22.69,n/a,n/a,-4.98,n/a,n/a,n/a,n/a,n/a,trial: tree and global route stages of e9480f4 on release_attempt_4's placed database at 6 threads; 152 clock gates moved to their sinks (38.8 um on average; they then drive their subtrees over 27.8 um at most against up to 86.2 um in release_attempt_4); tree stage hold 1076 endpoints at -57.3 ps repaired with 2048 buffers; mean register arrival 487.6 ps at SS on placement estimates; global route stage hold 149 endpoints at -70.41 ps (release_attempt_4: 1770 at -119.79) repaired to +3.19 ps with 153 buffers; last setup repair +10.03 ps; stage end -22.69 ps setup and -4.98 ps hold after legalisation (first run stopped on a missing setting; the second is the one given)
final_no_eco,827df68,final,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,trial: release_attempt_4's routed database filled and written as GDS without the ECO (make final gds with RUN_ECO 0 on a copy of its build); signoff run --only routing drc lvs: routing 1 place (M4 spacing and end-of-line keep-out between a VDD via pad and clknet_0_dispatch.table_entry[31].entry_clk at 121.400 129.885 um; 666020 um); drc and lvs clean (each failed only on its stale pending row); the corner-spacing and minimum-area markers and the deck's V1 enclosures of release_attempt_4 came from the ECO's database written after extraction
eco_two_sessions,e9480f4,eco,0.39,0.00,n/a,-78.43,n/a,n/a,n/a,n/a,n/a,trial: the two-session ECO (eco.tcl chooses flavour swaps on extracted parasitics; eco_apply.tcl makes them with odb swapMaster on the routed database read afresh) on release_attempt_4's routed database: 11 swaps; every wire kept; setup -19.16 to +0.39 ps; hold -78.43 ps unchanged
rr_incremental,e9480f4,route,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,trial: on a copy of release_attempt_4's routed database the wire of clknet_0_dispatch.table_entry[31].entry_clk removed and detailed_route run in a new session at 6 threads: stopped at 10 % of the first iteration with DRT-1231 (a scan-enable pin without an access point)
closure_gates_grt_margin,179e007,grt,n/a,n/a,n/a,-15.24,n/a,n/a,n/a,n/a,n/a,trial: global route stage of 179e007 (hold repaired at a 10 ps margin after the first setup repair and again after the last) on closure_gates_grt's tree-stage database at 6 threads: first setup repair +0.063 ps; first hold repair found 444 endpoints under the margin (worst -70.41 ps) and stopped at -15.24 ps with RSZ-0064 after 4 buffers; stopped there (3 ps met +3.19 ps with 153 buffers in closure_gates_grt)
dpl_incremental,c2ea78a,grt,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,trial: 30 buffers inserted at their drivers on closure_gates_grt's global route database and legalised with detailed_placement -incremental: only the 30 new cells moved (47.6 um in all); the stage's plain legalisation after its last repairs moved cells by 1163 um in all (max 15.9 um) for about 25 new cells
eco_hold_incremental,c2ea78a,eco,0.39,n/a,n/a,-38.62,n/a,n/a,n/a,n/a,n/a,trial on release_attempt_4's ECO database (eco_two_sessions) with its SPEF read: hold buffers by repair_timing (539 endpoints; stopped at -38.62 ps with RSZ-0064; 620 cells added); padding 0 and detailed_placement -incremental moved 61 other cells; the global router's incremental end left 1322 nets without wires; detailed_route in the same session stopped at 20 % of its first iteration with DRT-1231 (directory.pending.entry_data[214] SE pin without an access point); nothing kept
rr_no_pin_access,c2ea78a,route,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,trial: rr_incremental again with detailed_route -no_pin_access: the same DRT-1231 on the same pin at 10 % of the first iteration
closure_grt_incremental,c8cae45,grt,10.38,n/a,n/a,2.90,0,n/a,n/a,n/a,n/a,trial: global route stage with each legalisation incremental (detailed_placement -incremental; padding left out of the legality check) on closure_gates_grt's tree-stage database at 6 threads: no overflow (759908 um before repair); first setup repair +0.063 ps; hold 148 endpoints repaired to +3.34 ps with 236 buffers; legalisations moved 78 907 and 240 um in all; last setup repair +10.50 ps; last hold repair found none; stage end +10.38 ps setup and +2.90 ps hold (against -38.50 and -11.04 with plain legalisation); not routed in detail (a first attempt stopped on the padding check of 33 new or resized cells)
release_attempt_5,c2ea78a,signoff,0.2,0.0,n/a,-16.42,0,0,47217,56.1,7426.9,make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record from a clean clone with an empty build folder (13:52 to 17:54 UTC; 4 h 2 min); gates at their sinks; global route stage no overflow (759908 um) and -38.50 ps setup and -11.04 ps hold at its end; detailed routing at 12 threads 46994 20326 18323 4196 1697 759 448 342 303 280 204 93 48 47 9 6 6 6 6 2 2 1 1 1 1 1 1 1 1 1 0 violations (31 iterations; 2 h 4 min; 659029 um; 769212 vias; no antenna violation); ECO: 11 flavour swaps with every wire kept took setup from -45.37 to +0.03 ps (hold -18.27 ps func and -10.21 ps shift on its own extraction); sign-off: PASS lock size structure placement design crossings equiv grid lvs rtl coverage parasitics corners bench power macros ir gatesim drc mutants exceptions constrained sdc goals (24); open routing (1 place: M4 spacing and end-of-line keep-out between a VDD via pad and _31243_ at 121.400 125.031 um) slack (hold -16.4 ps SS on 1 endpoint; -6.5 ps TT on 2; -10.4 ps FF on 26; setup +0.2 ps SS) electrical (81 slew pins at SS; worst 0.468 ns); failed clocks (clock-pin slew 160.4 ps at TT on 23 pins; no pending row); SIGNOFF FAIL; IR 1.98 % VDD and 2.12 % VSS; power 17.864 mW; own checks PASS scan-sim reset-sim sram-idle power-config power-ratio (idle 13.3 %; quarter 38.3 %) check-layout (SLVT 2.9 %; 53.0 % after global placement) check-views analyses; failing-input runs all as expected except scan-sim-fails (expected text held an earlier chain length; fixed after the run and passing on its netlist)
rr_pin_access,ba7399c,route,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,trial: on a copy of release_attempt_5's routed database the wire of the clock leaf clknet_4_3__leaf_dispatch.slot[0].header_gate.gated_clk removed and pin_access run again before detailed_route in a new session at 4 threads: the router took up every net's guides (track assignment of 285641 vertical wires) and stopped at 20 % of the first iteration (3 min; 18.6 GB) with DRT-1231 on another scan-enable pin (execute.regfile.g_context[2].g_register[5].value[30]); the routed database stores one preferred access point on each of the two pins named by DRT-1231
routed_slew_nets,ba7399c,route,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,reading of release_attempt_5's ECO database and its sign-off slew report: the 81 pins over the slew limit at SS lie on 14 nets routed 83 to 261 um (two scan enable nets of the register file's gates 174 and 210 um with 33 pins; five placement buffers' nets 157 to 258 um); all signal and clock nets 659028 um routed against 551221 um of half-perimeters; 234 nets over 30 um at more than 2.5 times their half-perimeter; one clock net over 3 times (the 160.4 ps leaf; 112.5 um against 23.9 um)
grt_slew_estimate,ba7399c,grt,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,trial: release_attempt_5's global route database routed again (global_route at 25 % held back) and estimated at 4 threads: place12430/A 198 ps (routed 468); _48540_/A1 189 ps (457); a register file result gate SE 138 ps (424); _43809_/B1 255 ps (407); the 160.4 ps clock pin 24 ps
scan_enable_gates,8c32a91,grt,8.56,n/a,n/a,-7.50,0,n/a,n/a,n/a,n/a,trial: tree and global route stages of 8c32a91 at 4 threads from the placement database of ba7399c's flow: SCAN ENABLE 21 buffers at 102 gates; no overflow (762832 um before repair); hold +3.02 ps after the last repair and -7.50 ps at the stage's end after the legaliser moved one new cell 18 um (378.0 um in all)
grt_hold_loop,4116dec,grt,8.56,n/a,n/a,3.02,0,n/a,n/a,n/a,n/a,trial: global route stage of 4116dec at 4 threads on scan_enable_gates' tree database: hold after legalisation round 1 -7.50 ps; 27 hold buffers (55.5 um of displacement); round 2 +3.02 ps; no overflow
grt_slew_fresh,4116dec,grt,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,trial: the global route databases of ba7399c's flow (stopped release_attempt_6) and of grt_hold_loop each routed again from scratch and estimated at 2 threads: clock gates' SE pins 284.5 ps at worst with 20 over 256 ps without the scan enable buffers; 144.4 ps and none with them
release_attempt_6,ba7399c,route,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,release run (make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record from a clean clone; 18:28 UTC) stopped in detailed routing after 4 iterations (45833 19580 18952 4212 violations) to start release_attempt_7 from 4116dec with the scan enable buffers and the hold loop; its global route stage ended at +10.38 ps setup and +2.90 ps hold with no overflow (the figures of closure_grt_incremental)
clock_guides,4116dec,grt,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,reading of global route guides against the pins' half-perimeter for every clock net: release_attempt_5's routed database clknet_4_3__leaf_dispatch.slot[0].header_gate.gated_clk 122.0 um against 24.8 um (routed 112.5 um; the 160.4 ps pin) and no other above 2.74 times; release_attempt_7's global route database the same gate's leaf (buffer at 79.3 111.8 um between the inbound queue's macros) 85.5 um against 30.3 um; 64 of 730 leaf buffers over 10 um from their sinks' centre (37.0 um at most)
clock_leaves,53163bc,grt,-5.90,n/a,n/a,3.13,0,n/a,n/a,n/a,n/a,trial: tree and global route stages of 53163bc (with 4116dec's hold loop) at 3 threads from the placement database of ba7399c's flow: CLOCK LEAVES 48 moved to their sinks (34.1 um at most); mean register arrival 488.1 ps at the SRAM step (487.6 ps without); no overflow (760477 um before repair); setup +10.05 ps after the last repair and -5.90 ps at the stage's end after the legaliser moved a new cell 16.5 um; hold +3.13 ps; largest clock guide ratio 2.49 (clknet_1_1__leaf_execute.sequencer.state_clk); 17 leaf buffers over 10 um from their sinks' centre (64 in release_attempt_7's)
grt_timing_loop,8810e42,grt,5.59,n/a,n/a,3.13,0,n/a,n/a,n/a,n/a,trial: global route stage of 8810e42 at 3 threads on clock_leaves' tree database: timing after legalisation round 1 setup -5.90 ps and hold +3.13 ps; 28 setup endpoints repaired to +10.05 ps (17 flavour swaps; 2 buffers; 1 clone); no hold violation; 5.3 um of displacement; round 2 setup +5.59 ps and hold +3.13 ps; no overflow
release_attempt_7,4116dec,signoff,1.0,0.0,n/a,-5.60,0,0,47151,56.1,7425.1,make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record from a clean clone of 4116dec with an empty build folder (19:49 to 22:17 UTC; stopped in the final stage on DPL-0033: 29 cells placed by the incremental legaliser without their padding); continued with make signoff in the same build folder at a0808e5 (the final stage's check without padding; 22:25 to 23:54 UTC; every earlier stage kept by its stamp); tree 21 scan enable buffers at 102 gates; global route stage no overflow and hold -7.50 ps after the last legalisation then +3.02 ps after one more round and setup +8.56 ps; detailed routing at 12 threads 46313 19091 18636 4264 1666 870 496 258 184 129 81 45 12 12 6 2 2 2 2 2 2 0 violations (22 iterations; 1 h 49 min; 653201 um; 762525 vias; no antenna violation); ECO 7 flavour swaps setup -14.07 to +0.85 ps (hold -4.43 ps func and -4.28 ps shift on its own extraction); sign-off: PASS lock size structure placement design crossings equiv rtl coverage parasitics corners bench power macros gatesim drc mutants exceptions constrained sdc goals (21); failed grid (70 supply pins cut off on each rail) lvs (2 VDD to VSS shorts; 2 supply opens) ir (rails not in one piece) from 35 cells left in R0 in MX rows by the incremental legaliser; open routing (1 VDD to VSS short on M1 at 35.694 31.320 um at one of them) slack (hold -4.5 ps SS on 1 endpoint; -5.6 ps FF on 20; met at TT; setup +1.0 ps SS) clocks (clock-pin slew 101.85 ps at TT on 15 pins) electrical (1 slew pin at SS; 0.3226 ns); SIGNOFF FAIL; power 17.871 mW; own checks PASS scan-sim reset-sim sram-idle power-ratio (idle 13.3 %; quarter 38.1 %) check-layout (SLVT 3.1 %; 53.0 % after global placement) check-views; analyses: power at three corners written and analyses-ir FAIL (no IR report to read); failing-input runs as expected except check-views-fails (the pin capacitance case failed check_liberty on the rise arc at -5.6 ps but its expected text also names the fall arc) and analyses-fails (the IR case needs sign-off's IR report)
row_orientation,94dcd65,grt,5.59,n/a,n/a,3.13,0,n/a,n/a,n/a,n/a,trial: global route stage of 94dcd65 (each cell set to its row's orientation after every incremental legalisation; location and orientation together) at 6 threads on clock_leaves' tree database: 12 13 12 and 0 cells turned; timing after legalisation round 1 setup -5.90 ps and hold +3.13 ps; round 2 +5.59 ps and +3.13 ps; no overflow; no cell upside down at the end (51482 cells read); a first form with the orientation set alone left 12 cells upside down one row lower
eco_hold_flavour,a0808e5,final,0.85,0.0,n/a,4.02,n/a,0,n/a,n/a,n/a,"trial: hold swaps to the SRAM flavour on release_attempt_7's final database with the ECO's extraction (4 ps target; 5 ps setup floor; the loop that became 93fad0f): hold -4.43 to +4.02 ps with 137 swaps; setup +0.85 ps unchanged; sign-off --only timing on a scratch copy: hold +7.3 ps SS; +9.4 ps TT; +2.06 ps FF; setup +0.95 ps SS; slack failed only on its stale pending row; electrical 1 slew pin at SS (0.3226 ns); clocks 101.85 ps at TT; sign-off --only drc,lvs: DRC PASS; LVS the run's own 2 shorts and 2 opens"
eco_hold_slew,93fad0f,eco,0.85,0.0,n/a,2.38,n/a,n/a,n/a,n/a,n/a,trial: ECO stage of 93fad0f at 4 threads on release_attempt_7's routed database: 7 setup swaps; 131 hold swaps to SRAM (hold -4.43 to +2.38 ps; stopped where the timer's incremental update gave the design's worst setup as -1140 ps after a good swap); 11 slew drivers swapped (19 pins within 3 % of the limit; none after)
eco_hold_session,560eb3a,eco,0.85,0.0,n/a,5.00,n/a,n/a,n/a,n/a,n/a,trial: eco_hold.tcl and eco_apply.tcl of 560eb3a at 4 threads on release_attempt_7's routed database and its ECO's extraction and setup list: 190 hold swaps to SRAM (hold -4.43 to +5.00 ps); 11 slew drivers swapped; 204 swaps applied with every wire kept; fresh extraction: func setup +0.85 ps and hold +5.00 ps; shift hold +5.00 ps
eco_hold_capture,560eb3a,eco,n/a,n/a,n/a,1.57,n/a,n/a,n/a,n/a,n/a,trial: on release_attempt_8's ECO database and extraction; the last hold-short path is the scan link dispatch.entry_header[397] QN to dispatch.entry_header[9] SI with no cell between (+1.57 ps); launching flop to SRAM: link +13.75 ps but that flop's own output setup +14.1 to -33.4 ps; capturing flop to SRAM: link +3.76 ps in a fresh session; LVT capturing flop: -0.94 ps; a form of the swap loop that also tried capturing flops undid both it tried (the first at -6.3 ps setup on its own pins; the second made its scan input's hold worse) and is not in the flow
release_attempt_8,8929382,signoff,1.6,0.0,n/a,1.12,0,0,47099,56.1,7419.0,make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record from a clean clone of 8929382 with an empty build folder (00:37 to 03:21 UTC through detailed routing); make stopped as the ECO stage began and continued in the same build folder from a clone at 5b12e6e (03:21 to 04:48 UTC; every stage up to detailed routing kept by its stamp); tree 48 clock leaves moved and 21 scan enable buffers; global route stage 12 13 12 0 cells turned to their rows; setup +5.59 ps and hold +3.13 ps; no overflow; detailed routing at 12 threads 45378 19104 18491 4300 1741 937 593 440 342 284 206 113 80 34 25 22 22 22 15 9 7 7 0 violations (23 iterations; 2 h 8 min; 651565 um; 761367 vias; peak 25.1 GB; no antenna violation); ECO 5 setup swaps (-13.93 to +1.68 ps); 231 hold swaps to SRAM (-7.50 to +1.57 ps); 4 slew drivers swapped (67 pins within 3 % of the limit; 10 left); 240 swaps applied with every wire kept; sign-off: PASS lock placement size structure design equiv crossings grid bench lvs coverage parasitics slack corners macros power rtl ir routing drc gatesim mutants exceptions clocks constrained sdc goals (27); FAIL electrical (11 pins over the slew limit at FF on one 121-pin net; worst _58617_/A 0.324 ns); SIGNOFF FAIL; setup +1.6 ps SS +165.3 TT +250.8 FF; hold +10.5 ps SS +10.1 TT +1.1 FF; clock-pin slew 59.23 ps TT; port skew 49.3 ps SS; IR 1.95 % VDD 2.11 % VSS; power 17.858 mW; own checks PASS scan-sim reset-sim sram-idle power-ratio (idle 13.3 %; quarter 38.1 %) check-layout (SLVT 3.3 %; SRAM flavour 231; 53.0 % after global placement) check-views (arcs within 1.46 ps) analyses (IR 2.44 % VDD and 2.64 % VSS at 1.25 x); every failing-input run failed as expected
max_fanout,6df2313,grt,5.16,n/a,n/a,3.01,0,n/a,47548,n/a,n/a,trial: place to global route stages of 6df2313 (repairs limited to 40 loads a net) at 4 threads from release_attempt_8's global placement: 207 fanout violations repaired at placement with 631 buffers in 230 nets; no net over 40 loads at global routing (351 on release_attempt_8; up to 131); no overflow (34.6 % usage); timing after legalisation round 1 setup -5.95 ps and hold +2.93 ps; round 2 +5.16 ps and +3.01 ps; 766042 um of global routes
release_attempt_9,92c83de,signoff,-0.098,-0.098,n/a,2.53,0,0,47548,56.1,7417.1,make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record from a clean clone of 92c83de with an empty build folder in one run (05:33 to 10:01 UTC); tree 48 clock leaves moved and 18 scan enable buffers; global route stage setup +5.16 ps and hold +3.01 ps; no overflow; 766042 um; detailed routing at 12 threads 46859 20618 18760 4039 1787 982 705 482 343 269 219 138 132 111 88 53 31 31 1 1 1 0 violations (22 iterations; 2 h 25 min; 660442 um; 768858 vias; peak 25.4 GB; no antenna violation); ECO -94.78 ps setup and -13.82 ps hold before; 39 setup swaps (+0.44 ps); 423 hold swaps to SRAM (+2.67 ps); 77 slew drivers swapped (2049 pins within 3 % of the limit; 175 left); 534 swaps applied with every wire kept; sign-off: PASS lock size placement structure design equiv crossings lvs parasitics corners grid bench rtl coverage routing macros gatesim power drc mutants ir exceptions constrained sdc goals (25); FAIL slack (setup -0.098 ps at SS on in_valid to inq.high_half.macro/wdata_in[14]; 1 of 18000 endpoints); FAIL clocks (clock-pin slew 61.46 ps at TT; 6 of 8482 pins); FAIL electrical (83 pins over the slew limit at SS on six nets of scan_en's tree; worst gate_scan_enable_1216765/A 0.3997 ns); SIGNOFF FAIL; setup +181.3 ps TT +277.1 FF; hold +12.8 ps SS +9.9 TT +2.5 FF; port skew 61.2 ps core SS; IR 1.90 % VDD 2.07 % VSS; power 17.981 mW; own checks PASS scan-sim reset-sim sram-idle power-ratio (idle 13.3 %; quarter 38.0 %) check-layout (SLVT 3.2 %; SRAM flavour 423; 53.0 % after global placement) check-views (arcs within 1.66 ps) analyses (IR 2.37 % VDD and 2.59 % VSS at 1.25 x); every failing-input run failed as expected
test_nets_stages,92c83de,grt,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,trial: slew at SS with scan_en and test_mode released on release_attempt_9's place; tree and global route databases (placement estimates; then global routing estimates): worst pin of the six nets behind fanout16396 fanout16403 fanout16575 fanout16488 271.6 then 339.2 then 394.9 ps (fanout16396) and 242.9 then 287.3 then 405.1 ps (fanout16403); pins over the limit 29 then 241 then 4694; the tree and global route stages' repairs ran with the controls held at 0 and passed over those nets
test_nets_grt,9905dd5,grt,6.68,n/a,n/a,3.04,0,n/a,n/a,n/a,n/a,trial: tree and global route stages of 9905dd5 (repairs with the test controls released) at four threads from release_attempt_9's placement; tree repair resized 2 and inserted 15 buffers in 6 nets (none on release_attempt_9); global route repairs 322 buffers in 157 nets and 224 in 115 (111 and 131 on release_attempt_9); no overflow (34.57 %); timing after legalisation round 1 setup -4.73 ps; round 2 +6.68 ps and hold +3.04 ps; no pin over the slew limit at SS on the stage's estimates (4694 on release_attempt_9's); 52272 database instances with taps (331 more)
eco_setup_margin,0700270,eco,2.17,n/a,n/a,2.53,n/a,n/a,n/a,n/a,n/a,trial: ECO and final stages of 0700270 (setup swaps aim 2 ps past zero) on release_attempt_9's routed database at four threads; 43 setup swaps (39 on release_attempt_9); ECO setup +2.17 ps and hold +2.67 ps; 538 swaps applied; signoff run --only parasitics electrical slack: slack PASS 42 of 42 (setup +2.17 ps; hold +2.53 ps); electrical FAIL as on release_attempt_9 (83 pins)
eco_clock,3c26a1c,eco,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,trial: the ECO's clock session alone on release_attempt_9's routed database and swap list at four threads; 7 clock pins within 3 % of 60 ps at TT on the ECO's extraction (60.55 ps at execute.regfile.entry[142]); round 1 two leaf drivers BUFx12f RVT to LVT; round 2 LVT to SLVT; sinks' setup and hold rose (hold 5.78 to 16.12 ps and 5.20 to 10.71 ps); no pin left within the margin; the hold and slew session with the list code moved to flow/eco_list.tcl gave release_attempt_9's list line for line
eco_clock_signoff,3c26a1c,eco,2.17,n/a,n/a,2.53,n/a,n/a,n/a,n/a,n/a,"trial: ECO stage of 3c26a1c (setup margin 2 ps; hold and slew; clock leaves) and final stage on release_attempt_9's routed database at four threads; 43 setup swaps; 423 hold swaps; 77 slew drivers; 2 clock leaves RVT to SLVT in two rounds; 540 swaps applied with every wire kept; signoff run --only parasitics electrical slack clocks: slack PASS (setup +2.17 ps; hold +2.53 ps); clocks PASS 16 of 16 (clock-pin slew 58.109 ps at TT; 0 of 8482 pins over; core port skew 61.2 ps at SS); electrical FAIL as on release_attempt_9 (83 pins at SS)"
test_nets_route,9905dd5,route,n/a,n/a,n/a,n/a,0,n/a,n/a,n/a,n/a,trial: detailed routing at 12 threads of trial test_nets_grt's database (started 09:59 UTC); not finished: stopped with the session after 15 iterations (2 h 41 min) at 181 violations; 48415 21749 20278 5080 2147 1286 944 692 564 452 328 250 214 200 181 (release_attempt_9 had 88 after 15 iterations and converged in 22); no ECO or sign-off of it
release_attempt_10,49bc2f1,signoff,3.06,0.0,n/a,1.27,0,0,47879,56.5,7519.9,make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record from a clean clone of 49bc2f1 with an empty build folder in one run (12:56 to 19:42 UTC); synthesis to placement as release_attempt_9 (47142 instances placed); tree stage clock arrivals as release_attempt_9; its test-net repair 15 buffers on 6 nets; global route stage setup +6.68 ps and hold +3.04 ps; no overflow; 546 buffers on 272 nets; scan enable tree 617 buffers (289 on release_attempt_9); detailed routing at 12 threads 13:28 to 18:28 UTC 48415 21749 20278 5080 2147 1286 944 692 564 452 328 250 214 200 181 170 157 228 207 137 125 101 89 80 22 23 19 19 1 1 1 1 0 violations (33 iterations; 4 h 59 min; 664265 um; 784596 vias; peak 25.2 GB; no antenna violation); ECO -93.89 ps setup and -7.85 ps hold before; 51 setup swaps (+3.06 ps); 299 hold swaps to SRAM (+5.00 ps); 15 slew drivers (32 pins within 3 % of the limit); 1 clock leaf RVT to LVT; 360 swaps applied with every wire kept; sign-off: SIGNOFF PASS 28 passed (lock size placement design structure lvs equiv bench electrical parasitics slack corners grid crossings coverage power rtl macros ir gatesim drc routing mutants exceptions constrained clocks sdc goals); setup +3.06 ps SS +198.6 TT +293.4 FF; hold +7.6 ps SS +9.9 TT +1.3 FF; worst slew 0.3091 ns SS; clock-pin slew 58.17 ps TT; port skew 51.7 ps core SS; IR 1.91 % VDD 2.08 % VSS; power 18.011 mW; own checks PASS scan-sim (16 of 16) reset-sim sram-idle power-ratio (idle 13.4 %; quarter 38.0 %) check-layout (47879 instances; SLVT 3.2 %; SRAM flavour 299; 53.0 % after global placement; 56.5 % final) check-views (arcs within 1.68 ps) analyses (IR 2.38 % VDD and 2.60 % VSS at 1.25 x); every failing-input run failed as expected
scan_tree,49bc2f1,grt,n/a,n/a,n/a,n/a,n/a,n/a,52272,n/a,n/a,trial script: buffers and inverters forward from scan_en on each stage's database; release_attempt_9 271 placed 289 tree 289 global route (51941 instances); release_attempt_10 271 placed 304 tree 617 global route (52272 instances); 313 of the 331 extra cells are the global route stage's repairs of the scan enable's tree
cts_test_margin,49bc2f1,grt,10.03,n/a,n/a,3.01,0,n/a,52340,n/a,n/a,trial: tree stage's repair of every net (controls released) with slew margin 20 % then global route stage as 49bc2f1 at four threads from release_attempt_10's placement; tree stage 194 slew violations 150 buffers on 69 nets 142 resized (49bc2f1: 6; 15; 2); global route stage 130 buffers on 59 nets and 316 on 162 (49bc2f1: 322 on 157 and 224 on 115); no overflow; scan enable tree 367 buffers after the tree and 576 after global route (49bc2f1: 304 and 617); no pin over the slew limit on the estimates (worst place12290/A 286.63 ps); 68 more instances than release_attempt_10 at that stage; not taken
place_test_margin,49bc2f1,cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,n/a,trial: place stage's repair with slew margin 30 % at four threads from release_attempt_10's global placement; 51 slew violations; 1230 buffers on 255 nets and 198 resized; the tree stage then stopped on its own check (scan_out[7] is not driven from a flop); not taken
spares_grt,d93fdab,grt,10.14,n/a,n/a,3.01,0,n/a,48640,53.5,n/a,"trial at eight threads from release_attempt_10's global placement: 68 spare groups on an 18 um grid (29 grid, 4 ring, 23 gap, 12 control; 952 cells with ties) added at the place stage (utilization after global placement 53.0 % without them, 53.5 % with); place stage repairs as release_attempt_10 (631 buffers on 230 nets; setup +0.22 ps); tree stage's repair of every net with the test controls released and slew margin 25 %: 240 slew violations, 335 buffers on 160 nets, 167 resized; global route stage with the controls held: 75 buffers on 37 nets and 67 on 39 (release_attempt_10: 322 on 157 and 224 on 115); no overflow; 772530 um of global routes (769393 on release_attempt_10); scan enable tree 492 buffers after the tree and after global routing (release_attempt_10: 304 and 617), worst slew on it 249.8 ps on the tree stage's estimates and 295.7 ps on the global route stage's; instances 47688 logic cells and 952 spares; the spares' supply pins were left open by global_connect in this trial (held cells are passed over), fixed before the release run; taken"
spares_grt_margin20,d93fdab,grt,4.01,n/a,n/a,3.13,0,n/a,n/a,53.5,n/a,"trial as spares_grt with the tree stage's slew margin at 20 % (four threads, from spares_grt's placement): 194 slew violations, 151 buffers on 69 nets, 142 resized; global route stage 107 buffers on 45 nets and 86 on 43; no overflow; 772049 um; scan enable tree 367 buffers after the tree and after global routing, worst slew on it 263.9 ps on the tree stage's estimates and 325.5 ps on the global route stage's (gate_scan_enable_1016737/A, over the 320 ps limit); not taken"
spares_place,15f0d6f,place,n/a,n/a,n/a,n/a,n/a,n/a,n/a,53.5,n/a,"trial: the place stage at eight threads from release_attempt_10's global placement with the spare grid at 17 um and the control logic at 14 um: 70 groups (32 grid, 4 ring, 23 gap, 11 control), 980 cells with ties; utilization after global placement 53.0 % without them and 53.5 % with; check_spares on its database PASS: 42742 logic cells, 40954 in the open rows at most 18.55 um from the nearest spare of each type and 1788 in channels between macros at most 35.15 um; each failing-input case failed as expected"
release_attempt_11,add9172,signoff,2.36,0.0,n/a,-0.41,0,0,48752,56.8,n/a,"make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record from a clean clone of 15f0d6f with an empty build folder (23:44 UTC) through detailed routing; ECO stopped on its own check (fanout15984 BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL, a size change); continued at add9172 in the same build folder from the ECO on (03:05 UTC; synthesis to detailed routing kept, inputs unchanged); 70 spare groups (980 cells, 2.05 % of 47772 logic cells); utilization after global placement 53.0 % without spares 53.5 % with; tree stage 337 buffers on 161 nets; scan enable tree 490 buffers after the tree, after global routing and final (617 on release_attempt_10); global route stage 52 buffers on 26 nets and 92 on 49, setup +4.48 ps hold +3.11 ps, no overflow, worst tree slew 317.8 ps on its estimates; detailed routing 00:18 to 02:57 UTC, 33 iterations (48610 21312 19501 4547 1876 1051 626 426 291 237 130 107 102 106 93 90 68 68 50 35 26 19 13 13 13 13 13 4 4 3 3 3 0), 2 h 39 min, cpu 12 h 58 min, peak 25.4 GB, 664394 um, 785367 vias, no antenna violation; ECO -74.74 ps setup and -8.83 ps hold before; 41 setup swaps (+2.36 ps); 500 hold swaps to SRAM (+4.30 ps, no swap left); 7 slew drivers; 2 clock leaves RVT to SLVT, 7 clock pins left over 60 ps at TT; sign-off SIGNOFF FAIL: 26 passed, failed slack (hold -0.41 ps at FF, func and shift, one scan link in the register file) and clocks (clock-pin slew 65.99 ps at TT, 8 pins of clknet_3_7__leaf_core_clock_trunk17048_regs); electrical pass (worst slew 0.317 ns SS, 0.2978 TT, 0.2948 FF); setup +2.36 SS +191.11 TT +286.62 FF; hold +15.87 SS +10.09 TT; port skew core 60.1 ps SS; IR 2.04 % VDD 2.20 % VSS; power 18.024 mW, leakage 0.327 mW; own checks scan-sim reset-sim sram-idle power-ratio (idle 13.5 %, quarter 38.0 %) check-layout (48752 instances, SLVT 3.3 %, 56.8 % final) check-spares (19.63 um open rows, 35.15 um channels) PASS"
scan_link_hold,acfc486,grt,6.05,n/a,n/a,3.12,n/a,n/a,n/a,n/a,n/a,"trial at eight threads from release_attempt_11's placement: tree stage with the builder's dummy loads moving with their leaf buffer (99 leaves moved to their sinks, 48 on release_attempt_11; clknet_3_7__leaf_core_clock_trunk17048_regs from (79.3, 123.9) in the inbound queue's channel to (94.9, 118.8) beside its sinks; core skew 192.3 ps at SS on the tree stage's estimates, 190.8 on release_attempt_11); global route stage with scan links under 12 ps of hold buffered once before its last hold repair: 333 BUFx2 on scan inputs, the legalisation of 793 new and resized cells then moved one by 18.6 um and took setup to -15.10 ps and -16.96 ps in the first two rounds after legalisation, +6.05 ps in the third; hold +3.12 ps; 70 scan inputs below 12 ps at the stage's end, worst 3.60 ps; 781479 um of global routes; scan enable tree worst slew 329.4 ps on the stage's estimates (317.8 on release_attempt_11); taken with a second pass on the legalised routes (scan_link_hold_loop)"
scan_link_hold_loop,c255c3a,grt,6.05,n/a,n/a,3.12,0,n/a,n/a,n/a,n/a,"trial as scan_link_hold (same tree stage database) with scan links buffered again after legalisation while below 12 ps, in the first two rounds: 333 buffered before the last hold repair, 72 more in the first round after legalisation; setup -15.10 ps, -31.41 ps and +6.05 ps after the three legalisations, hold +3.12 ps; 0 scan inputs below 12 ps at the stage's end; no overflow; 781479 um of global routes before the repairs; scan enable tree worst slew 329.4 ps on the stage's estimates (gate_scan_enable_1216721/A); taken (release_attempt_12)"
