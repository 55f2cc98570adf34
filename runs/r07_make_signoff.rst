===========================================
R07: make signoff on the frozen RTL, end to end
===========================================

1. Purpose
==========

This is the first run of ``make signoff SIGNOFF_FLAGS=--record`` from an
empty build folder, at commit f316391 (RTL of commit badff4a, the RTL
freeze, with the frozen outline of 3,728.16 x 933.66 um). It rebuilt
synthesis, floorplan, grid, placement with scan, the clock tree, routing,
the ECO, the final database, GDS and the Liberty views, and then ran every
check of ``signoff run signoff/sqm.toml``. The testbench files were those of
commit ad8473a, merged while the layout was being built, and the sign-off
configuration was that of commit 2103ff9 (extra DRC rules off, the reset
fault listed). The verdict is SIGNOFF FAIL.

The project's own checks of ``make signoff`` did not run from make: the
target ``check-clock`` found the flow scripts edited since the build and
began to rebuild, and was stopped. They were run by hand on the same final
database (section 4).

2. Flow results
===============

Lines from the stages (own nominal extraction, slow corner setup, fast
corner hold unless stated)::

    65936 1.67E+06 cells
    Design area 1810170 um^2 52% utilization.            (floorplan)
    Design area 1920580 um^2 55% utilization.            (placed)
    hold buffers: 366, 5977 um2, 0.47% of 1272063 um2 standard-cell area
    global route overflow: 0
    core_clk       slow   setup     -0.629      -70.964       372   (global route)
    core_clk       slow   setup     -0.000       -0.000         1   (after repair on the guides)
    router violations: 0
    core_clk       slow   setup     -0.584       -0.633         3   (routed)
    eco cells: 189 new or resized, 365 nets rerouted
    core_clk       slow   setup     -0.175       -0.463         4   (after the ECO)
    core_clk       fast   hold      -0.167      -14.986       183   (after the ECO)

The repair on the global routes, added after R06, took the routed setup miss
from about -0.63 to -0.58 ns only, because the worst paths are the
configuration read mux (``u_config.read_addr`` or a counter to
``reg_rdata``), whose weak gates drive long wires across the strip after
detailed routing. The ECO brought that to -0.175 ns but left 183 fast-corner
hold misses; the clock path of the worst one shows ``core_clk_hub_west``
with 0.241 ns of delay against about 0.05 ns at its sibling, on one of the
wide-rule trunk nets that sign-off found open.

3. Sign-off
===========

The run took 13 minutes on 8 cores. Its summary line::

    SIGNOFF FAIL sqm (not signed off): 21 passed; failed: rtl, routing, power, ir, drc, lvs, parasitics, slack, electrical; not applicable: frozen, rebuilt, levels, record

Passed: lock, design, bench (18 of 18), coverage (99.3% lines, 99.1%
branches), mutants (28 of 30, 20 of 20), gatesim (24 of 24), size,
structure, equiv, crossings, placement, macros, grid, antenna, corners,
clocks, sdc, constrained, exceptions, goals (bench_hop_cycles 2,048) and
faults (the reset-phase fault is caught). The failures and their causes as
far as they were traced:

.. csv-table::
   :header: "Check", "Sign-off line (shortened)", "Cause"
   :widths: 10, 45, 45

   "slack", "setup/func/slow -0.721 ns, reg_rdata[12]; 11 endpoints", "configuration read mux over the whole strip in one cycle"
   "slack", "hold/func/fast -0.136 ns, 171 endpoints; typ -0.080 ns, 59; slow -0.006 ns, 1", "clock arrivals moved by the open trunk nets after the ECO"
   "slack", "hold/shift/slow -1.010 ns, write_gray_sync d to stage1; 55 endpoints (244 fast)", "paths between clock trees, all on scan_clk in shift; the flow repaired hold in func mode only"
   "electrical", "slew 193 pins at slow, worst 4.655 ns; SRAM A_DOUT[18] of u_bin_power 81.4 fF against 64 fF", "long routed nets that the ECO judged on placement estimates; SRAM capture flops not held at the macro"
   "parasitics", "69 nets partly annotated: 64 input bus ports and 5 clock trunk nets", "port diodes named fe_i[0]_diode, read back as bus members; the open trunk nets"
   "power, ir", "error: net fe_i\[11\]_diode not found", "the same diode names"
   "routing, lvs", "5 open nets (core_clk trunk 1 and 2, split east, an SRAM delay net, host_clk trunk 1) and 15 minimum-area markers on them", "wide-rule clock nets after the ECO's incremental routing"
   "drc", "NW.b1 at (2239.97, 825.21) and (3024.61, 825.21)", "cells beside the lower corners of u_context, where the pin-edge keepout ends"
   "rtl", "1,132 of 9,125 registers' next states differ from the RTL; 375 RTL and 322 netlist registers without a partner", "not diagnosed; gatesim and equiv pass"

4. Own checks
=============

Run by hand on ``build/sqm/final.odb`` and its netlist::

    FAIL insertion_delay            2.735 ns at u_blanker.in_q[7]$_DFF_PN0_/CLK, limit 2.70
    FAIL unscheduled_skew           0.973 ns, 1.762 to 2.735 ns over 8266 registers, limit 0.60   (slow)
    PASS unscheduled_skew           0.517 ns, 0.795 to 1.312 ns over 8266 registers, limit 0.60   (fast)
    PASS hold_share           0.65%, 510 hold buffers of 8328 um2 in 1278882 um2 of standard cells, limit 8.0%
    PASS scan shift: 8 chains, 9395 flops, 1442 scan_clk cycles
    four-state: PASS

The SRAM offsets at the slow corner were 0.863 to 1.268 ns, with u_work0
below and the four single-port macros and u_output above the planned window
of 0.90 to 1.00 ns. Input hold into every macro was met at both corners
(worst +0.034 ns slow and +0.011 ns fast, both at u_bin_power).

5. Before and after
===================

.. csv-table::
   :header: "Figure", "R06 (pre-freeze RTL)", "R07"

   "Cells (synthesis)", "63,073", "65,936"
   "Core (um)", "3,655.68 x 910.98", "3,728.16 x 933.66"
   "Utilization placed / sign-off", "55% / -", "55% / 57.4%"
   "Setup WNS, sign-off slow (ns)", "-0.723", "-0.721"
   "Hold WNS func, sign-off fast (ns)", "-", "-0.136"
   "Hold WNS shift, sign-off slow (ns)", "-1.015", "-1.010"
   "Router violations (flow / sign-off)", "0 / 7", "0 / 15"
   "DRC markers (main rules)", "2", "2"
   "Hold-buffer share", "-", "0.65%"
