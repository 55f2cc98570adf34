==================================================
R09: first build with the closure fixes
==================================================

1. Purpose
==========

R09 is the first full build with the fixes of the closure work: the
registered configuration read (a8b223c), synthesis that keeps the RTL's
register names (70ef7fb), keep-outs past the macro corners and SRAM capture
flops at the pin edges (5c25b3d), the scan controls freed for repair, the
shorter trunk segments, the clock gate balance, and the shift-mode step
(flow/shift.tcl). It ran in ``build/runA`` with the flow of commit d2a22da
through routing, and the ECO of commit 5ec55d9, and was judged with
``signoff run signoff/sqm.toml -D build=build/runA --out build/signoff-runA
-j 6`` and the clock report at both corners.

2. Results
==========

Synthesis gave 66,770 cells. Placement met setup on its estimates, global
routing had no overflow, and detailed routing ended with no violation. The
ECO's first two tries stopped on the tool, and each stop was fixed before
the ECO ran again::

    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'scan_in[0]'.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net host_clk_trunk_3_net

The first came from a port whose only load was a kept port delay cell
(4f5f4c9), the second from a diode on a kept clock net (5ec55d9). The third
try finished with no router violation. The sign-off summary::

    SIGNOFF FAIL sqm (not signed off): 25 passed; failed: routing, lvs, parasitics, slack, clocks, rebuilt, record; not applicable: frozen, levels

Its failing lines::

    fail setup/func/slow_1p08V_125C: -0.16435 ns (at least 0), u_host_rx.target[1]$_DFFE_PN0P_/Q to u_config.write_data[22]$_DFFE_PN0P_/D; 7 of 19544 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.01661 ns (at least 0), u_fft_sequencer.u_notch.thresh[9]$_DFFE_PN0P_/Q to u_correlator.pending_energy[22]$_DFF_PN0_/SCD; 7 of 19503 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.30915 ns (at least 0), scan_in[6] to u_host_in_fifo.read_gray_sync[3]$_DFF_PN0_/SCD; 6 of 19084 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.25373 ns (at least 0), scan_in[6] to u_host_in_fifo.read_gray_sync[3]$_DFF_PN0_/SCD; 50 of 19084 endpoints miss
    fail port_skew/func/slow_1p08V_125C/host_clk: 0.75495 ns (at most 0.5), u_host_in_fifo.read_gray_sync[3]$_DFF_PN0_/CLK at 1.59, mean 2.345; 15 of 81 port registers over
    fail opens: 5 opens: core_clk_hub_west_net is in 2 pieces, ...
    fail rules/Min_Area/Metal5: 8 in .../routing/violations.txt: core_clk_hub_east_net at 2811.360 493.080 um, ...

The clock report on the final database::

    FAIL insertion_delay            3.435 ns at u_correlator.accumulators[83]$_DFF_PN0_/CLK, limit 2.70
    FAIL unscheduled_skew           1.309 ns, 2.126 to 3.435 ns over 8371 registers, limit 0.60   (slow)
    FAIL unscheduled_skew           0.622 ns, 1.065 to 1.687 ns over 8371 registers, limit 0.60   (fast)

Every SRAM met the offset rule at both corners, with no hold cell on any
macro input (worst input hold +0.135 ns slow, +0.074 ns fast).

3. Causes and fixes
===================

DRC, the ``rtl`` check, the electrical limits (slew and capacitance) and
the SRAM output loads now pass. What failed had these causes.

- Five wide-rule trunk nets were open after the ECO, although the ECO kept
  the clock network untouched, as in R07. The incremental router breaks a
  wide-rule net wherever it reroutes part of it. The ECO now routes the
  trunk nets again with the default rule (8b8ab18); with segments of at
  most 466 um the rule is no longer needed for delay.
- The routed core tree came out about 0.4 ns later than the tree stage's
  estimate (mean register arrival 2.605 ns against 2.186 ns), and its
  latest registers were the correlator accumulators behind a clock gate
  that could not climb past a full level. The gate balance now climbs past
  full levels and gives back buffers to gates that climbed too far
  (c45c018); its estimate then ended at 2.478 ns at most.
- The shift balance and the port delays were set on placement estimates,
  so the later routed core tree left the fe and host crossings and two
  inputs short by up to 0.31 ns. A shift-mode ECO round on the extracted
  wiring adds delay cells ahead of the kept ones (8b2e270).
- One fast-corner hold and one slow-corner setup group were left by the
  ECO's own rerouting; a second ECO round runs on the first round's
  extracted parasitics (bec4a18).
- The host port registers spread by 0.75 ns in func mode. The clock gate
  balance measures every gate against the mean of the core_clk registers,
  so the host gated trees were delayed towards it while the ungated host
  registers stayed near the host root. Each gate should be balanced against
  its own clock's registers. This is not fixed.

4. Before and after
===================

.. csv-table::
   :header: "Figure", "R08", "R09"

   "Setup WNS, sign-off slow (ns)", "-0.679 (6)", "-0.164 (7)"
   "Hold WNS func, sign-off fast (ns)", "met", "-0.017 (7)"
   "Hold WNS shift, sign-off slow / fast (ns)", "-1.284 (69) / -0.577", "-0.309 (6) / -0.254 (50)"
   "Port skew shift, slow (ns)", "1.390", "within 1.2"
   "Port skew func host_clk, slow (ns)", "within 0.5", "0.755"
   "Slew and capacitance misses, slow", "193 and 6", "0"
   "DRC (main rules)", "2 NW.b1", "clean"
   "Check rtl", "1,132 registers differ", "pass"
   "Open nets (sign-off)", "0", "5 trunk nets"
   "core_clk insertion, slow (ns)", "2.968", "3.435"
   "Unscheduled skew, slow / fast (ns)", "0.757 / 0.319", "1.309 / 0.622"

5. Not done
===========

R09 mixes the flow of two commits and was not built by ``make signoff``.
The scan shift simulation, the four-state and reset-assertion runs and the
Liberty check were not run on it.
