============================
Stitchwort-SQM design review
============================

.. sectnum::
   :suffix: .

The architecture was reviewed once, before design work, by reviewers who had
no part in it and had only the requirements and the architecture plan. They
worked concrete cases through it step by step, recomputed its budgets and
reported only faults that they could show with a failing case. Every fix
below is part of the Stitchwort-SQM specification.

``TAPS`` was set to 5 after the first synthesis (Stitchwort-SQM
specification, section 1.1). That value lies in the range of 5 to 9 that the
reviewed plan allowed. Where a fix depends on ``TAPS``, its figures are given
for TAPS = 5.


Findings
========

The findings are listed in the following table with the test or run that
covers each. The ``test=`` items are runs of the top-level testbench. A status
stays open until a run shows the fix, and planned means that the covering
script or simulation is not yet written. A status of passed names the
sign-off run of the testbench (``signoff run --only bench``) on the RTL of the
commit given in the project's README, or, for R6 and R7, the clock report of
the final database of the run named, recorded in the runs folder.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With a write-back latency of 8, pass 14's last write-backs hold port B
       of both working banks in pass-15 cycles 0 to 7 while port A reads the
       operands, so no port is free to read the previous tail of output
       sample 0 by cycle 6, in every frame.
     - critical
     - The previous tail is read at cycle c+8 and the output sample written
       to ``u_output`` at c+11, while the new tail is written at c+8.
     - test=workload, comparing every output-driven result with the model
       across many frame boundaries, with ``FIGURE hop_cycles`` at 2,048 and
       frames back to back.
     - passed
   * - R2
     - Channel 4's epoch ends at block sample 127 and channel 5's at sample 0,
       so two dumps come about 25 cycles apart while one dump register is
       held by the metric unit for far longer (at least 150 cycles at
       TAPS = 7) or longer still by host back-pressure.
     - critical
     - A dump slot in each channel's context area, a dump reader serving the
       packet builder and the metric unit between swaps, and LOST_DUMPS for a
       dump whose slot is still full.
     - test=dump25, test=all12, and test=backpressure checking LOST_DUMPS.
     - passed
   * - R3
     - Enables, rates, smoothed power, flag history and the overlap tail are
       in SRAM, which reset does not clear, so a channel can load an unknown
       enable and ``host_out_valid`` goes unknown after reset.
     - critical
     - A 256-cycle clear sweep of every SRAM after each core reset, with
       frames and host input held, channel enables in flip-flops, and a first
       frame that reads the cleared half as zeros.
     - Four-state reset simulation, and test=core_reset comparing the first
       frames and dumps after release with the model.
     - passed (``scripts/four_state.sh`` and test=core_reset)
   * - R4
     - A core reset that drives only the D input of the fe and host reset
       synchronizers reaches host one ``host_clk`` edge late, so
       ``host_in_ready`` takes words during a core reset, and a 40 ns pulse
       can miss every ``fe_clk`` edge and leave the sample FIFO pointers out
       of step.
     - critical
     - ``core_rst_n`` also drives the asynchronous clear of the fe and host
       synchronizers, and their D input keeps the release order.
     - test=core_reset with a pulse shorter than one ``fe_clk`` period in
       mid-traffic, checking that no host word is taken in reset and that
       samples resume without repeats, then a 20 ns pulse between two
       ``fe_clk`` edges with samples offered throughout, checking that every
       sample from the bound edge on is counted and none from before the
       reset ended.
     - passed
   * - R5
     - A host reset alone moves the host FIFO write pointer from Gray 10111 to
       00000, four bits at once, so the core side can see 5 or 6 stale words
       and take one as a header that changes a configuration register.
     - major
     - Each FIFO is cleared by the reset of either domain, asserted at once
       on both sides and released on each side's own clock, the parser and
       builder are reset with it, and ready and valid stay low until both
       sides are out.
     - test=host_reset_in, test=host_reset_out and test=fe_reset, each with
       an access in the first cycle after release, and test=malformed for
       the parser's discard and count rules.
     - passed
   * - R6
     - A ``core_clk`` trunk fed from the west pin puts a west cluster at about
       1.25 ns and an east cluster at about 2.2 ns at the slow corner, 0.95 ns
       apart on paths that share the configuration bus, against the 0.6 ns
       skew limit.
     - critical
     - A trunk from the pin to the middle of the strip, split there into an
       east and a west half with balanced taps.
     - Clock skew and insertion scripts after clock tree synthesis and on the
       final database, at every corner.
     - open: 0.951 ns slow and 0.540 ns fast on the final database of R11 (insertion 3.129 ns), with the routed tree about 0.4 ns later than the tree stage estimates and the host gated trees balanced against the core_clk registers
   * - R7
     - SRAM clocks taken ahead of the leaf levels get only about 0.55 ns of
       offset, which leaves write data hold at about -0.2 ns at the slow
       corner and -0.03 ns at the fast corner on about 460 SRAM input pins.
     - major
     - A separate early branch from the root side, sized per macro and
       held to the offset rule of the specification (section 10.3), which
       allows no hold buffer on an SRAM input path.
     - The offset rule in the clock report at both corners, and the offset
       table in the SDC.
     - met at every macro at both corners, no hold cell on any SRAM input, hold +0.311 ns slow and +0.157 ns fast at worst (R08); the register insertion delay stays open under R6
   * - R8
     - At 0.52 mm2 of standard cells (TAPS = 5) the strip is 3,085 um wide,
       shorter than a south row of 3,095 um, and moving a 784 um bank north
       makes that row 3,470 um.
     - major
     - Rows rebalanced to 3,013 um (north, with ``u_context``) and 2,727 um
       (south, with ``u_threshold``), and the least cell area for this
       arrangement, 0.54 mm2, stated.
     - CI floorplan check (``scripts/check_floorplan.tcl``) at
       every landing, and the outline derived again at RTL freeze.
     - passed (floorplan check on the trial outline)
   * - R9
     - The correlator-owned words of a channel are at least 9, so a context
       swap takes about 26 cycles at TAPS = 7 and 28 at TAPS = 9, and the 24
       cycles assumed gave too low a count of 1,824 cycles per hop.
     - minor
     - 28 cycles budgeted per swap and ``TAPS`` per dump store, at most
       1,932 cycles per hop at TAPS = 5 and 1,980 at TAPS = 9.
     - The correlator part of ``FIGURE hop_cycles`` in test=workload, and
       test=all12.
     - passed
   * - R10
     - At exactly 128 samples per 2,048 cycles, ``fe_clk`` at 57.14 ns gives
       437 samples/s more than capacity, so a drop-none run overflows after
       about 16 ms or not at all depending on clock rounding and run length.
     - minor
     - A drop-none run just below capacity (``fe_clk`` at 57.2 ns, 8.741
       MS/s, at least 32 hops) and a run well above it (50 ns) that must drop
       and count exactly the excess.
     - test=below and test=above.
     - passed


Second review
=============

The plan and the requirements were read again after the RTL was complete,
by a reader who ran nothing. The cases that held are listed in the following
table, with the fix that the specification now carries. The status names the
bench runs on the RTL of the commit given in the project's README.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R11
     - ``host_rst_n`` falls just before a ``core_clk`` edge while the parser
       writes a rate to ``u_context``. The core-side FIFO and the parser
       were cleared asynchronously by the host reset, so the SRAM address,
       data and write enable, or a configuration register's enable, could
       change inside the setup window. ``fe_rst_n`` did the same to the
       intake. Zero-delay simulation shows nothing.
     - critical
     - An interface reset is latched as a flush request and synchronized to
       ``core_clk``, the core side is flushed and held idle by a synchronous
       clear, and the interface reopens only after the core's acknowledge.
       No interface reset clears a ``core_clk`` flop or a FIFO pointer.
     - An assertion in the RTL that the core-side clears change only at a
       ``core_clk`` edge. test=fe_reset, test=host_reset_in and
       test=host_reset_out assert the resets 2.3 ns after a ``core_clk`` edge
       with configuration and rate writes in progress, and
       ``scripts/reset_assert.sh`` runs them with assertions enabled, which
       the sign-off bench does not. The script fails on the old asynchronous
       clear, planted as a fault of the sign-off configuration.
     - passed
   * - R12
     - ``core_rst_n`` alone pulses while the host has sent 2 words of a
       4-word packet and received 5 words of a dump. The host, not reset,
       sends word 3, which the restarted parser takes as a header, and takes
       the block's next header as dump word 6.
     - critical
     - Packet-start ports ``host_in_first`` and ``host_out_first``, carried
       in a 33rd FIFO bit. The parser takes a header only from a marked word
       and discards unmarked words where a header is due.
     - test=core_reset, which cuts a 12-word WRITE and an outgoing DUMP and
       keeps the host's own framing, and test=malformed.
     - passed
   * - R13
     - Channel 3 is moved from PRN 5 to PRN 9. The fresh start already
       cleared its sums, but an unread PRN 5 dump was filed under PRN 9,
       because the reader took the PRN from the host-owned register, and a
       PRN write to an enabled channel took effect mid-epoch.
     - major
     - The PRN of the pass is kept with each dump, and PRN writes to an
       enabled channel are ignored.
     - test=held_dump and test=malformed.
     - passed
   * - R14
     - A dump covers about 64 frames, and the metric test used the last
       frame's notch energy at evaluation time, so interference notched in
       frames 10 to 20 could go unflagged, and host back-pressure changed the
       result.
     - major
     - Each block carries its frame's notch energy, each channel keeps the
       largest since its previous dump, and the dump keeps that maximum for
       the ``efail`` test.
     - test=held_dump, with energy above the limit early in an epoch and a
       dump held by back-pressure over several hops.
     - passed
   * - R15
     - At 0.50 mm2 of cells the strip is about 3,060 um wide, the north row
       leaves 47 um for the host pins, and the stated fallback of moving
       ``u_context`` south makes that row 3,551 um long.
     - major
     - Below 3,113 um ``u_context`` stays at the north row's east end,
       lowered 40 um into the band to leave a channel for the host pins.
     - The outline frozen at RTL freeze (3,728.16 um) is above 3,113 um, so
       the CI floorplan check covers the arrangement in use.
     - not applicable at the frozen outline



Review of the registered read and the shift-mode balance
========================================================

The registered configuration read and the shift-mode clock balance were
reviewed against the interface and the specification by working concrete
cases. The flow cases were run on a trial database of the clock-tree stage
from an older placement, with the clock step and the shift step of the
reviewed flow, on placement estimates at both corners. The findings are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R16
     - ``fe_i[0]`` misses shift-mode hold by 0.562 ns at the fast corner, so
       it needs 1.566 ns of delay at the slow corner, which takes four cells.
       The first cell is marked do-not-touch as it is inserted, and
       ``insert_buffer`` then refuses to put the second ahead of its input
       (RSZ-3017). The shift step exits with status 1 on the first port that
       needs more than one cell, and ``make`` stops at the clock-tree stage.
     - critical
     - Mark the delay cells do-not-touch only after both loops and after
       ``global_connect`` (R17). With that order the trial database gets 3
       tree cells and 224 port cells, and every data input meets
       shift-mode hold with at least 0.150 ns at the fast corner.
     - ``make cts`` writing the clock-tree database, with the delay cell
       counts in the shift log.
     - fixed
   * - R17
     - ``global_connect`` at the end of the shift step passes over every
       instance marked do-not-touch (ODB-0383). In the trial all 227 delay
       cells are left with VDD and VSS unconnected, and no later stage
       clears the mark, so they reach the final netlist unpowered.
     - major
     - Connect the supplies before the cells are marked. With the mark set
       after ``global_connect``, the trial database has no delay cell with
       an unconnected supply pin.
     - LVS and the power grid and IR-drop checks of the sign-off run, and a
       count of unconnected supply pins that fails the shift step.
     - fixed
   * - R18
     - After the shift step the tree means are level (2.305, 2.266 and
       2.296 ns for core, host and fe at the slow corner, 1.007, 1.014 and
       1.017 ns at the fast corner). The fe and host registers that launch
       every crossing into ``core_clk`` (FIFO Gray pointers, flush requests)
       hang near their roots, among 135 registers clocked at 1.25 to 1.9 ns
       at the slow corner. So 17 first synchronizer stages on ``core_clk``
       still miss shift-mode hold, by up to 0.389 ns at the slow corner and
       0.184 ns at the fast corner. The ECO has no shift-mode step, so these
       misses reach sign-off.
     - major
     - Set the delay ahead of each scan input from the hold slack of the
       crossings in both directions at both corners, not from the tree mean.
       The crossings from ``core_clk`` into host have 0.658 ns at the slow
       corner and 0.241 ns at the fast corner, so about 0.4 ns more on the
       host and fe trees clears both directions. The step fails on any
       shift-mode hold miss that is left.
     - Shift-mode hold at both corners in the shift log, and the shift-mode
       hold slack of the sign-off run.
     - fixed: shift-mode hold met at every corner in R11, after the shift-mode ECO round on the extracted wiring
   * - R19
     - The clock gate balance moves the clock pin of a late gate from its
       leaf buffer to the buffer above. In the trial this leaves five
       sg13g2_buf_8 on the ``core_clk`` tree (``clkbuf_1_0__f_core_clk_tap_0_net``
       and ``clkbuf_leaf_0_core_clk_tap_2_net`` to ``clkbuf_leaf_3_core_clk_tap_2_net``)
       driving nets with no sink. They load the tree and switch at 140 MHz
       for no register.
     - minor
     - After each gate round, remove every tree buffer that is left
       without a sink, then measure the arrivals again.
     - A count of sinkless clock buffers in the clock-tree log that fails
       the stage when it is above 0.
     - fixed

The following cases of the registered read were worked and showed no fault.
A WRITE whose last word is issued in cycle w is in its register at the edge
that ends cycle w+1. The earliest READ that follows is in READ_FETCH in
cycle w+5 and takes its value at the edge that ends cycle w+6, which is the
five cycles that the interface states. A READ and a WRITE of one register
never overlap, because the parser serializes packets, and a core-side
counter or flag is taken at one edge, the same edge relative to READ_FETCH
as in the previous two-stage read. A PRN write to an enabled channel leaves
the register unchanged and a READ returns the kept value. A CHAN_ENABLE
write of 0 followed by a PRN write in one packet takes effect in word order,
since the PRN write is decoded in cycle w+3 against the enable written at
the end of w+1. A READ right after a core reset finds the new registers at
0 and waits for the clear sweep. A host reset alone clears ``register_wait``
with the parser, and an fe reset alone changes no counter, so the first READ
after either is unchanged. In a multi-word READ the address moves on in
READ_SEND and ``read_select`` is loaded again in READ_FETCH, so each word
goes through its own three stages. Unused addresses read 0 because no group
selects them, and bank-window reads do not use ``register_wait``. The bench
runs malformed, host_reset_in, host_reset_out, fe_reset and core_reset
passed on the RTL that carries the registered read.

The following cases of the shift-mode balance were worked and showed no
fault. Functional clock arrivals moved by at most 4 ps after the shift step,
so no delay cell lies on a functional clock path. The port cells lie only
between a data input and registers of its own domain, and the functional
crossing slacks under the max-delay bounds stay at 1.319 to 2.725 ns at the
slow corner. Functional setup from the host inputs at the slow corner fell
from 1.628 to 1.018 ns (``host_out_ready``), with ``host_in_data`` unchanged
at 3.858 ns. Functional hold at the fast corner is at least 0.274 ns on the
host inputs and 2.402 ns on the sample inputs. The tree balance uses slow
arrivals only, but the fast-to-slow ratio of the core tree (0.437) lies close
to that of the delay cells (0.44 to 0.48), so the tree means stay within
0.010 ns at the fast corner. The port loop measures both corners again in
every round, so the fixed factor of 2.2 leaves at least 0.150 ns of fast
hold. The scan-side cells change only the A1 input of the clock muxes. A
``scan_mode`` change while the clocks run gives the same glitches as the
plain mux2 without the cells, and leaving shift already requires a core
reset.

The following were not checked: any figure on routed parasitics, the ECO
that now keeps the clock network and its wide-rule wiring (it was not run),
the insertion delay and skew of the moved split buffers beyond the trial's
placement estimates (1.880 to 2.402 ns), the port skew check of sign-off in
shift mode, and the scan shift simulation.

Fourth review: clock gate clones, feeds and scaled parasitics
=============================================================

The tree stage was changed after R11 (gate clones per quarter, gate and SRAM
feeds, the last trunk buffer in the middle, the Metal3 clock estimate), the
shift-mode port cells were moved ahead of the registers that need them, and
every repair after routing now reads the parasitics scaled as sign-off
scales them. A reader who had no part in the change examined it against
the specification, worked cases on the tree-stage database of trial T12
(R11's placement), and ran sign-off's crossings and structure checks and
the scan shift simulation on it. The findings are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R20
     - A quarter with fewer than 24 of a gate's registers is merged into
       the gate's largest group, however far away it lies. Seven registers
       of the blanker's update gate at x 1890 to 1922 um stay with the
       gate's quarter-0 group, the tree builder clones the gate by itself
       (``clone_1_u_blanker.u_update_gate.u_cell``, outside the gate
       balance) and moves ``core_clk_tap_0`` from x 477.5 to 967.4 um, so
       the tap's register tree root stands 472 um from it.
     - major
     - Merge each small group into the nearest quarter that is kept, and
       fail the stage if the builder leaves any ``clonenet_*`` net. In the
       reader's trial up to the tree builder, no builder clone appeared and
       tap 0 stayed at x 483 um.
     - The clone count and the tap positions in the clock-tree log.
       In R13 the tree stage passed its check for builder clones of clock
       gates (the builder still clones the host tap buffer, to drive the
       host clock gates apart from its registers, which the check allows)
       and tap 0 stood at x 483.3 um after the builder.
     - fixed (flow/cts.tcl, R13)
   * - R21
     - The trunk repositioning spreads three trunk buffers over two gaps of
       931 um, while this specification gave at most 466 um between trunk
       buffers, after a 930 um segment cost 0.36 to 0.45 ns when routed
       (R08).
     - minor
     - The specification now gives the spacing of the build with the
       routed figure of R12: the two 931 um segments took 0.250 and
       0.233 ns at the slow corner with sign-off's extraction after the
       second ECO round, and R08's figure came from hub nets that also
       carried far loads.
     - The routed trunk stage delays of R12.
     - fixed (specification)
   * - R22
     - The final stage reports slack on the nominal SPEF, while the ECO
       rounds and the clock report read it scaled, so the final stage's
       slack lines are optimistic at the slow corner.
     - minor
     - Read the final SPEF with ``read_corner_spefs``.
     - The final stage's report against the sign-off run.
     - fixed (flow/final.tcl, R13)

The following were found without fault. The five clones share the gate's
enable, and the three correlator clones take the test enable one buffer
earlier on the same scan-enable tree. No crossing entry names a clock gate,
so no clone is missed, and the crossings and structure checks passed on the
trial database, as did the scan shift simulation (8 chains, 9,500 flops).
No clock net has more than 8 loads. The per-register port cells in the
trial (0.321 ns ahead of ``u_host_out_data_gate``, 0.108 ns ahead of
``host_in_word_valid``) lie on host_clk paths only, with 2.92 ns or more of
slow setup slack, and no macro pin or synchronizer stage got one. The
scaled SPEF changes only the capacitance unit, and a file without a 1 PF
unit stops the stage.

The following were not examined: the ``equiv``, ``rtl`` and gate-level
simulation checks on a database with clones, the four-state simulation,
and every figure after routing.

Review of the hand-off models after release 1.0
===============================================

After release 1.0, the plan for release 1.0.1, which replaces the hand-off
timing models, was read against the requirements, the released repository
and the locked limits. The finding on the models is listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R23
     - A chip reads one Liberty file per corner with a plain
       ``read_liberty`` and times both setup and hold with it, so a separate
       early model is never read. A single clock-to-output arc holds one
       delay, while the late and early values differ by up to 0.083 ns
       (R14, scan outputs at the slow corner).
     - major
     - One model file per corner in the hand-off models of release 1.0.1,
       written by ``flow/views.tcl`` and padded arc by arc by
       ``flow/liberty_pad.py``. Each output carries a second clock-to-output
       arc, parallel to the first, that holds the early value.
     - ``make check-liberty`` in ``make own-checks``
       (``scripts/liberty_check.tcl``). It reads each corner's model file
       alone with a plain ``read_liberty`` on a shell that holds only the
       model, and applies the functional SDC's 0.95 and 1.05 derates to the
       delay arcs only, as a chip does. At the slow and fast corners, the
       input setup and hold slack and the late and early clock-to-output
       slack of every fe, host and scan port must lie within 5 ps above
       and 50 ps below the block's flat derated slack. The check prints
       that the timer takes the late arc for setup and the early arc for
       hold.
     - fixed (R19: every port 1.9 to 2.1 ps below the flat slack at both corners; the 1.0 models fail by up to 0.366 ns)

Review of the 150 MHz grade plan
================================

The plan for the 150 MHz grade on the layout of release 1.0 was read
against the requirements, the released repository and the locked limits
before the work began. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R24
     - A bound of +0.40 ns on the 140 MHz grade's ``setup_slack_ns`` fails
       its ``--release`` run whenever the 150 MHz grade misses by more than
       0.076 ns, and whenever another clock's worst path lies below
       +0.40 ns, so a fallback release of the 140 MHz grade alone could
       never pass.
     - major
     - No bound on ``setup_slack_ns`` in signoff/sqm.toml. The README
       gives the 140 MHz grade's setup slack by clock.
     - signoff/sqm.toml and signoff/sqm_common.toml, which hold no goal on
       ``setup_slack_ns`` (checked by reading).
     - fixed
   * - R25
     - Trials stopped at global route and judged against a sign-off table
       of the released database compare two timers about 0.6 ns apart
       (R14: -0.619 ns at global route before repair, +0.043 ns at
       sign-off), so a trial that gains 0.3 ns reads as a loss.
     - major
     - The baseline is the unchanged flow with the 6.666 ns constraints,
       run to global route. The sign-off table of the released database
       serves only to find causes.
     - R17 (baseline at global route) and R16 (causes on R14's database).
     - fixed
   * - R26
     - A speed-grade change to the RTL, flow, constraints, goals or
       recorded figures that lands while release 1.0.1 is being built
       changes its netlist or recorded figures, so its check that the
       layout is unchanged and its record check fail.
     - major
     - The 150 MHz work lands nothing that the 1.0.1 build or its runs read
       until the 1.0.1 release commit has landed.
     - The order of the commits on the main line: the grade files,
       flow and sign-off changes follow the release commit of 1.0.1.
     - fixed
   * - R27
     - A ninth butterfly stage to fix ``s1_sum`` to ``power_top`` at
       6.666 ns breaks the 8-cycle read-to-write-back budget, and neither
       the locked testbench nor the cycle figure sees it, because the
       write-back lands 56 cycles ahead of its next read.
     - major
     - Fixes on those paths stay within the 8 stages, and the floor
       tracker keeps its one-cycle update. Both are checked by reading, or
       by an own check, and named in the review of the change.
     - The RTL of release 1.1 is that of release 1.0: ``git diff`` of
       rtl/ between the build commits of 1.0 (37db54c) and 1.1 (62a3e09)
       is empty, so the butterfly keeps its 8 stages and the floor tracker
       its one-cycle update. The 150 MHz grade was met by repair and
       placement alone (runs R18 and R20).
     - fixed

Review of the functional ECO plan (release 1.2)
===============================================

The plan for release 1.2, which adds FLAG_LATCH by a functional ECO on the
routed database of release 1.1, was read by one reviewer against the
requirements and the released RTL, flow and sign-off configurations before
the work began. Each fix was made in the plan. The Stitchwort-SQM
specification (section 7.4) and interface (section 4.4) carry the ones that
the design keeps, and the Stitchwort-SQM release history (section 4)
describes the ECO. A status stayed open until the covering check or run had
shown the fix on the ECO build. The findings are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The host sends a one-word WRITE to 0x002B to clear FLAG_LATCH. The
       parser's writable-register check of release 1.1 admits only 0x0002
       to 0x000E and 0x0010 to 0x0015, so the packet is malformed, its data
       word is discarded and counted in MALFORMED_COUNT, and no bit is ever
       cleared.
     - critical
     - The ECO also changes ``u_host_rx`` to admit a WRITE whose first and
       last address are both 0x002B, and the parser's state and malformed
       logic fed by the check are in the ECO's cones. A WRITE of two or
       more words from 0x002A or 0x002B stays malformed.
     - Checks of the ECO's testbench patch in test=malformed: a clearing
       WRITE to 0x002B leaves MALFORMED_COUNT unchanged, and two-word WRITEs
       from 0x002A and from 0x002B are counted as malformed. The ``equiv``
       and ``rtl`` checks of ``sqm_eco`` and ``sqm150_eco``.
     - fixed; passed on R21 (the ECO on R20's database) and on R23, the release run of 1.2 from an empty build
   * - E2
     - A ``core_clk`` leaf beside ``u_config`` with 7 sinks takes 3 of the
       new flops and drives 10, past the kit's default fanout limit of 8.
       A new flop hung on a leaf behind ``u_config_gate`` is clocked only in
       write cycles, so a flag that rises and falls between two writes is
       never latched.
     - critical
     - The new flops hang only on ungated ``core_clk`` leaves with fewer
       than 8 sinks, and the free slots are counted first. Where they run
       short, a leaf buffer is added on a parent net with a free slot,
       listed in the frozen check's exceptions, and insertion and skew are
       measured at both corners.
     - The ``electrical`` and ``equiv`` checks of ``sqm_eco`` and
       ``sqm150_eco``, and the clock report (``make check-clock``) at the
       slow and fast corners at 7.142 ns and 6.666 ns on the ECO database.
     - fixed; passed on R21 (the ECO on R20's database) and on R23, the release run of 1.2 from an empty build
   * - E3
     - An exception list of the frozen check that names the new gates and
       repair buffers fails, because the check compares only the cells of
       release 1.1 for placement and the clocked cells for the clock tree,
       and fails a name that matches no change. A cell of release 1.1 whose
       function or size changes in place grows past its neighbours and is
       moved by legalization.
     - major
     - A changed function is built from new cells and the old cell is
       removed. The cells of release 1.1 stay locked through every
       legalization and are resized only where the new size fits at their
       origin. The exceptions name only removed cells of release 1.1, the
       new flops and any new clock buffer, each with its reason.
     - The ``frozen`` check of ``sqm_eco`` and ``sqm150_eco``, with its
       ``cells_added`` figure against the ECO's cell budget of at most
       twice the patch's own synthesized cell count.
     - fixed; passed on R21 (the ECO on R20's database) and on R23, the release run of 1.2 from an empty build
   * - E4
     - The read-select flop of 0x2B does not exist in the netlist of
       release 1.1, because nothing read that address, so copying the
       changed registers into the database by name finds nothing to
       connect the new term of ``host_read`` to.
     - major
     - 33 new flops, the 32 of FLAG_LATCH and the read select of 0x2B, with
       the new decode on the ``u_host_rx.address`` nets. That address's
       path to ``resp_data``, +0.219 ns at 6.666 ns in release 1.1 (R20),
       is reported at both grades after the ECO.
     - The path table of the ECO's run record, and the ``slack`` check of
       ``sqm_eco`` and ``sqm150_eco``.
     - fixed; passed on R21 (the ECO on R20's database) and on R23, the release run of 1.2 from an empty build

Review of the respin plan with spare cells (release 1.3)
========================================================

The plan for release 1.3, which rebuilds the layout from synthesis with
the function of release 1.2 in the RTL and spare cells placed in it, was
read by one reviewer against the requirements, the plan, the kit's Liberty
and the notes of the sign-off command before the work began. Each fix was
made in the plan, and the Stitchwort-SQM specification (sections 1.2 and
9.6) and integration notes (section 8) carry them. A status stays open
until the covering check or run has shown the fix on a build of release
1.3. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Every spare ``sg13g2_sdfrbp_1`` has its clock pin tied low. OpenSTA
       counts a register whose clock pin is a constant as unclocked, so the
       ``constrained`` check finds about 110 register clock pins without a
       clock in ``func`` and ``shift`` at every corner, and neither grade
       can pass. The CI flow's test for unconstrained endpoints passes over
       constant pins and shows nothing.
     - critical
     - Before the clock tree is built, the clock pin of each spare flop is
       connected to the ungated clock of its region: ``core_clk`` in the
       band, ``host_clk`` and ``fe_clk`` in their pin gaps. D, SCD and SCE
       are tied low and the reset to the tie-high cell, and the flop is on
       no scan chain. Insertion delay and skew are measured with the spare
       flops among the sinks.
     - The ``constrained`` check of ``sqm`` and ``sqm150``. The clock report
       (``make check-clock``) at the slow and fast corners at 7.142 ns and
       6.666 ns, with the spare flops among the sinks. The floorplan
       check's spare-grid item that each spare flop is on the ungated
       clock of its region, which the own checks also run on the final
       database.
     - fixed; ``constrained`` passed in both grades of the release run R26 with the 112 spare flops clocked (also on R24), and R26's clock report passed at both corners and periods over 8,504 registers with the 100 band spare flops, and its spare check on the final database (run record R24 to R26, section 5)
   * - S2
     - A later metal-only change moves one load of a long net to a spare
       gate input (0.226 um2 of gate on ``sg13g2_mux2_2``). The rerouted
       wire exceeds the antenna ratio, and a diode cell, the usual repair,
       cannot be placed, because fill holds every free site and the base
       layers are frozen.
     - major
     - Two ``sg13g2_antennanp`` diodes in every cluster, dont_touch and
       unconnected, which a change can connect by metal alone.
     - The floorplan check's spare-grid items and the spare list. The
       metal-only trial in the run record of release 1.3, with the
       ``antenna`` and ``frozen`` checks of a scratch configuration.
     - fixed; the spare check passed on R26's placed and final databases, and the trial on R26's final database (and before it on R24's) connected a spare diode with ``antenna``, ``frozen`` and ``routing`` passing (run record R24 to R26, section 6)
   * - S3
     - A later change moves a spare gate's input from its tie net to a
       functional net. The database refuses to move a pin of a dont_touch
       instance, so the change stops at its first edit.
     - major
     - A change clears dont_touch on the spares that it uses before it
       reconnects them. The released database keeps the flag, so that
       repair never sizes or removes a spare.
     - The metal-only trial in the run record of release 1.3.
     - fixed; the trials on R26's and R24's databases cleared dont_touch on the pair, the diode and their tie net before reconnecting them (run record R24 to R26, section 6)

One minor fault was also corrected in the plan. It gave the utilization
with spares as about 53% at placement, which is the figure on the
floorplan basis (52.3% rising to about 53.2%). After placement the figure
rises from about 56% to about 57%. The plan now gives both, so that no
check bound is drawn from the wrong basis.

Review of the metal-only ECO plan (release 1.3.1)
=================================================

The plan for release 1.3.1, which adds NOTCH_MEASURE and the ID revision
0x02 by a metal-only ECO on release 1.3's spare cells, was read by one
reviewer against the requirements, the plan, the released RTL, the spare
list and the run record of release 1.3 before the work began. Each fix was
made in the plan, and the Stitchwort-SQM specification (sections 1.3 and
5.7) and interface (section 4.5) carry them. A status stays open until the
covering check or run has shown the fix on a build of release 1.3.1. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - NOTCH_ENABLE 0, NOTCH_MEASURE 1, one bin pair above the floor
       limit. Detection sets ``zero_next_lo`` and ``zero_next_hi``, so
       NOTCH_ENERGY is right, but ``zero_lo`` and ``zero_hi``, gated by
       ``enable`` for the butterfly, stay 0, and ``pair_bins`` counts
       them, so NOTCHED_BINS reads 0 where 2 is required.
     - major
     - Two count registers ``detect_lo`` and ``detect_hi`` (``smooth_valid
       & zero_next_*``) feed ``pair_bins``. ``zero_lo`` and ``zero_hi``
       take ``smooth_valid & enable & zero_next_*``, with the ``enable``
       gate on the ``smooth_valid`` input, where both inputs come from
       registers. The RTL patch names the registers as the layout has
       them.
     - The bench's measure-mode frames against the enabled frames, and
       ``equiv`` of ``sqm_eco`` and ``sqm150_eco``.
     - fixed; in R28 ``equiv`` of both ECO configurations passed and the
       bench's measure checks (run ``core_reset``) passed at both periods
       (run record R27 and R28)
   * - M2
     - The write decode of NOTCH_CONFIG drives the 8 stored bits and
       ``read_select[0x11]`` gates 8 bits into ``transform_read``, so the
       new SCE pin and read term are a ninth load on each, past the kit's
       fanout limit of 8. No buffer can be added, and ``electrical`` fails
       at both grades.
     - major
     - The ECO stage's table gives each tapped net's load count before and
       after. A new load goes on a leaf with a free slot, or one existing
       load and the new one go behind a spare ``buf_4``, both nets listed
       under ``except``.
     - ``electrical`` and ``frozen`` of ``sqm_eco`` and ``sqm150_eco``.
     - fixed; the ECO stage's table gives every tapped leaf at 8 loads or
       fewer, each needed leaf had a free slot, and ``electrical`` and
       ``frozen`` of both ECO configurations passed in R28
   * - M3
     - ``u_config`` lies in the north-east corner, where the nearest spare
       flops are on ``host_clk``. The stored bit would become a
       ``host_clk`` register loaded and read by ``core_clk`` logic, so
       ``equiv`` fails on its clock and ``crossings`` finds unlisted
       crossings. The raw core reset and the host resets also run there,
       and either on the new flop breaks the reset scheme.
     - major
     - Spare flops only from clusters whose flop is on the register's own
       clock, checked by query in the ECO stage. The reset pin only on a
       leaf of the synchronized core reset with a free slot.
     - ``equiv``, ``crossings`` and ``constrained`` of ``sqm_eco`` and
       ``sqm150_eco``, and the bench's reset runs.
     - fixed; the four spare flops used are on ungated ``core_clk`` leaves
       and their resets on leaves of the synchronized core reset, as the
       stage checks, and ``equiv``, ``crossings`` and ``constrained`` of
       both ECO configurations and the reset runs passed in R28

The minor findings were also fixed in the plan, and each is covered as
follows.

- A new short path into a spare flop's SCE or SCD cannot be mended with a
  hold cell, so the ECO stage reads the hold slack at every pin that it
  connects and stops under 0.1 ns. Covered by the ECO stage's slack table
  and the ``slack`` check in both modes.
- The setup floor of 0.5 ns applies after the spare and its detour. The
  ECO stage reads the setup slack at every connected pin with the detour
  estimated from placement and stops under 0.5 ns at 6.666 ns. Covered by
  the ECO stage's slack table and ``slack`` of ``sqm150_eco``.
- The spare check accepts a used spare for every spare item (loaded
  outputs, inputs off their tie nets, reset off its tie-high, dont_touch
  cleared), given the list of used spares that the ECO stage writes, and
  still fails on any other spare so changed. Covered by the own spare
  check on the ECO database and its failing run on a copy with one
  unlisted spare connected.
- A host that wrote 1 to bit 3 enters measure mode from 1.3.1 on. Covered
  by the interface (section 4.5) and the integration notes.
- NOTCHED_BINS counts detected bins, as the interface now says. Covered by
  the bench's measure-mode frames.
- Bit 0 of ``host_read`` is 1 for both ID and TAPS, so its ID term moves
  to the TAPS select and no spare tie net takes a foreign load. Covered by
  the bench's ID read and ``equiv``.

Review of the power recovery plan (release 1.4)
===============================================

The plan for release 1.4, which rebuilds the layout with the function of
release 1.3.1 in the RTL to take power out at both grades, was read by one
reviewer against the requirements, the plan, the released RTL and flow,
the kit's Liberty, the run records of releases 1.1 to 1.3.1 and the notes
of the sign-off command on power before the work began. Each fix was made
in the plan, and the Stitchwort-SQM specification (sections 1.4, 2.6 and
9.5) carries the ones that the design keeps. A status stays open until the
covering check or run has shown the fix on a build of release 1.4. The
findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - W1
     - The 150 MHz goal of 91.0 mW is reached with about 3 mW saved in the
       idle cycles between hops and 7.2 mW saved in every cycle. A hop
       takes 2,346 cycles at 150 MHz, 298 of them idle, and 2,190 at
       140 MHz, 142 of them idle, so an idle-cycle saving keeps about 0.48
       of its value at 140 MHz and an every-cycle saving 0.93. The 140 MHz
       figure then drops by only 8.1 mW to 90.3 mW, above the 89.5 mW goal
       that had assumed every saving to scale with the clock rate.
     - major
     - The saving of each lever is estimated before it is built and
       measured after, at both periods, and split into its idle-cycle,
       every-cycle and per-work parts. The 140 MHz goal becomes 90.5 mW,
       8% below 98.40 mW, which holds while the idle-cycle share stays
       under about 3 mW.
     - The ``power_mw`` goals of ``sqm150`` (91.0 mW) and ``sqm``
       (90.5 mW), and the split of every lever into idle-cycle,
       every-cycle and per-work parts in run record R29 to R32.
     - open; R30 met both power goals (56.02 mW at 6.666 ns, 56.28 mW at
       7.142 ns) with the split in run record R29 to R32, and 1.4 is not
       signed off
   * - W2
     - Every SRAM wrapper loads its capture flops in every cycle
       (``a_dout <= a_dout_raw``), while the macro changes DOUT only after
       a read. Both ports of ``u_fill``, port B of ``u_work0`` and
       ``u_work1`` and port A of ``u_bin_power`` hold 160 flops that read
       in at most 128 of 2,346 cycles, and ``u_context``,
       ``u_metric_store`` and ``u_threshold`` hold 160 more that read
       rarely, together about 1.7 mW at 150 MHz. The plan picked registers
       by the duty of their load enable and left every-cycle loads
       ungated, so it gated none of these.
     - major
     - Registers are picked by how often their value changes. Each port
       that reads in less than about half of the cycles captures behind a
       gate beside its macro, enabled by its read strobe delayed by one
       register, so no logic stands between the macro and its flops.
     - The SRAM capture gates ``u_fill.g_a_gated.u_a_capture_gate``,
       ``u_fill.g_b_gated.u_b_capture_gate``,
       ``u_work0.g_b_gated.u_b_capture_gate``,
       ``u_work1.g_b_gated.u_b_capture_gate``,
       ``u_bin_power.g_a_gated.u_a_capture_gate``,
       ``u_context.g_gated.u_capture_gate``,
       ``u_metric_store.g_gated.u_capture_gate`` and
       ``u_threshold.g_gated.u_capture_gate``, with the gate table of the
       specification (section 2.6.3). The SRAM offset rule in the own
       clock report, and ``slack`` of both grades.
     - open; the eight gates are built and R30 met the offset rule at all
       8 macros at both corners and periods, and its clock report and
       150 MHz ``slack`` failed for other causes (run record R29 to R32)
   * - W3
     - A sizing recovery held only by the +0.085 ns goal and by hold
       leaves cones such as those that release 1.3.1 tapped (+0.78 to
       +0.88 ns in R26) near +0.3 ns. That is under the 0.5 ns that a
       change on the spares needs after the spare's delay and detour
       (section 9), so the change of release 1.3.1 could
       no longer be built on the spares of release 1.4.
     - major
     - Recovery keeps at least 0.8 ns of setup slack at 6.666 ns on every
       path through a resized cell, and keeps the fast-corner hold of its
       drivers. The floor is the 0.5 ns of a change on the spares with
       the detour added. The slack histogram at 6.666 ns is printed
       before and after.
     - The slack histogram of the recovery round before and after, and
       the 0.8 ns floor of the recovery stage.
     - open; R30's recovery round printed both histograms, and one endpoint
       moved from over 0.8 ns to between 0.5 and 0.8 ns through a resized
       cell's input net, which the floor does not check (run record R29 to
       R32, section 3.3)

The minor findings were also fixed in the plan, and each is covered as
follows.

- Every memory enable is already an access strobe, and the macros draw no
  energy in a cycle without a read or a write, so their share is fixed by
  the schedule and the SRAM-enable lever was dropped. Covered by the duty
  row of the power breakdown, which gives each SRAM port's enable duty
  against the accesses that the schedule needs.
- sg13g2_slgcp_1 reaches the 150 ps clock-pin slew at about 35 fF, so most
  gates drive a buffer, which counts in the gate's cost and in the
  insertion delay, with 0.25 ns left under 2.7 ns. A gate takes the place
  of a buffer level. Covered by the own clock report, which measures the
  insertion delay at the register pins behind every gate and its buffer.
- The transform's gates stay open through the frame's last write-back at
  cycle c+8 and its last output write at c+11, or a hop followed by a gap
  in the samples never completes. Covered by the lockstep run of every
  bench run and by the locked testbench.
- The locked testbench compares packets, counters and reset behaviour, and
  ``equiv`` and ``rtl`` compare release 1.4 only with its own RTL, so
  cycle-exactness at every output port is decided against the folded RTL.
  Covered by ``make lockstep``, which compares every output port before
  every clock edge in every bench run, and ``make lockstep-fault``, in
  which the workload run stops on ``host_out_data`` when the register
  bank's gate misses the one NOTCH_THRESH load cycle.
- The area target is sign-off's ``cell_area_um2`` (1,365,615 um2 in
  release 1.3), not the standard-cell area of the project's own script.
  Covered by the ``cell_area_um2`` goal of both configurations.
- At 140 MHz the period is 7.1% longer and the clock rate 6.7% lower, and
  the plan's estimate of about 42 mW that scales with the clock uses the
  rate. No test covers this, and the plan's text was corrected.
