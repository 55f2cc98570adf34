========================
R39 and R40: release 1.4
========================

1. What was run
===============

Both runs build the whole flow from an empty build folder, each in a clean
clone of its commit, at GRADE=150 with 8 threads. They are given in the
following table.

======  ==========================  ===========================================================
Run     Commits                     What it did
======  ==========================  ===========================================================
R39     6a89c10                     ``make signoff`` (SIGNOFF_JOBS=4): synthesis to GDS, views,
                                    offset report, sqm150 and sqm beside the own checks at both
                                    periods; its views and offset report were committed at
                                    1b5218b
R40     1b5218b (built),            ``make signoff SIGNOFF_FLAGS=--record`` from an empty
        427a3b9 (released)          build; ``signoff run --release`` of sqm150 and sqm on its
                                    build from a clean checkout of the release commit
======  ==========================  ===========================================================

The inputs of every flow stage are the same at 6a89c10 and 1b5218b. Only
the committed views, the offset report and tb/pending differ, and no
stage reads them. R40's final DEF, netlist, timing models, spare
list and offset report are byte-identical to R39's, as are its own check
lines and every sign-off figure but the bench's simulation time, so the
figures below hold for both runs. The two GDS files differ only in
their date records (BGNLIB and BGNSTR), read record by record.

2. The flow
===========

The tree stage made 14 clock gate clones under the small-gate rule of
493f888, among them three of u_clear_sweep's gate, and its leaf trim ended
at 2.260 to 2.713 ns on the stage's estimate::

    clock gate clones: 14
    trim round 6: registers 2.260 to 2.713 ns, 2 late and 0 early leaf nets, 0 changes
    leaf trim: 63 buffers stepped up, 203 delay buffers

Routing ended with no overflow and no router violation, at -0.118 ns of
setup on the extracted wires. The recovery round resized 326 cells and put
24 delay cells ahead of early leaves. The second and third repair rounds
crashed in the resizer and handed their input on, and the setup round
closed what the first round left::

    core_clk       slow   setup     -0.175       -0.206         3     (first round, extracted)
    round 8_2_eco crashed (signal 11), 8_eco stands for it
    round 8_2b_eco crashed (signal 11), 8_2_eco stands for it
    core_clk       slow   setup      0.077        0.000         0     (setup round, flow timer)

Both crashes follow RSZ-0075 (makeBufferedNet failed) and stop in
``Resizer::stitchTrees`` under ``UnbufferMove``, a different trigger from
R37's RSZ-0074, so the repair without buffering after RSZ-0074 did not
apply. The shift round buffered two SRAM address inputs whose drivers
(sg13g2_o21ai_1) have no larger size and stepped up one enable driver::

    macro input slew: u_threshold.u_macro/A_ADDR[6] 0.621 ns, _076521_ sg13g2_o21ai_1 has no larger size, sg13g2_buf_4 ahead of the pin
    macro input slew pass 2: 0 pins over 0.55 ns

Before sign-off, the recovery database of R39 was read at the typical
corner with a throwaway OpenSTA script (not kept) that loaded the kit's
typical Liberty and the extracted wires. Its worst register clock pin was
0.131 ns, against 0.226 ns for R37's recovery database read the same way,
where sign-off had given 225.44 ps.

3. Sign-off
===========

R39's sign-off ran at 6a89c10, whose tb/pending still held the rows of
R37. Both configurations passed every check but three: ``rebuilt`` and
``record`` stayed open under their rows, and ``clocks`` failed only on its
pending row, since nothing failed under it::

    fail pending/slew/*: nothing fails under the pending row sqm*:clocks:slew/*: remove the row
    SIGNOFF FAIL sqm150 (not signed off): 29 passed; failed: clocks; open: rebuilt, record; not applicable: frozen, levels
    SIGNOFF FAIL sqm (not signed off): 29 passed; failed: clocks; open: rebuilt, record; not applicable: frozen, levels

Its views and offset report were committed, and tb/pending was cut to its
lock row, at 1b5218b. R40 at that commit::

    PASS  rebuilt      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
            slew/func/typ_1p20V_25C: 130.09 ps (at most 150), u_blanker.magnitude_i[6]$_DFF_PN0_/CLK; 0 of 9730 pins over
    PASS  goals        5 of 5 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=1.3614e+06 ... power_mw=57.836 period_ns=6.666 setup_slack_ns=0.19512 hold_slack_ns=0.047045 ...
    SIGNOFF PASS sqm150: 31 passed; not applicable: frozen, levels, record
    figures: ... power_mw=58 period_ns=7.142 setup_slack_ns=0.67112 hold_slack_ns=0.047045 ...
    SIGNOFF PASS sqm: 31 passed; not applicable: frozen, levels, record
    own checks PASSED
    make signoff PASSED

Its runs/signoff.csv rows were committed at 427a3b9, the release commit.
CI (``.ci/run`` with an empty HOME) passed at 1b5218b in 492 s (8 passed,
0 failed).

The release runs on R40's build from a clean checkout of 427a3b9::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sqm150: 32 passed; not applicable: frozen, levels
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sqm: 32 passed; not applicable: frozen, levels

Each ran with ``--release -j 7 --out build/signoff-release/NAME`` side by
side, so the reports of the --record run stand beside them. Both noted
that the kit's extra rules are not run in a release of over 10,000 cells.

The own checks passed at both periods (``own checks PASSED``)::

    PASS insertion_delay            2.584 ns at u_blanker.in_i[11]$_DFF_PN0_/CLK, limit 2.70
    PASS unscheduled_skew           0.484 ns, 2.100 to 2.584 ns over 8579 registers, limit 0.60
    PASS unscheduled_skew           0.243 ns, 0.972 to 1.215 ns over 8579 registers, limit 0.60   (fast)
    PASS hold_share           0.83%, 690 hold buffers of 11267 um2 in 1358851 um2 of standard cells, limit 8.0%
    PASS scan shift: 8 chains, 9618 flops, 1478 scan_clk cycles

Power by class at 150 MHz (``make power-breakdown``), mW::

    class          internal  switching  leakage   total  sign-off
    clock             6.997      6.196    0.002  13.196    13.186
    sequential       16.826      1.837    0.007  18.670    18.670
    combinational     3.935      7.607    0.009  11.551    11.561
    macro            14.394      0.024    0.001  14.420    14.420
    total            42.152     15.665    0.019  57.836    57.836

4. Before and after
===================

The figures of release 1.3.1, of R37 (the last full run before the clone
rule) and of R40 are given in the following table. Slack and power are
sign-off's, the clock figures the own clock report's at the slow corner.

================================  ===============  ===============  ===============
Figure                            1.3.1 (R28)      R37              R40
================================  ===============  ===============  ===============
Power, 6.666 ns                   101.19 mW        57.93 mW         57.84 mW
Power, 7.142 ns                   98.40 mW         58.09 mW         58.00 mW
Setup, 6.666 ns                   +0.177 ns        +0.226 ns        +0.195 ns
Setup, 7.142 ns                   +0.653 ns        +0.702 ns        +0.671 ns
Hold, every mode and corner       +0.058 ns        +0.054 ns        +0.047 ns
Worst register clock pin (typ)    92.7 ps          225.4 ps         130.1 ps
Insertion delay                   2.449 ns         2.548 ns         2.584 ns
Unscheduled skew, slow / fast     0.473 / 0.232    0.505 / 0.272    0.484 / 0.243
Hold-buffer share                 0.37%            0.87%            0.83%
Cell area (sign-off)              1,365,615 um2    1,360,500 um2    1,361,400 um2
IR drop, VDD at 6.666 ns          0.112%           not measured     0.089%
================================  ===============  ===============  ===============

5. What failed or went unchecked
================================

- The second and third repair rounds crashed in both runs and handed
  their input on. The fallback is scripted in the Makefile, so R40 is a
  clean ``make signoff``, but two of the flow's four repair rounds did no
  work.
- R39's ``clocks`` failure was its stale pending row alone; R39 and R40
  are the only full runs of the clone rule.
- The typical-corner clock slew read of section 2 was a probe with a
  script that was not kept. Sign-off's ``clocks`` check is the measure.
- The packet release's settling argument (the count of packet ends is
  stable before a flush ends) is covered by simulation, not by a formal
  proof.
