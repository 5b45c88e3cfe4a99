run,commit,ffe_taps,synthesis,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,core_um,core_area_um2,synth_cells,placed_instances,slvt_pct,note
synth-31-speed,fd118ff+,31,all speed,synthesis,,,,,,,,134661,,,first count; set FFE_TAPS to 23
place-31-speed,482b122,31,all speed,placement,186,0,,,,275.4x137.7,37924,139336,132157,29.3,flow check
place-23-speed,aac3bc2,23,all speed,placement,206,0,6,,,262.44x131.22,34437,123748,117729,29.2,SLVT share near its limit
trial-place,0f0be24,23,slow units for area,placement,196.3,0,9.4,,,257.04x128.52,33035,116633,113225,6.6,trial-netlist milestone
cts-stock,0f0be24,23,slow units for area,clock tree (stopped in hold repair),-474.8,-562393.5,-1006.9,,,257.04x128.52,33035,116633,,,stock tree; crossings fail; planned trees needed
scan-stitch-place,1282e9b,23,slow units for area,placement with 8 scan chains,204.1,0,11.4,,,257.04x128.52,33035,116633,113242,6.6,chains 1185/1185 core 1731x4 div2 982/982 div4; flush passes
cts-stock-h8,0f0be24,23,slow units for area,clock tree (no repair),-447,,-830,,,257.04x128.52,33035,116633,,,stock tree: div2 765 ps and div4 646 ps after core at SS
trees4,0f0be24,23,slow units for area,clock tree (no repair),-122,,-290,,,257.04x128.52,33035,116633,,,own trees: crossing pairs within 80 ps at SS and FF; insertion and in-clock skew over limits
cts-try1,24125d7+,23,slow units for area,clock tree (stopped),,,,,,257.04x128.52,33035,116633,,,source-register walk found none (clock mux not passed); fixed
cts-try2,13b13c8,23,slow units for area,clock tree (hold repair stopped),,,-152.7,,,257.04x128.52,33035,116633,,,both corners loaded; hold repair stalled in its third pass near -43000 ps total
cts-try3,03b34d9,23,slow units for area,clock tree (hold repair stopped),,,-152.7,,,257.04x128.52,33035,116633,,,snapshot kept; -max_buffer_percent 5 did not stop the stall; its trees are first-pass's
cts-try4,03b34d9+,23,slow units for area,clock tree repair from snapshot (stopped),,,-151.8,,,257.04x128.52,33035,116633,,,-max_passes 2 -max_iterations 2000 did not stop the stall
grt-try1,5969baf-,23,slow units for area,global route (stopped),,,,0,,257.04x128.52,33035,116633,,,no hold ECO; repair_design after global route ran 38 min on one thread after its last net
grt-try2,5969baf,23,slow units for area,global route (stopped),,,,0,,257.04x128.52,33035,116633,,,check_antennas after antenna repair ran 17 min on a kit with no antenna rules
first-pass,65e8e2e,23,slow units for area,detailed route (stopped at 60% of iteration 0; superseded by full-pass),144.0,,-94.2,0,,257.04x128.52,33035,116633,130906,,trees + setup repair + hold ECO (15191 buffers); hold left: 166 endpoints at SS and 492 at FF; global route 0 overflow
full-pass,eb4fbd7+2c3520c,23,slow units for area,full sign-off run on the routed database,143.7,0,-24.3,0,0,257.04x128.52,33035,116633,133699,6.1,sign-off setup at func SS; hold worst at FF (SRAM u_hist_x0); drc passes; hold ECO 17984 buffers; scan_en unbuffered
placement-guides,3f35a34+,23,slow units for area,global placement of run full-pass's floorplan (three runs: no region; u_out region; u_out port-register region),196.7,0,,,,257.04x128.52,33035,116633,,,no region used: the u_out region cost 5.9% HPWL and 14 ps WNS; the port-register region 16.4% HPWL (runs/reports/guides_placement.txt)
closure-1,f17affe..HEAD,23,slow units for area,full sign-off run on the routed database after the routed hold ECO,83.6,0,-21.9,0,0,257.04x128.52,33035,116623,118893,8.0,planned trees meet insertion and skew at SS on the extracted database; hold buffers 3631 (was 17984); one scan_in port hop misses hold; 52 nets over the slew limit after the scan reorder; detailed route 44 min
closure-2,ac9a43b,23,slow units for area,make signoff on a clean clone; stopped at the cell-count measure; sign-off run by hand (-j 6; not recorded),84.2,0,4.2,0,0,257.04x128.52,33035,116623,118994,,same routed database as release-1.0; repair_design after the scan reorder; one routed ECO round (10 hold buffers; 10 BUFx6f slew buffers); hold and slew met; failed only on two stale pending rows and the record
release-1.0,06fdf4e (flow); 1dfe1bf (reports and sign-off),23,slow units for area,make signoff on a clean clone; SIGNOFF PASS,84.2,0,5.6,0,0,257.04x128.52,33035,116623,118995,6.6,routed ECO in three rounds (11 hold buffers; 10 BUFx12f slew buffers); hold buffers 3657; flow 3 h 2 min with closure-2 beside it; detailed route 49.5 min
area-1,8ddcc8e+F1F2 (flow/synth.tcl and flow/abc_area_nf.script at the next commit),23,slow units by &nf at their period; decoder submodules flattened,placement (SS; ideal clocks; 4 threads),214.8,0,11.4,,,236.52x118.26,27971,88684,85320,8.8,release 1.0 RTL; placed timing per clock pair all >= +214.8 ps (div2 265.7; div4 1713.6); die 238.68 x 120.42 um; 53.6% placed
release-1.0.1,08ec34c (rebuild on a clean clone; checks of 1.0.1 from the working tree),23,slow units for area,make signoff on a clean clone (stopped once by an outside command and restarted; detailed route ran on); SIGNOFF PASS 28 checks,84.2,0,5.6,0,0,257.04x128.52,33035,116623,118995,8.0 (final; 6.6 placed),same sign-off figures and clock reports as release-1.0; four-state final netlist passes with rst_n high first (862 s) and fails from a power-up reset (listed); clock-gating worst setup +271.9 ps hold +58.3 ps
area-2,bc477c4 with the RTL and flow of 71793fc but release 1.0's anthem_clk.sv,23,area plan: &nf slow units; flattened decoders; V1-V3; L1-L5 (clock unit of release 1.0),placement (SS; ideal clocks; 4 threads); then make cts,208.3,0,17.5,,,227.88x113.94,25964,77520,74744,6.8,function checks pass (lock design bench coverage mutants); die 230.04 x 116.10 um; decoders +329.6 ps; div4 +1384.0 ps; after make cts: 4219 hold buffers (data 2861) and 251 balance buffers; insertion and skew within limits at SS
release-1.1-1736cab,1736cab (clean clone; first complete run),23,area plan; release 1.1 flow,make signoff on a clean clone; SIGNOFF FAIL: rtl (400 of 11409 registers differ or have no partner); 27 checks passed,132.4,0,0.9,0,0,227.88x113.94,25965,77471,78131,,"synthesis had packed register arrays into wide words under colliding names (FFE delay line taps 1 and 2; decoder energies); two clk_core alignment buffers: latest sink 360.4 ps estimate, 349.0 ps extracted at SS; hold shift FF +0.9 ps at w_data[0]"
release-1.1,0915747 (clean clone; one commit),23,area plan; release 1.1 flow; arrays mapped word by word,make signoff on a clean clone; SIGNOFF PASS 28 checks; make signoff ends on the cell-count measure,123.1,0,5.0,0,0,227.88x113.94,25965,77083,78807,8.3 (final; 6.6 placed),"die 230.04 x 116.10 um (26,708 um2); 260 balance buffers, 0 alignment buffers (taken back at 350.4 ps); hold buffers 2727 after the tree, 2931 final; routed ECO 3 rounds (204 hold buffers, 5 slew buffers); detailed route 15.4 min; flow and sign-off 1 h 44 min"
release-1.1-check,98f5e96 (clean clone; release commit),23,as release-1.1,make signoff on a clean clone; SIGNOFF PASS 28 checks,123.1,0,5.0,0,0,227.88x113.94,25965,77083,78807,8.3 (final; 6.6 placed),"same final DEF, netlist, clock reports and sign-off figures as release-1.1 (all 93 but rtl_simulation_s); 1 h 49 min"
release-1.1.1,24d23b5 (clean clone; release 1.1.1 commit),23,as release-1.1,make signoff on a clean clone; SIGNOFF PASS 27 checks (lock not applicable in the clone); make signoff ends on the cell-count measure,123.1,0,5.0,0,0,227.88x113.94,25965,77083,78807,8.3 (final; 6.6 placed),"same final DEF and netlist as release-1.1; runs/signoff.csv equal; routed ECO 198+6+0 hold buffers, 5 slew buffers; shift view 11,199 registers; detailed route 12.6 min; flow and sign-off 1 h 23 min"
release-1.2,60ca7ac (clean clone; release 1.2 commit; hand-off at 6f1b954),23,as release-1.1 (frozen); ECO 1 patched copy,make signoff on a clean clone: SIGNOFF PASS anthem_mlse 28 checks and anthem_mlse_eco1 29 checks; make signoff ends on the cell-count measure,123.1,0,5.0,0,0,227.88x113.94,25965,76954 (ECO; frozen 77083),78852 (ECO final placed cells),,"frozen final DEF equal to release 1.1; ECO 1: 70 cells added, 17 removed, 0 moved, 164 nets rerouted, 0 hold buffers; hand-off from the ECO database, LEF equal; 2 h 7 min to the ECO verdict"
release-1.3-try,4542f61 (clean clone),23,as release-1.1 (frozen) with spare cells,make signoff on a clean clone: SIGNOFF FAIL anthem_mlse (grid, ir: 3744 spare supply pins on no net; equiv: 47 spare flops undecided); ECO 1 not run,122.5,0,5.0,0,0,227.88x113.94,25965,77083,80779,8.4 (final),"fixed in edf7c0e (global_connect after the spares); 113 min 35 s"
release-1.4,c6d0a47 (clean clone; release 1.3 and 1.4 commit),23,as release-1.1 (frozen) with 1983 spare cells; ECO 1 and ECO 2 patched copies,make signoff on a clean clone: SIGNOFF OPEN anthem_mlse 27 checks / anthem_mlse_eco1 28 / anthem_mlse_eco2 28; equiv open on spare flops (tool row); make signoff ends on the cell-count measure,123.1,0,5.1,0,0,227.88x113.94,25965,76879 (ECO 2; frozen 77083),80834 (ECO 2 final placed cells; frozen 80779),8.4 (frozen final),"ECO 1: 72 added, 17 removed, 0 moved, 0 resized, 159 rerouted; ECO 2 metal only: 0, 0, 0, 0, 160 rerouted, 61 spare gates and 5 spare flops, layers M1-M7 and V1-V6 changed; 196 min 20 s"
release-1.4.1,bb55089 (clean clone; release 1.4.1 commit),23,as release-1.4 (frozen with 1983 spare cells; ECO 1 and ECO 2 patched copies),"make signoff on a clean clone: SIGNOFF PASS anthem_mlse 28 checks and anthem_mlse_eco1 29 checks; equiv proves every register with the spares in files.synth; ECO 2 see runs/release-1.4.1.rst",122.5,0,5.0,0,0,227.88x113.94,25965,79066 (frozen files.synth with spares; 77083 synthesized),80779 (frozen final placed cells),8.4 (frozen final),"frozen and ECO 1 figures equal to release-1.4 but synth_cells; ECO 1 repair added 2 hold buffers in round 1"
release-1.4.2,"7f74965 (clean clone; databases, frozen/ECO 1/ECO 2 sign-off); a531b1e (ECO 3 sign-off, hand-off; release 1.4.2 commit)",23,as release-1.4.1 (frozen with 1983 spare cells; ECO 1 and ECO 2 patched copies); ECO 3 RTL patch with a byte-identical 23-tap netlist,"release.sh: make signoff's targets side by side, then make -j2 handoff: SIGNOFF PASS anthem_mlse 28 checks, anthem_mlse_eco1 29, anthem_mlse_eco2 29; anthem_mlse_eco3 FAIL at 7f74965 (frozen.start was the final layout), PASS 29 at a531b1e; hand-off every check PASS; make signoff's measures end on the cell count",123.1,0,5.1,0,0,227.88x113.94,25965,78796 (ECO 2 and ECO 3 files.synth with 1917 free spares),80834 (ECO 2 final standard cells; frozen 80779),8.4 (frozen and ECO 2 final),"frozen, ECO 1, ECO 2 figures equal to release-1.4.1 and release-1.4 but synth_cells; routed hold ECO 62+1+0 buffers; ECO 1 repair 2 hold buffers; ECO 2 160 nets rerouted; clock reports PASS at SS/TT/FF; 3 h 21 min part 1, 19 min part 2"
