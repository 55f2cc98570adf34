==================================================
R10 and R11: the closure build and its shift ECO
==================================================

1. How the runs were made
=========================

R10 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone, started
from an empty build at commit d72484f. Its ECO stage stopped twice on the
tool (RSZ-3006 at a kept clock gate on the scan enable tree, and the
wide-rule opens seen in R09), so the clone was moved forward to commit
8b8ab18, whose changes lie only in the ECO stage and after it, and make
was started again from the ECO. Every stage before the ECO kept the inputs
of d72484f. The sign-off run of R10 judged ``build/sqm`` of that clone.

R11 is the shift-mode ECO round (flow/eco_shift.tcl, commits 8b2e270 and
c3cd813) on R10's second-round ECO database, built with ``make
views BUILD=build/runB3`` and judged with ``signoff run signoff/sqm.toml -D
build=build/runB3 --out build/signoff-r11 -j 8 --record``. The released
LEF and Liberty views are R11's.

Neither is a single ``make signoff`` at one commit, and the release run
with ``--release`` was not made.

2. Results
==========

R10's summary::

    SIGNOFF FAIL sqm (not signed off): 28 passed; failed: slack, clocks, rebuilt; not applicable: frozen, levels, record

    fail setup/func/slow_1p08V_125C: -0.15703 ns (at least 0), u_correlator.u_context_swap.phase[1]$_DFFE_PN0P_/Q to context_ren$_DFF_PN0_/D; 3 of 19544 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.23279 ns (at least 0), u_host_out_fifo.read_gray[1]$_DFF_PN0_/Q to u_host_out_fifo.u_read_gray_sync.stage1[1]$_DFF_PN0_/D; 14 of 19084 endpoints miss
    fail hold/shift/fast_1p32V_m40C: -0.18097 ns (at least 0), ...; 18 of 19084 endpoints miss
    fail port_skew/func/slow_1p08V_125C/host_clk: 0.7341 ns (at most 0.5), host_out_fifo_empty$_DFF_PN1_/CLK at 1.449, mean 2.184; 15 of 81 port registers over

Routing, LVS, parasitics, DRC, antennas, the ``rtl`` check, the
electrical limits, IR drop (0.122%, 1.46 mV) and power (94.0 mW) passed.
Functional hold passed at every corner (+0.023 ns fast).

The shift ECO of R11 added tree and port delay cells on the extracted
wiring::

    round 1 host_clk delay wanted  0.461 ns (slow)
    round 1 fe_clk   delay wanted  0.489 ns (slow)
    eco delay cells: 172
    router violations: 0

For the host tree the hold slack into the core and out of it add up to
less than zero at the fast corner (-0.043 and -0.016 ns after three
rounds), so no delay ahead of the host mux can meet both directions.

R11's sign-off (``build/signoff-r11``) and the project's own checks on the
same database::

    SIGNOFF FAIL sqm (not signed off): 29 passed; failed: slack, clocks; not applicable: frozen, levels, record
    fail setup/func/slow_1p08V_125C: -0.28089 ns (at least 0), host_out_ready to host_out_fifo_empty$_DFF_PN1_/D; 4 of 19544 endpoints miss
    fail port_skew/func/slow_1p08V_125C/host_clk: 0.73315 ns (at most 0.5), u_host_out_fifo.read_gray[3]$_DFF_PN0_/CLK at 1.45, mean 2.183; 15 of 81 port registers over
    FAIL insertion_delay            3.129 ns at u_correlator.g_channel_energy[5].kept[11]$_DFF_PN0_/CLK, limit 2.70
    FAIL unscheduled_skew           0.951 ns, 2.178 to 3.129 ns over 8371 registers, limit 0.60   (slow)
    PASS unscheduled_skew           0.540 ns, 1.062 to 1.602 ns over 8371 registers, limit 0.60   (fast)
    FAIL offset u_output            1.203/1.203 ns early; slack hold in +0.389, setup in +3.588, read +1.879; 1 hold cells on 304 inputs
    PASS hold_share           0.96%, 768 hold buffers of 12541 um2 in 1306056 um2 of standard cells, limit 8.0%
    PASS liberty check at the slow and fast corners, largest difference 3.7 ps
    PASS scan shift: 8 chains, 9500 flops, 1460 scan_clk cycles
    four-state: pass; reset-assert: PASS; floorplan check (R10's global placement): pass, 52.3%

Shift-mode hold is met at every corner in R11, and the released views
equal the rebuilt ones. The shift ECO's port delay cells on
``host_out_ready`` took its functional setup margin, which R10 did not
miss there.

4. Before and after
===================

.. csv-table::
   :header: "Figure", "R08", "R09", "R10", "R11"

   "Setup WNS, sign-off slow (ns)", "-0.679 (6)", "-0.164 (7)", "-0.157 (3)", "-0.281 (4)"
   "Hold func, every corner", "met", "-0.017 fast (7)", "met", "met"
   "Hold shift, slow / fast (ns)", "-1.284 / -0.577", "-0.309 / -0.254", "-0.233 / -0.181", "met"
   "Port skew shift", "1.390 ns", "met", "met", "met"
   "Port skew func host_clk (ns)", "met", "0.755", "0.734", "0.733"
   "Slew and capacitance misses", "193 and 6", "0", "0", "0"
   "DRC, LVS, routing", "2 NW.b1", "5 opens", "clean", "clean"
   "Check rtl", "fail", "pass", "pass", "pass"
   "core_clk insertion, slow (ns)", "2.968", "3.435", "not run", "3.129"
   "Skew slow / fast (ns)", "0.757 / 0.319", "1.309 / 0.622", "not run", "0.951 / 0.540"

5. Causes of what is left
=========================

- Setup at the slow corner, three endpoints by up to 0.157 ns, from the
  correlator's context-swap state to ``context_ren``. The ECO repairs setup
  with 0.10 ns of margin on nominal extraction and met it there, and
  sign-off extracts the slow corner with 12% more capacitance.
- The host port registers spread by 0.73 ns in func mode against 0.5 ns.
  The clock gate balance measures every gate against the mean core_clk
  register, so host gated trees were delayed towards it while the ungated
  host registers stay near the host root. The same spread leaves no
  window for the host crossings in shift mode. The fix is to balance each
  gate against its own clock's registers in the tree stage.
- The core_clk insertion delay and skew, from the routed tree being about
  0.4 ns later than the tree stage estimates (R09) and the trunk routed on
  the default rule.
