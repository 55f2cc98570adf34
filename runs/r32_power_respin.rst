===================================================================
R29 to R32: power recovery respin toward release 1.4 (not released)
===================================================================

1. What was run
===============

Release 1.4 rebuilds the layout from synthesis with release 1.3.1's
function folded into the RTL and takes power out at both grades. The
levers are clock gates written in the RTL, a clock tree built for power,
operands held still in idle datapaths, and a sizing recovery stage after
routing. The runs are given in the following table.

======  ==========================  ===========================================================
Run     Commits                     What it did
======  ==========================  ===========================================================
R29     a3e61cf (folded RTL), with  Baseline: the folded RTL with no power change, synthesis to
        flow/eco.tcl of fad2b12     sign-off at both grades, for the breakdown and the offset of
                                    the own power estimate
R30     92771e2 to a600bac          First full run of the gated RTL: synthesis and placement at
                                    92771e2, the tree stage again at 827c531, routing, recovery
                                    and repair rounds at a600bac; GDS, views, offset report,
                                    both sign-off configurations and the own checks
R31     ac97266                     R30's third-round database through the new setup round
                                    (flow/eco_setup.tcl), the shift round and the final stage;
                                    GDS, views, both sign-off configurations, own checks
R32     1c66bb2                     R30's placement through the tree stage with the leaf span
                                    rule, routing, recovery, repair and setup rounds; GDS,
                                    views, both sign-off configurations, own checks
======  ==========================  ===========================================================

Every run used 8 threads for the flow. R29 ran in a worktree of a3e61cf
from 23:19 UTC on 2026-12-25; its tree stage was started once with a
later tree script by mistake, stopped, and run again with a3e61cf's. Its
second repair round stopped on RSZ-0074 and its third crashed (section
5), so R29's figures come from its second round's database standing in
for the third, followed by the shift round and the final stage.
R30 ran in a clone of 92771e2 from 00:22 UTC on 2026-12-26: synthesis and
placement at 92771e2, then the tree stage again at 827c531 from 01:00,
routing, recovery and repair rounds at a600bac, final database at about
02:50, sign-off runs and own checks until 03:46. R31 started at 03:30 from
a copy of R30's build folder at ac97266 and ran the setup round, the
shift round and the final stage, then both sign-off runs and the own
checks (until 04:32). R32 started at 03:40 from a copy of R30's placed
database at 1c66bb2, reached its final database at 06:00, and its
sign-off runs started at 06:07; section 6.1 gives what it had shown when
this record was written.

2. Baseline and breakdown
=========================

2.1 Order of the work
---------------------

The breakdown of release 1.3.1 (R28's sign-off runs) was taken first:
the register table with each group's flop power and change rate at
23:35 UTC, and the whole breakdown (scripts/power_breakdown.py) by 23:57
UTC. The clock gates were written from the register table while R29 ran,
so the expected savings in section 3 were set from release 1.3.1's
breakdown, and R29's breakdown was taken after the levers had been built.
It is given beside 1.3.1's and 1.4's below.

2.2 Power by class
------------------

The power of each run by class at both grades, from sign-off's power
table on the workload (``scripts/power_breakdown.py``), is given in the
following table (mW).

=========================  ========  ========  ========  ========  ========  ========  ========  ========
Class                      R28 150   R28 140   R29 150   R29 140   R30 150   R30 140   R31 150   R31 140
=========================  ========  ========  ========  ========  ========  ========  ========  ========
Clock                         30.19     28.36     30.90     29.01     11.16     10.80     11.16     10.80
Sequential                    38.92     37.02     38.78     36.88     18.34     18.02     18.34     18.02
Combinational                 17.41     17.39     17.56     17.55     12.10     12.09     12.11     12.10
Macro                         14.67     15.62     14.67     15.62     14.42     15.37     14.42     15.37
  of which internal           75.29     73.25     75.95     73.85     40.54     41.00     40.55     41.01
  of which switching          25.87     25.13     25.94     25.18     15.46     15.26     15.46     15.26
  of which leakage             0.02      0.02      0.02      0.02      0.02      0.02      0.02      0.02
Total                        101.19     98.40    101.90     99.05     56.02     56.28     56.03     56.29
=========================  ========  ========  ========  ========  ========  ========  ========  ========

2.3 Power by unit
-----------------

Each cell counts to its top-level instance, and the clock tree to the gate
or root that drives it. The largest units at 150 MHz are given in the
following table (mW).

======================  ========  ========  ========
Unit                    R28       R29       R30
======================  ========  ========  ========
u_fft_sequencer            28.78     28.90     20.04
core_clk tree              27.22     28.16      5.11
u_correlator               11.95     11.71     10.41
top                         6.96      6.96      1.35
u_work0                     6.38      6.37      6.35
u_work1                     6.34      6.34      6.33
u_metric                    4.73      4.74      0.15
u_output                    1.89      1.90      1.67
u_blanker                   1.67      1.67      1.14
u_config                    1.51      1.51      1.25
host_clk tree               0.71      0.74      0.40
spares                      0.68      0.67      0.66
u_host_rx                   0.63      0.64      0.03
u_intake                    0.65      0.53      0.37
======================  ========  ========  ========

2.4 Flops by how they hold a value
----------------------------------

The flops by class are given in the following table, with their power at
150 MHz. A flop is behind a gate when a clock gate drives its clock, held
by a mux when its D input comes back from its own Q through a mux or
and-or, and clocked in every cycle otherwise.

==========================  ==============  ==============  ==============
Class                       R28             R29             R30
==========================  ==============  ==============  ==============
Behind a clock gate         4,499 (2.48)    4,500 (2.47)    8,874 (13.38)
Held by a D-input mux       1,929 (11.72)   1,929 (11.72)   164 (0.85)
Clocked in every cycle      3,217 (24.72)   3,220 (24.59)   633 (4.11)
==========================  ==============  ==============  ==============

Flops and their power in mW in brackets. R30's gated flops draw more than
R28's because the transform's pipeline and the correlator's sample
pipeline, which work in most cycles, are now among them.

The share of cycles in which each register group's value changes on the
workload is measured in the lockstep run (``make lockstep-activity``,
build/lockstep_activity/activity.tsv) for the 525 groups of R28's
netlist that resolve in the RTL. In R28, 2,626 flops in ungated groups of
8 or more changed in under 5% of the cycles and drew 16.0 mW, and the
ungated groups that change in over 30% of the cycles (the transform's
pipeline) drew 10.2 mW.

2.5 SRAM enable duty
--------------------

Each macro's enable duty on the workload (probability of one) is given in
the following table. Every MEN is an access strobe, and the macros draw
no access energy in a cycle without a read or write, so no SRAM enable
lever was built (minor finding of the review).

================  ================================================  ===========
Macro             Enable duty (R30, 150 MHz)                        Power (mW)
================  ================================================  ===========
u_work0, u_work1  A_MEN 0.80, B_MEN 0.85 (B_REN 0.03, B_WEN 0.83)    6.3 each
u_output          A_MEN 0.64, B_MEN 0.05                            1.6
u_bin_power       A_MEN 0.05, B_MEN 0.05                            0.04
u_context         MEN 0.08 (REN 0.04, WEN 0.04)                     0.10
u_fill            A_MEN 0.05, B_MEN 0.11                            0.08
u_metric_store    MEN 0.002                                         0.00
u_threshold       MEN 0.002                                         0.00
================  ================================================  ===========

The duties are those of R28 to two places, since the schedule did not
change.

2.6 Switching nets
------------------

In R28 all 20 nets with the most switching power were clock nets, from
0.044 to 0.055 mW each (``host_clk_trunk_3_net``, then leaf and trunk
nets of ``core_clk`` at 300 M transitions a second). Without the clock
tree, the largest were ``u_fft_sequencer.count_bfly[0]`` (0.016 mW) and
``bin_power_a_addr[0]`` (0.015 mW). In R30 the top clock nets are the trunk, hub and feed nets that stay
ungated (``core_clk_gate_feed_3_net`` 0.070 mW, ``core_clk_hub_west_net``
0.062 mW), and the top signal nets are the transform's addresses and
work words (``bin_power_a_addr[0]`` 0.015 mW).

2.7 Own estimate against sign-off
---------------------------------

The own estimate (``make power-estimate``) reads the typical corner, the
func constraints, placement parasitics and the registers', gates',
macros' and ports' activity of a sign-off run, and lets the timer
propagate the activity through the logic. Its figures beside sign-off's
are given in the following table.

==========================  ========  ============  =============  ========  ========
Run and stage               Total     Sequential    Combinational  Clock     Macro
==========================  ========  ============  =============  ========  ========
R29 placed, estimate        113.19    39.24         55.64          3.67      14.65
R29 tree, estimate          142.10    38.83         56.50          32.14     14.65
R29 sign-off                101.90    38.78         17.56          30.90     14.67
R30 tree, estimate          90.25     20.56         42.94          12.10     14.65
R30 sign-off                56.02     18.34         12.10          11.16     14.42
==========================  ========  ============  =============  ========  ========

All at 150 MHz, in mW. R29's estimates read R29's own activity; R30's
read R28's activity, whose register names are R29's, with the open share
of each clock gate from ``make lockstep-activity`` (``DUTY=``), since R30
had no sign-off run yet when its tree was judged.

After the tree the estimate reads R29's sequential, clock and macro power
within 1.3 mW of sign-off, and its combinational power 38.9 mW high,
because the activity that the timer propagates through 210,000 logic pins
is far above the simulated one. Before the tree it has no clock network
to read. Ideas were therefore judged on the tree stage's sequential and
clock figures. On R30 these were within 2.2 mW of sign-off; its
combinational figure fell by 13.6 mW between R29 and R30 where sign-off's
fell by 5.5 mW.

3. Levers
=========

The levers of the plan, each with its expected saving from release
1.3.1's breakdown and its measured saving (R29 against 1.4), are given in
the following table. A saving in the idle cycles between hops counts
about 0.48 of itself at 140 MHz, a saving in every cycle about 0.93 and a
saving per unit of work all of it.

=========================  =====================  =====================  ===========================
Lever                      Expected, 150 / 140    Measured, 150 / 140    Split (W1)
=========================  =====================  =====================  ===========================
1. Clock gates             34 / 31 mW             40.2 / 37.1 mW         every-cycle, about 1 mW
   (flops and their tree)                         (levers 1 and 2)       idle-cycle
2. Tree for power          2 / 2 mW               with lever 1           every-cycle
3. Idle datapaths          3 / 3 mW               5.5 / 5.5 mW           per work
                                                  (combinational)
4. Sizing recovery         0.5 / 0.5 mW           0.4 mW (estimate)      every-cycle
SRAM enables               not built              -                      -
Total                      40 / 37 mW             45.9 / 42.8 mW
=========================  =====================  =====================  ===========================

The expected figures were set from R28's breakdown before the levers were
built. Lever 1's came from the flop power of the gated registers times
their closed share, taken from the RTL writers' gate tables (21.5 mW at
150 MHz: 3.9 for the top-level units and SRAM capture registers, 9.9 for
the metric, configuration and correlator units, 7.7 for the transform),
and from the share of R28's 27.2 mW ``core_clk`` tree that lies below the
gated registers (about 13 mW). Lever 2's came from the trial on R26's
tree (1.5% of a slow-corner estimate) and R28's dummy loads (1.7 mW).
Lever 3 was an estimate of the transform's multiplier arrays in the 14 of
16 passes that take no product. Lever 4's came from its trial on R26's
routed database (0.66 mW of a default-activity estimate). SRAM enables:
every MEN is already an access strobe and the macros draw no access
energy in a cycle without one, so the lever was not built (section 2.5).

Measured is R29 against R30 by sign-off's classes: clock and sequential
power together fell by 40.2 mW at 150 MHz and 37.1 mW at 140 MHz,
combinational by 5.5 mW at both, macro by 0.25 mW at both. Levers 1 and
2 act on the same cells and were built together, so they are measured
together. The ratio of the two grades' savings, 0.93 for levers 1 and 2
and 1.00 for the combinational part, puts almost all of the saving in
every cycle and the combinational part per unit of work. The idle-cycle
part is the transform's pipeline gate (777 flops, open in 0.86 of the
cycles), worth about 1 mW at 150 MHz. Lever 4's saving is taken from the
recovery stage's own estimate (section 3.3), since its 345 cells are not
separable in sign-off's figures.

3.1 Clock gates
---------------

The RTL has 125 clock gates (R29: 89), all through ``sqm_clock_gate``
with ``scan_en`` as test enable, and 8,874 of 9,559 flops sit behind one
(R29: 4,500). Each gate, its registers, its enable and its measured open
share are listed in the Stitchwort-SQM specification, section 2.6.3. The
largest new groups and their open share on the workload are given below.

=========================================  =======  ===========
Gate                                       Flops    Open share
=========================================  =======  ===========
``u_metric.u_evaluation_gate``             1,017    0.0085
``u_fft_sequencer.u_pipeline_gate``        777      0.858
``u_fft_sequencer.u_notch_gate``           437      0.056
``u_correlator.u_pipeline_gate``           338      0.655
``u_fft_sequencer.u_product_gate``         258      0.107
``u_host_rx.u_parser_gate``                162      0.008
``u_correlator.u_step_gate``               129      0.655
``u_fft_sequencer.u_output_gate``          98       0.054
SRAM capture gates (9 ports)               304      0.0007 to 0.053
=========================================  =======  ===========

The transform's pipeline gate stays open while any stage of the frame is
valid, so it closes only after the last write-back (c+8) and output write
(c+11). The correlator's gates are opened by the events that load their
registers, so they close after the hop's last sample, swap and dump read.
The correlator's pipeline and step gates are open in 0.655 of the cycles,
above the plan's rule of about half, and were kept because their enables
are exact and their 467 flops save about 1.2 mW by the gate tables.

3.2 Clock tree
--------------

Three changes to the tree stage serve power and area. The leaf buffers
that drive only registers within twice the leaf diameter are set to
buf_4 (the builder chose buf_8 and, under most gates, buf_16). The
builder adds no dummy loads. Each gate is balanced against the registers
behind no gate (section 5). In R30 the tree held 136 gates and clones and
1,846 buf_4 leaves, and its stage's cell area was 1,317,739 um2 against
1,365,291 um2 with the builder's leaves and dummy loads. R30's leaf rule
had no span limit, and its spread leaves failed the clock slew (section
5); the span limit is in R32.

3.3 Sizing recovery
-------------------

The recovery stage (flow/recover.tcl, run as the first round of
flow/eco.tcl on the routed database) steps cells down in drive only while
every path through them keeps 0.8 ns of setup slack at 6.666 ns and their
drivers keep their fast-corner hold. Most cells are already the smallest
of their family, so it found few candidates. Its report lines and the
slack histograms at 6.666 ns before and after it are given below.

    slack histogram before: [-Inf,-1.0) 0 [-1.0,0.0) 64 [0.0,0.1) 50 [0.1,0.2) 108 [0.2,0.3) 160 [0.3,0.5) 386 [0.5,0.8) 694 [0.8,1.0) 378 [1.0,1.5) 1518 [1.5,2.0) 2434 [2.0,3.0) 4001 [3.0,Inf) 15547
    endpoints before: 25340, worst -0.843 ns
    power estimate before: 215.008 mW
    recovery candidates: 451 cells with a smaller size and 0.80 ns of setup slack
    recovery resized: 345 cells, 477 drive steps, 684 trials
    recovery move sg13g2_buf_2 -> sg13g2_buf_1                   144
    recovery move sg13g2_buf_4 -> sg13g2_buf_1                    86
    recovery move sg13g2_buf_8 -> sg13g2_buf_4                    38
    recovery move sg13g2_buf_8 -> sg13g2_buf_2                    38
    recovery move sg13g2_buf_4 -> sg13g2_buf_2                    22
    slack histogram after: [-Inf,-1.0) 0 [-1.0,0.0) 64 [0.0,0.1) 49 [0.1,0.2) 109 [0.2,0.3) 160 [0.3,0.5) 386 [0.5,0.8) 695 [0.8,1.0) 384 [1.0,1.5) 1520 [1.5,2.0) 2424 [2.0,3.0) 3999 [3.0,Inf) 15550
    endpoints after: 25340, worst -0.843 ns
    power estimate after: 214.579 mW

These are R30's lines (10 more moves of fewer than 4 cells each are left
out). The histogram counts every register and port endpoint at the slow
corner at 6.666 ns, on the routing stage's extraction before the repair
rounds. Below 0.8 ns there were 1,462 endpoints before and 1,463 after:
one endpoint went from the 0.8 to 1.0 ns band into the 0.5 to 0.8 ns
band, and one below 0.1 ns moved up a band. The stage checks the slack at
the resized cell's own output and the hold at its drivers, so a path
through the resized cell's input net that is not the cell's own can lose
slack, and one did; it is listed in section 7. The estimate uses one
default activity (0.1 on inputs and registers), so only the change
counts: 0.43 mW of 215 mW.

4. Cycle-exact check
====================

``make lockstep`` compiles the locked testbench unchanged with a wrapper
named ``sqm`` that drives the RTL under test and the folded RTL of
a3e61cf (tests/lockstep/sqm_ref.sv, generated and checked against the
commit on every run) with the same inputs, and compares every output port
on both edges of every clock. All 12 bench runs passed in lockstep on the
1.4 RTL, in 95 s::

    PASS  reference              tests/lockstep/sqm_ref.sv is the folded RTL of a3e61cf
    PASS  build                  build/lockstep/obj/bench in 68 s
    PASS  test=workload          BENCH PASS, 1304924 clock edges compared, 18 s
    PASS  test=core_reset        BENCH PASS, 1540804 clock edges compared, 19 s
    ...
    lockstep: PASS (12 of 12 runs in lockstep) in 95 s

``make lockstep-fault`` applies tests/lockstep/config_gate_fault.patch,
which drops one load cycle of ``u_config.u_config_gate``, and must see
the lockstep fail::

    FAIL  test=workload          MISMATCH at 5296.137 ns on core_clk rise: host_out_data is 0x00000000, reference 0x00002000
    lockstep-fault: PASS (mismatch found with tests/lockstep/config_gate_fault.patch)

Both run in CI.

5. Causes and fixes
===================

Gate balance without an anchor. With the clock gates of 1.4, 7,862 of
8,530 ``core_clk`` registers sit behind gates. The tree stage balanced
each gate against the mean arrival of all registers of its clock, which
the gated trees themselves now set, so the mean drifted up as early gates
took delay buffers: on the gated RTL's placement it rose from 2.75 to 2.80
ns over ten rounds (R26: 2.42 ns)::

    gate round 10: mean register arrival 2.799 ns core_clk, 2.447 host_clk, 1.641 fe_clk, 2 gates moved or delayed

Each gate is now measured against the registers that no gate drives
(92771e2), so late gates climb towards their taps, and the mean settled
at 2.50 ns in four rounds::

    core_clk registers behind no gate: 668 of 8530
    gate round 4: mean register arrival 2.491 ns core_clk (2.295 behind no gate), 2.403 host_clk, 1.731 fe_clk, 0 gates moved or delayed

Clock tree area. R30's first tree put the standard-cell area at
1,365,291 um2 before routing, release 1.3's final figure, because the
builder gave the leaves under most gates a buf_16 (1,218 leaves of three
to seven registers) and added 930 dummy loads (7,000 um2). The leaves
driving only registers are now set to buf_4 whatever size the builder
chose (827c531), and the builder adds no dummy loads (aa729b7). A
``-tree_buf`` of buf_8 was tried for the upper levels and changed nothing
(1,534 against 1,538 buf_16), so it was dropped. The tree stage's area
fell to 1,317,739 um2::

    leaf buffers set to sg13g2_buf_4: 1846
    cells 86858, standard-cell area 1317739 um2, macro area 717183 um2, utilization 58.5%

Repair rounds on stale routes. R29's second repair round stopped when
RSZ-0074 named a net (``_032656_``) a second time after its global route
had been redone. The repair now runs again without buffering on such a
repeat (cc2dd39); when the same net stops that run too, the round keeps
the repairs made and goes on (fad2b12). R29's third round then crashed
with signal 11 in the repair's buffer removal
(``rsz::UnbufferMove::doMove``) after the same net, so the repair after a
stale route also skips buffer removal (a600bac). R29 itself was completed
with its second round's database in place of the third.

Setup at placement. The gated RTL placed with -1.295 ns against R29's
-0.004 ns, on butterfly paths whose operand and factor selects gained a
term (the factors held at zero outside passes 0 and 8) and on the
result adders. The tree stage's repair brought it to -0.258 ns (R29:
-0.112 ns), and the routing stage's to -0.378 ns on the host packet
builder's word path (R26: -0.007 ns). In R30 the
repair rounds then stopped on RSZ-0074 twice (``_020781_``, in the
twiddle multiplier's cone) and did nothing in the third round::

    setup repair: net _020781_ again has a global route to only part of its pins (RSZ-0074), repair run again without buffering
    eco cells: 0 new or resized, 0 nets rerouted

so its final timer read -0.203 ns and sign-off -0.033 ns at 6.666 ns on
``twiddle_sin[15]`` to ``s4_sin_high[1][23]``. That path launches under
the transform's pipeline gate and captures under the gate's clone of
another quarter, 0.32 ns earlier, and its last stage, an xnor2_1 with no
larger size, drives 51 fF with 0.67 ns of slew. A repair with the
incremental router closed crashed (signal 11 in ``addDirtyNet`` from the
resizer's pin swap), so the setup round (flow/eco_setup.tcl, ac97266)
mends the worst paths itself inside the router: it splits a wire whose
driver's output slew is over 0.25 ns behind a buf_4 beside the driver and
steps cells up in drive, keeping each change only where its endpoint
gains and its drivers keep their hold. On R30's third-round database::

    setup pass 1: 13 paths under 0.10 ns, 15 changes kept, worst 0.100 ns
    setup fixes: 12 wires split, 3 cells stepped up
    core_clk       slow   setup      0.079        0.000         0

R31 is R30 with this round. Its sign-off at 6.666 ns passed ``slack`` (39 of
39 items) with +0.204 ns on the same kind of path::

    setup_slack_ns=0.20368 hold_slack_ns=0.050202 (sqm150)
    setup_slack_ns=0.67968 hold_slack_ns=0.050202 (sqm)

Clock slew and skew. R30's sign-off failed ``clocks`` on 28 register
clock pins over 150 ps at the typical corner (287 ps at
``sweep_addr[6]``), and its clock report on insertion (2.749 ns) and
skew (0.838 ns) at the slow corner. Per gate, the latest registers sat
under small gates with spread registers (``u_clear_sweep``'s 16 flops at
2.49 to 2.68 ns, ``u_blanker`` capture at up to 2.75 ns) and under the
largest gates (``u_metric.u_evaluation_gate``, 1,017 registers, 2.39 to
2.66 ns); the earliest were ungated registers (1.91 ns). The slow
clock pins were all behind buf_4 leaves whose registers lie up to 0.5 mm
apart::

    0.473 u_clear_sweep ... driver clkbuf_2_2__f_u_clear_sweep.sweep_clk sg13g2_buf_4 fanout 4
    0.276 u_blanker ... driver clkbuf_4_2__f_u_blanker.capture_clk sg13g2_buf_4 fanout 4

so the buf_4 leaf rule now applies only where a leaf's registers lie
within twice the leaf diameter (1c66bb2, R32). A trial that cut every
gate's group into parts of at most 64 registers, each on its own clone,
lowered the tree stage's mean arrival from 2.515 to 2.456 ns but raised
its latest from 2.921 to 3.024 ns on the same placement (81 clones), so
it was not kept.


6. Results
==========

The results of R29, R30 and R31 beside release 1.3.1's (R28) are given in
the following table. Sign-off figures are from ``signoff run`` of
signoff/sqm150.toml and signoff/sqm.toml on each build; clock figures are
from the own clock report (scripts/clock_report.tcl) on the final
database.

==================================  =================  =================  =================  =================
Figure                              R28 (1.3.1)        R29 (baseline)     R30                R31
==================================  =================  =================  =================  =================
Power at 6.666 / 7.142 ns (mW)      101.19 / 98.40     101.90 / 99.05     56.02 / 56.28      56.03 / 56.29
Setup at 6.666 / 7.142 ns (ns)      +0.177 / +0.653    -0.199 / +0.277    -0.033 / +0.443    +0.204 / +0.680
Hold, every mode and corner (ns)    +0.058             +0.048             +0.050             +0.050
Clock-pin slew, typical (ps)        92.7               91.0               287.4              287.4
Insertion (ns)                      2.449              2.522              2.749              2.749
Skew slow / fast (ns)               0.473 / 0.232      0.460 / 0.240      0.838 / 0.384      0.838 / 0.384
SRAM offset rule                    8 of 8             7 of 8             8 of 8             8 of 8
Cell area, sign-off (um2)           1,365,615          1,374,016          1,330,588          1,330,772
Synthesized cells                   67,041             67,041             66,615             66,615
Registers                           9,537              9,537              9,559              9,559
Hold-buffer share                   0.37%              -                  0.77%              0.77%
IR drop at 6.666 ns                 0.112%             0.104%             0.109%             0.109%
Coverage lines, branches            99.3%, 99.1%       99.3%, 99.1%       99.3%, 99.0%       99.3%, 99.0%
Mutants, all / control              93.3% / 95.0%      93.3% / 95.0%      86.7% / 90.0%      86.7% / 90.0%
Sign-off at 6.666 ns                PASS               FAIL (5 checks)    FAIL (5 checks)    FAIL (3 checks)
==================================  =================  =================  =================  =================

R29 failed ``slack``, ``rtl`` (the netlist's registers simulated at
6.666 ns with -0.199 ns of slack), ``rebuilt``, ``goals`` and ``record``
at 6.666 ns, and ``rebuilt`` and ``record`` at 7.142 ns; its offset rule
failed at u_bin_power on one hold cell. R30 failed ``slack``, ``clocks``,
``rebuilt``, ``goals`` and ``record`` at 6.666 ns. R31 failed ``clocks``,
``rebuilt`` and ``record`` at both grades, and the own clock report at the
slow corner; every other own check passed (scan shift through 8 chains
and 9,559 flops, spares 112 of 112, hold share, timing models, four-state
and reset runs). ``record`` fails on the figures that 1.4 moved (power,
cell area, setup) against release 1.3's rows, and ``rebuilt`` on the
timing models and spare list that are still release 1.3's.

The pictures of R31's final database are runs/r31_layout.png,
runs/r31_density.png and runs/r31_clock.png (clock gates as diamonds).

6.1 R32
-------

R32 took R30's placement through the tree stage with the leaf span rule,
routing, recovery (357 cells resized), the three repair rounds and the
setup round (8 wires split, 23 cells stepped up), and the shift round::

    leaf buffers set to sg13g2_buf_4: 1262
    setup pass 2: 2 paths under 0.10 ns, 1 changes kept, worst 0.102 ns
    wns max -0.019

At the tree stage the span rule cut the register clock pins over 0.2 ns
of slew at the slow corner from 97 (R30) to 32, and the worst from 0.52
to 0.29 ns. The clock report of its final database still failed at the
slow corner, and worse than R30's::

    FAIL insertion_delay            2.860 ns at u_blanker.magnitude_q[2]$_DFF_PN0_/CLK, limit 2.70
    FAIL unscheduled_skew           0.954 ns, 1.906 to 2.860 ns over 8530 registers, limit 0.60
    PASS unscheduled_skew           0.406 ns, 0.901 to 1.307 ns over 8530 registers, limit 0.60 (fast)

The latest registers are again those of u_blanker's capture gate. At the
tree stage its clock ran through a gate feed loaded with 0.53 pF (0.34
ns), the gate (0.30 ns), three tree levels and a buf_4 leaf that drives
0.13 pF, which means a leaf placed away from its four registers: the span
rule measures the registers' spread but not the leaf's own distance from
them. The next changes are to count the leaf in the span, to split a gate
feed over its fanout's load, and to balance the spread inside a gated
tree, not only its mean.

R32's sign-off at 6.666 ns, read at 06:27 UTC while it was still running,
had passed ``slack`` (39 of 39 items) and failed ``electrical`` on one pin
that R30 and R31 passed::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_threshold.u_macro/A_ADDR[3] 0.6584 ns (at most 0.5952)

Its ``clocks`` check, reported at 06:36, failed on 4 pins where R31's
failed on 28, all behind u_blanker's capture gate::

    fail slew/func/typ_1p20V_25C: 157.82 ps (at most 150), u_blanker.magnitude_q[2]$_DFF_PN0_/CLK; 4 of 9671 pins over

Its power and the run at 7.142 ns had not been reported by then and are
not given here.

7. What failed or went unchecked
================================

- Release 1.4 is not signed off. R30 and R31 failed ``slack`` or
  ``goals`` at 6.666 ns, ``clocks`` (clock-pin slew) and the own clock
  report (insertion and skew at the slow corner) as given above, and
  ``rebuilt`` and ``record`` because no 1.4 views or figures are
  committed. R32 failed the clock report again (2.860 ns, 0.954 ns),
  ``clocks`` on 4 pins (157.8 ps) and ``electrical`` on one SRAM address
  pin; its other results were not read. The open items stand in tb/pending.
- R29's flow is a3e61cf's with the RSZ-0074 fallbacks of fad2b12 in its
  repair rounds, and its third round was replaced by its second round's
  database after the crash, so its 150 MHz figures (setup -0.199 ns) are
  below what a3e61cf's flow gave in R26.
- The breakdown of R29 was taken after the levers had been built, and
  levers 1 and 2 were built and measured together.
- A clean ``make signoff`` started at a600bac at 02:30 UTC was stopped in
  its tree stage at 03:07, because R30 showed that its flow misses setup.
- R30's synthesis and placement ran at 92771e2, whose synthesis inputs
  and flow scripts up to placement equal those of the later commits; its
  later stages were rerun by their stamps as the scripts changed. R31
  and R32 started from copies of R30's build folder.
- One endpoint lost slack through the recovery stage below its 0.8 ns
  floor (section 3.3).
- The mutants of the command that survive on the 1.4 RTL include the
  ``~scan_mode`` term of u_context's read strobe; the bench is locked, so
  no test was added.
- The per-lever split of levers 1 and 2 and the saving of lever 4 rest on
  estimates; only the sum by class is measured by sign-off.
