==================================================
R14: clean make signoff and the release run of 1.0
==================================================

1. What was run
===============

- ``make signoff`` in a fresh clone of commit 37db54c, with ``build/``
  linked to an empty folder: synthesis, floorplan, grid, placement, scan
  stitching, clock tree, shift-mode tree balance, routing, two functional
  ECO rounds, the shift-mode ECO round, final database, GDS and views, then
  ``signoff run signoff/sqm.toml -j 8`` and ``make own-checks``. Flow steps
  ran at 4 threads. Started 19:42 UTC, ended 22:11 UTC (2 h 29 min).
- ``signoff run signoff/sqm.toml -j 8 --record`` on the same build, in the
  same clone, with its own output folder, after the make had ended.
- ``signoff run signoff/sqm.toml -j 8 --release`` on the same build, from
  a fresh clone of the commit that adds this record (section 5; not run
  when that commit was made).

Commit 37db54c holds R13's views, offset report and recorded figures
(committed at ed67b11); the commits after ed67b11 up to 37db54c changed
documents only. R14 was therefore the check that a clean rebuild repeats
R13 and passes the comparison of the committed views, which R13's own run
could not pass.

2. Flow figures
===============

Tool lines from the make's log (slow corner setup, fast corner hold;
the flow's own timing, not sign-off's)::

    66770 1.68E+06 cells                           (synthesis report, before
                                                    buffer removal; sign-off
                                                    counts 66,762)
    Design area 1931842 um^2 55% utilization.      (detailed placement)
    register arrival (slow): min 2.175, mean 2.421, max 2.608 ns over 8371 registers
    hold buffers: 367, 5993 um2, 0.46% of 1307413 um2 standard-cell area
    shift clock delay cells: 4
    port hold delay cells: 328
    global route overflow: 0
    core_clk       slow   setup     -0.619      -63.687       356   (global route)
    core_clk       slow   setup     -0.031       -0.046         2   (after repair)
    router violations: 0
    core_clk       slow   setup      0.079        0.000         0   (routed)
    core_clk       slow   setup     -0.365       -2.441        21   (first ECO, before)
    eco cells: 80 new or resized, 177 nets rerouted
    core_clk       slow   setup     -0.259       -0.505         4   (first ECO, after)
    [ERROR RSZ-0074] ... net 'net10375' ... found route to 1 pins, expected 4
    [ERROR RSZ-0074] ... net 'net10418' ... found route to 1 pins, expected 7
    eco cells: 5 new or resized, 12 nets rerouted
    core_clk       slow   setup     -0.084       -0.147         2   (second ECO, after)
    eco delay cells: 7
    eco cells: 7 new or resized, 9 nets rerouted                    (shift ECO)

The two RSZ-0074 lines are the ones that R13's second ECO round stopped on;
the mend of commit 649627e removed the two nets' wires, routed them again
globally and ran the repair again, as in R13's resumed run. The ECO
rounds' view of setup reads the design with the flow's extraction; the
sign-off figure below is +0.043 ns.

The netlist after synthesis (synth.v, md5 dae9dd8f...) and the detailed
placement (5_place.def, md5 20baf961...) have the same checksums as R12's
and R13's. The final layout, density and clock pictures made from R14's
final DEF are byte for byte equal to runs/r13_final.png,
runs/r13_density.png and runs/r13_clock.png (compared with cmp), so no
new pictures are committed.

3. Sign-off run of the make
===========================

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        39 of 39 items passed, 154 s
    PASS  lvs          12 of 12 items passed, 735 s
    PASS  drc          3 of 3 items passed, 744 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 837 s
            note: all: set aside by rule, without proof, and redrawn: 19. ...
            note: survivor 1 (all): rtl/sqm_fft_sequencer.sv:515: bit 0 of 'stage_bfly[11]' inverted, ...
            note: survivor 21 (all): rtl/sqm_sync.sv:16: u_fe_open_sync.q is never reset
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_hop_cycles=2048 synth_cells=66762 die_area_um2=3.5874e+06 core_area_um2=3.4808e+06
             cell_area_um2=1.319e+06 wire_length_um=4.472e+06 power_mw=95.919 period_ns=7.142
             setup_slack_ns=0.042784 hold_slack_ns=0.062168 timed_endpoints=43933 exceptions=16
             excepted_endpoints=706 max_delays_ns=47.142
    SIGNOFF PASS sqm: 32 passed; not applicable: frozen, levels

``rebuilt`` compared the committed LEF and the three Liberty views with the
ones that R14 rebuilt, and found them equal. ``record`` compared R14's
main figures with runs/signoff.csv (R13's) and found them within its 2%;
every figure in the report is the same as R13's.

The ``--record`` run on the same build (own output folder, after the make
had ended) ended::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sqm: 31 passed; not applicable: frozen, levels, record

The runs/signoff.csv that it wrote is byte for byte equal to the committed
one (git showed no change), so the committed record is R14's.

Mutants: 28 of 30 caught (93.3%) and 20 of 20 in control logic. Mutant 19
(``host_in_word_valid`` never reset) was set aside by the command's rule,
without proof, and redrawn (its note: "Each changes only a RAM's idle
pins, unused reads or order of words, or scan mode"); in R13's run and in a
``signoff run --only mutants -j 3`` at 37db54c it was reported as a
survivor instead, so whether it is set aside depends on the command's
analysis finishing, not on the design. The README gives, from reading the
RTL, why none of the three can be seen at the ports.

4. Own checks
=============

From ``make own-checks`` in the same make (R14's final database)::

    PASS insertion_delay            2.544 ns at blanked_count[0]$_DFF_PN0_/CLK, limit 2.70
    PASS unscheduled_skew           0.522 ns, 2.022 to 2.544 ns over 8371 registers, limit 0.60   (slow)
    PASS unscheduled_skew           0.259 ns, 0.940 to 1.199 ns over 8371 registers, limit 0.60   (fast)
    PASS offset u_metric_store      0.436 ns early; slack hold in +0.037, setup in +4.763, read +5.092; 0 hold cells on 280 inputs   (fast)
    PASS hold_share           0.50%, 400 hold buffers of 6532 um2 in 1317672 um2 of standard cells, limit 8.0%
    PASS host_outputs   35 ports, largest difference 0.0037 ns at host_out_data[4] late   (Liberty, slow)
    PASS utilization        52.3% cells and macros of a 3728.16 x 933.66 um core (target 52%, -2 to +5 points)
    PASS scan shift: 8 chains, 9500 flops, 1460 scan_clk cycles
    four-state: PASS
    reset-assert: PASS
    own checks PASSED
    make signoff PASSED

All eight macros meet the offset rule at both corners with no hold cell on
their inputs; the offsets are 1.077 to 1.205 ns at the slow corner and
0.436 to 0.536 ns at the fast corner, as in R13. The offset report
constraints/sqm_offsets.sdc was regenerated from R14's final database with
``make offset-table``; only its header line naming the run changed.

5. Release run
==============

``signoff run signoff/sqm.toml -j 8 --release --out <own folder>`` in a
fresh clone of commit cf059ba (which adds sections 1 to 4 of this record;
it differs from 37db54c only in the README, this record, the runs table,
the integration notes and the header line of the offset report), with
``build/`` linked to R14's build. It ran from 22:26 to 22:51 UTC::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 682 s
    PASS  lvs          12 of 12 items passed, 739 s
    PASS  drc          3 of 3 items passed, 766 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 826 s
            note: survivor 1 (all): rtl/sqm_fft_sequencer.sv:515: bit 0 of 'stage_bfly[11]' inverted, ...
            note: survivor 19 (all): rtl/sqm.sv:295: host_in_word_valid is never reset
            note: survivor 21 (all): rtl/sqm_sync.sv:16: u_fe_open_sync.q is never reset
    PASS  faults       1 of 1 items passed, 642 s
            note: the project is over 3 GB, so its copies lack 48 built files of over 1 MB; ...
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_hop_cycles=2048 synth_cells=66762 die_area_um2=3.5874e+06 core_area_um2=3.4808e+06
             cell_area_um2=1.319e+06 wire_length_um=4.472e+06 power_mw=95.919 period_ns=7.142
             setup_slack_ns=0.042784 hold_slack_ns=0.062168 timed_endpoints=43933 exceptions=16
             excepted_endpoints=706 max_delays_ns=47.142
    SIGNOFF PASS sqm: 32 passed; not applicable: frozen, levels

The report holds ``"release": true``. Every figure equals the make's run
and the record, but the mutants: this run caught 27 of 30 (90.0%), as R13
did, because mutant 19 (``host_in_word_valid`` never reset) was reported
as a survivor here and set aside in the make's and the ``--record`` runs
on the same sources. The bar is 85%, so both pass; which of the two the
command reports is not steady between its runs, and is left as it is.

6. The worst setup paths, read after the release
================================================

Read from the release run's slow-corner setup report (mode func) and the
cell places in R14's final database, after v1.0 had been tagged; nothing
was changed or run again.

The worst path (+0.043 ns) starts at ``u_host_tx.word_index[1]`` and ends
at ``host_out_fifo_wdata[18]``::

     4   97.4753    0.3167    0.3355    2.8597 ^ fanout10384/X (sg13g2_buf_2)
     4   46.4443    0.3001    0.4145    3.2742 ^ fanout10383/X (sg13g2_buf_1)
     ...
     1   49.6135    0.7713    0.6883    6.3843 ^ _101990_/Y (sg13g2_o21ai_1)
     1    4.4631    0.2127    0.2955    6.6798 v _101997_/Y (sg13g2_nand3_1)
     1  151.7681    1.9549    1.6017    8.2815 ^ _101998_/Y (sg13g2_a22oi_1)
     1    3.4914    0.2708    0.3381    8.6196 v _102000_/Y (sg13g2_o21ai_1)

The word select fans out through buf_1 and buf_2 cells near x = 2,920 um,
the select logic sits at x = 3,130 to 3,225 um, y = 575 um, and the path
then runs back west 256 um to ``_101997_`` and ``_101998_`` (x = 2,933 um,
y = 510 um; why the placer put them there, from their other inputs, was
not read). ``_101998_``, a
single-size sg13g2_a22oi_1, then drives one load, ``_102000_`` at
x = 3,412 um, y = 767 um, 737 um away by Manhattan distance, beside the
host FIFO at the north-east ports: 152 fF, a 1.95 ns slope and 1.60 ns of
delay. ``fanout10384`` is the driver of net10375, one of the two nets of the
RSZ-0074 mend. The second and third paths (+0.112 and +0.181 ns) have the
same form: o21ai_1 cells driving 53 to 95 fF with slopes of 0.79 to 1.44 ns,
and a chain of buf_1 and buf_2 fanout cells (``fanout10427``, the driver
of net10418, the other mended net, drives 94.5 fF with a buf_1).

So the margin is lost to long nets on the smallest cells, which the
repair leaves because their slopes lie inside the Liberty limit and the
ECO's own view of the last 0.08 ns did not converge.

Trial T1 (a clone of 45c0e08 with two uncommitted lines, stopped in
detailed routing and not committed): ``set_max_transition 0.8`` on the
design ahead of every ``repair_design`` of the logic (0.64 ns with the 20%
slew margin), judged at global route against R14 (flow's own timing,
slow corner, core_clk)::

                                          R14                 T1
    placement repair_design               425 slew misses     1,945 slew misses
                                          7,537 buffers       9,962 buffers, 1,121 resized
    setup before placement repair_timing  -4.919 ns           -2.726 ns
    detailed placement                    55% utilization     56%
    standard-cell area after the tree     1,307,413 um2       1,342,845 um2
    global route, before repair           -0.619 ns, 356      -0.656 ns, 379 endpoints
    global route, after repair            -0.031 ns, 2        -0.062 ns, 6 endpoints

The limit bought 2.7% of cell area and no setup at global route, so it was
not taken further.

Trial T2 (a clone of 6fe751a with three uncommitted lines, not committed):
``repair_design -max_wire_length 400`` with sg13g2_buf_1 set dont_use
while ``repair_design`` runs. OpenROAD warned ``[WARNING RSZ-0065] max wire
length less than 1447u increases wire delays``; the placement repair found
927 long wires and inserted 9,166 buffers (57% utilization, against 55%),
the tree stage's setup was +0.068 ns (R14: +0.058) with 1,361,711 um2 of
standard cells (+4.2%), and the shift stage then stopped with ``FAIL: no
clock mux of fe_clk on scan_clk``. The likely cause, not checked, is a
repeater that the wire-length repair put on the scan_clk net ahead of the
clock muxes. T2 gave no figure at global route. Both remedies need a new
full run.
