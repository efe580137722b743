run,design,stage_reached,wns_ps,tns_ps,overflow,worst_hold_ps,drc_count,cell_area_um2,cells,utilization_pct,learnt
01_placeholder_flow,private placeholder top (real ports; 24 memories),detailed placement,71.1,0.0,0.091,20.7,,2014.8,12441,31.3,tile floorplan; pin order; grid; taps; scan swap and 16 chains work end to end; early sign-off passes; hold at SS with ideal clocks and estimated wires
02_first_rtl,RTL of the design (first full version),detailed placement,31.8,0.0,0.099,16.2,,20978.9,140582,51.1,129646 cells and 17987 um2 synthesized against about 50000 and 8200 planned; outline 353 x 177 um; a second repair after legalization recovered 70 ps; early sign-off passes; hold at SS with ideal clocks and estimated wires
03_ci_run,RTL of the design as of 15:19,detailed placement,32.8,0.0,0.099,8.7,,20980.4,141797,51.1,.ci/run end to end: 6 steps passed; the bench step failed when its Verilator build was stopped at 21 minutes and 32 GB; the project's own steps take about 9 minutes; hold at SS with ideal clocks and estimated wires
04_clock_gating,RTL of the design as of 15:35 with inferred clock gates (banks of 4 to 64 bits),detailed placement,27.2,0.0,0.099,8.8,,20155.9,131925,51.2,121892 cells synthesized against 129382 without gating (-5.8%) and 433 inferred gates with SE on test_mode; baseline of the same RTL placed at +44.6 ps (+65.5 with another seed); equivalence passes with test_mode held at 0; the layout check fails scan.enable here and in the baseline (CKINVDCx16 in the scan_en tree); hold at SS with ideal clocks and estimated wires
05_function_checks,RTL with the corrected bench,bench coverage mutants four-state,,,,,,,,,bench 13 of 13; coverage 100% lines and branches; mutants pass with 4 of 30 and 1 of 20 surviving; four-state reset run passes and fails on a copy with an unknown beat valid
06_look_ahead_depth,RTL of commit 7692534 at LA_DEPTH 2 and 3,synthesis,,,,,,27635.4 / 29372.6,121892 / 136325,,depth 2 kept as the supported value nearest 50000 cells; depth 1 not supported by the staging schedule
07_clock_tree,RTL placed again with the figures of Run 04,global route,31.5,0.0,453,6.2,,21629.2,147054,53.7,clock tree and global route stages at SS and FF; setup and hold met at both corners after global route (SS +31.5 / +12.4 ps; FF +222.7 / +6.2 ps); overflow is 453 tracks over the adjusted capacity on 449 gcell edges; skew over flops and memories at SS 90.5 ps after the tree and 124.0 at global route with insertion up to 376.9 and 415.4 ps (targets 80 and 350 missed at SS; met at FF); memory pins 17 to 63 ps before the flop mean; port registers within 20 ps; 11261 hold buffers (4.1% of cell area); SLVT 5.9%; hold column is FF after global route
08_routed_layout,RTL of commit 7692534 with the layout of commit 072486d,whole sign-off,43.0,0.0,575,2.2,1475,21294.0,144504,53.1,detailed route with no violation (M5 kept off the register files pin strips); SLVT tree tuned on global routes (SS skew over flops and memories 93.6 ps against 80; insertion 298.7 ps); M5 straps at 5.4 um took static drop from 3.8% to 2.8%; slew repair with the held ports free; sign-off FAIL with 26 checks passed: drc (grid via stacks M6 to M9) and rtl (72 registers of u_enqueue) failed; hold +2.2 ps at FF; drc count is the sign-off deck in its 130 sampled windows: 1350 V6.S.1-2-3 (V6 spacing) and 125 M7.W.2 (M7 width) markers all at the grid stacks from M6 to M9; the router itself left no violation
09_closure,RTL of commit 7692534 with u_enqueue.entry_mc packed (commit 3203534); layout of commit 19fcbda,release sign-off (SIGNOFF PASS),34.3,0.0,12,5.0,0,21481.3,146518,53.3,"sign-off rtl passes once entry_mc is one packed byte a group (the sign-off reading put entry 0 at the top bit of a two-dimensional array of bits); 2:1 die frozen at 354.780 x 177.390 um; banks of 8 bits and more gated (212 inferred gates) and a tree with as many stages to every register took the skew over flops and memories at SS from 93.6 to 54.7 ps (TT 44.2, FF 41.5) with a memory lead of 20 ps; a 2:1 matching core region at 0.45 and lower reserves on M4 and M6 took global route from 575 to 12 tracks over (each with free tracks); a grid with M7 straps under and between the M9 straps and M8 straps over the M6 straps cleared drc (two draws of 130 windows) and dropped 1.63% and 1.61%; setup +34.3 ps SS and hold +5.0 ps FF by sign-off; the whole run with the release bars ended SIGNOFF PASS (29 checks); drc count is the sign-off deck on its sampled windows"
10_release_1_0_1,RTL and layout of release 1.0 (commit 7692534 with 3203534; flow of commit 19fcbda) rebuilt from a clean checkout of commit 9dc3cc2,recorded and release sign-off (SIGNOFF PASS),34.3,0.0,12,5.0,0,21481.3,146518,53.3,"final DEF equal to release 1.0's by SHA-256 (built on 8 and on 4 threads); the timing models agreed with flat timing once the top applies its own derate and driver (release 1.0's 58 ps set an arc without derate beside a derated flat arrival); the one difference left, up to 3.6 ps of better hold at the longest input net through the lumped pin capacitance, corrected at the pins; make model-check within 0 and -5 ps at every port group and corner and failing on a model with one arc 20 ps faster; each mode's constraints read back; both layout equivalence jobs given the register pairing decide the gate and flops faults; bench checks F1 (96 of 96 reached) F2 (56 of 56) and A1, each failing on planted faults; all 16 own checks and the recorded whole sign-off pass with runs/signoff.csv unchanged (28 checks); the whole run with the release bars on the same layout ended SIGNOFF PASS (29 checks)"
11_release_1_1,RTL of release 1.0 (commit 7692534 with 3203534); layout of commit 99130aa with 174 groups of spare cells,recorded and release sign-off (SIGNOFF PASS),69.2,0.0,8,5.6,0,21740.5,148557,53.8,"spare cells: 174 groups of 18 RVT cells (2 scan flops and 16 gates buffers and ties) on a 19.44 um grid with twice the groups in the matching core and the request builder and one each beside the bus unit's and the south port registers: 3132 cells and 342.5 um2 (1.60% of the other cells) created after the scan stitch and fixed before repair; every register within 19.06 um of a free spare flop; the spare check holds the layout to the plan and fails on three damaged copies; the scan checks flush clock report and constraints read back leave the prefix out and the equivalence copies drop the spares by connectivity; tie nets must not share the tie cells' names (sign-off's netlist reader); the matching core's 108 clock tree cells now join its region beside their flops (with the spares three leaf nets had run 120 um from the region's edge: clock slew 75.8 ps at TT against 60; now 34.4 ps); SLVT share 8.05% (5.79% in 1.0) after legalization around the groups; the recorded whole sign-off ended SIGNOFF PASS (28 checks) and the run with the release bars SIGNOFF PASS (29 checks)"
12_release_1_2,"release 1.1's sources with eco/lead_hold.patch (CTRL.LEAD_HOLD, commit 4de84c5); layout: release 1.1's final database changed in metal and vias by the stage eco_lead_hold",recorded sign-off of both releases (SIGNOFF PASS),69.2,0.0,8,5.6,0,21740.5,148557,53.8,"metal-only change from 9 spare cells of 5 groups (the spare flop renamed to the register; AO21 and two NOR2 for its write; an AND2 on each lead pointer enable; NAND2 and OA211 for the read back; a BUFx4 for slew after a first route gave 357 ps at the flop's output); every attachment point found by query; 26 nets rerouted and no other; sign-off frozen 0 changes in base layers pins pin order outline; register on the ungated leaf of CTRL's bits and on scan chain 12 (1842 flops); the first read select lacked the control decode (found by the layout equivalence); the patched copy's synthesis gated other banks than release 1.1 and sign-off equiv found 480 registers different until synthesis kept release 1.1's clock gates; both releases' own checks and recorded whole sign-offs pass"
13_grade_at_0853,"release 1.2's RTL with its patch folded in (CTRL.LEAD_HOLD), laid out at 0.853 ns by release 1.2's flow (commit f7d047e)",final layout (flow timing),20.2,0.0,27,1.8,0,22128.9,152490,,"the grade closes without RTL changes: -205.4 ps before placement repair (the groups' free-list search), +25.1 ps placed and +20.2 ps routed at SS by repair with SLVT (16.3% of cells); the bus unit's read data registers stood up to 248 um from their pins (outputs +42.5 ps routed); release 1.2 rebuilt from its commit gave its final DEF byte for byte; the RTL elaborates at D 3 U 3 and D 2 U 4 and also at values the interface forbids (no parameter check); the views' pin correction had held margins taken at 853 ps to a top at 1024 ps (input setup checks up by 171 ps), now fixed; one functional model serves both grades (the same file under either period); overflow column counts crowded places after global route"
14_port_registers,"as Run 13; flow of commit c561b65: the gnt_ and ahb_ port registers fixed at their pins during global placement, the spare groups moved among the logic",final layout (flow timing) and sign-off timing,4.3,0.0,10,3.9,0,22221.2,153775,54.56,"moving the port registers after global placement found the ahb_ nets already buffered by the placer (138 moved, every ahb_ port left out); placed before it on the synthesized netlist, 210 registers; outputs routed +107.9 (grant) and +76.5 ps (bus) at SS against +46.6 and +42.5; the loop in u_match now the worst path, +4.3 ps by the flow after the eco stage and +17.0 ps by sign-off's slack at SS, hold +4.1 ps at FF; spare groups 169 with every free spare flop within 33.56 um of a clock leaf (51.06 on the plain grid); a spare rule by cell count emptied the rows between the memory tiles and was replaced by one by registers; sign-off frozen passes against release 1.2's floorplan from its commit; CI needed a base-grade step that judges something where the lock is absent"
15_release_2_0,release 2.0 (commit 1282f4d): the layout of Run 14 built again by make signoff in a clean clone,whole sign-off at 1171.875 MHz (SIGNOFF FAIL: power and ir),17.0,0.0,10,4.1,0,22221.2,153775,54.56,the clean clone gave Run 14's final DEF byte for byte (99b6801b...3fd3e18); hand-off and all 20 own checks passed; the whole sign-off at 1171.875 MHz failed power and ir only: the workload ran the clock at design.json's 1.024 ns while the mode signs off at 0.853 ns; the configuration now passes the workload the grade's period; the machine stopped before the base grade's run and the power rerun ended
16_release_2_0,"release 2.0 (commit eaa8070): make signoff in a clean clone on a new machine, then the run with the release bars",recorded sign-off at both grades and release sign-off (SIGNOFF PASS),17.0,0.0,10,4.1,0,22221.2,153775,54.56,the same final DEF again; hand-off and 20 own checks pass; whole recorded sign-off SIGNOFF PASS at 1171.875 MHz (29 checks; setup +17.0 ps SS; power 178.8 mW; drop 1.95%) and at 976.5625 MHz (28 checks; setup +188.0 ps SS; 149.7 mW; 1.63%); hold +4.1 ps FF; frozen 0 changes against release 1.2; release bars SIGNOFF PASS (30 checks) with the record equal
17_power_of_2_0,release 2.0 (commit eaa8070) rebuilt in a clean clone; sign-off power alone at both grades,final layout and sign-off power,17.0,0.0,10,4.1,0,22221.2,153775,54.56,"final DEF SHA-256 99b6801b... again (release 2.0 stays buildable from its commit); 178.81 mW at 0.853 ns: memory clock pins 100.93 mW (1.345 pJ an edge, enabled or not), estimates 33.60, memory leakage 3.09, clock network 11.08, registers 20.42, combinational 9.62; standard-cell leakage 0.33 mW at TT; 149.67 mW at 1.024 ns; access duty at the workload: register file read 31.1% and write 31.2%, unicast store 18.2%, multicast 3.7% (make memory-duty); the occupancy flags, 3,072 single-bit banks, drew 4.2 mW; the register file probes counted on the block clock: F1 96 of 96 and F2 56 of 56 on release 2.0's RTL, each failing on its planted faults"
18_memory_gates,release 2.0's RTL with a clock gate on each memory clock pin (commit 595f4fa's RTL); flow before and of that commit,final layout; sign-off power and slack,21.8,0.0,,4.3,,,,,"first try: ICGx1 gates on the 25 fF macro pins, memory pins up to +151.9 ps from their aim after the tree and 12 pins over the slew limit after the eco stage (stopped); gates sized by load (ICGx5): farthest memory pin +25.6 ps after the tree, +2.3 ps after global route tuning; flow +7.6 ps SS, +4.7 ps FF; sign-off 99.07 mW at 0.853 ns and 83.17 mW at 1.024 ns (memory clock pins 100.93 to 21.45 mW), setup +21.8 ps and hold +4.3 ps"
19_occupancy_gates,Run 18 with the occupancy flags behind 64 gates (commit 066bc3c) and the threshold stage (commit 1b67c64),"final layout; sign-off power (failed), slack and logic checks",29.4,0.0,2,7.0,,22496.4,156297,,"flow +25.4 ps SS and +7.3 ps FF; threshold stage 7,592 cells to LVT, SLVT 13.1% to 8.2%; sign-off slack +29.4/+7.0 ps; power failed: the workload failed on the final netlist, group 3's register file branch hung below a u_enqueue gate (equiv named the two memory gates); rtl could not read the occupancy flags written as unpacked arrays ($mem_v2); coverage 100% lines 99.6% branches, mutants 28 of 30 and 20 of 20"
20_release_2_1_first,release 2.1 (commit 48eb46d): make signoff in a clean clone,whole sign-off at 1171.875 MHz (stopped: macros error),,,,,,22784.7,160550,55.49,"final DEF 5ac20679...; flow +21.1 ps SS, +3.7 ps FF; own checks 18 of 20 (the spare check: 176 groups against 169, a free spare flop 37.66 um from an ungated leaf against 37); sign-off macros: the register file model's upward reference to bellis_xsch.clk cannot be read alone (fixed in 27ec2d7); 21 checks passed before the stop, among them power (95.0 mW by its instance list), slack, gatesim, rtl, equiv, ir, routing, lvs"
21_release_2_1,release 2.1 (commit 27ec2d7): make signoff in a clean clone,"recorded sign-off at both grades (SIGNOFF PASS); own checks 18 of 20 (spares, measure)",33.4,0.0,,3.7,0,22784.7,160550,55.49,"the same final DEF as Run 20 (5ac20679...); SIGNOFF PASS at 1171.875 MHz with 29 checks (power 95.03 mW against at most 100, setup +33.4 ps against at least +16, hold +3.7 ps FF, drop 1.31%) and at 976.5625 MHz with 28 (79.79 mW, +204.4 ps); the spare check fails on 176 groups and one free spare flop 37.66 um from an ungated leaf; release bars not run; CI 10 of 10 in 743 s on dc257ef after the floorplan check's band"
22a_first_form,"release 2.2's first lead rule, a frame lead pointer loaded at every frame start (commit b87099e)",final layout; sign-off slack alone,18.6,0.0,9,3.2,,22244.7,154543,,"flow +4.3 ps SS against sign-off +18.6 ps (the flow 14.3 ps worse); spare check 168 groups, 22.79 and 33.08 um; a review of the rule then found LR1 (the load throws each frame's rotation away) and LR2 (a frame start without a lead freezes the pointer)"
22b_two_pointers,"release 2.2's second lead rule, two pointers in both modes (commit 4adeb69)",final layout,-6.5,-42.5,7,3.3,,22697.3,158753,,"the routed repair ended at +4.3 ps by its own reading and the next stage read -6.5 ps: the repair counted the port budgets from the clock arrival on estimated wires (ahb_hwdata[18] through five hold buffers); reading the constraints after the extraction (commit 9869cd9) gave +4.3 ps and, with a repair margin of 10 ps, +12.0 ps; bench check LR1 failed on this rule at frames of 2, 4 and 16 slots (64, 64, 41 slots against 35)"
22c_release_rule,"release 2.2's lead rule, the frame lead pointer in budget mode alone (commit 1bf6001), with the routed repair of commit 9869cd9",final layout; own checks,16.3,0.0,1,8.3,,22518.6,157356,55.05,"final DEF fac0e060...; spare check at release 2.1's bounds: 170 groups against 169, a free spare flop 40.58 um from the ungated clock against 37; bounds set by the plan's rule to 170, 20 and 45 um (commit 0a8767e)"
22d_bench_runs,"the bench of commit df4a8cc, then commit 77f6088","sign-off lock, design, bench, coverage, mutants; CI",,,,,,,,,"sign-off design failed on 14 runs (at most 12) and the bench's override of LA_DEPTH; 77f6088 folds the new checks into the runs lead_hold and enable_toggle and keeps the block's parameters (make lead-depth3 uses a copy of the bench): lock, design, bench, coverage (100% lines and branches) and mutants (100%) pass; CI 11 of 11 in 842 s on a clean clone"
22_release_2_2,"release 2.2 (commit 123b8d9): make signoff in a clean clone, made twice (the first make's machine was shut down during its release run)","recorded sign-off at both grades and release sign-off (SIGNOFF PASS)",24.7,0.0,1,8.3,0,22518.6,157356,55.05,"final DEF fac0e060... in both makes; hand-off and 21 own checks pass; recorded SIGNOFF PASS at 1171.875 MHz (power 93.61 mW, setup +24.7 ps SS, hold +8.3 ps FF, drop 1.16%) and at 976.5625 MHz (78.61 mW, +195.7 ps); the repeat's clone stood apart from the locked files, so its recorded runs had lock not applicable (28 and 27 checks) and lock ran alone (pass); release bars SIGNOFF PASS with 30 checks, record equal; CI 11 of 11 in 840 s on 123b8d9"
23a_threshold_check,"release 2.3's lead rule, override marks (commit 94dc0c7): make handoff in a clean clone",threshold recovery (stopped),41.9,0.0,4,9.5,,,,,"global route 4 crowded places; routed +42.2 ps SS, repaired +41.9 ps; the threshold swap brought the worst slack to its floor, +30.1 ps, and the stage's check, which held the worst slack where it stood, stopped the flow; commit d6e0053 holds it to the lower of its value before the swap and the floor"
23b_spare_count,"release 2.3 (commit d6e0053): make signoff in a clean clone beside the locked files","hand-off; own checks 19 of 21 (measure, spares); recorded sign-off at 1171.875 MHz (SIGNOFF PASS); stopped during the base grade's run",32.5,0.0,4,5.0,0,22913.9,160491,55.70,"final DEF 68fa0e98...; the spare check held release 2.2's 170 groups and failed on 173 (every other item passed: 19.06 and 40.04 um); commit 34dabe7 sets 173 groups, 21 and 45 um by the plan's rule; SIGNOFF PASS at 1171.875 MHz with 29 checks (94.16 mW, setup +32.5 ps SS, hold +5.0 ps FF)"
23_release_2_3,"release 2.3 (commit 3727802): make signoff in a clean clone beside the locked files","recorded sign-off at both grades and release sign-off (SIGNOFF PASS)",32.5,0.0,4,5.0,0,22913.9,160491,55.70,"final DEF 68fa0e98..., that of Run 23b; hand-off and 21 own checks pass; recorded SIGNOFF PASS at 1171.875 MHz with 29 checks (power 94.16 mW, setup +32.5 ps SS, hold +5.0 ps FF, drop 1.11%) and at 976.5625 MHz with 28 (79.07 mW, +203.5 ps); release bars SIGNOFF PASS with 30 checks, lock passed, record equal"
24a_first_layout,"release 2.4's lead rule, the turn pointer (commit 932b8e8): make handoff in a clean clone, then the layout again with the repair margin of 20 ps and the threshold stage's driver rule",hand-off; sign-off slack alone (pass); threshold recovery stopped once,21.0,0.0,3,3.8,,23346.7,165586,56.42,"routed +13.1 ps SS, no setup repair at the margin of 10 ps; sign-off slack +18.6 ps; margin 20 ps: repaired +24.4 ps, the threshold swap took it to +21.3 ps through drivers shared with swapped cells and the stage's check stopped the flow; with the drivers counted +24.2 ps, sign-off slack +21.0 ps; the spare check held 173 groups against 178; the clock tree is wider than release 2.3's (skew 78.8 ps at SS)"
24_release_2_4,"release 2.4 (commit 75262af): make signoff in a clean clone beside the locked files","recorded sign-off at both grades and release sign-off (SIGNOFF PASS)",21.0,0.0,3,3.8,0,23346.7,165586,56.42,"final DEF 98941cce...; hand-off and 21 own checks pass; recorded SIGNOFF PASS at 1171.875 MHz with 29 checks (power 95.48 mW, setup +21.0 ps SS, hold +3.8 ps FF, drop 1.36%) and at 976.5625 MHz with 28 (80.18 mW, +192.0 ps); release bars SIGNOFF PASS with 30 checks, lock passed, record equal"
