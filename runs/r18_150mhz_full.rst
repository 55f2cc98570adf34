==================================================================
R18: 150 MHz baseline carried to GDS and signed off at both grades
==================================================================

1. What was run
===============

R18 is the flow of commit 07bf8b4 built for the 150 MHz grade
(``make GRADE=150 views``) in a clone with its own build folder, from
synthesis to GDS and views. Its stages up to global route are those of
R17, and it repeated R17's figures there exactly. The flow is unchanged
from release 1.0 apart from the grade file, so synthesis gave R14's netlist
(the ABC script takes no delay target) and every difference comes from
repair against the 6.666 ns period.

Both sign-off configurations were then run on the build from the clone
(``signoff run signoff/sqm150.toml -j 8`` and ``signoff/sqm.toml``). The
views of that build were written by the 1.0 model writer, so the models
were written again on a copy of the build with the padded-model generator
of release 1.0.1 at the 150 MHz grade, the own checks were run on that copy
at both periods (``make own-checks``), and both configurations were run once
more with ``--record`` from a clone of the speed-grade branch, with those
models under views/.

2. Flow figures
===============

The worst core_clk setup slack of the flow's own reports is compared with
R14 (release 1.0, built for 7.142 ns) in the following table.

==========================================  ========================  ========================
Stage                                        R18, 6.666 ns             R14, 7.142 ns
==========================================  ========================  ========================
Clock tree stage                             -0.008 ns, 2 endpoints    +0.058 ns
Global route, before repair                  -0.602 ns, 509            -0.619 ns, 356
Global route, after repair                   -0.083 ns, 12             -0.031 ns, 2
Detailed route                               -0.142 ns, 5              +0.079 ns
First ECO round, before / after              -0.649 / -0.054 ns        -0.365 / -0.259 ns
Second ECO round, after                      -0.013 ns, 1              -0.084 ns, 2
==========================================  ========================  ========================

The flow's view after routing is about 0.2 ns worse than sign-off's, as in
R13 and R14.

3. Sign-off
===========

Both runs passed every check but ``rebuilt`` and ``record``, which compare
with the committed views and recorded figures of release 1.0.1. The main
figures are given in the following table.

=================================  ==================  ==================  ==================
Figure                             sqm150 (6.666 ns)   sqm (7.142 ns)      R14, sqm
=================================  ==================  ==================  ==================
Setup slack, worst                 +0.192 ns           +0.446 ns           +0.043 ns
Hold slack, worst                  +0.031 ns           +0.031 ns           +0.062 ns
Placed cells                       86,176              86,176              85,290
Cell area                          1,334,555 um2       1,334,555 um2       1,318,951 um2
Power on the workload              99.5 mW             96.8 mW             95.9 mW
Static IR drop                     0.111%              0.108%              0.100%
Mutants, all / control             28 / 30, 20 / 20    27 / 30, 20 / 20    28 / 30, 20 / 20
=================================  ==================  ==================  ==================

The setup slack by clock, read with scripts/path_causes.tcl on sign-off's
slow extraction of each run, is given in the following table.

=============  ==================  ==================  =============================================
Clock          6.666 ns            7.142 ns            Worst path
=============  ==================  ==================  =============================================
core_clk       +0.192 ns           +0.668 ns           u_correlator.carries[13] to capture_high[111]
host_clk       +0.446 ns           +0.446 ns           host_out_ready to host_out_fifo_empty
fe_clk         +32.369 ns          +32.369 ns          fe_i[10] to u_intake.port_i[10]
crossings      +1.604 ns           +2.080 ns           u_core_rst_sync.stage2 to u_host_rst_sync.stage1
=============  ==================  ==================  =============================================

At 7.142 ns the core_clk paths gain 0.625 ns over R14 (+0.043 ns), above
the 0.476 ns that the shorter period takes. The worst path of the 140 MHz
grade is now a host_clk path from an input port.

4. Own checks
=============

On the copy with the padded models, ``make own-checks`` passed at both
periods. Insertion delay 2.592 ns, unscheduled skew 0.539 ns slow and
0.255 ns fast, hold-buffer share 0.48%, the SRAM offset rule met at all
eight macros at both periods with no hold cell on a macro input, and the
Liberty check within 1.9 to 2.1 ps below the flat slack in every group at
both periods and both corners. Floorplan, scan shift, four-state and the
reset runs with assertions passed.

5. Not done
===========

R18 is not a clean ``make signoff`` at one commit: its build was made at
07bf8b4, and its models were written again on a copy at a later commit of
the same flow. The release of the 150 MHz grade needs that clean run.
