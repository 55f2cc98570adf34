==========================================================
R16: release 1.0 timed at 150 MHz, setup misses by cause
==========================================================

1. What was run
===============

R14's final database (release 1.0) was timed at the slow corner with a
core_clk period of 6.666 ns, the period of the 150 MHz grade, and every
endpoint within 0.1 ns of failing was read back to the cause of its worst
path. Nothing in the design was changed.

The timing session is ``scripts/path_causes.tcl``. It reads the design as
the sign-off timing step does: the flow platform's copy of the slow cell
library (revision 0.1.3, where the kit holds 0.1.4) and the kit's SRAM
views, final.odb, the SDC, propagated clocks, on-chip variation with
recovery, removal and clock-gating checks on, and then sign-off's own
slow-corner extraction (slow_1p08V_125C.spef, capacitance already scaled
by 1.12). It writes every path end, the mean register clock arrivals, the
cell places and the full report of each path under the margin.
``scripts/path_causes.py`` reads that folder and writes the tables below.
Each mode took about 30 s at 4 threads::

    SQM_ODB=<R14>/final.odb SQM_SPEF=<sign-off>/parasitics/slow_1p08V_125C.spef \
    SQM_SDC=<copy>/sqm_func_6666.sdc SQM_OUT=<scratch>/func_6666 \
        openroad -no_init -exit scripts/path_causes.tcl
    python3 scripts/path_causes.py <scratch>/func_6666

The 6.666 ns constraints are copies of the two SDC files kept outside the
repository. In the functional copy the core_clk period, the five
``set_max_delay`` bounds of one core_clk period (reset ports and the four
clock crossings) and the six core_clk scan port budgets (25% of the
period, 1.786 to 1.667 ns) were changed. The shift-mode SDC holds no
core_clk figure, so its copy is unchanged.

2. Reproduction at 7.142 ns
===========================

With the committed SDC files the session repeats sign-off's figures of
the release run::

    worst setup 0.0428 ns, 25077 path ends                   (func, path_causes.tcl)
    path ends 25077, setup checks 19838
    worst slack +0.043 ns, failing 0, TNS 0.000 ns, within 0.1 ns 1
    path ends 19145, setup checks 19092                      (shift)
    worst slack +25.169 ns, failing 0, TNS 0.000 ns, within 0.1 ns 0

The figures are compared in the table below.

=============================  ==================  ==================
Figure                         Sign-off (R14)      This session
=============================  ==================  ==================
func, worst setup              +0.042784 ns        +0.0428 ns
func, setup checks             19,838              19,838
func, path ends                25,077              25,077
shift, worst setup             +25.169 ns          +25.169 ns
shift, path ends               19,145              19,145
=============================  ==================  ==================

The worst path is the same as sign-off's, from
``u_host_tx.word_index[1]`` to ``host_out_fifo_wdata[18]``.

The session's mean register clock arrival of core_clk is 2.282 ns late and
2.062 ns early over 8,371 registers.

3. Figures at 6.666 ns
======================

The functional mode misses setup, and shift mode is the same as at
7.142 ns.

=====  ===========  =========  ==========  ==================
Mode   Worst (ns)   Failing    TNS (ns)    Within 0.1 ns
=====  ===========  =========  ==========  ==================
func   -0.433       131        -9.713      156
shift  +25.169      0          0           0
=====  ===========  =========  ==========  ==================

Every failing endpoint is a core_clk setup check. 125 are register data
pins and 6 are clock-gate enables in the correlator. No crossing, recovery
or output check fails. The functional endpoint slack is spread as follows.

================  ==========
Slack (ns)        Path ends
================  ==========
-0.5 to -0.3      2
-0.3 to -0.2      3
-0.2 to -0.1      28
-0.1 to 0         98
0 to +0.1         156
+0.1 to +0.2      304
+0.2 to +0.5      708
+0.5 to +1.0      1,067
+1.0 and above    22,711
================  ==========

4. Classes of cause
===================

Each stage of a path (a driving cell with the wire to the next pin) is put
in one of three kinds. It is a weak stage when a ``_1`` cell or a buf_2
drives more than 50 fF, or when its output slope exceeds 1 ns. Otherwise
it is a long stage when the next cell on the path is more than 100 um away
by Manhattan distance, and a logic stage in every other case. The delay of
each weak and long stage beyond a reference stage delay of 0.16 ns (the
median of the 3,631 stages of these paths with at most 20 fF and 100 um)
is the weak and the placement part. The clock part is how late the launch
clock arrives against the mean late arrival plus how early the capture
clock arrives against the mean early arrival. The logic part is what
remains, so the four parts sum to minus the slack. The class is the
largest part. A path where none of the weak, placement and clock parts
reaches 0.1 ns is put down to logic depth.

The endpoints fall into the classes as follows.

=================================  =======  ======  =========  ========  =====================================================
Class                              Failing  Within  Worst      TNS       Worst path and its figures
                                            0.1 ns  (ns)       (ns)
=================================  =======  ======  =========  ========  =====================================================
\(a) placement distance            25       46      -0.103     -1.054    u_correlator.chips_6[4] to carries[19], 23 stages,
                                                                         933 um along the path (427 um direct), placement
                                                                         part +0.72 ns, weak +0.25 ns
\(b) weak driver on a long net     106      107     -0.433     -8.659    u_host_tx.word_index[1] to host_out_fifo_wdata[18],
                                                                         16 stages, 1,685 um (811 um direct), ``_101998_``
                                                                         a22oi_1 driving 152 fF over 736 um, slope 1.95 ns,
                                                                         1.65 ns; weak part +2.20 ns
\(c) logic depth                   0        1       +0.096     0         lost_dumps[0] to lost_dumps[29], 27 stages, longest
                                                                         net 92 um, no weak stage
\(d) clock arrival                 0        2       +0.019     0         u_context_swap.index[0] to the slot clock gate of
                                                                         channel 0, capture 1.471 ns against a mean of 2.062
                                                                         ns; clock part +0.64 ns, placement +0.57 ns
=================================  =======  ======  =========  ========  =====================================================

The weak-driver class is steady under the reference delay. With 0.12 ns
it holds 104 failing endpoints and with 0.20 ns 107; placement distance
holds 27 and 18, logic depth 0 and 4, clock arrival 0 and 2. Of the weak
parts of that class, 57% lie on stages whose net reaches over 100 um.

Because several causes often meet on one path, the thresholds that each
path crosses are also counted.

=============================================  =======  ======
Threshold crossed on the worst path            Failing  Within
                                                        0.1 ns
=============================================  =======  ======
a net over 300 um                              89       124
weak cell over 50 fF or slope over 1 ns        121      132
clock part over 0.2 ns                         6        4
misses even at 0.16 ns per stage               0        0
=============================================  =======  ======

The paths have 7 to 44 stages (median 22) and run a median of 1,345 um
between successive cells for 534 um between launch and capture. At the
reference stage delay every one of them would fit the period, so no
endpoint fails on depth alone. The ten paths with a clock part over 0.2 ns
all end on correlator clock-gate enables, whose gates sit 0.46 to 0.82 ns
earlier in the tree than the mean register.

5. Register groups
==================

The groups with failing endpoints, by start and end register (bit indices
removed), are listed from the worst slack. The worst path's costliest
stage is given for each.

=====================================================  ====  ======  ======  =======  ===========================================
Start group to end group                               Fail  Within  Worst   TNS      Costliest stage of the worst path
                                                             0.1 ns  (ns)    (ns)
=====================================================  ====  ======  ======  =======  ===========================================
u_host_tx.word_index to host_out_fifo_wdata            3     4       -0.433  -0.549   a22oi_1, fo 1, 152 fF, 1.95 ns, 736 um
u_correlator.carries to accumulators                   9     3       -0.364  -1.000   o21ai_1, fo 1, 57 fF, 0.88 ns, 229 um
u_host_rx.address to resp_data                         2     1       -0.295  -0.373   o21ai_1, fo 1, 53 fF, 0.79 ns, 228 um
u_correlator.carries to capture_high                   5     4       -0.247  -0.557   o21ai_1, fo 1, 57 fF, 0.88 ns, 229 um
u_context_swap.phase to context_ren                    1     0       -0.237  -0.237   nand4_1, fo 1, 112 fF, 2.00 ns, 510 um
u_butterfly.s1_sum to power_top                        1     4       -0.183  -0.183   xnor2_1, fo 3, 117 fF, 1.51 ns, 333 um
u_context_swap.index to max_gate enables               1     0       -0.182  -0.182   nor3_1, fo 1, 62 fF, 1.22 ns, 325 um
u_metric.state to asymmetry_step                       5     0       -0.178  -0.629   nor2_1, fo 2, 60 fF, 0.79 ns, 47 um
u_config_gate.enable to u_config.blank_config          5     0       -0.156  -0.695   nand3_1, fo 1, 103 fF, 1.63 ns, 514 um
u_butterfly.s1_sum to power_bottom                     2     1       -0.154  -0.192   xnor2_1, fo 3, 117 fF, 1.51 ns, 333 um
u_sample_fifo.read_bin to u_blanker.magnitude_i        2     1       -0.152  -0.213   buf_2, fo 8, 73 fF, 0.24 ns, 7 um
core_host_flush to host_out_fifo_wdata                 2     3       -0.150  -0.258   buf_2, fo 2, 168 fF, 0.44 ns, 21 um
u_context_swap.index to context_addr                   3     0       -0.144  -0.274   o21ai_1, fo 1, 82 fF, 1.24 ns, 485 um
u_host_rx.target to u_config.write_data                8     1       -0.144  -0.565   nand2_1, fo 1, 163 fF, 1.52 ns, 564 um
u_correlator.chips_6 to carries                        2     6       -0.135  -0.239   sdfrbpq_1, fo 2, 84 fF, 0.54 ns, 432 um
u_butterfly.weight_top to s1_sum                       4     1       -0.115  -0.291   sdfrbpq_1, fo 3, 118 fF, 0.75 ns, 505 um
u_correlator.channel to u_ca_code.selector             1     1       -0.114  -0.114   sdfrbpq_1, fo 3, 95 fF, 0.49 ns, 23 um
u_context_swap.phase to context_din                    4     3       -0.103  -0.282   a22oi_1, fo 1, 53 fF, 0.72 ns, 278 um
metric_host_rdata to u_metric.asymmetry_step           2     0       -0.102  -0.105   inv_1, fo 3, 124 fF, 0.78 ns, 14 um
u_context_swap.index to slot_gate enables              4     3       -0.093  -0.254   nor2_2, fo 1, 67 fF, 0.46 ns, 339 um
u_metric.count_q to metric_store_din                   2     0       -0.093  -0.143   nor3_1, fo 2, 47 fF, 0.95 ns, 313 um
u_metric.u_divider.mode to remainder                   7     1       -0.071  -0.278   buf_1, fo 8, 55 fF, 0.35 ns, 68 um
u_context_swap.acc_delay to accumulators               16    28      -0.070  -0.661   buf_1, fo 8, 64 fF, 0.41 ns, 24 um
u_context_swap.frac_delay to code_frac                 8     0       -0.067  -0.436   sdfrbpq_1, fo 3, 102 fF, 0.53 ns, 546 um
u_butterfly.work1_word to s1_sum                       3     10      -0.063  -0.116   sdfrbpq_2, fo 2, 138 fF, 0.38 ns, 732 um
u_blanker.stage to u_blanker.product                   4     5       -0.051  -0.137   o21ai_1, fo 1, 32 fF, 0.52 ns, 163 um
u_notch.floor_level to floor_level                     4     12      -0.020  -0.042   nor2b_2, fo 2, 38 fF, 0.14 ns, 199 um
=====================================================  ====  ======  ======  =======  ===========================================

Fifteen further groups hold one or two failing endpoints each, none
worse than -0.080 ns. The script prints all 60 groups.

The main groups are taken in turn below, with the cause read from the
worst path and the direction of a fix. None of these fixes
was tried.

u_host_tx.word_index to host_out_fifo_wdata
    The word select fans out through buf_1 and buf_2 cells (fanout10384 to
    fanout9226, 46 to 97 fF each) and ends in the a22oi_1 that drives one
    pin 736 um away at the host FIFO. Weak part +2.20 ns, of which
    ``_101998_`` alone costs 1.49 ns over the reference stage, more than three
    times the miss. Upsizing it or a buffer at mid-span comes first.
    Placing the select logic near the FIFO is the lasting fix.

u_correlator.carries to accumulators and capture_high
    Paths of 26 to 28 stages. The costliest stages are o21ai_1 cells on
    57 fF over 229 um and buf_2 fanout cells on 64 to 102 fF; the weak part
    is +0.97 ns. Sizing first. The carry chain is deep enough that a
    pipeline register (RTL retiming) is the robust fix if sizing is not
    enough.

u_correlator.chips_6 to carries
    The chips_6 flop itself (sdfrbpq_1) drives 84 fF over 432 um, then
    buf_1 fanout cells on 84 to 103 fF. A stronger flop or a buffer at the
    flop, and placing the chip registers nearer the carry logic.

u_host_rx.address and target to resp_data and u_config.write_data
    Single-size o21ai_1 and nand2_1 cells on 53 to 163 fF over 228 to
    564 um with slopes of 0.79 to 1.52 ns, behind buf_1 fanout trees
    (fanout10427 and fanout6775, 95 and 116 fF). The address path runs
    1,908 um for 270 um direct. Sizing and buffering of the long nets.

u_config.u_config_gate.enable to blank_config
    Nine stages only. The enable flop (sdfrbpq_1) drives 174 fF, a nor3_1
    drives 86 fF over 338 um and a nand3_1 103 fF over 514 um, with slopes
    of 1.1 to 1.67 ns. Weak part +3.94 ns against a miss of 0.156 ns, so
    sizing these three cells is the first fix to try.

core_host_flush to host_out_fifo_wdata
    The flush flop (sdfrbpq_2) drives 81 fF over 626 um, and a buf_2 drives
    168 fF. Buffering at the flop, or a copy of the flush register beside
    the host FIFO (RTL duplication).

u_context_swap.phase and index to context_ren, context_addr, context_din
    Single-size cells drive the nets to the u_context SRAM pins: nand4_1 on
    112 fF over 510 um with a 2.00 ns slope to context_ren, o21ai_1 on
    82 fF over 485 um to context_addr, a22oi_1 and buf_1/buf_2 fanout cells
    on 53 to 190 fF over up to 650 um to context_din. Sizing of the last
    driver and buffering of the run to the macro.

u_context_swap.index and phase to the channel clock-gate enables
    The clock gates take their clock 0.46 to 0.82 ns ahead of the mean
    register, and the paths are long (2,029 to 2,123 um, nets of up to
    342 um). Five of the seven slot-gate endpoints are classed placement
    and two clock, and the max-gate endpoint weak, but each of them loses
    0.46 to 0.82 ns to the early gate clock. Registering the enable one cycle earlier in the
    RTL removes the early capture. Otherwise the enable logic must sit near
    the gates.

u_metric.state to asymmetry_step
    Local fanout, not distance. nor2_1 on 60 fF over 47 um and buf_1
    fanout cells on 52 to 73 fF within 8 um; seven weak stages, weak part
    +2.26 ns. Sizing.

u_butterfly.s1_sum to power_top and power_bottom
    One xnor2_1 drives three pins, 117 fF over 333 um, with a 1.51 ns slope
    and 1.30 ns of delay, in a 25-stage path. Sizing of that cell.

u_butterfly.weight_top to s1_sum
    The weight_top flop (sdfrbpq_1) drives 118 fF over 505 um and is
    followed by buf_2 fanout cells over 137 to 180 um. A stronger flop and
    placement of the weight registers nearer the multiplier.

u_sample_fifo.read_bin to u_blanker.magnitude_i
    26 stages over 2,290 um for 1,254 um direct, through buf_2 fanout cells
    on 63 to 73 fF; weak part +0.75 ns, placement +0.71 ns. Buffering with
    stronger cells along the run, and placement of the blanker's input
    logic nearer the sample FIFO.

The largest group by count, u_context_swap.acc_delay to accumulators (16
failing, 28 more within 0.1 ns, none worse than -0.070 ns), is a buf_1
and buf_2 fanout tree over 3,528 um of path; stronger buffers or one copy
of acc_delay per channel group would remove it.

6. What was not checked
=======================

- Hold and the fast and typical corners at 6.666 ns. Register-to-register
  hold does not depend on the period, but it was not timed here.
- The ``signoff`` command itself at 6.666 ns; its setup was reproduced in
  a separate session, and only the slow corner's figures were compared.
- The SRAM offset rule and the Liberty model at the new period.
- Any of the fixes named above, and whether the flow's repair, given the
  6.666 ns period from synthesis on, would close these paths by itself.
- The classes rest on fixed thresholds (50 fF, 1 ns, 100 um, 0.16 ns,
  0.1 ns); the shift of the class counts with the reference delay is
  given in section 4, the other thresholds were not varied.
