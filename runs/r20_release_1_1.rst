=============================================================
R20: clean make signoff and the release runs of 1.1
=============================================================

1. What was run
===============

Release 1.1 is the 150 MHz grade of ``core_clk`` (6.666 ns) and the
140 MHz grade (7.142 ns) on one netlist, one layout and one GDS. The flow
is that of release 1.0.1 with the period set by a grade file per grade and
repair aimed at 6.666 ns, and ``make signoff`` runs both sign-off
configurations and the own checks at both periods. No RTL, floor plan,
clock tree or repair setting changed for it; the path to that choice is in
runs R16 to R18.

- R20: ``make signoff`` in a fresh clone of commit 62a3e09 under the
  project's parent folder, with an empty build (a link to a folder under
  /var/cache). It started 14:00 UTC. The flow (synthesis to the views)
  ended 16:06 UTC (2 h 06 min, 4 threads); the sign-off runs at 8
  cores took 16:06 to 17:06 UTC, and the own checks ended 17:22 UTC with
  ``make signoff PASSED`` (3 h 22 min in all).
- ``signoff run signoff/sqm150.toml -j 7 --release`` and
  ``signoff run signoff/sqm.toml -j 7 --release`` on R20's build from a
  fresh clone of commit a5abe74, the release commit, which adds only
  documents and scripts/model_arcs.py to 62a3e09 (section 7).

2. Layout equal to R18's
========================

R20's databases are those of R18, the full run of the same flow for the
150 MHz grade at commit 07bf8b4, as the following checksums show. R18's
GDS was streamed at another time, and the GDS files differ in their header
dates (not compared record by record this time).

======================  ================================  ========
File                    MD5 (R20)                         R18
======================  ================================  ========
synth.v                 dae9dd8f5db1f0168eb6e7867ae9bf6b  equal
7_route.def             1920ad791c76c82f12e3c5aa425b364c  equal
final.odb               5ce4ad90f863a1d0e6a22b38ecb9c2e2  equal
final.def               866f8266601171ac1e95502f5ac64cf5  equal
views/sqm.lef           (equal to views/sqm.lef)          equal
views/sqm_slow.lib      (equal to views/sqm_slow.lib)     equal
views/sqm_typ.lib       (equal to views/sqm_typ.lib)      equal
views/sqm_fast.lib      (equal to views/sqm_fast.lib)     equal
======================  ================================  ========

synth.v is also R14's (release 1.0): synthesis takes no delay target, so
the grade changes only what repair does. The flow's own figures, read from
R20's log, repeated R18's at every stage:

==========================================  ========================  ========================
Stage                                        R20, 6.666 ns             R14, 7.142 ns
==========================================  ========================  ========================
Placement, after repair                      -1.050 ns (estimate)      -
Clock tree stage                             -0.008 ns, 2 endpoints    +0.058 ns
Global route, before repair                  -0.602 ns                 -0.619 ns
Detailed route                               -0.142 ns, 5              +0.079 ns
First ECO round, after                       -0.054 ns                 -0.259 ns
Second ECO round, after                      -0.013 ns, 1              -0.084 ns, 2
Shift ECO round, after                       -0.013 ns, 1              -
==========================================  ========================  ========================

The layout, density and clock pictures made from R20's final DEF with
scripts/layout_png.py, density_png.py and clock_png.py are byte for byte
equal to R18's committed pictures (runs/r18_final.png, r18_density.png,
r18_clock.png), which therefore stand for R20.

3. Sign-off
===========

Both sign-off runs of R20's ``make signoff`` passed, the 140 MHz grade
first (16:06 to 16:36 UTC) and the 150 MHz grade second (16:36 to
17:06 UTC). The record check passed in both against runs/signoff.csv, which held
the figures recorded on R18's build. ``signoff run --record`` of both
configurations on R20's build (``-j 5`` each, from a clone of commit
b9b5a20, 17:26 to 18:03 UTC) then gave ``SIGNOFF PASS``, 31 passed in
each with ``record`` writing 14 figures, and wrote a runs/signoff.csv
byte-identical to the committed one. Excerpts::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        39 of 39 items passed, 180 s
    PASS  mutants      2 of 2 items passed, 1019 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... cell_area_um2=1.3346e+06 wire_length_um=4.4883e+06 power_mw=99.475
      period_ns=6.666 setup_slack_ns=0.19152 hold_slack_ns=0.031269 ...
    SIGNOFF PASS sqm150: 32 passed; not applicable: frozen, levels

    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=96.77 period_ns=7.142 setup_slack_ns=0.44556 hold_slack_ns=0.031269 ...
    SIGNOFF PASS sqm: 32 passed; not applicable: frozen, levels

The clone stood under the project's parent folder, so ``lock`` compared
the locked files (in R19 it was not applicable). The main figures:

=================================  ==================  ==================  ==================
Figure                             sqm150 (6.666 ns)   sqm (7.142 ns)      R14, sqm (1.0)
=================================  ==================  ==================  ==================
Setup slack, worst                 +0.192 ns           +0.446 ns           +0.043 ns
Hold slack, worst                  +0.031 ns           +0.031 ns           +0.062 ns
Placed cells                       86,176              86,176              85,290
Cell area                          1,334,555 um2       1,334,555 um2       1,318,951 um2
Wire length                        4,488,334 um        4,488,334 um        4,471,984 um
Power on the workload              99.5 mW             96.8 mW             95.9 mW
Static IR drop                     0.111% (1.34 mV)    0.108% (1.30 mV)    0.100% (1.20 mV)
Port skew, func, slow              0.149 / 0.400 /     the same            0.132 / 0.392 /
(core / host / fe)                 0.271 ns                                0.253 ns
Port skew, shift, slow             0.405 ns            the same            0.344 ns
Clock pin slew, typical            91 ps               the same            110 ps
Mutants, all / control             27 / 30, 20 / 20    27 / 30, 20 / 20    28 / 30, 20 / 20
=================================  ==================  ==================  ==================

The survivors in both runs are the three of earlier runs: bit 0 of
``stage_bfly[11]`` in ``hop_done``, ``host_in_word_valid`` and
``u_fe_open_sync.q`` never reset (README, known weaknesses).

4. Setup endpoints by cause, before and after
=============================================

The table compares release 1.0 (R14's database) with release 1.1 (R18's
final database, byte-identical to R20's), both timed at 6.666 ns on
sign-off's slow extraction of their own layout by scripts/path_causes.tcl
and classed by scripts/path_causes.py as in R16. The classes are those of
R16: (a) placement distance, (b) weak driver on a long net, (c) logic
depth, (d) clock arrival. "Failing" is below 0 ns, "near" from 0 to
+0.3 ns::

    SQM_GRADE=150 SQM_MARGIN=0.3 SQM_ODB=<build>/final.odb \
      SQM_SPEF=<sign-off>/parasitics/slow_1p08V_125C.spef SQM_OUT=<scratch> \
      openroad -no_init -exit scripts/path_causes.tcl
    python3 scripts/path_causes.py <scratch> --margin 0.3

=============================  ======================  ======================
Class                          Before (R14 at 6.666)   After (R20 at 6.666)
                               failing / near          failing / near
=============================  ======================  ======================
(a) placement distance         25 / 182                0 / 2
(b) weak driver on long net    106 / 497               0 / 11
(c) logic depth                0 / 8                   0 / 0
(d) clock arrival              0 / 6                   0 / 0
All                            131 / 693               0 / 13
Worst setup slack              -0.433 ns               +0.192 ns
TNS                            -9.713 ns               0
=============================  ======================  ======================

Within 0.1 ns of failing (R16's margin) the counts were 156 endpoints
near and 131 failing before, and none after. The slack histogram after::

    +0.1 to +0.2       1
    +0.2 to +0.5     214
    +0.5 to +1.0    1464
         >= +1.0   23398

Both classes that failed were cleared by the flow's own repair aimed at
6.666 ns (after placement, after the tree, at global route and in the ECO
rounds), with no RTL change and no new flow step. How each endpoint was
mended (a resize, a buffer or a move) was not traced cell by cell. The 13 endpoints left within 0.3 ns, by start and end
group, are::

    u_correlator.carries -> capture_high             +0.192  weak 1  (o21ai_1, 56 fF, 229 um)
    u_correlator.carries -> accumulators             +0.200  weak 2
    u_host_tx.word_index -> host_out_fifo_wdata      +0.202  weak 1  (nand3_1, 53 fF, 274 um)
    u_host_rx.address -> resp_data                   +0.219  weak 1  (o21ai_1, 116 fF, 461 um)
    u_context_swap.index -> u_max_gate               +0.238  weak 1  (nor4_2, 89 fF, 390 um)
    u_blanker.stage -> u_blanker.product             +0.269  placement 2
    u_context_swap.index -> u_slot_gate              +0.282  weak 1
    u_fft_sequencer.power_bottom -> u_notch.log_hi   +0.284  weak 1
    u_correlator.reader_channel -> dump_prn          +0.292  weak 2
    u_host_rx.target -> resp_data                    +0.294  weak 1

The butterfly's ``weight_top`` to ``s1_sum`` and ``s1_sum`` to
``power_top`` and ``power_bottom`` paths, among the worst of release 1.0 at 6.666 ns, are no longer
within 0.3 ns; no stage was added (review finding R27).

5. Own checks at both periods
=============================

``make own-checks`` within R20's ``make signoff`` ran every
period-dependent check at both periods. Excerpts, at 6.666 ns unless
marked::

    PASS insertion_delay            2.592 ns at samples_in[12]$_DFF_PN0_/CLK, limit 2.70
    PASS unscheduled_skew           0.539 ns, 2.052 to 2.592 ns over 8371 registers, limit 0.60
    PASS unscheduled_skew           0.255 ns, 0.959 to 1.215 ns over 8371 registers, limit 0.60   (fast)
    PASS offset u_metric_store      1.100 ns early; slack hold in +0.264, setup in +1.209, read +1.486; 0 hold cells on 280 inputs
    PASS offset u_metric_store      0.452 ns early; slack hold in +0.068, setup in +4.449, read +4.647; 0 hold cells on 280 inputs   (fast)
    PASS offset u_metric_store      1.100 ns early; slack hold in +0.264, setup in +1.685, read +1.962; 0 hold cells on 280 inputs   (7.142 ns)
    PASS clock report                                                  (slow and fast, at both periods)
    PASS host_outputs     35  late      -0.0019  host_out_data[6]            +0.0021  host_out_data[13]
    PASS liberty check at the slow corner, grade 150                   (and fast; and both at grade 140)
    PASS hold_share           0.48%, 393 hold buffers of 6418 um2 in 1333254 um2 of standard cells, limit 8.0%
    PASS utilization        52.3% cells and macros of a 3728.16 x 933.66 um core (target 52%, -2 to +5 points)
    PASS floorplan check: build/sqm/4_global_place.odb
    PASS scan shift: 8 chains, 9500 flops, 1460 scan_clk cycles
    four-state: PASS
    PASS  core_reset                         no clear between core_clk edges at 7.142 ns
    PASS  core_reset                         no clear between core_clk edges at 6.666 ns
    reset-assert: PASS                                                 (at each period)
    own checks PASSED
    make signoff PASSED

All eight macros met the offset rule at both corners and both periods with
no hold cell on their inputs. The Liberty check put every fe, host and
scan port 1.9 to 2.1 ps below the flat slack in every group, at both
corners and both periods. The figures are R18's (runs/r18_150mhz_full.rst,
section 4), as the equal databases predict.

6. Setup slack of the 140 MHz grade by clock
============================================

The worst setup slack of each clock at 7.142 ns, read with
scripts/path_causes.tcl on sign-off's slow extraction of R18's build (the
same final database; R20's sign-off run of signoff/sqm.toml gave the same
worst slack, +0.446 ns), is given in the following table. signoff/sqm.toml
sets no bound on ``setup_slack_ns`` (review finding R24), so the figure
that the command records for the 140 MHz grade is that of a host_clk path.

=============  ==================  ==================  =============================================
Clock          6.666 ns            7.142 ns            Worst path
=============  ==================  ==================  =============================================
core_clk       +0.192 ns           +0.668 ns           u_correlator.carries[13] to capture_high[111]
host_clk       +0.446 ns           +0.446 ns           host_out_ready to host_out_fifo_empty
fe_clk         +32.369 ns          +32.369 ns          fe_i[10] to u_intake.port_i[10]
crossings      +1.604 ns           +2.080 ns           u_core_rst_sync.stage2 to u_host_rst_sync.stage1
=============  ==================  ==================  =============================================

The 140 MHz grade's core_clk paths gain 0.625 ns over release 1.0
(+0.043 ns), above the 0.476 ns that the shorter period takes.

7. Release runs
===============

Both release runs ran on R20's build from a fresh clone of commit a5abe74
(the release commit) under the project's parent folder, with
``-D build=<R20's build>`` and an ``--out`` folder of their own, one after
the other at 7 cores while R20's own sign-off runs used 8:
signoff/sqm150.toml from 16:07 to 16:39 UTC and signoff/sqm.toml from
16:39 to 17:11 UTC. Excerpts::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sqm150: 32 passed; not applicable: frozen, levels

    SIGNOFF PASS sqm: 32 passed; not applicable: frozen, levels

report.json of each gives ``"release": true`` and nothing left out
(``not_run`` empty). The mutants were 27 of 30 and 20 of 20 in both, with
the same three survivors.

8. Not done and weaknesses
==========================

- The cause table after the change was timed on R18's database and
  sign-off extraction, not R20's; the two final databases are
  byte-identical (section 2), and the sign-off figures of R20 equal R18's.
- The GDS of R20 and R18 were not compared record by record.
- The weaknesses of the models (listed in the README) are unchanged.
