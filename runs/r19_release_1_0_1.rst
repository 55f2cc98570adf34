=========================================================
R19: clean make signoff and the release run of 1.0.1
=========================================================

1. What was run
===============

Release 1.0.1 changes only the hand-off timing models and their check.
``flow/views.tcl`` writes the raw model with ``write_timing_model`` and each
port's flat derated slack by transition, a second session times the raw
model on a shell as a chip does, and ``flow/liberty_pad.py`` pads every fe,
host and scan port arc by the difference, less 2 ps, with a second, early
clock-to-output arc on each output. ``scripts/liberty_check.tcl`` now reads
each corner's model with a plain ``read_liberty`` under the chip's derates
and holds every port to +5 / -50 ps of the flat slack. The method is given
in the specification, section 11.

- R15: ``make signoff`` in a fresh clone of commit d9b1f36 with an empty
  build. The layout came out equal to R14's, and ``SIGNOFF FAIL`` with 30
  checks passed and only ``rebuilt`` failed: the rebuilt typical model
  listed the three setup arcs of ``core_rst_n`` in another order than the
  committed one, with the same values. ``write_timing_model`` orders a
  pin's arcs differently from run to run, so the generator now sorts them
  by related pin, type and condition (commit 3e84954).
- R19: ``make signoff`` in a fresh clone of commit 3e84954 with an empty
  build, started 07:31 UTC, ended 09:53 UTC (2 h 22 min). Flow steps ran at 4
  threads and the sign-off run at 8.
- ``signoff run signoff/sqm.toml -j 8 --release`` on R19's build from a
  fresh clone of the commit that adds this record, beside the project's
  lock (section 7; not run when that commit was made).

2. Layout unchanged
===================

R19's databases are those of R14, the run of release 1.0, as the following
checksums show. The GDS differs only in the date fields of its library and
structure headers: a record-by-record comparison that skips those two
record types found all 10,050,502 records equal.

======================  ================================  ========
File                    MD5 (R19)                         R14
======================  ================================  ========
synth.v                 dae9dd8f5db1f0168eb6e7867ae9bf6b  equal
5_place.def             20baf96193375fb29a6f3908b3bf5783  equal
7_route.def             811a8290f02adb2cdcdd35967e60939c  equal
final.odb               a31fc87687bbe71233649a9f72fcf923  equal
final.def               bcc69245c5d527b1944cd23b06f3f581  equal
views/sqm.v             7e1f1924f81830642bd7b7353159b3dc  equal
======================  ================================  ========

The flow's stage figures are therefore R14's, given in the record of R14.
The layout picture of 1.0 (runs/r13_final.png) stands for 1.0.1.

3. Sign-off
===========

The sign-off run of R19's ``make signoff`` ended as follows. The record
check passed, so runs/signoff.csv was not written again.

::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        39 of 39 items passed, 213 s
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sqm: 31 passed; not applicable: lock, frozen, levels

Setup slack +0.043 ns, hold slack +0.062 ns, power 95.9 mW, static drop
0.100%, coverage 99.3% of lines and 99.1% of branches, mutants 27 of 30
(survivors: the stage_bfly bit of ``hop_done``, ``host_in_word_valid`` and
``u_fe_open_sync.q``) and 20 of 20 in control logic, all equal to R14's.
R15 gave the same figures.

4. Liberty check
================

The check of R19 (``make check-liberty`` in ``make own-checks``) compared
the rebuilt models, equal to the committed ones, with the flat final
database. Every group passed at both corners. The largest optimism is the
largest model slack above the flat one, and the largest pessimism the
largest model slack below it, over every port of the group, for setup and
hold at inputs and late and early clock-to-output at outputs.

The results are given in the following table (ns, model slack minus flat
slack, so a negative optimism is a margin).

==============  ==========  =====================  =====================  =====================  =====================
Group           Check       Slow, optimism         Slow, pessimism        Fast, optimism         Fast, pessimism
==============  ==========  =====================  =====================  =====================  =====================
fe inputs       setup       -0.0020                0.0020                 -0.0019                0.0020
fe inputs       hold        -0.0020                0.0021                 -0.0020                0.0020
host inputs     setup       -0.0019                0.0020                 -0.0019                0.0020
host inputs     hold        -0.0020                0.0021                 -0.0020                0.0020
host outputs    late        -0.0019                0.0021                 -0.0020                0.0020
host outputs    early       -0.0020                0.0021                 -0.0019                0.0021
scan inputs     setup       -0.0020                0.0020                 -0.0020                0.0020
scan inputs     hold        -0.0020                0.0020                 -0.0020                0.0021
scan outputs    late        -0.0020                0.0020                 -0.0020                0.0021
scan outputs    early       -0.0020                0.0020                 -0.0020                0.0021
==============  ==========  =====================  =====================  =====================  =====================

Against the models of release 1.0 the largest optimism was 0.366 ns at the
inputs and 0.078 ns in output hold at the slow corner, and 0.149 ns and
0.053 ns at the fast corner.

The timer takes the late arc for setup and the early arc for hold. With
one arc, the late arrival divided by 1.05 equals the early arrival divided
by 0.95, and the check prints the gap for every output::

    arcs host_outputs  late arrival / 1.05 - early arrival / 0.95, rising: 0.0458 to 0.0694 ns
         host_out_valid: late arrival 2.4008 ns, early arrival 2.1286 ns, arcs:
    host_clk -> host_out_valid Reg Clk to Q
      Condition: scan_mode+!scan_mode
      ^ -> ^ 2.29:2.29
      ^ -> v 2.25:2.25
    host_clk -> host_out_valid Reg Clk to Q
      Condition: scan_en+!scan_en
      ^ -> ^ 2.24:2.24
      ^ -> v 2.21:2.21
    arcs scan_outputs  late arrival / 1.05 - early arrival / 0.95, rising: 0.0447 to 0.0878 ns
    PASS liberty check at the slow corner

The late arrival of host_out_valid, 2.4008 ns, is 1.05 times the late arc
(2.29 ns at its load), and the early arrival, 2.1286 ns, 0.95 times the
early arc (2.24 ns). At the fast corner the gap was 0.034 to 0.047 ns at
the host outputs and 0.026 to 0.061 ns at the scan outputs.

The same check on the models of release 1.0 (views/ at commit b547392),
against the same flat tables of R14's database, failed in every group at
both corners::

    model sqm_slow.lib against the flat timing at the slow corner, limits +0.005 / -0.050 ns
    FAIL fe_inputs        25  setup     +0.2308  fe_i[10]                    -0.2113  fe_i[11]
    FAIL fe_inputs        25  hold      +0.2234  fe_i[10]                    -0.2038  fe_i[11]
    FAIL host_inputs      35  setup     +0.3662  host_out_ready              -0.2749  host_in_valid
    FAIL host_inputs      35  hold      +0.3070  host_in_data[29]            -0.2536  host_in_valid
    FAIL host_outputs     35  late      +0.0039  host_out_data[4]            -0.0006  host_out_data[24]
    FAIL host_outputs     35  early     +0.0609  host_out_data[24]           -0.0373  host_in_ready
    FAIL scan_inputs       8  setup     +0.2955  scan_in[4]                  -0.2206  scan_in[6]
    FAIL scan_inputs       8  hold      +0.2894  scan_in[4]                  -0.2184  scan_in[6]
    FAIL scan_outputs      8  late      +0.0012  scan_out[6]                 -0.0002  scan_out[1]
    FAIL scan_outputs      8  early     +0.0784  scan_out[3]                 -0.0394  scan_out[7]
    arcs host_outputs  late arrival / 1.05 - early arrival / 0.95, rising: -0.0000 to 0.0000 ns
    arcs scan_outputs  late arrival / 1.05 - early arrival / 0.95, rising: -0.0000 to 0.0000 ns
    FAIL liberty check: 5 group(s) at the slow corner

    FAIL host_inputs      35  setup     +0.1490  host_out_ready              -0.1150  host_in_valid
    FAIL scan_outputs      8  early     +0.0530  scan_out[5]                 -0.0205  scan_out[7]
    FAIL liberty check: 5 group(s) at the fast corner

In the lines of the 1.0 models, a negative pessimism means that even the
best port of the group was optimistic.

5. Own checks
=============

``make own-checks`` passed every part, with R14's figures: insertion delay
2.544 ns, unscheduled skew 0.522 ns slow and 0.259 ns fast, the SRAM offset
rule met at all eight macros with no hold cell on their inputs (worst input
hold +0.037 ns fast at u_metric_store), hold-buffer share 0.50%, the
Liberty check of section 4, the floorplan check, the scan shift through 8
chains (1,460 scan_clk cycles), the four-state simulation and the reset runs
with assertions. The run ended with ``make signoff PASSED``.

6. Not checked
==============

The models are padded and judged at an ideal input transition and 20 fF on
each output, the conditions of the block's own timing. The reset pins'
arcs are neither padded nor judged. The typical model is padded the same
way but has no check, since sign-off times only the slow and fast corners.
The ``lock`` check was not applicable in R19's own sign-off run, which ran
from a clone outside the project's folder. The release run compares the
lock.

7. Release run
==============

Added with the next commit.
