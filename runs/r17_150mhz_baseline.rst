===============================================
R17: 150 MHz grade, baseline to global route
===============================================

1. What was run
===============

R17 is the unchanged flow of commit 12948e7 built for the 150 MHz grade
(``core_clk`` at 6.666 ns), on 4 threads, from synthesis through the
route stage's repair on the global routes::

    make synth BUILD=<build>/sqm GRADE=150
    SQM_STOP_AFTER=global_route make route BUILD=<build>/sqm GRADE=150

The only inputs that differ from R14 (release 1.0, 7.142 ns) are the grade
file ``constraints/sqm_grade_150.sdc`` and the synthesis delay target that
is taken from it. Synthesis took one minute and the stages after it 33.
Detailed routing, the ECO rounds and sign-off were not run, so no figure
below is a sign-off figure.

2. Constraints of the two grades
================================

Each grade sets the ``core_clk`` period once, in its grade file, and
``sqm_func.sdc`` takes from it the clock, the five ``set_max_delay``
bounds (resets and the four crossings) and the scan budgets of chains 0 to
5 (a quarter of the period, rounded up to the picosecond: 1.786 ns at
7.142 ns, 1.667 ns at 6.666 ns). The flow reads the grade file ahead of
each mode's SDC, and synthesis takes its period from it.

That the 140 MHz grade is unchanged was shown in OpenROAD on R14's
``final.odb``: the SDC of each mode before the change (func and shift
from commit 797f21d) and after it (grade file, then the mode's SDC) were
each read in a session of its own and written back, with the flow's own
procedures (``SDC_FILES`` holding the files of one case)::

    source flow/settings.tcl
    source flow/lib.tcl
    set ::clock_tree_built 1
    read_kit 0
    read_db <R14 build>/final.odb
    read_checked_sdc $::env(SDC_FILES)
    write_sdc -no_timestamp -digits 6 <case>.sdc

The func outputs are
byte-identical (399 lines, md5 037cff6f...), and so are the shift outputs
(371 lines, md5 f5608116...). The 150 MHz func output differs from the
140 MHz one in exactly 18 lines: the clock period, the 12 scan budgets of
the ``core_clk`` chains and the 5 bounds.

``signoff validate`` accepts signoff/sqm.toml, signoff/sqm150.toml and
signoff/sqm150.limits.toml. ``signoff run --early`` on R14's
``4_global_place.odb``, which is byte-identical to R17's, passed lock, sdc
(23 items), constrained (19) and exceptions (3) with either configuration
(``max_delays_ns`` 47.142 and 46.666). ``signoff run signoff/sqm150.toml
--only design,bench -j 4`` passed design (14 items) and bench (18 items,
every run at ``core_clk`` 6.666 ns, ``bench_hop_cycles`` 2048), and
scripts/reset_assert.sh, which now reads the period from the grade file,
passed at both grades (7.142 and 6.666 ns).

3. Baseline results
===================

Note that ABC's script in flow/settings.tcl has no ``{D}``, so the delay
target of ``abc -D`` does not reach the mapping: R17's ``synth.v`` is
byte-identical to R14's (66,770 cells), and so is ``4_global_place.odb``,
since global placement does not read the timing. The grades part from the
placement repair on.

The following table gives the flow's own report lines (slow corner setup
for ``core_clk``, which holds every failing endpoint, and standard-cell
area) for R17 and R14, from their logs and stage reports.

========================================  ============================  ============================
Stage                                     R17, 6.666 ns                 R14, 7.142 ns
========================================  ============================  ============================
Placement repair, rebuffer chains         6 chains, 99 cells removed    none
Placement (ideal clocks)                  -1.050 ns, 1 endpoint         +0.021 ns, 0
Placement, standard-cell area             1,223,702 um2 (81,218 cells)  1,214,659 um2 (80,761)
Tree stage (propagated clocks)            -0.008 ns, 2 (TNS -0.012)     +0.058 ns, 0
Tree stage, fast hold (flow's estimate)   -0.071 ns, 55                 -0.071 ns, 56
Tree stage, standard-cell area            1,318,388 um2                 1,307,413 um2
Global route, before repair               -0.602 ns, 509 (TNS -92.94)   -0.619 ns, 356 (TNS -63.69)
Global route, standard-cell area          1,323,574 um2                 1,312,539 um2
Global route, after repair                -0.083 ns, 12 (TNS -0.365)    -0.031 ns, 2 (TNS -0.046)
After repair, standard-cell area          1,333,266 um2                 not reported
========================================  ============================  ============================

R14's route log has no area line after the repair on the global routes.
Its routed database, which adds the antenna diodes, held 1,317,924 um2.

The placement figure of R17 is one path, from
``u_fft_sequencer.stage_parity[10]`` to ``output_b_din[17]``, through a
series of 38 sg13g2_buf_1 rebuffer cells (``rebuffer14512`` to
``rebuffer14548`` and ``rebuffer14155``) that add 4.8 ns. The stage's last
``repair_timing`` had reported +0.100 ns with no violating endpoint; which
round built the series was not traced. At the tree stage the worst paths
start at the same register and end at ``output_b_din[24]`` and
``output_b_din[19]`` (-0.008 and -0.003 ns, 45 levels). At global route
the worst endpoints are ``u_blanker.stage[1]`` to ``u_blanker.product[*]``
(45 to 52 levels) and the butterfly's twiddle products. The shift stage's
figures are R14's to within 3 ps (``scan_clk`` hold -0.034 ns on 10
endpoints on the flow's estimate, which the shift ECO round mended in
R14).

The 6.666 ns baseline thus reads about as R14 did before the repair on the
global routes (-0.602 against -0.619 ns) for 0.8% more cell area, and
leaves 12 endpoints at up to -0.083 ns after it, where R14 left 2 at
-0.031 ns and then closed at sign-off with +0.043 ns after the ECO rounds.
The route stage's floor of -0.70 ns was not reached, so the full flow would
have gone on to detailed routing.

4. Timing-driven global placement
=================================

flow/place.tcl runs ``global_placement`` without ``-timing_driven``, with a
comment that the mode stays off on this kit. No run record or log gives a
reason. It was tried on a copy of R17's ``3_pdn.odb`` in sessions of their
own after the baseline had ended, with flow/place.tcl as it stands apart
from the one line (copies of the script outside the repository).

With ``-timing_driven`` the placement ran to the end in 4 minutes (2 without)
with no error or hang. In this OpenROAD (26Q2) each timing-driven
iteration runs ``repair_design`` and a full rebuffering and keeps their
changes ("keep resizer changes at: 1"). The first, at overflow 0.63, ended
with 10,243 buffers (+9.4% of cell area); the second, at overflow 0.19,
removed 10,409 buffers and inserted 7,821. After the second the
wirelength ran away while the overflow fell::

    [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
    [INFO GPL-0101]    Iter: 603, overflow: 0.194, keep resizer changes at: 1, HPWL: 2963576483
          620 |   0.1543 |  2.885618e+06 |   -2.69% | ...
          650 |   0.1383 |  3.216026e+06 |   +9.95% | ...
          674 |   0.0981 |  4.227037e+06 |          | ...

The placer stopped at the overflow target with 4.23 m of HPWL against
2.47 m without the mode. This is the fault reported for OpenROAD's
placer as "gpl: Wrong buffer placement during timing-driven GPL" (open
at the time of writing): after a kept repair changes the netlist, the
Nesterov step keeps its old momentum, so the placement goes on along the
old trajectory and the new buffers land far from their drivers. Here a
buffer after ``u_host_fifo_rst_sync.stage2`` drove 0.54 pF. Nothing in the
log points at the kit, the scan cells, the clock muxes or the Liberty
views: both trials printed no error and no warning besides the router's
notes on nets of over 1,000 pins, which the baseline prints too.

The following table compares the trial with R17 at placement (the
unchanged detail step of flow/place.tcl on each global placement).

============================================  ====================  ====================  ====================
Placement                                     R17                   timing-driven         timing-driven,
                                                                                          repairs not kept
============================================  ====================  ====================  ====================
Global placement HPWL                         2.474 m               4.227 m               2.480 m
Rebuffer chains removed                       6 (99 cells)          8 (115 cells)         10 (133 cells)
Setup, ``core_clk`` (ideal clocks)            -1.050 ns, 1          -0.610 ns, 27         -0.541 ns, 5
TNS                                           -1.050 ns             -6.760 ns             -1.086 ns
HPWL after detailed placement                 3.682 m               4.856 m (+32%)        3.693 m (+0.3%)
Standard-cell area                            1,223,702 um2         1,237,894 um2         1,223,809 um2
============================================  ====================  ====================  ====================

The third column is the same trial with ``-keep_resize_below_overflow 0``,
which makes both timing-driven iterations virtual: the repairs are undone
and only the net weights stay. It placed in 4 minutes, to the baseline's
wirelength, and the detail step then read about as the baseline did. In
R17 and in this trial the worst path runs through a series of 38 and 40
sg13g2_buf_1 rebuffer cells, so the worst slack at placement is set by the
repair and says little about the placer. In the kept-repair trial the
worst path (30 levels) carries 8 of the new buffers, and 27 endpoints
fail.

Both trials reported a worst slack of -15.27 ns inside the placer at each
timing-driven iteration, unchanged by the repairs. Which path that is was
not read. Neither trial was taken further than placement, so their effect
at global route is not known.

The comment in flow/place.tcl now gives this reason. Timing-driven mode
stays off until the placer's fault is mended. The virtual mode can be
tried again once the repair no longer builds rebuffer series, since only
then can its effect be seen at placement.

5. What was not checked
=======================

- Detailed routing, the ECO rounds, the views and sign-off of the 150 MHz
  grade. ``signoff run signoff/sqm150.toml`` was run only as ``--early`` on
  R14's global placement and with ``--only design,bench``. Gate simulation
  needs a final netlist and was not run.
- ``make ci-place`` and scripts/ci.sh after the change.
- The SRAM clock offset band of the tree stage (1.10 to 1.30 ns) is the
  140 MHz grade's. At 6.666 ns the SRAM input paths keep about 5.6 ns less
  the offset, and the output paths 0.6 ns plus the offset (the budgets of
  the specification's Timing budgets section, Early SRAM clock, with the
  period changed), so the band was left as it is.
