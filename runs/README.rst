==========================
Stitchwort-SQM flow runs
==========================

1. Runs table
=============

Each row is one run of the flow on the full design. Timing is at the slow corner
(setup) and the fast corner (hold), with ideal clocks before clock tree
synthesis. Area is the standard-cell area of the synthesized netlist or of the
placed database. A dash means the stage was not reached.

.. csv-table::
   :header: "Run", "Commit", "Stage reached", "WNS (ns)", "TNS (ns)", "Hold WNS (ns)", "Overflow", "DRC", "Cells", "Std-cell area (um2)", "Record"
   :widths: 6, 8, 12, 8, 9, 9, 7, 5, 8, 10, 16

   "R01", "b72986a", "detailed placement", "-6.008", "-2403.7", "-0.722", "-", "-", "65,950", "925,758", "r01_trial_netlist.rst"
   "R02", "2982671", "detailed placement", "+0.027", "0", "-0.29", "-", "-", "74,492", "1,098,902", "r02_placement_closure.rst"
   "R03", "fa01d97", "detailed placement", "+0.053", "0", "-0.291", "-", "-", "74,370", "1,099,305", "r03_placed.rst"
   "R04", "b783d27", "detailed placement, scan stitched", "+0.083", "0", "-0.275", "-", "-", "76,020", "1,111,681", "r04_scan_chains.rst"
   "R05", "placement of 16:12", "detailed route (no GDS)", "+0.104", "0", "+0.012 (fast), -0.011 (slow)", "0", "0 (router)", "77,499", "1,157,745", "r05_clock_and_route.rst"
   "R06", "8bf3662, 9b5b8a7", "GDS, sign-off groups logic, layout, timing, decks", "-0.723 (sign-off)", "-", "-1.015 (shift, slow)", "0", "2 (main rules)", "-", "1,170,100", "r06_first_signoff_pass.rst"
   "R07", "f316391", "make signoff, full sign-off run", "-0.721 (sign-off)", "-1.416", "-0.136 (func, fast), -1.010 (shift, slow)", "0", "2", "84,267 placed", "1,280,770", "r07_make_signoff.rst"
   "R08", "efacce1 (ECO on R07's routing)", "ECO, GDS, full sign-off run", "-0.679 (sign-off)", "-1.064", "met (func), -1.284 (shift, slow)", "0", "2", "84,217 placed", "1,279,954", "r08_eco_on_r07.rst"
   "R09", "d2a22da, ECO 5ec55d9", "ECO, GDS, full sign-off run", "-0.164 (sign-off)", "-", "-0.017 (func, fast), -0.309 (shift, slow)", "0", "0", "66,770 synthesized", "-", "r09_closure_integration.rst"
   "R10", "d72484f, ECO 8b8ab18", "make signoff from an empty build, full sign-off run", "-0.157 (sign-off)", "-0.325", "met (func), -0.233 (shift, slow)", "0", "0", "85,885 placed", "1,305,444", "r10_r11_closure.rst"
   "R11", "c3cd813 (shift ECO on R10)", "shift ECO, GDS, views, full sign-off run", "-0.281 (sign-off)", "-0.606", "met (func and shift)", "0", "0", "86,060 placed", "1,306,056", "r10_r11_closure.rst"
   "R12", "c81d3ef (views and record at bcd6b58)", "make signoff from an empty build, full sign-off runs", "+0.220 (sign-off)", "0", "+0.013 (all modes and corners)", "0", "0", "85,367 placed", "1,320,279", "r12_tree_trials.rst"
   "R13", "572549f, ECO mend 649627e (views and record at the next commit)", "make signoff from an empty build, resumed after the ECO mend; full sign-off run", "+0.043 (sign-off)", "0", "+0.062 (all modes and corners)", "0", "0", "85,290 placed", "1,318,951", "r13_sram_branches.rst"
   "R14", "37db54c", "make signoff from an empty build (SIGNOFF PASS, own checks pass); --record and --release runs on its build", "+0.043 (sign-off)", "0", "+0.062 (all modes and corners)", "0", "0", "85,290 placed", "1,318,951", "r14_release.rst"
   "R15", "d9b1f36", "make signoff from an empty build (SIGNOFF FAIL, rebuilt only: arcs of core_rst_n in another order)", "+0.043 (sign-off)", "0", "+0.062 (all modes and corners)", "0", "0", "85,290 placed", "1,318,951", "r19_release_1_0_1.rst"
   "R19", "3e84954", "make signoff from an empty build (SIGNOFF PASS, own checks pass); --release run on its build", "+0.043 (sign-off)", "0", "+0.062 (all modes and corners)", "0", "0", "85,290 placed", "1,318,951", "r19_release_1_0_1.rst"
   "R16", "R14's final database", "sign-off timing at 6.666 ns, no flow run", "-0.433 (at 6.666 ns)", "-9.713", "-", "-", "-", "85,290 placed", "1,318,951", "r16_150mhz_causes.rst"
   "R17", "12948e7 (GRADE=150)", "global route of the 150 MHz grade, stopped after the repair on the guides", "-0.083 (global route)", "-0.365", "+0.041 (fast)", "0", "-", "86,071 placed", "1,333,266", "r17_150mhz_baseline.rst"
   "R18", "07bf8b4 (GRADE=150), models and record at the branch head", "GDS, views, sign-off runs of both grades, own checks at both periods", "+0.192 at 6.666 ns, +0.446 at 7.142 ns (sign-off)", "0", "+0.031 (all modes and corners)", "0", "0", "86,176 placed", "1,334,555", "r18_150mhz_full.rst"
   "R20", "62a3e09 (GRADE=150)", "make signoff from an empty build, both grades (SIGNOFF PASS twice, own checks pass at both periods); --release runs of both on its build", "+0.192 at 6.666 ns, +0.446 at 7.142 ns (sign-off)", "0", "+0.031 (all modes and corners)", "0", "0", "86,176 placed", "1,334,555", "r20_release_1_1.rst"
   "R21", "a commit not in this history (ECO stage; first two sessions before their final form; the stage as committed is ef00fc9)", "latched-flags ECO on R20's final database, GDS, views, full sign-off runs of sqm_eco and sqm150_eco (only record failing), own checks at both periods, --record runs of both (SIGNOFF PASS)", "+0.085 at 6.666 ns, +0.459 at 7.142 ns (sign-off)", "0", "+0.034 (all modes and corners)", "0", "0", "86,453 placed (427 added, 163 removed)", "1,338,751", "r21_eco_flags.rst"
   "R22", "a commit not in this history (ECO stage before its repair session)", "make signoff from an empty build, stopped in the ECO stage after release 1.1's rebuild matched its final DEF checksum", "-", "-", "-", "-", "-", "-", "-", "r21_eco_flags.rst"
   "R23", "d24216d (release 1.2; --release from a clone of 47fc1eb)", "make signoff from an empty build: release 1.1 rebuilt to its checksum, the ECO, GDS, views, sqm_eco and sqm150_eco (SIGNOFF PASS twice, own checks pass at both periods); --release runs of both on its build (SIGNOFF PASS)", "+0.085 at 6.666 ns, +0.459 at 7.142 ns (sign-off)", "0", "+0.033 (all modes and corners)", "0", "0", "86,453 placed (427 added, 163 removed)", "1,338,751", "r23_release_1_2.rst"
   "R24", "6f53da3, fefae4f, baa82ac (GRADE=150, 8 threads)", "first build with spares, resumed after the global-route floor and GRT-0703; GDS, views, sign-off runs of both grades with --record (29 passed, structure and rebuilt failing), own checks (clock and spare checks failing); metal-only trial", "+0.167 at 6.666 ns, +0.643 at 7.142 ns (sign-off)", "0", "+0.047 (all modes and corners)", "0", "0", "66,696 synthesized", "1,366,540", "r26_release_1_3.rst"
   "R25", "f6af62f to a6a2bd4 (from R24's synthesis)", "flow from global placement with R24's fixes, resumed after the antenna residue and a third ECO round; GDS, views and offset report, spare check, clock report and hold share", "-0.006 (flow timer)", "-0.006", "-", "0", "0", "-", "1,363,335 (hold-share basis)", "r26_release_1_3.rst"
   "R26", "e3de35e (release 1.3)", "make signoff SIGNOFF_FLAGS=--release from an empty build in a clone of e3de35e: flow, GDS, views, sqm and sqm150 as release runs (SIGNOFF PASS twice, own checks pass at both periods); --record runs of both on its build; path causes at both grades; metal-only trial on its final database", "+0.177 at 6.666 ns, +0.653 at 7.142 ns (sign-off)", "0", "+0.058 (all modes and corners)", "0", "0", "88,454 placed (2,576 spares)", "1,365,615", "r26_release_1_3.rst"
   "R27", "f964ed6 to 326cffa (on a copy of R26's build)", "ECO stage of release 1.3.1 on R26's final database in several passes, GDS, views, offset report; sign-off groups of sqm_eco and sqm150_eco (all but bench in one pass, the bench groups in another), own checks on the ECO database (pass)", "+0.177 at 6.666 ns, +0.653 at 7.142 ns (sign-off)", "0", "+0.058 (all modes and corners)", "0", "0", "88,454 placed (2,576 spares, 14 in use)", "1,365,615", "r28_release_1_3_1.rst"
   "R28", "326cffa (release 1.3.1, released at f554c00)", "make signoff SIGNOFF_FLAGS=--release --record from an empty build in a clone of 326cffa: release 1.3 rebuilt to its checksum, ECO stage, GDS, views, own checks (pass at both periods); its sign-off runs stopped on the flags (SIGNOFF ERROR); sqm_eco and sqm150_eco run by hand with --record on its build (SIGNOFF PASS twice), then --release of both on its build from a clean checkout of f554c00 (SIGNOFF PASS twice, 33 passed each)", "+0.177 at 6.666 ns, +0.653 at 7.142 ns (sign-off)", "0", "+0.058 (all modes and corners)", "0", "0", "88,454 placed (2,576 spares, 14 in use)", "1,365,615", "r28_release_1_3_1.rst"
   "R29", "a3e61cf (folded RTL) with the repair-round fallbacks of fad2b12", "baseline of 1.4 with no power change: flow to final (second repair round's database in place of the third, which crashed), GDS, views, sqm150 and sqm (SIGNOFF FAIL: slack at 6.666 ns, rebuilt, goals, record), breakdown and estimate calibration", "-0.199 at 6.666 ns, +0.277 at 7.142 ns (sign-off)", "-", "+0.048", "0", "0", "67,041 synthesized", "1,374,016 (sign-off)", "r32_power_respin.rst"
   "R30", "92771e2 to a600bac (gated RTL)", "first full run of 1.4: flow, GDS, views, sqm150 and sqm (SIGNOFF FAIL: slack and goals at 6.666 ns, clocks, rebuilt, record), own checks (clock report fails at the slow corner); power 56.02 mW at 6.666 ns, 56.28 mW at 7.142 ns", "-0.033 at 6.666 ns, +0.443 at 7.142 ns (sign-off)", "-", "+0.050", "0", "0", "66,615 synthesized", "1,330,588 (sign-off)", "r32_power_respin.rst"
   "R31", "ac97266 (R30's third round with the setup round)", "R30's build from its third repair round through the setup round (flow/eco_setup.tcl), shift round, final stage, GDS and views; sqm150 and sqm (SIGNOFF FAIL: clocks, rebuilt, record), own checks (clock report fails at the slow corner); power 56.03 mW at 6.666 ns, 56.29 mW at 7.142 ns", "+0.204 at 6.666 ns, +0.680 at 7.142 ns (sign-off)", "-", "+0.050", "0", "0", "66,615 synthesized", "1,330,772 (sign-off)", "r32_power_respin.rst"
   "R32", "1c66bb2 (from R30's placement)", "tree stage with the leaf span rule, routing, recovery, repair and setup rounds, GDS, views; own clock report (fails at the slow corner: insertion 2.860 ns, skew 0.954 ns); sqm150 read while running (slack passed, electrical failed on one SRAM address pin)", "-0.019 (flow timer); slack passed at 6.666 ns (sign-off)", "-", "-", "0", "0", "66,615 synthesized", "-", "r32_power_respin.rst"
   "R33", "f6fa475 (RTL before the packet release), trial at e3b497e", "synthesis to the tree stage on this machine; register arrivals by gate; a trial of the feed regroup and leaf trim on its placement", "-0.260 (tree stage)", "-", "+0.033 (tree stage)", "-", "-", "66,623 synthesized", "-", "r38_packet_release.rst"
   "R34", "23b6328 (synthesis, placement), e3b497e (tree stage on)", "the mended RTL through the tree stage and routing; routed clock report (insertion 2.588 ns, skew 0.558 ns, a hub over fanout 8); stopped in its recovery round", "-0.107 (routing)", "-0.107", "-", "0", "0", "66,548 synthesized", "-", "r38_packet_release.rst"
   "R35", "ea103ea (from R34's placement)", "tree stage with the hub relief and routing (skew 0.586 ns routed); stopped in its first repair round", "-0.153 (routing)", "-0.194", "-", "0", "0", "66,548 synthesized", "-", "r38_packet_release.rst"
   "R36", "e66091e (from R34's placement)", "tree stage with the trim's low end at 2.26 ns and routing (skew 0.573 ns routed); stopped in its second repair round", "-0.173 (routing)", "-0.179", "-0.026 (fast, routing)", "0", "0", "66,548 synthesized", "-", "r38_packet_release.rst"
   "R37", "14d8a7d, bd6eeba (from R36's routing)", "recovery round with the routed clock trim, repair rounds (second and third crashed and handed their input on), setup and shift rounds, GDS, views; sqm150 and sqm (SIGNOFF FAIL: clocks, electrical, grid, ir, crossings, rebuilt, record), own checks pass at both periods (insertion 2.548 ns, skew 0.505 ns); power 57.93 / 58.09 mW", "+0.226 at 6.666 ns, +0.702 at 7.142 ns (sign-off)", "-", "+0.054", "0", "0", "66,540 synthesized", "1,360,500 (sign-off)", "r38_packet_release.rst"
   "R38", "cfe374b, fa980f0 (from R36's routing)", "recovery, repair (no crash after RSZ-0074), setup and shift rounds with the SRAM-input slew pass, GDS, views, offset report; sqm150 with --only grid,ir,electrical,clocks,crossings,slack,goals (electrical, grid, ir, crossings, slack pass; clocks fails as in R37; goals not judged)", "+0.189 at 6.666 ns (sign-off)", "-", "+0.054", "0", "0", "66,540 synthesized", "-", "r38_packet_release.rst"
   "R39", "6a89c10 (views and offset report committed at 1b5218b)", "make signoff from an empty build: flow with the small-gate clones (second and third repair rounds crashed and handed their input on), GDS, views, offset report; sqm150 and sqm (SIGNOFF FAIL: clocks on its stale pending row alone, rebuilt and record open; 29 passed), own checks pass at both periods (insertion 2.584 ns, skew 0.484 ns); power 57.84 / 58.00 mW", "+0.195 at 6.666 ns, +0.671 at 7.142 ns (sign-off)", "0", "+0.047 (all modes and corners)", "0", "0", "66,540 synthesized", "1,361,400 (sign-off)", "r40_release_1_4.rst"
   "R40", "1b5218b (release 1.4, released at 427a3b9)", "make signoff SIGNOFF_FLAGS=--record from an empty build in a clean clone of 1b5218b: flow, GDS, views and offset report byte-identical to R39's, sqm150 and sqm (SIGNOFF PASS, 31 passed each), own checks pass at both periods; signoff run --release of both on its build from a clean checkout of 427a3b9 (SIGNOFF PASS, 32 passed each)", "+0.195 at 6.666 ns, +0.671 at 7.142 ns (sign-off)", "0", "+0.047 (all modes and corners)", "0", "0", "66,540 synthesized", "1,361,400 (sign-off)", "r40_release_1_4.rst"
   "R41", "02dd9ae (ECO stage), 0ab2dfe (its views)", "packet start ECO on R40's final database: edit (a first AND2 edit stopped by its own setup floor, -0.219 ns estimated), held-net route of 4 nets (0 router violations), splice, final stage, GDS, views, offset report, DEF comparison; sqm150_eco and sqm_eco (SIGNOFF FAIL on record alone, 32 passed each), own checks pass at both periods", "+0.195 at 6.666 ns, +0.671 at 7.142 ns (sign-off)", "0", "+0.047 (all modes and corners)", "0", "0", "88,499 placed (1 spare in use)", "1,361,437 (sign-off)", "r43_release_1_4_1.rst"
   "R42", "0ab2dfe", "make signoff SIGNOFF_FLAGS=--record from an empty build beside CI and two bench runs; the base's detailed placement mirrored 3 cells otherwise than R40, so the base left release 1.4's layout; stopped in the third repair round", "-0.643 (routing)", "-", "-", "0", "-", "66,540 synthesized", "-", "r43_release_1_4_1.rst"
   "R43", "0ab2dfe (release 1.4.1, released at cb4dfdf)", "make signoff SIGNOFF_FLAGS=--record from an empty build in a clean clone of 0ab2dfe with nothing else running: release 1.4 rebuilt with every stage database equal to R40's and its final DEF checksum matched, the ECO (final DEF equal to R41's), GDS, views and offset report equal to the committed ones, sqm150_eco and sqm_eco (SIGNOFF PASS, 32 passed each), own checks pass at both periods; signoff run --release of both on its build from a clean checkout of cb4dfdf (SIGNOFF PASS, 33 passed each)", "+0.195 at 6.666 ns, +0.671 at 7.142 ns (sign-off)", "0", "+0.047 (all modes and corners)", "0", "0", "88,499 placed (1 spare in use)", "1,361,437 (sign-off)", "r43_release_1_4_1.rst"
