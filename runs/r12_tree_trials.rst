==============================================
R12: clock tree trials on R11's placement
==============================================

1. Why the tree stage was reworked
==================================

R11 missed the ``core_clk`` insertion limit (3.129 ns against 2.7 ns) and
the unscheduled skew limit (0.951 ns against 0.6 ns) at the slow corner,
and the ``host_clk`` port skew of sign-off (0.733 ns against 0.5 ns). Its
routed tree was read register by register and compared with the tree
stage's estimate of the same tree:

- The tree stage estimated clock wires with Metal5 resistance and
  capacitance. Every register's routed arrival (nominal extraction) was
  0.276 to 0.664 ns later than that estimate, 0.504 ns on average. With
  Metal3 resistance and capacitance the difference was 0.056 ns on average
  with a standard deviation of 0.035 ns; against sign-off's slow extraction
  (capacitance scaled by 1.12) it was 0.090 ns early on average with a
  standard deviation of 0.039 ns. Under the Metal3 estimate, R11's tree reads
  2.405 to 3.352 ns, mean 2.878 ns.
- The hub and split nets carried far loads: five clock gate delay buffers
  1.1 to 1.3 mm from ``core_clk_hub_east`` (gates whose registers stood in
  the west half, placed on an east tap before the gates were moved to their
  registers) and four SRAM branch cells up to 1.33 mm from
  ``core_clk_split_east``. The routed hub stage took 0.399 ns against
  0.237 ns estimated, with 0.345 pF on its net.
- The last trunk buffer stood two thirds of the way to the middle, so the
  east split hung on 1.09 mm of wire and the west one on 0.17 mm.
- Host gates were balanced against the mean ``core_clk`` register, which
  delayed them by about 0.5 ns against the ungated host registers.
- The blanker's update gate drove 471 registers spread over 1.9 mm; its
  single gated tree spread them over 0.31 ns.

2. Trials
=========

Each trial is flow/cts.tcl on R11's ``5_place.odb`` (build/runB3, not
committed) at 4 threads, with the changes listed. The figures are the
stage's own report (``register arrival (slow)``, ``hold buffers``, the
``core_clk`` slow setup line), all on the Metal3 clock wire estimate.

=====  ===========================================================  =====  =====  =====  ======  =======
Trial  Tree stage                                                   Min    Mean   Max    Hold    Setup
                                                                    (ns)   (ns)   (ns)   cells   (ns)
=====  ===========================================================  =====  =====  =====  ======  =======
T1     gates moved before the taps are shared out; no gate on the   2.226  2.592  3.084  432     +0.021
       hub or split nets; gates against their own clock's mean;
       Metal3 estimate after the builder; SRAM branches on two
       feeds a side beside the splits, offset band 1.10 to 1.30 ns
T2     T1 with a buffer distance of 400 um (200 before)             2.098  2.506  2.919  490     -0.042
T3     T2 with buf_8 and buf_16 in the leaf trees, buf_16 roots     2.124  2.491  3.035  789     -0.123
T4     T2 with the last trunk buffer in the middle; gates onto a    2.272  2.553  2.862  365     -0.039
       trunk net only from within 200 um of its driver
T5     T4 with early gates near each other sharing a delay buffer   2.259  2.549  2.850  341     +0.018
T6     T5 with buf_16 leaf roots                                    2.179  2.481  2.837  485     +0.067
T7     T5 with a buffer distance of 600 um                          2.205  2.582  2.915  463     +0.006
T8     T5 with gate feeds beside the taps for far late gates        2.288  2.529  2.877  354     +0.055
T9     T8 with buf_16 leaf roots                                    2.194  2.453  2.851  472     +0.066
T10    T8 with a gate band of 0.04 ns and 14 rounds                 2.288  2.538  2.877  313     +0.050
T11    T8 with gates cloned per quarter (5 clones)                  2.281  2.509  2.742  305     +0.046
T12    T11 with buf_16 leaf roots (committed as 0cb696e)            2.208  2.437  2.631  437     +0.014
=====  ===========================================================  =====  =====  =====  ======  =======

A first form of T1, with one SRAM feed a side and branches that moved onto
the trunk net when they were late, put the mean register 0.44 ns later at
the SRAM step (2.557 to 2.994 ns), because the moved branches hung their
wires on the net that feeds the splits; branches no longer move.

In T12 the registers of each quarter read (mean, min to max)::

    tap 0  free 2.349 (2.208 to 2.377)   gated 2.463
    tap 1  free 2.401 (2.251 to 2.436)   gated 2.515 (2.359 to 2.621)
    tap 2  free 2.469 (2.318 to 2.514)   gated 2.482 (2.404 to 2.631)
    tap 3  free 2.376 (2.212 to 2.419)   gated 2.434 (2.403 to 2.466)
    on gate feeds and hubs: gated 2.476 (2.358 to 2.619)

and the latest gates were the sample FIFO's samples and overflow gates and
the blanker's count gate (2.62 to 2.63 ns, 32 registers each, depth 13).

The shift stage (flow/shift.tcl) on T12's tree added 336 port hold delay
cells; ``host_out_ready`` got 0.321 ns ahead of the GATE pin of
``u_host_out_data_gate`` only, and none at the port. Shift hold on the
placement estimate was +0.009 ns slow and -0.066 ns fast on 14 endpoints,
left to the shift ECO round on the extracted wiring.

3. What was not tried
=====================

- The insertion limit is the binding one: after T12 the trunk to the tap
  outputs takes about 1.58 ns of the 2.7 ns (mux 0.21, three trunk buffers,
  split, hub and tap). A trunk on TopMetal1 or a clock pin nearer the
  middle of the strip would cut it; neither was tried (the pins are fixed
  by the floorplan, and TopMetal1 carries the supply grid).
- Gates were not cloned by count, only by quarter.

4. R12: the build and its sign-off
==================================

R12 is ``make signoff`` in a clean clone from an empty build at commit
c81d3ef (the trial T12 tree plus the shift port cells ahead of the
registers and the scaled parasitics in every repair after routing). Its
placement equals R11's (same DEF checksum), so its tree stage repeated T12.
The stages reported::

    register arrival (slow): min 2.208, mean 2.437, max 2.631 ns over 8371 registers   (tree stage)
    global route overflow: 0, router violations: 0
    eco cells: 80 new or resized, 189 nets rerouted     (first ECO round)
    eco cells: 4 new or resized, 13 nets rerouted       (second ECO round)
    shift clock delay cells: 1, eco delay cells: 5      (shift ECO round)

The register arrivals on sign-off's slow extraction were 1.987 to 2.533 ns
after routing and 2.027 to 2.536 ns after the first ECO round, which
routed the trunk again on the default rule. The routed trunk was faster
than the tree stage's Metal3 estimate (mean 2.291 against 2.437 ns), since
the estimate uses Metal3 also for the trunk on Metal4 and Metal5.

The sign-off step of the make run gave::

    SIGNOFF FAIL sqm (not signed off): 30 passed; failed: rebuilt, record

``rebuilt`` failed because views/ still held R11's views, and ``record``
because runs/signoff.csv held R11's setup slack (-0.281 against +0.220 ns).
The make run was then stopped before its own-check step. The views were
taken from R12 (commit bcd6b58), and ``signoff run signoff/sqm.toml -D
build=<R12 build> --out <own folder> -j 8 --record`` at bcd6b58 gave::

    SIGNOFF PASS sqm: 31 passed; not applicable: frozen, levels, record
    figures: setup_slack_ns=0.21984 hold_slack_ns=0.013497 power_mw=95.931 cell_area_um2=1.3203e+06

The own checks ran from the clone's scripts on R12's database: clock
report (insertion 2.536 ns, skew 0.509 ns slow and 0.244 ns fast, offset
rule missed at u_metric_store with 22 hold cells), hold share 0.57%,
Liberty check 3.6 ps at worst, floorplan check, scan shift, four-state and
reset runs, all passing but the offset rule.

Before and after, at the slow corner with sign-off's extraction:

==============================  ==============  ==============
Figure                          R11             R12
==============================  ==============  ==============
Setup slack                     -0.281 ns       +0.220 ns
host_clk port skew              0.733 ns        0.392 ns
core_clk insertion delay        3.129 ns        2.536 ns
Unscheduled skew, slow / fast   0.951 / 0.540   0.509 / 0.244
Hold cells on macro inputs      1 (u_output)    22 (u_metric_store)
==============================  ==============  ==============

Not done: a second clean ``make signoff`` at bcd6b58 or later (one was
started and stopped once it was clear that its record check would compare
with R11's figures), and the ``--release`` run.
