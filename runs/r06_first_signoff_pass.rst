========================================================
R06: stitched placement to GDS, and a first sign-off pass
========================================================

1. Purpose
==========

This run takes the scan-stitched placement of commit 8bf3662 (the RTL of
R04, before the second review's changes) through the clock tree, routing,
a first post-route ECO, the final database and GDS, and then through the
sign-off groups logic, layout, timing and decks
(``signoff run signoff/sqm.toml -D build=... --only logic,layout,timing,decks``,
at commit 9b5b8a7). Its purpose was to find what the flow still does wrong
before the full run. The function checks were left out, and the run was
stopped while the kit's extra DRC rules were still running.

2. Results of the stages
========================

Lines from the routing stage, slow corner (setup) and fast corner (hold),
with the flow's own nominal extraction::

    router violations: 0
    core_clk       slow   setup     -0.122       -0.122         1
    host_clk       fast   hold      -0.022       -0.022         1

The worst setup path ran from ``u_host_tx.word_index[0]`` to
``host_out_fifo_wdata[19]`` through a sg13g2_nand3_1 driving 0.172 pF with
2.3 ns of slew. The net was far longer after routing than the placed
estimate, and nothing repaired it between global and detailed routing.

The first ECO version (repair on the routed database, then incremental
routing) met three problems in turn. Its lock of unchanged cells read stale
handles after repair removed a buffer. Its detailed routing stopped on
non-orthogonal wires (DRT-1010), because the extraction at the start of the
session had dropped the router's patches. Once it ran, it fixed hold and the
three setup endpoints, but left core_clk setup at -0.291 ns, because a new
sg13g2_buf_1 (``fanout13218``) had been sized on wire-load models and drove
0.49 pF.

3. Sign-off findings
====================

The sign-off groups gave the following failures. PASS came from size,
placement, grid, antenna, macros, corners, constrained, exceptions and sdc.

.. csv-table::
   :header: "Check", "Finding", "Cause", "Fix in the flow"
   :widths: 12, 34, 30, 30

   "rtl, structure, equiv, crossings, power, ir", "Yosys stopped reading the final netlist: a cell and a net were both named ``clock_split_0``", "flow/cts.tcl gave each clock buffer's output net the buffer's own name", "Output nets are named NAME_net"
   "slack", "setup -0.723 ns (slow), 14 endpoints", "the ECO's buf_1 above, and sign-off's slow corner, which takes the nominal rules' capacitance times 1.12", "New buffers sized on placement estimates, 0.10 ns ECO margin, repair on the global routes before detailed routing"
   "slack", "hold in shift mode -1.015 ns (slow), 40 endpoints, ``fe_i[9]`` to ``u_intake.port_i[9]``", "shift mode gives the inputs no external delay against scan_clk, and the flow repairs hold in func mode only", "The ECO repairs the sample inputs' hold again with zero input delay"
   "electrical", "80 slew and 9 capacitance misses at the slow corner, SRAM address slew 0.557 ns at the typical corner against 0.476 ns", "the ECO buffer above, and the SRAM inputs' typical limit, which no repair corner sees", "Every repair_design keeps 20% slew margin"
   "clocks", "host_clk port skew 0.860 ns, ``u_host_rst_sync.stage1`` clocked at 0.637 ns against a mean of 1.497 ns", "scan chain 6 started on the reset synchronizer by the west pins, which made it a port register of ``scan_in[6]``", "No chain starts or ends on a synchronizer stage"
   "routing, lvs, drc (extra rules)", "4 opens and 7 minimum-area markers on the core_clk trunk, hub and SRAM branch nets", "the router's patches dropped by the extraction inside the ECO session", "The ECO reads the routing stage's SPEF and extracts only after writing the database"
   "parasitics", "101 nets with no or partial parasitics (port nets such as ``fe_i[0]``)", "not traced further; the same dropped patches are the likely cause", "Checked again in the full run"
   "drc (main rules)", "2 markers of NW.b1 at the two lower corners of ``u_context``", "standard cells in the channels beside the macro reach its corners, where the 10 um keepout along the pin edge ends", "Not yet fixed: the keepout must reach about 2 um past each corner"

4. Before and after
===================

.. csv-table::
   :header: "Figure", "R05 (earlier placement)", "R06 routed", "R06 after the first ECO"

   "core_clk setup WNS, own extraction (ns)", "+0.104", "-0.122", "-0.291"
   "core_clk setup WNS, sign-off (ns)", "-", "-", "-0.723"
   "Hold WNS, own extraction (ns)", "-0.011 (slow)", "-0.022 (fast, host_clk)", "+0.039 (fast)"
   "Router violations", "0", "0", "0"
   "Standard-cell area (um2)", "1,157,745", "1,169,686", "1,170,100"

5. Not checked
==============

The function checks (bench, coverage, mutants, gatesim) and the kit's extra
DRC rules in two of six tiles were not run. IR drop and power did not run,
because the netlist reader stopped.
