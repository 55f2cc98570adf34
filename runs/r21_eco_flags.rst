=============================================================
R21: latched-flags ECO on release 1.1's database
=============================================================

1. What was run
===============

Release 1.2 adds FLAG_LATCH (0x002B) as a functional ECO on the final
database of release 1.1. R21 develops and checks the ECO stage on R20's
build, whose final DEF has the checksum that eco/release_1_1_final_def.md5
holds (866f8266601171ac1e95502f5ac64cf5). It is not the release run: that
is one clean ``make signoff`` at one commit, which rebuilds release 1.1
from an empty build before the ECO.

- ``make BUILD=build/sqm_eco2 ECO_BUILD=build/sqm_eco2
  BASE_BUILD=<R20>/sqm views`` with eco/rtl.patch as committed: synthesis
  of the patched RTL with the frozen script (66,704 cells),
  flow/eco_diff.py, flow/eco_flags.tcl (4 threads, 2 min) and
  flow/eco_flags_route.tcl (19 min), 21:38 to 22:00 UTC, then
  flow/eco_flags_repair.tcl by hand on that database (22:28 to 22:52 UTC,
  section 3), flow/final.tcl, GDS and the three models. The first two
  sessions ran before their shared procedures moved into flow/eco_lib.tcl
  and before the second session's output took the name 8_2_eco; the
  commands are those of a commit that is not in this history: the files
  of R21's ECO stage were committed afterwards, in their final form, as
  commit ef00fc9, and the clean run R23 is the run of that form.
- ``signoff run signoff/sqm150_eco.toml`` and ``signoff/sqm_eco.toml``
  with ``-D build=<R20>/sqm -D eco=build/sqm_eco2``, 4 cores each, side by
  side, and ``make own-checks`` on the ECO database.
- scripts/eco_paths.tcl on R20's database and on the ECO database, with
  the parasitics that sign-off extracted, at both grades.

2. The ECO stage
================

flow/eco_diff.py compares the patched netlist with release 1.1's. Synthesis
restructures cones far from the change (on a draft of the patch, 4,600
registers had a next-state cone of another structure than in release 1.1),
so the registers that the patch changes are named in
the Makefile (``ECO_REGISTERS``) and ``equiv`` proves that no other
register changed. For those registers the script walks each next-state
cone back from the register and stops at every net whose driving function,
compared by master and inputs from registers and ports outward, release
1.1's netlist already has. What is left is the patch's own logic.

=====================================  ========
eco_diff.py (8_0_eco_diff.log)         Count
=====================================  ========
Changed registers (host_read,          37
state, malformed)
New registers (flag_latch, read        33
select of 0x2B)
New gates                              366
=====================================  ========

flow/eco_flags.tcl then works on release 1.1's final database:

- The new gates and flops are created, the new flops as scan flops, and
  every changed register takes its new cone on D. A gate or buffer left
  without loads is removed, with its diodes, until none is left: 163 start
  cells.
- Each new cell is placed at the mean of the cells it connects to and
  legalized with every start cell LOCKED. 159 pins that read a released
  net move to the buffered copy of that net nearest to them.
- The 33 new flops take free places on ungated ``core_clk`` leaves within
  100 um (441 such leaves have one). Three found none and share a new leaf
  buffer, ``eco_clock_leaf_0`` (sg13g2_buf_8 like its siblings), on
  ``clknet_6_24__leaf_core_clk_tap_2_net_regs``.
- They join chain 2 after ``malformed_count[14]``, the chain flop nearest
  to them, and ``malformed_count[15]`` follows the last of them, so no
  chain end changes. build/sqm_eco2/scan_chains.txt holds the new order.
- Repair runs on the touched nets only, with every untouched net kept and
  every start cell off a touched net kept: 18 buffers for fanout, 6 for
  setup, 13 cells sized up, of which 8 start cells that keep their size
  because it fits at their origin. The copied cones started at -1.223 ns
  (``u_host_rx.state[1]``, placement estimate at 6.666 ns) and ended at
  the worst path of release 1.1 (-0.013 ns, as in release 1.1 itself in
  the flow's view).
- Every start net with a new or lost pin loses its wires (438), and the
  incremental global route routes them with the new nets.

flow/eco_flags_route.tcl times the 34 new chain links in shift at both
corners, detail-routes, repairs antennas and writes 8_3_eco.odb, which
flow/final.tcl takes as it takes the last ECO round of the base flow.

=========================================  ===============================
8_3_eco.log                                Value
=========================================  ===============================
Shift hold, new chain links, placement     +0.319 ns slow, +0.092 ns fast
Shift hold, new chain links, routed        +0.520 ns slow, +0.155 ns fast
Router violations by iteration             3995, 1605, 1592, 47, 0
Antenna repair                             3 nets, routed again to 0
Final router violations, antennas          0, 0
=========================================  ===============================

3. Cause and fix of the failed attempts
=======================================

The first attempt (on a netlist of a draft patch) stopped in detailed
routing with DRT-0206 on ``net10404``. Repair had sized start cells on
paths that the ECO does not touch (``u_blanker.product[23]`` was its worst
endpoint), and their nets kept wires that missed the new pins. Repair now
keeps every start cell that has no pin on a touched net, and the nets of a
resized start cell are routed again.

The second attempt routed clean but failed ``lvs`` (424 opens) and
``parasitics`` (424 nets without parasitics) in both ECO configurations::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 424 of 85685 loaded nets have no or partial
            parasitics (unrouted or open?): eco_clock_leaf_net_0, net16426, ...
    FAIL  lvs          11 of 12 items passed
            fail opens: 424 opens: net16448 is in 4 pieces, ...

The 424 nets were all new nets, without a wire in the final database. They
were created in the first session, and the incremental global route of the
second session, started after them, never saw them. The global route now
ends in the session that makes the nets, and the second session opens an
incremental route only around its own delay cells; in R21 no net is left
without a wire.

The third attempt passed every check of sqm_eco but missed setup in
sqm150_eco::

    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.084142 ns (at least 0),
            u_host_in_fifo.read_bin[0]$_DFF_PN0_/Q to u_host_rx.state[1]$_DFFE_PN0P_/D;
            3 of 19615 endpoints miss, by 0.1771 ns in all

The path runs from the host FIFO's read pointer through its buffer tree
into the copied parser cone: 14 gates of size 1, repaired on placement
estimates only, whose routed wires ran longer. The flow's own view of the
routed database put it at -0.206 ns on 5 endpoints (that view is about
0.12 ns below sign-off's, which removes clock reconvergence pessimism).
A third session, flow/eco_flags_repair.tcl, now repairs the ECO's cells
and nets on the extracted wiring, with the same kept nets and cells as
the first, and routes the changed nets again. It sized up 11 cells (5 of
them start cells that fit at their origin) and added 3 buffers for
fanout; the flow's view went from -0.206 ns to -0.027 ns on 2 endpoints
(release 1.1: -0.013 ns on 1).

4. Sign-off
===========

Both ECO configurations ran in full on R21's database, side by side at 5
cores each::

    SIGNOFF FAIL sqm150_eco (not signed off): 32 passed; failed: record; not applicable: levels
    SIGNOFF FAIL sqm_eco (not signed off): 32 passed; failed: record; not applicable: levels
    figures (sqm150_eco): setup_slack_ns=0.0849 hold_slack_ns=0.0335 cells_added=427
      cells_removed=163 cells_resized=13 cells_moved=0 nets_rerouted=1319
      power_mw=99.78 ir_drop_pct=0.111

``record`` failed because runs/signoff.csv had no rows for sqm_eco and
sqm150_eco. The testbench patch was changed while these runs were in
their function checks (its last form, with more checks in the above run,
landed at 23:15 UTC), so their bench, gatesim, coverage and mutant
results mix two forms of it. ``signoff run --record`` of both on the same
build, with the last form, followed; its results are given in section 6.

The own checks (``make own-checks`` on the ECO build, both periods) all
passed: insertion 2.598 ns, unscheduled skew 0.543 ns slow and 0.257 ns
fast over 8,404 registers (release 1.1: 8,371), the SRAM offset rule at
all 8 macros with no hold cell on their inputs (worst input hold +0.073 ns
fast, u_metric_store), hold buffers 0.48% (393 cells, 6,418 um2), the
Liberty check within 1.9 to 2.1 ps below the flat timing for every port at
both corners and periods, the scan shift through 8 chains of 9,533 flops
in 1,492 scan_clk cycles, the four-state simulation and the reset runs at
both periods on the patched RTL and testbench, and the floorplan check of
R20's global placement. The offset report of the ECO database is
constraints/sqm_offsets_eco.sdc.

5. Paths before and after
=========================

scripts/eco_paths.tcl timed R20's and R21's final databases on sign-off's
own extraction of each (R20: a ``--only timing`` run of sqm150; R21: the
sqm150_eco run), with the flow's timer. That timer keeps clock
reconvergence pessimism, so its core_clk figures read about 0.12 ns below
sign-off's. The worst setup slack at the slow corner and hold slack at the
fast corner of each group are given in the following table, in ns.

===================================  =========  =========  =========  =========  =========  =========
Group                                R20 6.666  R21 6.666  R20 7.142  R21 7.142  R20 hold   R21 hold
===================================  =========  =========  =========  =========  =========  =========
core_clk, all                        -0.013     -0.027     +0.463     +0.449     +0.033     +0.033
host_clk, all                        +0.326     +0.339     +0.326     +0.339     +0.052     +0.053
u_host_rx.address to resp_data       +0.112     +0.101     +0.588     +0.577     +0.230     +0.239
Host read group (host_read)          +2.572     +2.093     +3.048     +2.569     +0.217     +0.241
Read selects (read_select)           +0.432     +0.533     +0.908     +1.009     +0.335     +0.339
Parser state and malformed           +2.662     +1.606     +3.138     +2.082     +0.283     +0.304
FLAG_LATCH next state                absent     +0.336     absent     +0.812     absent     +0.220
From FLAG_LATCH                      absent     +3.466     absent     +3.942     absent     +0.155
===================================  =========  =========  =========  =========  =========  =========

Shift mode at 6.666 ns: scan_clk hold -0.017 ns slow and +0.014 ns fast in
R20, -0.015 ns and +0.017 ns in R21, by the same timer (sign-off:
+0.031 ns and +0.034 ns). The new chain links have +0.520 ns slow and
+0.155 ns fast after routing (8_2_eco.log). The address path to
``resp_data`` lost 0.011 ns under the new decode's load, and the copied
parser cone now ends 1.06 ns earlier than the release cone, after its
repair on the routed wiring.

The 33 new flops hang on 20 leaves, 19 of release 1.1 and the new one;
the clock leaf of each flop and its distance from the leaf driver are in
8_1_eco.log. All but two lie within 100 um of their leaf driver.
``flag_latch[7]``, ``[11]`` and ``[28]`` share the new leaf buffer at
113, 91 and 194 um, which the clock report includes (skew 0.543 ns against
0.539 ns before).

6. Record runs
==============

``signoff run signoff/sqm150_eco.toml --record`` and ``signoff run
signoff/sqm_eco.toml --record`` on R21's build, 5 cores each, side by
side, with the last form of the testbench patch (00:00 to 00:45 UTC)::

    SIGNOFF PASS sqm150_eco: 32 passed; not applicable: levels, record
    SIGNOFF PASS sqm_eco: 32 passed; not applicable: levels, record

They wrote 14 figures each for sqm150_eco and sqm_eco into runs/signoff.csv
and left the rows of sqm and sqm150 as they were. Coverage was 99.31% of
lines and 99.08% of branches, and 28 of 30 mutants (93.3%) and 19 of 20 in
control logic (95%) were caught in both. The survivors are those of
release 1.1 (bit 0 of ``stage_bfly[11]`` in ``hop_done``,
``u_fe_open_sync.q`` and ``u_context_swap.host_grant`` never reset); the
draw placed no mutant in the new logic.

======================  ==================  ==================  ==================
Figure                  R20 (sqm150)        R21 (sqm150_eco)    R21 (sqm_eco)
======================  ==================  ==================  ==================
Setup slack             +0.192 ns           +0.085 ns           +0.459 ns
Hold slack              +0.031 ns           +0.034 ns           +0.034 ns
Cell area               1,334,555 um2       1,338,751 um2       the same
Placed cells            86,176              86,453              the same
Power                   99.5 mW             99.8 mW             97.1 mW
Static IR drop          0.111%              0.111%              0.108%
Timed endpoints         43,933              44,098              the same
Wire length             4.488 m             4.544 m             the same
======================  ==================  ==================  ==================

The checksum check of the base (``make base-checksum``) was seen to fail
on release 1.0's final DEF (R15's build)::

    FAIL: .../r15/build/sqm/final.def is bcc69245c5d527b1944cd23b06f3f581,
    release 1.1's is 866f8266601171ac1e95502f5ac64cf5

and to pass on R20's and R22's.

The Liberty check now labels an input's failing port lines setup and hold,
as its table does. It was run once on a copy of R20's views whose slow
model had ``host_in_valid``'s setup arcs raised by 0.2 ns (SQM_BUILD on a
scratch folder, grade 150)::

    FAIL host_inputs      35  setup     -0.0019  host_in_data[10]            +0.2020  host_in_valid
    FAIL host_inputs      35  hold      -0.0020  host_in_data[31]            +0.0021  host_in_data[2]
         host_in_valid setup: model +2.5134, flat +2.7154
    FAIL liberty check: 1 group(s) at the slow corner, grade 150

Before the change the same case printed ``host_in_valid late: model
+2.5134, flat +2.7154``. On the unchanged copy of R20's build the check
passed at both corners and both grades.

7. What failed or went unchecked
================================

- This is not a clean run: release 1.1 was not rebuilt, the first two
  sessions ran before the scripts took their committed form (section 1),
  and the third session ran by hand. R22, a ``make signoff`` in a fresh clone of a commit that is not in this
  history (the ECO stage without its repair session), with an empty
  build, rebuilt release 1.1 from synthesis to its final database in 2 h
  14 min (21:33 to 23:47 UTC, 4 threads, on a loaded machine) and printed
  ``release 1.1 final DEF checksum 866f8266601171ac1e95502f5ac64cf5
  matches``. It was stopped in its ECO stage, which lacked the fixes of
  section 3, so it is a rehearsal of the rebuild and the checksum only.
- The copied next-state cones are larger than the patch's logic: the
  parser's whole next-state cone was copied, because synthesis restructured
  it, and 163 cells of the release cone were removed. The budget counts
  the patch as the 399 cells that eco_diff.py finds; a count of the RTL
  change alone would be smaller.
- The flow's timer reads the ECO's own paths as well as release 1.1's
  about 0.12 ns below sign-off, so repair margins in the ECO sessions are
  larger than they need to be.
- The GDS of R21 was not compared with R20's beyond the sign-off checks.
