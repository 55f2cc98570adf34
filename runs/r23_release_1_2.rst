=============================================================
R23: release 1.2, the latched-flags ECO from an empty build
=============================================================

1. What was run
===============

R23 is the release run of 1.2: one ``make signoff`` at commit d24216d in
a fresh clone, with ``build`` a link to an empty folder, on a machine that
held none of the earlier builds. The flow ran at 4 threads and each
sign-off run at 8 cores (``-j 8``), one after the other.

============================================  =====================
Step (make signoff at d24216d)                UTC, 2026-12-25
============================================  =====================
Release 1.1 rebuilt, synthesis to final.odb   02:01 to 03:58
``make base-checksum``                        03:58
Patches applied, ECO synthesis                03:59 to 04:00
flow/eco_diff.py, flow/eco_flags.tcl          04:00 to 04:03
flow/eco_flags_route.tcl                      04:03 to 04:20
flow/eco_flags_repair.tcl                     04:20 to 04:34
flow/final.tcl, GDS, three models             04:34 to 04:38
``signoff run signoff/sqm_eco.toml -j 8``     04:38 to 05:14
``signoff run signoff/sqm150_eco.toml -j 8``  05:14 to 05:55
``make BUILD=build/sqm_eco own-checks``       05:55 to 06:12
============================================  =====================

The clone lay outside the project's parent folder, so ``lock`` was not
applicable in these two runs; the ``--release`` runs (section 6) ran from a
clone beside the project and compared it.

CI, ``.ci/run`` with an empty HOME in a fresh clone of d24216d, ran beside
the flow (02:01 to 02:23): 10 passed, 0 failed, 21 min 28 s.

2. Release 1.1 rebuilt
======================

The frozen flow (``GRADE=150``) rebuilt release 1.1 from synthesis to its
final database in 1 h 57 min, and the checksum gate passed::

    release 1.1 final DEF checksum 866f8266601171ac1e95502f5ac64cf5 matches

The stage lines of the rebuild equal R20's (synthesis 66,770 cells, 52%
at the floorplan, 56% after placement, the flow's view of core_clk setup
-0.013 ns on one endpoint after the second ECO round).

3. The ECO stage
================

The committed ECO stage ran as one make step for the first time (R21 ran
its third session by hand). Its lines are those of R21, figure for
figure::

    eco diff: 37 changed and 33 new registers, 0 removed, 366 new gates
    eco gates removed: 163
    clock leaf buffer eco_clock_leaf_0 on clknet_6_24__leaf_core_clk_tap_2_net_regs
      for 3 registers, 51.8 um from the parent's driver
    scan: 33 registers in chain 2 after malformed_count\[14\]$_DFFE_PN0P_,
      before malformed_count\[15\]$_DFFE_PN0P_
    pins moved to a nearer buffered copy: 159
    start cells resized in place: 8, sizes taken back where they would overlap: 0
    eco cells: 424 added, 163 removed
    eco nets: 438 start nets lose their wiring, 366 new gate nets
    shift hold on the new chain links, routed, slow: 0.520 ns at u_config.flag_latch\[1\]$_DFF_PN0_
    shift hold on the new chain links, routed, fast: 0.155 ns at u_config.flag_latch\[18\]$_DFF_PN0_
    router violations: 0
    eco repair: 13 new or resized cells, 34 nets routed again
    core_clk slow setup, flow's timer: -0.206 ns (5 endpoints) before the
      routed repair, -0.027 ns (2) after it

The views that R23 built (views/sqm.lef and the slow, typical and fast
models) are byte-identical to the ones under views/eco/, which R21 wrote,
and the layout, density and clock pictures that scripts/layout_png.py
(with ``--mark`` of the ECO's cells), scripts/density_png.py and
scripts/clock_png.py draw from R23's final DEF are byte-identical to
runs/r21_eco.png, runs/r21_density.png and runs/r21_clock.png, which
therefore stand for R23. R23's final DEF has the MD5 checksum
b7a0eaa9bb17bd134d66156ba3b06b45 and its GDS 86739c20df18a08dfa8cc2b740dca524;
R21's DEF and GDS were not kept, so they were not compared.

4. Sign-off
===========

::

    SIGNOFF PASS sqm_eco: 32 passed; not applicable: lock, levels
    figures: bench_hop_cycles=2048 synth_cells=66696 die_area_um2=3.5874e+06
      core_area_um2=3.4808e+06 cell_area_um2=1.3388e+06 wire_length_um=4.5438e+06
      power_mw=97.054 period_ns=7.142 setup_slack_ns=0.45882 hold_slack_ns=0.033457
      timed_endpoints=44098 exceptions=16 excepted_endpoints=706 max_delays_ns=47.142
    SIGNOFF PASS sqm150_eco: 32 passed; not applicable: lock, levels
    figures: bench_hop_cycles=2048 synth_cells=66696 die_area_um2=3.5874e+06
      core_area_um2=3.4808e+06 cell_area_um2=1.3388e+06 wire_length_um=4.5438e+06
      power_mw=99.781 period_ns=6.666 setup_slack_ns=0.084857 hold_slack_ns=0.033457
      timed_endpoints=44098 exceptions=16 excepted_endpoints=706 max_delays_ns=46.666
    own checks PASSED
    make signoff PASSED

``record`` passed in both (16 of 16 items): every main figure lies within
the command's bounds of R21's rows in runs/signoff.csv, and the figures
that the report gives are R21's to the last digit, so no ``--record`` run
was needed. ``frozen`` passed in both with 163 listed placement changes
(the removed cells) and 34 listed clock-tree changes (the 33 new flops and
``eco_clock_leaf_0``); the goals ``cells_added`` (427, at most 798) and
``cells_moved`` (0) passed. Coverage was 99.31% of lines and 99.08% of
branches; 28 of 30 mutants (93.3%) and 19 of 20 in control logic (95%)
were caught, and the survivors are release 1.1's (bit 0 of
``stage_bfly[11]`` in ``hop_done``, ``u_fe_open_sync.q`` and
``u_context_swap.host_grant`` never reset). ``faults`` passed: the planted
asynchronous host flush made the reset runs on the patched copy fail.

The own checks on the ECO database, at both periods::

    PASS insertion_delay     2.598 ns at samples_in[12]$_DFF_PN0_/CLK, limit 2.70
    PASS unscheduled_skew    0.543 ns, 2.055 to 2.598 ns over 8404 registers, limit 0.60 (slow)
    PASS unscheduled_skew    0.257 ns, 0.960 to 1.217 ns over 8404 registers, limit 0.60 (fast)
    PASS offset u_metric_store  1.108 ns early; slack hold in +0.273, setup in +1.204,
                             read +1.495; 0 hold cells on 280 inputs (slow, 6.666 ns)
    PASS offset u_metric_store  0.455 ns early; slack hold in +0.073 (fast)
      (every macro passes at both corners and periods; offsets 1.106 to 1.247 ns
      slow and 0.455 to 0.565 ns fast, no hold cell on any SRAM input)
    PASS liberty check at the slow and fast corners, grades 140 and 150
      (every fe, host and scan port 1.9 to 2.1 ps below the flat timing)
    PASS hold_share          0.48%, 393 hold buffers of 6418 um2 in 1337380 um2 of
                             standard cells, limit 8.0%
    PASS utilization         52.3% (floorplan check of release 1.1's global placement)
    PASS scan shift: 8 chains, 9533 flops, 1492 scan_clk cycles
    four-state: PASS
    reset-assert: PASS at 7.142 ns and at 6.666 ns (fe, host in, host out, core)

``make BUILD=build/sqm_eco offset-table GRADE=150`` on R23's clock
reports, with the committed header's run name, wrote a
constraints/sqm_offsets_eco.sdc byte-identical to the committed one (R21),
so the offset report of the ECO database stands for R23.

5. Before and after
===================

R23's base is byte-identical to R20's (the checksum), and its ECO figures,
views and pictures equal R21's, so the tables of runs/r21_eco_flags.rst,
section 5, stand for R23. scripts/eco_paths.tcl was run again on R23's
ECO database with the parasitics of R23's sqm_eco run (func at 6.666 and
7.142 ns, shift at 6.666 ns) and gave the same figures. At both grades,
in ns (the flow's timer, which reads core_clk about 0.12 ns below
sign-off; R20 from runs/r21_eco_flags.rst):

===================================  =========  =========  =========  =========  =========  =========
Group, worst slack                   R20 6.666  R23 6.666  R20 7.142  R23 7.142  R20 hold   R23 hold
===================================  =========  =========  =========  =========  =========  =========
core_clk, all                        -0.013     -0.027     +0.463     +0.449     +0.033     +0.033
host_clk, all                        +0.326     +0.339     +0.326     +0.339     +0.052     +0.053
u_host_rx.address to resp_data       +0.112     +0.101     +0.588     +0.577     +0.230     +0.239
Host read group (host_read)          +2.572     +2.093     +3.048     +2.569     +0.217     +0.241
Read selects (read_select)           +0.432     +0.533     +0.908     +1.009     +0.335     +0.339
Parser state and malformed           +2.662     +1.606     +3.138     +2.082     +0.283     +0.304
FLAG_LATCH next state                absent     +0.336     absent     +0.812     absent     +0.220
From FLAG_LATCH                      absent     +3.466     absent     +3.942     absent     +0.155
===================================  =========  =========  =========  =========  =========  =========

Setup is at the slow corner, hold at the fast corner, in func mode. The
figures of sign-off, before (R20) and after (R23):

=====================================  ====================  ====================
Figure                                 R20 (release 1.1)     R23 (release 1.2)
=====================================  ====================  ====================
Setup, 6.666 ns                        +0.192 ns             +0.085 ns
Setup, 7.142 ns                        +0.446 ns             +0.459 ns
Hold, func, slow / typ / fast          see R20's record      +0.243 / +0.131 / +0.066 ns
Hold, shift, slow / typ / fast         see R20's record      +0.033 / +0.070 / +0.054 ns
Hold, worst                            +0.031 ns             +0.033 ns (shift, slow)
Shift hold, new chain links (flow)     absent                +0.520 ns slow, +0.155 ns fast
Placed cells                           86,176                86,453
Cells added / removed / resized        -                     427 / 163 / 13
Cells moved, nets routed again         -                     0, 1,319
Cell area                              1,334,555 um2         1,338,751 um2 (+4,196)
Power, 150 / 140 MHz                   99.5 / 96.8 mW        99.8 / 97.1 mW
Static IR drop, 150 / 140 MHz          0.111% / 0.108%       0.111% / 0.108%
Port skew, func slow: core, host, fe   0.149, 0.400, 0.271   0.152, 0.398, 0.271 ns
Clock pin slew, typical                91 ps                 91 ps
=====================================  ====================  ====================

The 33 new flops hang on 20 ungated core_clk leaves, 19 of release 1.1
with free slots and ``eco_clock_leaf_0``, whose three flops
(``flag_latch[7]``, ``[11]`` and ``[28]``) lie 113, 91 and 194 um from it;
the leaf of each flop is in build/sqm_eco/logs/8_1_eco.log. The clock
report over all registers gives unscheduled skew 0.543 ns slow and 0.257 ns fast over 8,404 registers against release
1.1's 0.539 / 0.255 ns.

6. Release runs
===============

From a fresh clone of the release commit 47fc1eb beside the project
(only documents and run records differ from d24216d), with ``build`` a
link to R23's build folder, side by side at 4 cores each, each into its
own ``--out`` folder (05:15 to 06:13)::

    signoff run signoff/sqm_eco.toml --release -j 4
    SIGNOFF PASS sqm_eco: 33 passed; not applicable: levels
    signoff run signoff/sqm150_eco.toml --release -j 4
    SIGNOFF PASS sqm150_eco: 33 passed; not applicable: levels

Both reports say ``"release": true`` with nothing in ``not_run``; ``lock``
passed (3 of 3 items), ``record`` passed (16 of 16), and the mutant
figures were 28 of 30 and 19 of 20 in both, with the same survivors.

7. What failed or went unchecked
================================

- Nothing failed in R23.
- R23's DEF and GDS could not be compared with R21's, whose build was
  lost with its machine; views, pictures, ECO lines, sign-off figures and
  path figures equal R21's.
- ``lock`` was not applicable in the two sign-off runs of ``make signoff``,
  since its clone lay outside the project's parent folder; it passed in
  the ``--release`` runs.
- R20's column of the path table was not timed again: R23's rebuilt base
  has R20's final DEF checksum, and that column is R21's reading of R20.
- The weaknesses of R21 stand (README, section What is closed and what is
  open).
