==============================================
R13: SRAM clock branches and the offset rule
==============================================

1. Why the SRAM branches were reworked
======================================

R12 signed off (SIGNOFF PASS) but missed the offset rule of the
specification's clocking section at ``u_metric_store``: 22 hold cells
(sg13g2_dlygate4sd3_1) sat in the fan-in of its data inputs. They were put
there by the tree stage's hold repair. On the tree stage's estimate every
SRAM branch came 0.88 to 1.09 ns ahead of the mean register arrival at the
slow corner, below the band of 1.10 to 1.30 ns at which the branches are
aimed, and no branch could be trimmed, since delay cells only make a
branch later. The routed offsets were 0.96 to 1.06 ns (slow) and 0.42 to
0.48 ns (fast).

R12's routed clock path to ``u_metric_store`` at the slow corner (sign-off
extraction), read on R12's final database::

    u_core_clk_mux.u_cell/X          0.219
    core_clk_trunk_1/X               0.371
    core_clk_trunk_2/X               0.621
    core_clk_trunk_3/X               0.854   (last trunk buffer, middle)
    core_clk_sram_feed_3/X           1.081   (feed beside the east split)
    core_clk_sram_4/X                1.296   (branch buffer beside the macro)
    u_metric_store.u_macro/A_CLK     1.297   library hold time 0.805 ns

The macros' hold time depends strongly on the clock slope at their pins.
In the fast Liberty view of RM_IHPSG13_2P_256x32_c2_bm_bist the address
hold time (rise, sharp data) runs from 0.341 ns at a 4 ps clock slope to
0.642 ns at 380 ps.

2. Trials on R12's placement
============================

Each trial is flow/cts.tcl on R12's ``5_place.odb`` at 4 threads. The
offsets are the tree stage's first trim round (slow corner, tree stage's
estimate); the hold cells at the macros are from scripts/clock_report.tcl
on the trial's ``6_1_cts.odb`` (placement estimate).

=====  ========================================================  ===========  =====  ==========================
Trial  SRAM branches                                              Offsets      Mean   Hold cells at macro inputs
                                                                  (ns)         (ns)
=====  ========================================================  ===========  =====  ==========================
R12    feeds on the last trunk net beside the splits, a buf_8    0.88-1.09    2.437  22 (u_metric_store)
       branch buffer beside each macro
X1     R12 without the branch buffers: feeds drive the pins      1.09-1.25    2.446  18 (u_fill), 2 (u_metric_store)
X2     X1 with the feeds on the net ahead of the last trunk      1.23-1.43    2.491  not read
       buffer, beside it in the middle                           before trim
X3     branch buffers kept; feeds on an SRAM trunk buffer        0.96-1.25    2.421  62 (u_metric_store)
       beside the last trunk buffer but one, sharing its input
X4     X3 with the macro data inputs left out of the tree        0.96-1.25    2.421  0 (56 fast hold misses on
       stage's hold repair                                                            the estimate, -0.071 ns)
=====  ========================================================  ===========  =====  ==========================

- X1: without a branch buffer the clock at the pins had the slope of a
  1 mm wire, and the macros' hold time rose with it (0.629 ns at the fast
  corner at ``u_fill``'s B_ADDR, against 0.34 ns with a sharp edge), so the
  earlier clock bought nothing at the fast corner.
- X2: the four feed inputs on the trunk net ahead of the last buffer put
  every register 0.05 ns later; the latest register read 2.678 ns on the
  estimate.
- X3: the west branches came 0.15 ns earlier than in R12 and the
  registers 0.025 ns earlier, since the last trunk net no longer carries
  the feeds. The east branches gained only 0.03 ns on the estimate, which
  gives the 1.4 mm trunk wire from the SRAM trunk buffer to the east feeds
  Metal3 resistance. At the fast corner the estimate put 0.31 ns between
  the SRAM trunk buffer and the east feed's output and 0.23 ns between that
  and the branch buffer's output. After routing in R12, the stretch from
  the east feed's output to the branch buffer's output (1.4 mm of wire and
  the branch buffer) took 0.215 ns at the slow corner.
- X4 is committed (572549f). The tree stage's fast hold on the estimate
  is -0.071 ns at 56 endpoints, all macro inputs, left to the ECO rounds
  on extracted wiring.

3. R13
======

R13 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone from an
empty build at commit 572549f. Its synthesis and placement equal R12's
(same netlist and DEF checksums), and its tree stage repeated X4. The
stages reported::

    register arrival (slow): min 2.175, mean 2.421, max 2.608 ns over 8371 registers   (tree stage)
    macro data inputs left to the repair after routing: 2232
    hold buffers: 367, 5993 um2, 0.46% of 1307413 um2 standard-cell area
    core_clk slow setup -0.365 ns, fast hold -0.017 ns      (before the first ECO round)
    eco cells: 80 new or resized, 177 nets rerouted          (first ECO round)
    core_clk slow setup -0.259 ns, fast hold +0.036 ns      (after it)

The second ECO round stopped in the setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout10384/X'
    and net 'net10375' at grid (2919600, 478800): found route to 1 pins, expected 4

net10375 was unchanged since routing (24 guides, the same in the routed
and the first ECO database); the resizer builds its buffer tree from the
stored global route, which for this net reached one of its four loads.
Keeping the net out with set_dont_touch did not stop the tree build (a
trial on the first-round database failed the same way five times). The
mend (commit 649627e) removes such a net's wire, marks it for the
incremental global router, closes and opens the incremental session so
that it is routed again, and runs the repair again. On the first-round
database it routed net10375 and net10418 again and the round completed.
The clone was pulled to 649627e and ``make views`` went on from the first
ECO round (its stamp covers flow/eco.tcl)::

    core_clk slow setup -0.084 ns on 2 endpoints, fast hold +0.036 ns   (after the second round)
    scan_clk hold -0.091 slow, -0.142 fast -> +0.042, +0.032 ns       (shift ECO round)
    wns max -0.084, tns max -0.147                                      (final stage, scaled SPEF)

``signoff run signoff/sqm.toml -D build=<R13 build> -j 8 --record`` at
649627e gave::

    SIGNOFF FAIL sqm (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record
    figures: setup_slack_ns=0.042784 hold_slack_ns=0.062168 power_mw=95.919 cell_area_um2=1.319e+06

``rebuilt`` failed on the three Liberty views only (the committed ones
were R12's); the LEF was equal. ``make own-checks`` in the clone passed
every own check; the clock report read::

    insertion_delay   2.544 ns (limit 2.70)
    unscheduled_skew  0.522 ns slow, 0.259 ns fast (limit 0.60)
    offsets           1.077 to 1.205 ns slow, 0.436 to 0.536 ns fast, 0 hold cells at every macro
    worst input hold  +0.037 ns fast at u_metric_store (R12: +0.074 ns with 22 hold cells)
    hold_share        0.50%

==============================  ===========  ===========
Figure (sign-off, slow corner)  R12          R13
==============================  ===========  ===========
Setup slack                     +0.220 ns    +0.043 ns
Hold slack, every mode/corner   +0.013 ns    +0.062 ns
Port skew core / host / fe      0.105 /      0.132 /
                                0.392 /      0.392 /
                                0.264 ns     0.253 ns
Clock slew (typical)            118 ps       110 ps
Insertion delay (own)           2.536 ns     2.544 ns
Skew slow / fast (own)          0.509 /      0.522 /
                                0.244 ns     0.259 ns
Hold cells at macro inputs      22           0
Hold-buffer share (own)         0.57%        0.50%
==============================  ===========  ===========

The setup slack fell from +0.220 to +0.043 ns. The worst paths after the
first ECO round ended in single-size cells driving long wires
(``_084527_``, sg13g2_nand2_1 on 0.153 pF, 1.33 ns; ``_101998_``,
sg13g2_a22oi_1 on 0.152 pF, 1.61 ns, read on the trial copy of the first
round); the cause of their long wires was not traced.

The views, the offset report (constraints/sqm_offsets.sdc, R13) and
runs/signoff.csv from this run are committed in the commit after 649627e.
A clean ``make signoff`` at that commit is the run that can end in
``SIGNOFF PASS``.
