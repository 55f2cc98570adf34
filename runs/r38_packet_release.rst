=======================================================================
R33 to R38: packet release at a host reset and clock closure toward 1.4
=======================================================================

1. What was run
===============

This round mends the loss of DUMP, FLAG and STATUS packets at a host reset
in the RTL, and takes the layout of release 1.4 from synthesis again with
that RTL and with a tree stage that closes the own clock report. The runs
are given in the following table. Every flow run used 8 threads.

======  ==========================  ===========================================================
Run     Commits                     What it did
======  ==========================  ===========================================================
R33     f6fa475 (RTL before the     Synthesis to the tree stage on this machine, for the
        mend), trial at e3b497e     register arrivals of the gated trees; a trial of the gate
        with two trim levels        feed regroup and the leaf trim on its placement
R34     23b6328 (synthesis and      The mended RTL from synthesis through the tree stage with
        placement), e3b497e (tree   the regroup and the trim, routing; stopped in its recovery
        stage on)                   stage once its routed clock report had been read
R35     ea103ea, from R34's         Tree stage with the hub relief and routing; stopped in its
        placement                   first repair round once its routed clock report had been
                                    read
R36     e66091e, from R34's         As R35 with the leaf trim's low end at 2.26 ns; stopped in
        placement                   its second repair round once R37 had started from its
                                    routed database
R37     14d8a7d (recovery),         R36's routed database through the recovery round with the
        bd6eeba (repair rounds on)  routed clock trim, the repair, setup and shift rounds, final
                                    stage, GDS, views and offset report; both sign-off
                                    configurations and the own checks at both periods
R38     cfe374b, fa980f0 (shift     R36's routed database through the flow of cfe374b (trim
        round), from R36's routing  cells' supply pins, repair after RSZ-0074 without buffering)
                                    and the shift round's macro-input slew pass of fa980f0
======  ==========================  ===========================================================

R34 to R36 share one synthesis and placement: R34's synthesis and
placement ran at 23b6328, and the placed database was copied into the
build folders of R35 and R36, whose stamps then reran the flow from the
tree stage. The flow's inputs up to placement (RTL, synthesis, floorplan
and placement scripts) are the same at 23b6328, e3b497e, ea103ea and
e66091e.


2. Packets lost at a host reset
===============================

2.1 Cause
---------

The packet builder released a source (``tx_done`` to the dump reader,
``flag_taken`` to the metric unit, ``status_sent`` to the status queue)
when the packet's last word entered the host output FIFO. A whole DUMP
packet (11 words at TAPS = 5) or FLAG packet fits in that FIFO, and the
host output register holds one more word. The host flush discards both,
so a packet that had entered the FIFO but had not been taken at the port
was lost after its source was released.

The locked testbench's run ``test=host_reset_out`` now cuts a DUMP after
its header and two payload words and resets the host with packets held
whole behind a held output, and requires every DUMP and FLAG packet. On
the RTL before the mend (f6fa475's rtl/ with the locked bench, sign-off's
``bench`` group at 6.666 ns)::

    fail run/test=host_reset_out: BENCH FAIL, after: [740111.575 ns] ERROR DUMP packets after host resets is 14 (0x0000000e), expected 16 (0x00000010)

2.2 Mend
--------

The host output FIFO carries a last-word bit (34 bits). The host side
counts the packet ends taken at the port (``host_out_valid``,
``host_out_ready`` and the output register's last-word bit on a
``host_clk`` edge) in a 5-bit Gray count that only a core reset clears,
and the count crosses into ``core_clk`` through a two-flop synchronizer
(``u_core_ends_sync``). The builder marks a source written when its last
word enters the FIFO, with the count of ends that the host must have taken
by then, passes over a written source, and releases it once the count is
reached. During a flush the builder's count of ends written follows the
count taken, and a source not reached when the flush ends is sent again
whole. The port takes nothing from the reset on, and the flush lasts
longer than the synchronizer, so the count has settled by the end of the
flush and a packet whose last word was taken just before the reset is not
sent twice. The specification gives the rule in section 2.2 (packet
release).

2.3 Runs on the mended RTL
--------------------------

Sign-off's ``bench`` group at both periods (``signoff run --only bench``
of signoff/sqm150.toml and signoff/sqm.toml at 536e5b4)::

    PASS  bench        18 of 18 items passed, 77 s
    figures: bench_hop_cycles=2048
    SUMMARY test=host_reset_out hops=40 samples=5200 dumps=16/16 flags=16/16 status=0 max_transform=2048 max_correlator=593 cut=2 errors=0

The lockstep run against the folded RTL of release 1.3.1 (a3e61cf), before
the same mend was applied to it, showed that the dump and flag traffic of
the other runs is unchanged to the cycle: workload, all12 and dump25,
among others, were cycle-exact on every output port, and only the runs in
which the output stalls or a host reset meets a packet differed::

    PASS  test=workload          BENCH PASS, 1304924 clock edges compared, 18 s
    PASS  test=dump25            BENCH PASS, 205694 clock edges compared, 3 s
    PASS  test=all12             BENCH PASS, 211443 clock edges compared, 3 s
    FAIL  test=backpressure      MISMATCH at 480725.256 ns on core_clk fall: host_out_data is 0x84030000, reference 0x820a0213
    FAIL  test=host_reset_out    MISMATCH at 161067.225 ns on core_clk rise: host_out_data is 0x820a010b, reference 0x0008b348
    FAIL  test=held_dump         MISMATCH at 577125.615 ns on core_clk rise: host_out_data is 0xde5125cc, reference 0x820a010c

Under a stalled output the builder now keeps a written DUMP until the
host has taken it, so at a packet boundary a pending STATUS packet can go
ahead of the next DUMP, where release 1.3.1 had already queued that DUMP
in the FIFO; both orders follow the arbiter's rule of the interface,
section 3.5. The lockstep reference is now the folded RTL of a3e61cf
with the same mend (tests/lockstep/ref_packet_release.patch, applied by
scripts/lockstep_reference.sh), and all 12 runs are in lockstep::

    lockstep: PASS (12 of 12 runs in lockstep) in 94 s

``make lockstep-fault`` still fails the workload run on its planted gate
fault, ``make GRADES=150 reset-assert`` and ``make four-state`` pass, and
sign-off's ``coverage`` and ``mutants`` groups pass at 0f01573's RTL (6
survivors listed, among them the ``~scan_mode`` term of u_context's read
strobe, as before). CI passed with an empty HOME at e3b497e (8 passed, 8
minutes).


3. Clock closure
================

3.1 Where the spread came from (R33)
------------------------------------

``scripts/clock_arrivals.tcl`` on R33's tree-stage database, summarized by
``scripts/clock_arrival_summary.py`` (slow corner, the stage's estimate)::

    registers 8530: 1.982 to 2.956 ns, mean 2.496 ns, spread 0.974 ns
    u_blanker.u_capture_gate.u_cell          62 registers,  62 late, 2.956 / 2.807 / 2.738 ns, gate output 2.093 ns, driven by core_clk_gate_feed_3
    u_blanker.u_update_gate.u_cell          413 registers, 394 late, 2.816 / 2.745 / 2.595 ns, gate output 1.922 ns, driven by core_clk_gate_feed_7
    u_fft_sequencer.u_notch_gate.u_cell     437 registers, 287 late, 2.728 / 2.701 / 2.516 ns, gate output 1.970 ns, driven by core_clk_gate_feed_2
    u_fft_sequencer.u_pipeline_gate.u_cell  401 registers,  29 late, 2.706 / 2.655 / 2.482 ns, gate output 1.884 ns, driven by core_clk_tap_1
    -                                       668 registers, 127 early, 2.407 / 2.287 / 1.982 ns, behind no gate, on the taps' trees

Three causes:

- Gate feeds filled in the order in which gates turned late, so one feed
  could serve gates on both sides of its tap: ``core_clk_gate_feed_3``
  drove eight gates across 1.7 mm (0.39 ns from the hub, 0.225 ns of
  slew) and set the latest registers, those of u_blanker's capture gate.
- The gates of 400 registers or more run three buffer levels under the
  weak gate, mostly buf_4 leaves, 0.8 ns from the gate's output to the
  registers; the gate balance moves a gate only as a whole, and these
  gates already hung on a feed or a tap.
- Registers behind no gate (spare flops, synchronizers, a few control
  registers) hang on short tap branches, 0.2 ns ahead of the gated trees.

3.2 Fixes in the tree stage
---------------------------

- The loads of each tap's feeds are shared out again by direction from
  the tap, one sector a feed (e3b497e).
- A leaf trim after the gate balance: a leaf net with a register after
  2.70 ns steps up its driver or the nearest buffer above it, up to four
  levels; a leaf net whose registers all come before the low end, with
  room below 2.70 ns, gets a buf_4 ahead of its driver (e3b497e). The low
  end was 2.20 ns in R34 and R35 and is 2.26 ns from R36 on (e66091e).
- The buf_4 leaf rule counts the leaf's own output in the span, so a leaf
  away from its registers keeps the builder's size (e3b497e).
- A hub over the fanout limit hands its least-loaded feed to the split
  net (ea103ea). In R34 the west hub drove its two taps and seven feeds,
  nine loads, and the own clock report's ``clock_tree`` item failed.

The trial on R33's placement (two trim levels, low end 2.17 ns) brought
the registers at the end of the tree stage to 2.179 to 2.770 ns; the
latest were u_blanker's update gate's buf_16 leaves behind a buf_8 fanout
split two levels up, which four levels reach.

3.3 R34's tree and routed clock
-------------------------------

R34's tree stage::

    gate feed loads moved to the feed of their sector: 63
    trim round 1: registers 1.991 to 2.810 ns, 38 late and 32 early leaf nets, 66 changes
    trim round 3: registers 2.201 to 2.711 ns, 1 late and 0 early leaf nets, 0 changes
    register arrival (slow): min 2.208, mean 2.478, max 2.721 ns over 8579 registers

Its routed database (7_route.odb, before recovery and repair), read by
the own clock report at the slow corner::

    FAIL clock_tree                 nets over fanout 8: {core_clk_hub_west_net (9)}
    PASS insertion_delay            2.588 ns at u_fft_sequencer.result1[29]$_DFF_P_/CLK, limit 2.70
    PASS unscheduled_skew           0.558 ns, 2.030 to 2.588 ns over 8579 registers, limit 0.60

Routing moved the early end by 0.178 ns and the late end by 0.133 ns; the
earliest registers after routing were small gates on feeds (u_correlator's
count and rate gates, u_threshold's capture gate, u_blanker's pointer
gate) at 2.03 to 2.10 ns. R34 was stopped in its recovery stage.

3.4 R35 to R37
--------------

R35 added the hub relief: ``core_clk_gate_feed_5`` (5 loads: u_blanker's
update and pointer gates, u_fill's two capture gates and a gate delay
buffer) moved to the west split net, and every clock net kept within the
fanout limit. Its routed clock report at the slow corner::

    PASS clock_tree                 every clock net within fanout 8
    PASS insertion_delay            2.595 ns at u_fft_sequencer.result1[29]$_DFF_P_/CLK, limit 2.70
    PASS unscheduled_skew           0.586 ns, 2.008 to 2.595 ns over 8579 registers, limit 0.60

R36 raised the trim's low end to 2.26 ns (156 delay buffers, 2.262 to
2.730 ns at the tree stage), and routing still moved the early end by
0.219 ns::

    PASS insertion_delay            2.616 ns at notch_energy[28]$_DFFE_PN0P_/CLK, limit 2.70
    PASS unscheduled_skew           0.573 ns, 2.043 to 2.616 ns over 8579 registers, limit 0.60

The earliest routed registers were behind no gate, on the seven leaves of
tap 0's tree (buf_8 leaves whose loads lie 320 to 700 um apart: spare
flops, the intake's synchronizers, the core reset synchronizer), which the
tree stage's estimate had put 0.2 ns later. R37 takes R36's routed
database through a recovery round that first trims the clock on the
extracted wires (flow/clock_trim.tcl): a leaf whose registers all come
more than 0.50 ns before the latest register gets a delay cell ahead of
its driver. Its first attempt allowed a cell to overshoot by 0.05 ns and
trimmed two leaves; it was stopped and started again with 0.10 ns::

    clock trim round 1: registers 2.043 to 2.616 ns, skew 0.573 ns, low end 2.116 ns
    clock trim: clock_trim_route_1 (sg13g2_buf_1) ahead of clkbuf_3_0_0_core_clk_tap_0_net_regs, leaf 2.043 to 2.045 ns
    ...
    clock trim round 2: registers 2.108 to 2.616 ns, skew 0.508 ns, low end 2.116 ns
    clock trim: 8 delay cells

4. R37
======

4.1 Flow
--------

R37's recovery round trimmed eight leaves (2.108 to 2.616 ns after the
trim, on the extracted wires and the new cells' estimate). Its second
repair round stopped on RSZ-0074 (``net11505``, a stored global route to
1 of 4 pins), routed the net again, and the repair after it crashed with
signal 11 in the buffer removal's slew estimate; the run was resumed with
the Makefile's crash fallback (bd6eeba), under which the third round,
given the same input, crashed the same way, and both rounds handed their
input on::

    round 8_2_eco crashed (signal 11), 8_eco stands for it
    round 8_2b_eco crashed (signal 11), 8_2_eco stands for it
    core_clk       slow   setup     -0.090       -0.135         2     (first round, extracted)
    core_clk       slow   setup      0.049        0.000         0     (setup round, flow timer)

4.2 Sign-off
------------

Both configurations on R37's build (``signoff run`` with -j 5 each, beside
``make own-checks``)::

    SIGNOFF FAIL sqm150 (not signed off): 25 passed; failed: crossings, grid, ir, clocks, electrical, rebuilt, record; not applicable: frozen, levels
    figures: ... cell_area_um2=1.3605e+06 ... power_mw=57.925 period_ns=6.666 setup_slack_ns=0.22566 hold_slack_ns=0.054314 ...
    SIGNOFF FAIL sqm (not signed off): 25 passed; failed: crossings, grid, ir, clocks, electrical, rebuilt, record; not applicable: frozen, levels
    figures: ... power_mw=58.09 period_ns=7.142 setup_slack_ns=0.70166 hold_slack_ns=0.054314 ...

The failures and their causes:

- ``clocks``: ``slew/func/typ_1p20V_25C: 225.44 ps (at most 150),
  u_work0.a_wen$_DFFE_PN1P_/CLK; 7 of 9730 pins over``. All seven are
  behind u_clear_sweep's gate: its 16 registers stand beside the eight
  macros, fewer than the 24 a quarter needs for a clone, so one tree
  spans the strip with buf_16 leaves of four registers across 1.8 mm.
- ``electrical``: ``u_threshold.u_macro/A_ADDR[3] 0.6446 ns (at most
  0.5952)``, driven by ``_076527_`` (sg13g2_o21ai_1, 46 um away, one size
  in the kit). The flow's own report showed it only after the setup round.
- ``grid`` and ``ir``: the eight ``clock_trim_route_*`` cells had VDD and
  VSS on no net. eco.tcl keeps the clock network's cells after the trim,
  and global_connect passes over kept cells.
- ``crossings``: ``host_ends_gray`` into ``u_core_ends_sync`` had no
  ``[[crossing]]`` entry.
- ``rebuilt`` and ``record``: no 1.4 views or figures are committed.

The own checks passed at both periods (``own checks PASSED``)::

    PASS insertion_delay            2.548 ns at notch_energy[28]$_DFFE_PN0P_/CLK, limit 2.70
    PASS unscheduled_skew           0.505 ns, 2.044 to 2.548 ns over 8579 registers, limit 0.60
    PASS unscheduled_skew           0.272 ns, 0.935 to 1.208 ns over 8579 registers, limit 0.60   (fast)
    PASS hold_share           0.87%, 725 hold buffers of 11839 um2 in 1357719 um2 of standard cells, limit 8.0%
    PASS scan shift: 8 chains, 9618 flops, 1478 scan_clk cycles

Power by class at 150 MHz (``make power-breakdown``), mW::

    class          internal  switching  leakage   total  sign-off
    clock             6.994      6.182    0.002  13.178    13.167
    sequential       16.826      1.825    0.007  18.657    18.657
    combinational     3.993      7.668    0.009  11.670    11.681
    macro            14.394      0.025    0.001  14.420    14.420
    total            42.206     15.699    0.019  57.925    57.925

The clock closure cost 2.0 mW of clock power against R31 (11.16 mW): the
leaf trim stepped up leaves and buffers above them and added delay
buffers, and the routed trim eight delay cells. Setup improved from
+0.204 ns (R31) to +0.226 ns at 6.666 ns.

4.3 Mends after R37
-------------------

- flow/clock_trim.tcl runs global_connect after its insertions (cfe374b).
- After RSZ-0074 a repair round reroutes the net and repairs without
  buffering and buffer removal at once (cfe374b), and a round that still
  crashes hands its input on (bd6eeba).
- signoff/sqm_common.toml lists ``host_ends_gray`` as a synchronizer
  crossing (cfe374b). ``signoff run --only crossings`` of sqm150 on R37's
  build with that entry::

      PASS  crossings    11 of 11 items passed, 28 s

- The shift round steps up the driver of a macro input over 0.55 ns, or
  puts a buf_4 beside the pin where the driver has no larger size
  (fa980f0). Run alone on R37's setup-round database::

      macro input slew pass 1: 1 pins over 0.55 ns
      macro input slew: u_threshold.u_macro/A_ADDR[3] 0.647 ns, _076527_ sg13g2_o21ai_1 has no larger size, sg13g2_buf_4 ahead of the pin
      macro input slew pass 2: 0 pins over 0.55 ns

- The tree stage clones a gate of fewer than 24 registers spread over
  more than 900 um into each quarter that holds two or more of them. A
  first form that cloned every gate so spread (22 clones against 11) left
  the latest leaves at 2.775 ns after the trim on R34's placement, against
  2.720 ns, and was narrowed to the small gates before it was committed.
  With the narrowed rule (493f888) the tree stage on R34's placement made
  14 clones, ended its trim at 2.260 to 2.713 ns, and split u_clear_sweep's
  gate into three; its leaves then spanned at most 892 um, against 1,847
  um in R36 and R37. Read at the typical corner on the stage's estimate,
  none of the gate's registers was among the twelve worst clock pins
  (0.225 to 0.244 ns, behind u_blanker's and the transform's gates, which
  read 0.121 ns and less once routed in R37); on R37's routed database
  they were the worst (0.226 ns). This trial was not routed.

5. R38
======

R38 takes R36's routed database through the flow of cfe374b and fa980f0:
the routed clock trim ties its cells' supply pins, the repair after
RSZ-0074 runs without buffering, and the shift round mends the slew at
the SRAM inputs. Its second and third repair rounds no longer crashed::

    setup repair: net net11505 has a global route to only part of its pins (RSZ-0074), routed again and repair run again without buffering
    core_clk       slow   setup     -0.079       -0.079         1     (second round, extracted)

Its tree stage is R36's, so it does not have the small-gate clones of
493f888, and its ``clocks`` check cannot pass.

Its final database passed the own clock report at the slow corner as
R37's did (insertion 2.548 ns, skew 0.505 ns; the clock network is R37's),
and the shift round buffered the one SRAM input over 0.55 ns::

    macro input slew: u_threshold.u_macro/A_ADDR[3] 0.647 ns, _076527_ sg13g2_o21ai_1 has no larger size, sg13g2_buf_4 ahead of the pin
    macro input slew pass 2: 0 pins over 0.55 ns

Sign-off of sqm150 on its build, run with ``--only
grid,ir,electrical,clocks,crossings,slack,goals`` (sqm at 7.142 ns and
the other groups were not run)::

    PASS  crossings    11 of 11 items passed, 25 s
    PASS  electrical   19 of 19 items passed, 94 s
    PASS  slack        39 of 39 items passed, 94 s
    PASS  grid         7 of 7 items passed, 114 s
    FAIL  clocks       14 of 16 items passed, 187 s
            fail slew/func/typ_1p20V_25C: 225.35 ps (at most 150), u_work0.a_wen$_DFFE_PN1P_/CLK; 7 of 9730 pins over
    PASS  ir           2 of 2 items passed, 507 s
            drop/VDD 0.08875 % (at most 3), drop/VSS 0.091333 % (at most 3)
    ERROR goals        1 of 5 items passed, 0 s

``goals`` could not judge four of its figures, because the groups that
measure them were left out of the run. Setup was +0.189 ns at 6.666 ns
(R37: +0.226 ns): with the second and third repair rounds running without
buffering after RSZ-0074 instead of crashing, the setup round started from
a different database. Hold was +0.054 ns. R38 thus shows the mends of
``grid``, ``ir`` and ``electrical`` passing at 6.666 ns; ``clocks`` waits
for the clone rule, which R38's tree does not have.

6. What failed or went unchecked
================================

- Release 1.4 is not signed off. R37 failed ``clocks``, ``electrical``,
  ``grid``, ``ir``, ``crossings``, ``rebuilt`` and ``record`` at both
  periods. The mends of ``grid``, ``ir`` and ``electrical`` passed in
  R38's partial sign-off of sqm150 only (section 5), not at 7.142 ns; the
  crossing's entry passed on R37's and R38's builds; the clone rule for
  ``clocks`` was tried only at the tree stage of an unrouted trial. No run
  has been through the whole flow of 493f888.
- R34 to R38 share R34's synthesis and placement at 23b6328; R36 to R38
  share R36's tree stage and routing; R37 and R38 reran from the recovery
  round in copies of earlier build folders. No run of this round started
  from an empty build.
- R37's first recovery attempt (two trimmed leaves) was stopped and run
  again with the wider overshoot; R35 and R36 were stopped in their repair
  rounds, and R34 in its recovery round.
- The trim windows (2.26 to 2.70 ns at the tree stage, 0.50 ns routed)
  are set from R34 to R36 and rest on how routing moves the arrivals.
- The packet release's settling argument (the count of packet ends is
  stable before a flush ends) is covered by simulation (the locked host
  reset runs, the reset runs with assertions and the lockstep runs), not
  by a formal proof.
- The clock power rose by 2.0 mW against R31 with the trims; no lever
  was tried to take it back.
