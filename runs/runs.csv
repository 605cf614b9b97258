run,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc_count,area_um2
s01_first_synthesis,synthesis,-60,,,,,4516.3
f01_pdn_twice,floorplan (failed at the power grid),,,,,,
p01_l_outline,detailed placement,10.2,0.0,19.4,0.0987,,5229.0
t01_antenna_rows,synthesis of prec_array alone at 4 rows (trial),1,,,,,4683.4
r01_route,detailed routing (final report failed in extraction),6.9,0.0,10.0,0,405,6066.5
r02_route,GDS and full sign-off,19.2,0.0,7.1,0,0,5960.8
r04_reset,GDS and sign-off of the layout checks,30.5,0.0,8.8,0,0,5879.7
r05_signoff,GDS and full sign-off (SIGNOFF PASS),30.5,0.0,8.8,0,0,5879.7
r06_signoff,GDS and full sign-off from the final commit (SIGNOFF PASS),30.5,0.0,8.8,0,0,5879.7
s02_four_rows,synthesis at four rows,,,,,,7374.0
p4,detailed placement (p02_four_rows),-10.3,-10.3,19.5,0.0997,,8620.8
p5,detailed placement (p02_four_rows),-11.3,-194.9,19.3,0.0993,,8617.8
p6,detailed placement (p02_four_rows),-3.2,-3.2,19.3,0.0997,,8620.5
f6_trial,global routing (clock tree trial on the r06_signoff placement),10.9,0.0,10.2,,,5565.8
f5_pins,detailed routing and filler cells (four rows on the current outline),11.2,0.0,10.4,,0,9166.8
f4_flow,GDS and the crossings equiv and slack checks (four rows),26.9,0.0,3.7,,0,9006.5
p6_signoff,GDS and full sign-off (layout checks pass; bench checks of the two-row sweep fail),21.2,0.0,3.2,,0,9434.7
r07_signoff,GDS and full sign-off from a clean clone (SIGNOFF PASS),26.9,0.0,3.7,0,0,9006.5
h08_hold_margin,GDS and the sign-off slack check (hold margin 20 ps),30.3,0.0,14.2,3,0,9179.2
r08_signoff,GDS and full sign-off from a clean clone (SIGNOFF PASS),30.3,0.0,14.2,3,0,9179.2
r09_signoff,GDS and full sign-off from a clean clone at 1f2302c (SIGNOFF PASS; repeat of r08_signoff with equal figures),30.3,0.0,14.2,3,0,9179.2
e01_eco_trial,ECO after routing with a pre-route hold margin of -20 ps (trial; hold repaired by the ECO),14.8,0.0,20.0,4,0,
e01_eco_plant,ECO on a planted slow path (trial; stopped with an error as intended),-402.0,,15.3,3,0,
c02_closure,analysis of the rebuild of the signed-off design at c025702 (flow SPEF),23.7,0.0,15.3,3,0,9179.2
h_grt,GDS (global routing with a 20% M6 reserve; not adopted),18.7,0.0,13.4,0,0,9173.2
r10_signoff,GDS and full sign-off from a clean clone at 9d34fd6 with the ECO stage (SIGNOFF PASS; nothing for the ECO to repair),30.3,0.0,14.2,3,0,9179.2
r11_release,GDS and full sign-off from a clean clone at d2e31ac, release 1.0 (SIGNOFF PASS with faults and rebuilt applicable; nothing for the ECO to repair),30.3,0.0,14.2,3,0,9179.2
v01_sdc_views,SDC views on the layout of r11_release (port slacks within 13.7 ps of its sign-off on the release SPEF),,,,,,
h09_scan_order,GDS and the sign-off slack check (scan chains ordered along the clock tree; weight SRAM data hold at FF down to 8.1 ps),34.4,0.0,8.1,0,0,8872.8
h1a_hold_classes,GDS (hold margin 6 ps with 14 ps more on port and SRAM paths; flow SPEF),19.3,0.0,6.0,3,0,9084.8
h1b_delay_cells,GDS (and the HB delay cells free everywhere; flow SPEF),20.8,0.0,4.8,2,0,8865.8
h1c_place_no_delay_cells,GDS (HB delay cells barred in placement; flow SPEF),1.4,0.0,6.6,8,0,8882.8
h1d_no_placement_buffers,GDS (placement buffering not kept; not adopted; flow SPEF),20.2,0.0,1.0,8,0,8895.8
h2c_scan_order,GDS (scan order along the tree with the settings of h1c; flow SPEF),10.3,0.0,6.2,1,0,8763.0
h2f_no_slvt,GDS (setup margin 20 ps with SLVT barred from the repairs; not adopted; flow SPEF),41.1,0.0,8.4,1,0,9000.9
h2g_setup_margin,GDS (setup margin 10 ps; flow SPEF),31.3,0.0,8.2,2,0,8769.7
h2i_slvt_recovery,GDS and the sign-off slack check (SLVT to LVT recovery to a 40 ps floor),38.8,0.0,10.9,2,0,8769.7
h2j_vt_recovery,GDS and the sign-off power check (and LVT to RVT recovery; flow SPEF),30.3,0.0,8.7,2,0,8769.7
r12_views,GDS and the hand-off views from a clean clone at e8e0bd1 (release candidate; flow SPEF),30.3,0.0,8.7,2,0,8769.7
r13_release,GDS and full sign-off from a clean clone at 988c5db (SIGNOFF FAIL on rebuilt alone; both Liberty views not copied),36.6,0.0,10.9,2,0,8769.7
r14_release,GDS and full sign-off from a clean clone at 2fda4d7 - release 1.1 (SIGNOFF PASS with the release 1.1 goals; nothing for the ECO to repair),36.6,0.0,10.9,2,0,8769.7
h11_spares,GDS and the sign-off checks that spares can disturb (RUN=sp1 at 4d223e0; 82 spare clusters; SIGNOFF PARTIAL with the nine selected checks passing),28.3,0.0,12.2,8,,8862.7
e02_metal_eco,metal-only ECO trial on the planted change of tests/eco on sp1 at 4d223e0 (SIGNOFF PARTIAL; frozen equiv timing routing lvs drc passed; 3 spares; 9 nets rerouted),28.3,0.0,12.2,,0,8862.7
j01_extraction,extraction of the final DEF of r14_release by the layout tool and by the open extractor (same rules and via resistances; check-spef 18.9 ps against 0.00 ps),36.6,0.0,10.9,2,0,8769.7
g1_congestion,global route of the release 1.2 flow with 100 congestion iterations in place of 30 (overflow unchanged; not adopted),,,,8,,
g3_strip,global route with a 30% density cap below the weight banks (no blockage was placed; not adopted),,,,8,,
c1,GDS and full sign-off of the release 1.2 candidate at a63a877 (SIGNOFF FAIL on rebuilt alone before the views were refreshed),28.3,0.0,12.2,8,0,8865.2
e03_eco_trial,routed with hold repair 20 ps below the requirement then the ECO stage (2035 cells added; 0 markers; hold repaired at SS and FF),30.6,0.0,11.7,2,0,
r15_release,GDS and full sign-off from a clean clone at a5360b4 (SIGNOFF FAIL on faults alone for lack of disk space; faults 5 of 5 when run again),28.3,0.0,12.2,8,0,8865.2
r16_release,GDS and full sign-off from a clean clone at 4253af4 (SIGNOFF PASS with the release 1.2 goals; overflow of 8 tracks missed; release 1.2),28.3,0.0,12.2,8,0,8865.2
g4_channels,GDS and full sign-off with the weight pin channels capped at 20% (RUN=g4 at b08b34a; SIGNOFF FAIL on goals with power at 72.228 mW and on record),36.2,0.0,12.0,0,0,8887.0
g5_vt_floor,GDS and the sign-off power check with the recovery floor at 30 ps (RUN=g5 at 3189b19; power 72.190 mW; setup from the ECO stage on sign-off's extraction),32.1,0.0,,0,,8887.0
r17_release,GDS and full sign-off from a clean clone at 4450283 (SIGNOFF PASS with the release 1.2 goals; the spare check failed at 27.7 um; not released),34.2,0.0,11.8,0,0,8887.0
g6_short_rows,GDS with rows shorter than 2 um removed after global placement (RUN=g6 from 0a3974b with an uncommitted hook change; setup from the ECO stage on sign-off's extraction; not adopted),24.3,,,1,,8831.4
p1,GDS with the back channel of the weight pairs blocked (RUN=p1 at 5e0510b; power check alone at 72.056 mW; the model check failed on scan_in[1]; setup and hold from the ECO stage),42.6,0.0,13.5,1,,
p2,GDS with the port buffers beside their pins as well (RUN=p2 at 3bbefff; power check alone at 72.121 mW; setup and hold from the ECO stage),28.6,0.0,7.3,1,,8844.9
t1_1125,GDS of the 1.125 GHz grade before the channel blockage (RUN=t1 GRADE=1125 at 7878fbb; setup and hold from the ECO stage; views not written),31.4,0.0,10.0,,,
t2_1125,GDS of the grade with the channel blockage (RUN=t2 GRADE=1125 on 7 threads; power check alone at 75.342 mW; setup and hold from the ECO stage),35.0,0.0,3.5,,,
t3_1125,GDS of the grade with the port buffers beside their pins (RUN=t3 GRADE=1125 on 6 threads; power check alone at 74.645 mW; setup and hold from the ECO stage),27.1,0.0,9.2,1,,9032.0
t4_1125,GDS of the grade on 8 threads at the release scripts (the same final DEF as t3; views committed in views/1125),27.1,0.0,9.2,1,,9032.0
r18_release,GDS and full sign-off from a clean clone at 1bb5f7a (SIGNOFF PASS with the release 1.3 goals; release 1.3 product),29.2,0.0,10.8,1,0,8844.9
r18_release_1125,GDS and full sign-off of the 1.125 GHz grade in the same build (SIGNOFF PASS with its own locked limits and goals; release 1.3 grade),27.4,0.0,10.7,1,0,9032.0
e04_metal_eco,Metal-only ECO trial on the r18_release product (SIGNOFF PARTIAL; frozen equiv timing routing lvs drc pass),29.2,0.0,10.8,,0,
n03_closure_timing,closure timing of r18_release's grade against sign-off's slacks (moved to sign-off's timer: every endpoint within 0.0005 ps; headroom 861.5 ps),27.4,0.0,10.7,1,,9032.0
n04_reproducible_gds,GDS of p2 and t3 and t4 and r18_release and e04 written again without time stamps (one SHA-256 for each layout; layouts unchanged),,,,,,
n05_model_endpoints,Liberty models of d1 (rectangular) and of r18_release product and grade written again on unchanged layouts (check-liberty pass on all three; largest difference 4.78 ps),,,,,,
d1_rect,GDS and full sign-off of the rectangular derivative's first layout (SIGNOFF FAIL: power_mw 72.345 over 72.2; record),30.1,0.0,12.6,,0,8831.7
d2_rect_regions,ECO of the derivative with rows 0 and 2 and rows 1 and 3 in region halves (stopped: 3 router markers after the ECO),24.6,,3.1,,,
d3_rect_regions,GDS of the derivative with rows 0 and 1 and rows 2 and 3 in region halves (power 73.745 mW),31.6,,7.6,,,
a1_rect_density,GDS of the derivative placed at 0.65 (power 72.265 mW),32.6,,3.7,,,
a2_rect_density,GDS of the derivative placed at 0.75 (power 72.090 mW),34.6,,5.7,,,
c1_rect_clock_pins,GDS of the derivative placed at 0.65 with the clock pins at mid-height (power 71.967 mW),35.5,,2.6,,,
r19_release,GDS and full sign-off of the product at 04b318b (SIGNOFF PASS; release 1.4 candidate; layout identical to release 1.3),29.2,0.0,10.8,1,0,8844.9
r19_release_1125,GDS and full sign-off of the grade at 04b318b in the same build (SIGNOFF PASS; release 1.4 candidate),27.4,0.0,10.7,1,0,9032.0
c1_rect,GDS and full sign-off of the derivative with the clock pins at mid-height (SIGNOFF PASS with its own locked limits and goals; development run),36.3,0.0,10.2,1,0,8808.0
r20,GDS and full sign-off of the product at 0c3c565 (SIGNOFF PASS; release 1.4; layout identical to release 1.3),29.2,0.0,10.8,1,0,8844.9
r20_1125,GDS and full sign-off of the grade at 0c3c565 in the same build (SIGNOFF PASS; release 1.4),27.4,0.0,10.7,1,0,9032.0
r20_rect,GDS and full sign-off of the derivative at 0c3c565 in the same build (SIGNOFF PASS with its own locked limits and goals; release 1.4),36.3,0.0,10.2,1,0,8808.0
e05_metal_eco,Metal-only ECO trial on the r20 product (SIGNOFF PARTIAL; frozen equiv timing routing lvs drc pass),29.2,0.0,10.8,,0,
