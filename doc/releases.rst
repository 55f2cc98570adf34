===============================
Stitchwort-SQM release history
===============================

.. sectnum::
   :suffix: .

Stitchwort-SQM is one flat block, ``sqm``, in IHP SG13G2 with eight kit
SRAMs. Each release was built by one clean ``make signoff`` at one commit
from an empty build, and released by ``signoff run --release`` of each of
its sign-off configurations on the same build from a fresh clone of the
release commit. Between the build commit and the release commit only
documents and run records changed: the README, doc/ and runs/, and also
the header line of the offset report for 1.0, which no flow stage reads,
and scripts/model_arcs.py for 1.1, which prints a table of the integration
notes and which no flow stage or check reads. A release is built again by
checking out its release commit and running ``make signoff``.

The releases up to 1.2 are described below, each with the figures of the
run that built it. The run records under runs/ hold the tool lines, and
they are cited by run name and section.


Release 1.0
===========

Release 1.0 is the first release of the block, with its LEF and Liberty
views and the offset report.

The RTL was frozen at commit badff4a with the outline of 3,728.16 x
933.66 um (247 rows, 7,767 sites) in a die of 3,751.20 x 956.34 um,
derived from its scan netlist of 65,936 cells at 52%. One RTL change
followed, with its reason from R07 and R08. The configuration read has a
second register stage, because the read mux missed setup by 0.68 ns across
the strip, and a register read takes one cycle more. Synthesis maps the
register arrays to flip-flops word by word and keeps state encodings, so
that the ``rtl`` check pairs every flip-flop with its RTL name. The netlist
has 66,762 cells (R10).

Release 1.0 was built from commit 37db54c by R14's ``make signoff`` in a
fresh clone with an empty build (``SIGNOFF PASS``, and ``make signoff
PASSED`` with every own check passing). It was recorded on the same build
with ``--record``, which left runs/signoff.csv unchanged, and released by
``signoff run signoff/sqm.toml --release`` on the same build from a fresh
clone of commit cf059ba: ``SIGNOFF PASS``, 32 checks passed, ``frozen``
and ``levels`` not applicable, nothing open. The release record was
committed in b547392. Its setup slack is +0.043 ns at 7.142 ns and its hold
slack +0.062 ns (R14). The worst setup paths and the trials on their weak
drivers are in the run record R14, section 6.

The timing models of 1.0 held the block's delays without its derates and
one clock-to-output arc for both checks. Under the chip's derates their
input slack was up to 0.366 ns optimistic at the slow corner and 0.149 ns
at the fast corner, and their output hold slack up to 0.078 ns (R14).
Release 1.0.1 fixes this, and the chip adds no margin for it.


Release 1.0.1
=============

Release 1.0.1 is the layout of 1.0 with new timing models. They are padded
to the block's flat derated timing, with an early clock-to-output arc per
output, and the Liberty check times them under the chip's derates.

It was built by R19's ``make signoff`` at commit 3e84954 in a fresh clone
with an empty build (``SIGNOFF PASS``, 31 checks passed, ``lock``,
``frozen`` and ``levels`` not applicable, and ``make signoff PASSED`` with
every own check passing). It was released by ``signoff run
signoff/sqm.toml --release`` on the same build from a fresh clone of
commit ff4fc7b: ``SIGNOFF PASS``, 32 checks passed, ``frozen`` and
``levels`` not applicable, nothing open. The record of the release run was
added in the commit after ff4fc7b. R19's final DEF and routed DEF are
byte-identical to R14's, so the layout, the GDS and every layout figure of
1.0 are unchanged. The run record R19 gives the Liberty check by group at
the slow and fast corners, and its failing run on the models of 1.0.

The views of 1.0.1 are views/sqm.lef (unchanged) and views/sqm_slow.lib,
sqm_typ.lib and sqm_fast.lib at the release commit ff4fc7b, equal to R19's
rebuilt views and held by ``[[rebuilt]]``, and the offset report
constraints/sqm_offsets.sdc (R14). GDS, SPEF for each corner, the netlists
and the SDC for ``func`` and ``shift`` are rebuilt with ``make views``.

The integration notes of release 1.0.1 gave output arcs in their model
table that scripts/model_arcs.py does not reproduce from the models of
1.0.1 (3.102 ns against 2.997 ns for the late host output arc at the slow
corner, while the input rows agree), and how they were read was not kept.
From 1.1 on the table is printed by that script.


Release 1.1
===========

Release 1.1 adds the 150 MHz grade of ``core_clk`` (6.666 ns) beside the
140 MHz grade (7.142 ns), on one netlist, one layout and one GDS built and
repaired for 6.666 ns. The layout, clock tree and timing models are new.
The RTL, outline and pins are unchanged.

Targets
-------

Release 1.1 set the following targets of its own beside the locked
limits. The 150 MHz grade's setup bar is the locked limit of
signoff/sqm150.limits.toml, and the die area is a goal of both
configurations. signoff/sqm.toml has no bound on ``setup_slack_ns``,
because the worst path of another clock would then decide it (review
finding R24), so the 140 MHz grade's setup slack is given by clock.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Target of 1.1
     - Limit
     - R20
   * - sqm150 signs off, setup at 6.666 ns
     - slack >= 0
     - ``SIGNOFF PASS``, +0.192 ns (core_clk)
   * - sqm signs off on the same build, 7.142 ns
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``
   * - core_clk setup slack of the 140 MHz grade
     - gain of 0.476 ns over 1.0 (+0.043 ns), so +0.519 ns
     - +0.668 ns (gain 0.625 ns)
   * - Setup slack of the 140 MHz grade by clock
     - given
     - core_clk +0.668, host_clk +0.446, fe_clk +32.37, crossings +2.08 ns
   * - Outline
     - 1.0's
     - 1.0's (3,751.2 x 956.34 um)
   * - Hold-buffer share
     - 8% or less
     - 0.48%
   * - Insertion delay with offsets
     - 2.7 ns or less
     - 2.592 ns
   * - Unscheduled skew, every corner
     - 0.6 ns or less
     - 0.539 ns slow, 0.255 ns fast
   * - SRAM offset rule at both periods
     - met
     - met at all 8 macros at both periods, no hold cell on their inputs
   * - Static IR drop at the 150 MHz power
     - 3% or less
     - 0.111% at 99.5 mW
   * - Cell area, power
     - given beside 1.0
     - 1,334,555 um2 (1.0: 1,318,951, +1.2%); 99.5 mW at 150 MHz and
       96.8 mW at 140 MHz (1.0: 95.9 mW at 140 MHz)
   * - Butterfly read-to-write-back latency, floor tracker update
     - 8 cycles or less, one cycle
     - unchanged, because rtl/ is the same as at release 1.0 (review
       finding R27)

The grade was met by building and repairing for 6.666 ns, with no RTL
change and no new flow step. The way there is in four run records: R16
(where release 1.0 fails at 6.666 ns, by cause), R17 (the unchanged flow at
6.666 ns to global route, and why timing-driven global placement stays
off), R18 (the same flow carried to GDS) and R20 (the release run, with the
failing endpoints by cause before and after in section 4).

Build and release
-----------------

Release 1.1 was built by R20's ``make signoff`` at commit 62a3e09 in a
fresh clone with an empty build: ``SIGNOFF PASS`` for signoff/sqm150.toml
and for signoff/sqm.toml (32 checks passed in each, ``frozen`` and
``levels`` not applicable, ``lock`` compared), and ``make signoff PASSED``
with every own check passing at both periods. The recorded figures were met
in both. ``signoff run --record`` of both configurations on R20's build
then gave ``SIGNOFF PASS`` (31 passed each, ``record`` writing) and wrote a
runs/signoff.csv byte-identical to the committed one, first recorded on
R18's build, whose layout R20 repeated byte for byte. It was released by
``signoff run signoff/sqm150.toml --release`` and ``signoff run
signoff/sqm.toml --release`` on the same build from a fresh clone of
commit a5abe74: ``SIGNOFF PASS`` for both, 32 checks passed in each,
``frozen`` and ``levels`` not applicable, nothing open, ``"release":
true``.

The views of 1.1 are views/sqm.lef (unchanged since R13) and
views/sqm_slow.lib, sqm_typ.lib and sqm_fast.lib at the release commit,
equal to R20's rebuilt views and held by ``[[rebuilt]]`` in both
configurations. They serve both grades. The offset report
constraints/sqm_offsets.sdc was generated from R18's final database, which
is byte-identical to R20's, with its setup slack at 6.666 ns. GDS, SPEF for
each corner, the netlists and the SDC for ``func`` and ``shift`` with the
grade files are rebuilt with ``make views``.

Weaknesses
----------

The setup slack of the 150 MHz grade at sign-off is +0.192 ns, and 13
endpoints lie within 0.3 ns of failing at 6.666 ns (R18's database, equal
to R20's, run record R20, section 4). Eleven are behind a weak driver on a
long net (o21ai_1, nor4_2, a221oi_1 and nand3_1 on 50 to 116 fF and up to
461 um) and 2 on a long placement hop in the blanker. Their slopes lie
inside the Liberty limit, so the repair leaves them. The flow's own view
after the second ECO round was -0.013 ns on one endpoint, about 0.2 ns
worse than sign-off, as in every run since R13. The hold slack is
+0.031 ns (shift mode, slow corner), against +0.062 ns at release 1.0.


Release 1.2
===========

Release 1.2 adds FLAG_LATCH at 0x002B (R, W1C, reset 0), a host register
that holds every flag raised since the host last cleared it. It was made as
a functional ECO on the routed database of release 1.1. Release 1.1's RTL,
testbench, cases, flow scripts and constraints were left as they were. The
RTL, model and testbench changes were patches in eco/ that make applied to
copies, and the ECO was a scripted stage (flow/eco_diff.py,
flow/eco_flags.tcl, flow/eco_flags_route.tcl, flow/eco_flags_repair.tcl)
with its own sign-off configurations, signoff/sqm_eco.toml (7.142 ns) and
signoff/sqm150_eco.toml (6.666 ns). Each held its locked limits, which are
the limits of sqm and sqm150 unchanged, a ``[frozen]`` table and the goals
of section 4.2. Both grades ship from the one ECO layout. These files exist
at the release commit of 1.2 and not in release 1.3.

The ECO stage was developed in R21, whose record gives its causes and fixes
and the first sign-off of the ECO database. Its ``--record`` runs wrote the
rows of sqm_eco and sqm150_eco in runs/signoff.csv. R23, the clean run of
the release, repeated R21's ECO figure for figure. Its views are
byte-identical to views/eco/ at the release commit, which R21 wrote, and
its pictures to R21's. runs/r21_eco.png shows the final layout with the
ECO's 424 cells of its first session marked: the 366 gates and 33 flops of
the patch, the new clock leaf buffer and 24 repair buffers.
runs/r21_density.png and runs/r21_clock.png show the cell density and the
clock network of the same database.

Results against the limits
--------------------------

R23 is ``make signoff`` from an empty build in a fresh clone at commit
d24216d. It rebuilt release 1.1 from synthesis to its final database with
the frozen flow (``GRADE=150``), matched release 1.1's final DEF checksum,
applied the ECO and wrote its GDS and views. It then ran ``signoff run
signoff/sqm_eco.toml -j 8`` and ``signoff run signoff/sqm150_eco.toml -j 8``
on that one ECO build, and every own check at both periods. It gave
``SIGNOFF PASS`` for both configurations, 32 checks passed in each (``lock``
and ``levels`` not applicable, because the clone lay outside the project's
parent folder), the recorded figures met, and ``make signoff PASSED`` with
every own check passing. The locked limits are given with R23's figures,
and release 1.1's (R20) beside them, in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 12 30

   * - Target
     - Limit
     - sqm150_eco, 150 MHz (R23)
     - sqm_eco, 140 MHz (R23)
     - Release 1.1 (R20), 150 / 140 MHz
   * - Setup, every mode, slow corner, 5% OCV, sign-off extraction
     - slack >= 0
     - +0.085 ns
     - +0.459 ns
     - +0.192 / +0.446 ns
   * - Hold, func and shift mode, every corner
     - slack >= 0
     - +0.033 ns
     - +0.033 ns
     - +0.031 ns
   * - Port skew, func mode, slow corner
     - core 0.5, host 0.5, fe 1.83 ns
     - 0.152, 0.398, 0.271 ns
     - the same
     - 0.149, 0.400, 0.271 ns
   * - Port skew, shift mode, slow corner
     - 1.2 ns
     - 0.399 ns
     - the same
     - 0.405 ns
   * - Clock pin slew, typical corner
     - 150 ps or less
     - 91 ps
     - the same
     - 91 ps
   * - Slew, capacitance, fanout
     - Liberty and SDC limits
     - met
     - met
     - met
   * - Static IR drop per rail
     - 3% or less
     - 0.111% (1.34 mV), 99.8 mW on the workload
     - 0.108% (1.30 mV), 97.1 mW
     - 0.111% at 99.5 mW / 0.108% at 96.8 mW
   * - Throughput, cycles per hop (bench_hop_cycles)
     - 2,048 or less
     - 2,048
     - 2,048
     - 2,048
   * - Testbench runs on RTL and both netlists
     - all pass
     - 18 of 18, gatesim 24 of 24 (patched bench)
     - the same
     - 18 of 18, 24 of 24
   * - Coverage of lines, branches
     - 90%, 90%
     - 99.31%, 99.08%
     - the same
     - 99.3%, 99.1%
   * - Mutants caught
     - 85%, control 70%
     - 93.3% (28 of 30), control 95% (19 of 20)
     - the same
     - 90.0%, 100%
   * - Crossings, structure, equivalence, ``rtl`` check, parasitics,
       antennas, faults
     - pass
     - pass
     - pass
     - pass
   * - Routing, LVS, DRC (main rules)
     - clean
     - clean
     - clean
     - clean
   * - Released LEF and Liberty against the rebuilt views
     - equal
     - equal (views/sqm.lef, views/eco/)
     - equal
     - equal (views/)
   * - core_clk insertion delay, offsets included (own script, sign-off's
       slow extraction)
     - 2.7 ns or less
     - 2.598 ns
     - the same
     - 2.592 ns
   * - Unscheduled skew, slow / fast (own script)
     - 0.6 ns or less
     - 0.543 / 0.257 ns
     - the same
     - 0.539 / 0.255 ns
   * - SRAM clock offset rule, slow and fast (own script)
     - hold, setup and read met, no hold cell on SRAM inputs
     - met at all 8 macros at both periods; offsets 1.11 to 1.25 ns slow,
       0.46 to 0.57 ns fast; worst input hold +0.073 ns fast
       (u_metric_store); no hold cell on their inputs
     - met at both periods
     - met
   * - Hold buffers (own script)
     - 8% of cell area or less
     - 0.48% (393 cells, 6,418 um2)
     - the same
     - 0.48%
   * - Timing models under the chip's derates against the flat derated
       timing, every fe, host and scan port, setup, hold, late and early,
       slow and fast (own script)
     - at most 5 ps above, 50 ps below
     - every port 1.9 to 2.1 ps below at both corners and both periods
     - the same
     - 1.9 to 2.1 ps below
   * - Utilization and floorplan targets (own script, release 1.1's
       global placement)
     - 52% -2/+5 points, keep-outs, pins, chains
     - pass, 52.3%
     - the same build
     - pass, 52.3%
   * - Scan shift through 8 chains (own script)
     - every chain
     - 8 chains, 9,533 flops, 1,492 scan_clk cycles
     - the same build
     - 9,500 flops, 1,460 cycles
   * - Control outputs known after reset, four-state (own script)
     - none unknown
     - pass (patched RTL and testbench)
     - the same RTL
     - pass
   * - Reset runs with assertions enabled (own script)
     - no clear between core_clk edges
     - pass at 6.666 ns
     - pass at 7.142 ns
     - pass at both periods

The own-script figures are from R23's ECO database, run by ``make
BUILD=build/sqm_eco own-checks`` within R23's ``make signoff``. The
period-dependent checks (clock report, Liberty check, reset runs) ran at
both periods, and the reset runs and four-state simulation read the patched
RTL and testbench. runs/signoff.csv holds the recorded figures of all four
configurations. R23 met the rows of sqm_eco and sqm150_eco, recorded on
R21's build, so they were not written again.

Targets of the ECO
------------------

The targets that release 1.2 set for its ECO are given with R23's figures
in the following table, beside the locked limits of section 4.1.

.. list-table::
   :header-rows: 1
   :widths: 32 28 40

   * - Target of 1.2
     - Limit
     - R23
   * - sqm150_eco and sqm_eco sign off on one ECO build
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS`` for both in R23's ``make signoff``, and with
       ``--release`` on its build
   * - Setup, slow corner, sign-off extraction
     - slack >= 0
     - +0.085 ns at 6.666 ns (1.1: +0.192), +0.459 ns at 7.142 ns (1.1:
       +0.446)
   * - Hold, every mode and corner
     - slack >= 0
     - +0.033 ns (shift, slow; 1.1: +0.031), func fast +0.066 ns
   * - Start cells moved (goal ``cells_moved``)
     - 0
     - 0
   * - Pins, pin order, outline (``frozen``), LEF
     - release 1.1's
     - equal, and the built LEF equals views/sqm.lef (``rebuilt``)
   * - Clock tree (``frozen`` clock_tree)
     - unchanged but for new sinks
     - passes with 34 listed changes, the 33 new flops and one new leaf
       buffer
   * - Cells added (goal ``cells_added``)
     - at most twice the patch's 399 cells (366 gates and 33 flops that the
       patched netlist needs beyond 1.1's), so 798
     - 427 (163 removed, 13 resized, 1,319 nets routed again)
   * - Insertion delay with offsets (own script, both periods)
     - 2.7 ns or less
     - 2.598 ns (1.1: 2.592)
   * - Unscheduled skew, slow / fast (own script)
     - 0.6 ns or less
     - 0.543 / 0.257 ns (1.1: 0.539 / 0.255)
   * - SRAM offset rule (own script, both periods)
     - met, no hold cell on SRAM inputs
     - met at all 8 macros at both periods (as in section 4.1)
   * - Hold-buffer share (own script)
     - 8% or less
     - 0.48% (393 cells, 6,418 um2)
   * - Static IR drop
     - 3% or less
     - 0.111% (1.34 mV), 99.8 mW on the workload (150 MHz), 0.108% at
       97.1 mW (140 MHz)
   * - Scan shift (own script)
     - every chain, the new flops on a chain
     - 8 chains, 9,533 flops, 1,492 scan_clk cycles, the 33 new flops in
       chain 2
   * - Release 1.1's files in rtl/, tb/, tests/cases/, flow/, constraints/
     - byte-identical to a5abe74
     - ``git diff --diff-filter=M a5abe74`` lists none at d24216d or at the
       release commit, new files only
   * - Timing models of the ECO database (own script)
     - +5 / -50 ps of the flat timing
     - every port 1.9 to 2.1 ps below at both corners and both periods
   * - Testbench with the patch, coverage, mutants
     - all runs pass; 90%, 90%; 85%, 70%
     - 18 of 18, gatesim 24 of 24; 99.31%, 99.08%; 93.3% (28 of 30),
       control 95% (19 of 20)
   * - Cell area, power
     - given beside 1.1
     - 1,338,751 um2 (1.1: 1,334,555, +0.31%); 99.8 mW at 150 MHz,
       97.1 mW at 140 MHz (1.1: 99.5 and 96.8)

The paths that the ECO loads or adds were timed before and after with
scripts/eco_paths.tcl, on sign-off's extraction of each database, by the
flow's timer, which leaves clock reconvergence pessimism in and reads about
0.12 ns below sign-off on ``core_clk`` paths. The table of these paths at
both grades, setup and hold, R20 against R23, is in the run record R23,
section 5. At 6.666 ns the worst of them is ``u_host_rx.address`` to
``resp_data`` at +0.101 ns (R20: +0.112 ns), and the FLAG_LATCH next state
has +0.336 ns.

Build and release
-----------------

Release 1.2 was built by R23's ``make signoff`` at commit d24216d, as
described in section 4.1. The figures equal R21's rows in
runs/signoff.csv, so no ``--record`` run was needed. It was released by
``signoff run signoff/sqm150_eco.toml --release`` and ``signoff run
signoff/sqm_eco.toml --release`` on the same build from a fresh clone of
commit 47fc1eb beside the project: ``SIGNOFF PASS`` for both, 33 checks
passed in each (``lock`` compared), ``levels`` not applicable, nothing
open, ``"release": true``. R23's final DEF and GDS were not compared with
R21's, whose build was not kept. R23's views, pictures, offset report, ECO
log lines and sign-off figures equal R21's. Through ``.ci/run``, with an
empty HOME in a fresh clone of commit d24216d, CI passed 10 of 10 steps in
21 min 28 s while R23's flow run shared the machine.

The views of 1.2 are views/sqm.lef (release 1.1's, which the ECO keeps) and
views/eco/sqm_slow.lib, sqm_typ.lib and sqm_fast.lib at the release commit,
equal to R23's rebuilt views and held by ``[[rebuilt]]`` in both ECO
configurations. They serve both grades. The offset report of the ECO
database is constraints/sqm_offsets_eco.sdc (R21's database, whose views
and figures R23 repeated). GDS, SPEF for each corner, the netlists and the
SDC are rebuilt at the release commit with ``make BUILD=build/sqm_eco
views`` after ``make final``.

At release 1.2 the following were closed: the RTL, model and testbench
patches, the documents of 1.2, review findings E1 to E4 with their tests
and runs, the ECO stage and its two sign-off configurations, the Liberty
check's setup and hold labels, CI with the ECO configuration's groups on
the patched copy, and the release itself. Release 1.1 still rebuilt to its
checksum (R23's first stage). ``make signoff-base`` at that commit signs
off release 1.1 alone. It was not run for 1.2, and release 1.1's sign-off
is R20's.

Weaknesses
----------

The weaknesses below were found in R21 and repeated by R23.

- The setup slack of the 150 MHz grade fell from +0.192 ns to +0.085 ns,
  on the copied parser cone and the paths that the new loads slow, after
  the routed repair of the ECO's nets only.
- The ECO copies whole next-state cones where synthesis restructured them
  (366 gates). A count of the logic that feeds only the new flops and of
  the growth of the host read group and the parser in the patched netlist
  gives about 130 cells with the 33 flops. The ECO also removes 163 cells
  of release 1.1. The cell budget is counted against the 399 cells that
  the ECO netlist needs beyond release 1.1's.
- The ECO sessions judge timing with the flow's timer, which keeps clock
  reconvergence pessimism and reads about 0.12 ns below sign-off.
- The command's mutant draws (default and seed 2) placed no mutant in the
  new logic. Twenty-one mutants of it made by hand in a scratch copy were
  all caught by the patched testbench, but they are not part of the
  repository or of a sign-off run.
- From the ports the testbench cannot tell the specified
  ``flags | (latch & ~clear)`` from ``(flags | latch) & ~clear``. The two
  differ only when a flag falls in the cycle after its clear, and a WRITE
  cannot be placed on a chosen cycle, so the bench tests clears of flags
  held at 1.
- After the first core reset of the core_reset run the first word taken is
  the run's remnant of a cut packet, so FLAG_LATCH is the first READ there
  and the very first access comes only after the second reset. An fe reset
  never closes the host port, so its first access is a READ offered in the
  first ``host_clk`` cycle after the release.
- The reference model updates FLAG_LATCH once per flag evaluation. This
  matches the per-cycle rule, because FLAGS changes only at an evaluation,
  and the model's fe and host resets change no register.


Mutant figures by run
=====================

The mutant figures vary between runs of the command on the same sources,
as given in the following table. The rows up to release 1.1 ran on the
same design and bench, and the rows from R21 on ran on release 1.2's
patched copy.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - Run
     - All mutants
     - Control logic
     - Survivors
   * - R14 ``make signoff`` at 37db54c
     - 28 of 30
     - 20 of 20
     - stage_bfly bit, u_fe_open_sync.q (host_in_word_valid set aside)
   * - R14 ``--record`` on the same build
     - 28 of 30
     - 20 of 20
     - the same
   * - ``--only mutants`` at 37db54c
     - 27 of 30
     - 20 of 20
     - stage_bfly bit, host_in_word_valid, u_fe_open_sync.q
   * - Release 1.0 ``--release``, clone of cf059ba
     - 27 of 30
     - 20 of 20
     - the same
   * - Clean ``make signoff`` at 2d02fb4
     - 27 of 30
     - 19 of 20
     - the three above and host_grant
   * - R15 ``make signoff`` at d9b1f36
     - 27 of 30
     - 20 of 20
     - stage_bfly bit, host_in_word_valid, u_fe_open_sync.q
   * - R19 ``make signoff`` at 3e84954
     - 27 of 30
     - 20 of 20
     - the same
   * - R18 ``--record``, sqm150 and sqm, on R18's build
     - 27 of 30
     - 20 of 20
     - the same
   * - R20 ``make signoff`` at 62a3e09, sqm and sqm150
     - 27 of 30
     - 20 of 20
     - the same
   * - Release 1.1 ``--release``, clone of a5abe74, sqm150 and sqm
     - 27 of 30
     - 20 of 20
     - the same
   * - R21 ``--record``, sqm150_eco and sqm_eco, patched copy
     - 28 of 30
     - 19 of 20
     - stage_bfly bit, u_fe_open_sync.q, host_grant
   * - R23 ``make signoff`` at d24216d, sqm_eco and sqm150_eco
     - 28 of 30
     - 19 of 20
     - stage_bfly bit, u_fe_open_sync.q, host_grant
   * - Release 1.2 ``--release``, clone of 47fc1eb, sqm150_eco and sqm_eco
     - 28 of 30
     - 19 of 20
     - the same

The range is 27 to 28 of 30 (bar 85%) and 19 to 20 of 20 in control logic
(bar 70%). Four mutants have survived in at least one run. Each was traced
through the RTL for a port-level test, and none was found. This rests on
reading the RTL, not on a proof, and the testbench, which is locked, has no
new test.

- Bit 0 of ``stage_bfly[11]`` inverted in ``hop_done`` (FFT sequencer).
  The sequencer pulses ``hop_ready`` one ``core_clk`` cycle early, in the
  cycle that writes the frame's last output word (word 127 of its half).
  The correlator then starts one cycle early, but reads word h*128 + 0
  first and word 127 no sooner than 127 cycles later, and
  CORRELATOR_CYCLES counts from the same pulse. Only the packets' timing
  moves by one ``core_clk`` cycle, which the interface leaves free. An
  internal check of the pulse would need a hierarchical name that the flat
  netlists of the gate-level runs do not have.
- ``host_in_word_valid`` never reset. Its only use is the host FIFO's write
  enable, gated by ``host_open``, which the same host reset clears, and its
  next value is 0 while ``host_in_accepting`` is held in reset.
- ``u_fe_open_sync.q`` never reset. The synchronizer, the port-valid
  register and the drop count share the core-side fe reset
  (``fe_fifo_rst_n``), so at the first ``fe_clk`` edge after its release
  the stale ``fe_open`` meets a port-valid of 0 and no pending drops,
  writes nothing, and takes the cleared first stage.
- ``u_correlator.u_context_swap.host_grant`` never reset (control logic).
  The grant is a one-cycle pulse loaded on every ``core_clk`` edge from
  ``host_take``, which is the parser's context request gated by
  ``host_held`` and the grant itself. The same core reset holds the parser
  in its header state, where it makes no context request, so the flop
  loads 0 at the first ``core_clk`` edge, in reset or after it. Before that
  edge the request holds ``host_take`` at 0, and the parser reads the grant
  only when it writes or fetches a context word, which it reaches no sooner
  than the clear sweep and four more edges after release. The mutant is
  therefore equal to the design from the first ``core_clk`` edge on, for
  any stimulus. The command proved it equivalent in the R14 runs and the
  release run of 1.0, and reported it as a survivor in the run at 2d02fb4.
  Only an internal check could catch it, in a reset simulation that
  compares the grant with 0 before the first ``core_clk`` edge after the
  reset.
