=============================================
R08: a second ECO on the routed database of R07
=============================================

1. Purpose
==========

R07 left five failures whose causes lay in the ECO and the port diodes
rather than in the routed design: opens on wide-rule clock trunk nets,
partly annotated input bus nets, power and IR stopped by the diode names,
and fast-corner hold misses from the disturbed trunk. This run repeats only
the ECO and the later stages on ``build/sqm/7_route.odb`` of R07, with the
ECO script of commit efacce1, and runs the full sign-off on the result
(``signoff run signoff/sqm.toml -D build=build/r08 --record``). The
synthesis, placement, clock tree and routing are those of R07. The ECO
changes were:

- the 64 port diodes are renamed from ``fe_i[0]_diode`` to ``fe_i_0__diode``;
- the 29 wide-rule clock nets lose their non-default rule and are routed
  again with the default rule;
- the clock network is kept untouched by the repairs.

A shift-mode hold step was also tried. It removed the shift-mode hold misses
in the flow's own analysis (-0.015 ns fast, +0.137 ns slow), but put chains
of up to seven sg13g2_dlygate4sd3_1 on the sample FIFO's crossing paths and
broke their functional max-delay bound (-1.906 ns). That database was
discarded, and the step was taken out of the flow (commit efacce1).

2. Results
==========

Lines from the ECO (own nominal extraction)::

    port diodes renamed: 64
    wide-rule nets routed again: 29
    eco cells: 139 new or resized, 265 nets rerouted
    router violations: 0
    core_clk       slow   setup     -0.165       -0.255         2
    core_clk       fast   hold      -0.010       -0.066        10

The first sign-off run on this database still carried R07's pending rows
and failed on the rows that no longer applied. After the rows were brought
up to date, the second run gave::

    SIGNOFF OPEN sqm (not signed off): 25 passed; open: rtl, drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

Sign-off lines that changed from R07::

    PASS  parasitics   3 of 3 items passed
    PASS  power        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    fail setup/func/slow_1p08V_125C: -0.67861 ns (at least 0), u_config.read_addr[1]$_DFF_PN0_/Q to reg_rdata[12]$_DFF_PN0_/D; 6 of 19334 endpoints miss
    fail hold/shift/slow_1p08V_125C: -1.2841 ns (at least 0), fe_i[6] to u_intake.port_i[6]$_DFF_P_/D; 69 of 18874 endpoints miss
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.3904 ns (at most 1.2), u_intake.port_i[11]$_DFF_P_/CLK at 1.473, mean 2.863; 26 of 120 port registers over
    note: static, with ideal supplies: VDD at the 300 points of power.sources; VSS at the 245 points of power.sources

Functional hold now passes at every corner. The trunk nets on the default
rule have more resistance, so the core_clk tree came out later: insertion
2.968 ns and slow-corner skew 0.757 ns in the project's clock report, and
the fe and host trees in shift mode are now about 1.4 ns earlier than the
core tree, which fails the port skew of the shift mode and deepens the
shift-mode hold misses. The lines of the project's own checks::

    FAIL insertion_delay            2.968 ns at u_host_tx.status_overflow[20]$_DFF_PN0_/CLK, limit 2.70
    FAIL unscheduled_skew           0.757 ns, 2.211 to 2.968 ns over 8266 registers, limit 0.60   (slow)
    PASS unscheduled_skew           0.319 ns, 1.115 to 1.434 ns over 8266 registers, limit 0.60   (fast)
    PASS hold_share           0.59%, 460 hold buffers of 7512 um2 in 1278065 um2 of standard cells, limit 8.0%
    PASS scan shift: 8 chains, 9395 flops, 1442 scan_clk cycles

The SRAM offsets and their slack at both corners are in
constraints/sqm_offsets.sdc, generated from these reports. The offsets are
1.06 to 1.17 ns at the slow corner, above the planned window, and every
macro input meets hold at both corners.

3. Before and after
===================

.. csv-table::
   :header: "Figure", "R07", "R08"

   "Setup WNS, sign-off slow (ns)", "-0.721 (11)", "-0.679 (6)"
   "Hold WNS func, sign-off fast / typ / slow (ns)", "-0.136 / -0.080 / -0.006", "met at every corner"
   "Hold WNS shift, sign-off slow (ns)", "-1.010 (55)", "-1.284 (69)"
   "Port skew shift, slow (ns)", "within 1.2", "1.390"
   "Nets without full parasitics", "69", "0"
   "Open nets, router markers (sign-off)", "5, 15", "0, 0"
   "Static IR drop, power", "not measured", "0.088% (1.05 mV), 91.6 mW"
   "core_clk insertion, slow (ns)", "2.735", "2.968"
   "Unscheduled skew, slow / fast (ns)", "0.973 / 0.517", "0.757 / 0.319"
   "Hold-buffer share", "0.65%", "0.59%"

4. Not done
===========

The own checks four-state and reset-assert do not depend on the layout and
passed on this RTL in R07. ``make signoff`` was not run again for this
database: R08 is built from R07's routed database by the ECO script alone.
