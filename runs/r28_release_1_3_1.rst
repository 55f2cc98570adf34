=================================================================
R27 and R28: release 1.3.1, notch measure mode by metal-only ECO
=================================================================

1. What was run
===============

Release 1.3.1 adds NOTCH_MEASURE (NOTCH_CONFIG bit 3) and moves the
revision byte of ID to 0x02 as a metal-only ECO on release 1.3's routed
database. The RTL, model and bench changes are patches in eco/, applied by
``make eco-src`` to a copy in build/eco_src. The ECO stage
(flow/eco_measure.tcl) takes release 1.3's final database, rewires spare
cells by register name, routes the changed nets alone with every other
wire held, and writes the wiring back into release 1.3's database. The
runs are given in the following table.

======  ==========================  ===========================================================
Run     Commits                     What it did
======  ==========================  ===========================================================
R27     f964ed6 to 326cffa          ECO stage, views and sign-off groups on a copy of R26's
                                    build (release 1.3's final database, checksum equal), in
                                    several passes while the stage was written; every own
                                    check on the ECO database
R28     326cffa                     ``make signoff SIGNOFF_FLAGS="--release --record"`` from
                                    an empty build in a fresh clone: release 1.3 rebuilt and
                                    checked by checksum, the ECO applied, both ECO
                                    configurations and the own checks
======  ==========================  ===========================================================

R27 ran from 17:40 to 19:15 UTC on 2026-12-25 on a copy of R26's build.
R28 started at 19:18 UTC in a fresh clone of 326cffa with its build
folder empty. Release 1.3's final database was done at 21:14 UTC (1 h 56
min at 8 threads, longer than R26's 1 h 39 min because R27's sign-off runs
and CI shared the machine for the first hour), its final DEF checksum
matched, and the ECO stage, GDS, views and offset report of the ECO
database were done by 21:24 UTC.

2. The change on the spares
===========================

The patched RTL needs 4 flops and about 10 gates. Each change was mapped
onto release 1.3's netlist by register name and built from the spare
clusters nearest the logic that it joins, as given in the following table
(written by the stage into eco_measure/eco_table.txt).

====================================  ======================================  ===========================
New function                          Release 1.3 nets tapped (loads before   Spares used
                                      and after)
====================================  ======================================  ===========================
NOTCH_CONFIG bit 3, stored            write data bit 3, inverted leaf         spare_10_3 flop and inv
(D from the write data, SCE on the    net9586 (4 to 5); NOTCH_CONFIG write
write enable, low, SCD on its own Q)  enable leaf net7468 (2 to 3); core
                                      reset leaf net8528 (7 to 8)
NOTCH_CONFIG bit 3 read back in       ``read_select[17]`` (2 to 3); the       spare_10_3 nand and and
``transform_read[3]``                 NOTCH_THRESH term ``_028802_`` moved
                                      behind the AND (1 to 1)
``measure``, loaded at frame start    frame_start leaf net8071 (4 to 5);      spare_10_4 flop
(SCE on frame_start, SCD from the     core reset leaf net8551 (4 to 5)
stored bit, D on its own Q)
``enable | measure`` into the four    ``enable`` (6 to 4: four detection      spare_10_4 or
detection gates                       loads moved to the OR, the OR and the
                                      repeater added)
``smooth_valid & enable`` on the      ``smooth_valid`` (4 to 5); the two      spare_8_4 nand, spare_9_4
``smooth_valid`` input of the         gates' inputs moved off ``_037375_``    buf as repeater of
``zero_lo`` and ``zero_hi`` gates     (3 to 3)                                ``enable``
``detect_lo``, ``detect_hi``          ``_037375_`` (inverted smooth_valid),   spare_8_3 nor x2 and flop,
(NOR of the inverted smooth_valid     net6243 (4 to 5) and net6259 (5 to 6)   spare_8_2 flop
and the inverted zero_next)           (inverted zero_next); core reset
                                      leaves net8415 (4 to 5), net8396 (6 to
                                      7)
``pair_bins`` from ``detect_lo``      ``pair_bins[1]``'s NAND moved off       spare_8_2 xor
and ``detect_hi``                     ``zero_lo`` and ``zero_hi`` (5 to 4
                                      each); ``pair_bins[0]``'s D moved to
                                      the XOR
ID 0x53514D02                         ``host_read[0]``'s ID term moved to     spare_16_2 aoi
                                      ``read_select[1]`` (TAPS, 3 to 4);
                                      ``host_read[1]`` takes an a21oi with
                                      ``read_select[0]`` leaf net11811 (8
                                      to 8)
====================================  ======================================  ===========================

Every spare flop sits on an ungated ``core_clk`` leaf, as its register
does (finding M3), and its reset pin moved from the cluster's tie-high to
a leaf of the synchronized core reset with a free slot. Every tapped net
stays within the fanout limit of 8 (finding M2); each leaf that the
change needed had a free slot, so no spare buffer was used to split one.
The stored bit of NOTCH_CONFIG is on the ungated clock with its write
enable as load enable, where the other bits are on ``u_config``'s gated
clock; the gate's enable is ``write_valid``, which the write enable
includes, and ``equiv`` proves the two equal.

The stage read the slack of every pin that it connected, with the new
wiring estimated from placement, against floors of 0.5 ns of setup at
6.666 ns and 0.1 ns of hold (minor findings). The tightest were the D
inputs of the ``detect`` flops (+0.606 and +0.909 ns) behind the floor
compare, and the scan-mux inputs of the ``measure`` flop (+0.167 ns of
hold, its own Q). After routing, on sign-off's extraction, the worst
setup through a new net is +0.914 ns into ``detect_hi`` (section 5).

The spares used and their distance to the logic that they join (the
nearest pin of a tapped net, the farthest load of a driven one):

=================  ===============  =====================  ========
Spare              Cell             Function               Distance
=================  ===============  =====================  ========
spare_10_3_flop_0  sg13g2_sdfrbp_1  NOTCH_CONFIG bit 3     139.9 um
spare_10_3_inv_0   sg13g2_inv_2     write data bit 3       103.6 um
spare_10_3_nand_0  sg13g2_nand2_2   read term              30.1 um
spare_10_3_and_0   sg13g2_and2_2    read term into bit 3   136.7 um
spare_10_4_flop_0  sg13g2_sdfrbp_1  measure                139.9 um
spare_10_4_or_0    sg13g2_or2_2     enable | measure       118.9 um
spare_9_4_buf_0    sg13g2_buf_4     repeater of enable     164.6 um
spare_8_4_nand_0   sg13g2_nand2_2   smooth_valid & enable  177.1 um
spare_8_3_nor_0    sg13g2_nor2_2    detect_lo D            16.3 um
spare_8_3_nor_1    sg13g2_nor2_2    detect_hi D            140.0 um
spare_8_3_flop_0   sg13g2_sdfrbp_1  detect_lo              157.4 um
spare_8_2_flop_0   sg13g2_sdfrbp_1  detect_hi              140.0 um
spare_8_2_xor_0    sg13g2_xor2_1    pair_bins[0] D         81.2 um
spare_16_2_aoi_0   sg13g2_a21oi_1   host_read[1] term      73.9 um
=================  ===============  =====================  ========

The old gates of ``pair_bins[0]`` (``_070772_``) and of the bit-1 term of
``host_read`` (``_082526_``) keep their inputs and drive nets with no
load, since no cell may be removed. No antenna repair was needed: the
router left 0 violations and ``check_antennas`` found 0 on the changed
nets, so no spare diode was used.

3. R27: causes and fixes
========================

The stage was written on a copy of R26's build, whose final DEF has the
checksum that eco/release_1_3_final_def.md5 holds. The first passes met
the following faults, each fixed before R28.

Inverted smooth_valid on a leaf. The stage looked for the inverter of
``smooth_valid`` among that net's loads and stopped (``FAIL:
u_fft_sequencer.u_notch.smooth_valid feeds 0 inverters``): the inverter
hangs on a buffer leaf of it. The stage now takes the A input of the
``zero_lo`` gate and checks that its driver is an inverter whose input
tree has ``smooth_valid`` at its root.

Tap chosen by the driver's distance. The first choice of leaf took the
tree net whose driver lay nearest the spare, which for the inverted write
data was the root net at the inverter 850 um away (the stage's table gave
the inverter a reach of 913 um). The leaf net9586 is driven from there
too but runs to the NOTCH_THRESH bits 100 um from the spare. The stage now
takes the leaf with a free slot that passes nearest, by its nearest pin.

LEF not byte-identical. The first final step read the spliced DEF into a
new database, as the spare trial does. Its abstract listed the pins in
another order (``PIN VDD`` first, where release 1.3's begins with
``scan_out[0]``), because a database read from DEF takes the order of the
DEF, which write_def sorts by name. ``read_def -incremental`` of the
changed nets on release 1.3's database was tried and left their pins and
wiring as they were (14 new nets came out without a pin). The final step
now starts from release 1.3's database, creates the new nets, connects
their pins and encodes their routed wiring from the spliced DEF with
odb's wire encoder, and checks every changed net's pins against the DEF.
The abstract written by the frozen final stage from that database is
byte-identical to release 1.3's.

Base folder in the final step. The first make run of the whole stage
stopped with ``[ERROR ORD-0007] build/sqm/final.odb does not exist``,
because the final step was not given the base folder; the Makefile now
passes it to every step.

Four-state bench. The own four-state bench expected ID 0x53514D01 and
failed on the patched RTL (``READ_DATA payload got 53514d02``). It now
takes the ID from make (``SQM_ID_VALUE``), which the ECO build sets.

Reset runs. The reset runs' bench build took about 14 minutes in CI, most
of it compiling one 19 MB function; it is now built at -O0, and the four
runs then take 1.5 minutes.

Record row. ``record`` of the ECO configurations failed on R27
(``runs/signoff.csv has no row for sqm150_eco``), because the rows of
release 1.2's ECO configurations were removed at release 1.3. R28 ran
with ``--record`` as well as ``--release``, which writes the rows.

The first part of the change was tried early on R27's copy with ``--only``
runs of ``structure``, ``crossings``, ``equiv``, ``frozen`` and
``constrained`` of sqm150_eco into their own folder, all passing. That
try held the whole change, with all four spare flops, and not the one
flop and its gates of a smaller scratch copy.

4. R28: the release run
=======================

R28 is ``make signoff SIGNOFF_FLAGS="--release --record"`` in a fresh
clone of 326cffa beside the project, from an empty build. It rebuilt
release 1.3 and the ECO database as planned, but both sign-off runs
stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command takes ``--release`` and ``--record`` only in separate runs.
The own checks of the same make run passed at both periods (149 items,
none failing)::

    release 1.3 final DEF checksum ef6ef4566ad129f7555b00de8bf4d1f6 matches
    own checks PASSED
    make signoff FAILED: signoff@140 signoff@150

The sign-off runs were then started by hand on R28's build from the same
clone, with the command and output folders that make signoff uses and
``--record`` (section 4.1). Their rows of runs/signoff.csv were committed,
and ``signoff run --release`` of both configurations ran on R28's build
from a clean checkout of that commit (section 4.2). So R28 is not one
``make signoff`` that printed ``make signoff PASSED``: its build and own
checks come from that make run, and its sign-off runs from the runs by
hand on the same build.

R28's ECO database is the one that R27 built: its synthesis of the patched
RTL, the changed nets' wiring (eco_measure/wires.def), its final DEF, its
LEF, Liberty models, spare list and offset report are byte-identical to
R27's, and so to those committed in views/eco/ and
constraints/sqm_offsets_eco.sdc. The own checks of R28::

    PASS insertion_delay            2.449 ns at u_host_out_fifo.g_word[7].word[31]$_DFF_P_/CLK, limit 2.70
    PASS unscheduled_skew           0.473 ns, 1.976 to 2.449 ns over 8504 registers, limit 0.60 (slow)
    PASS unscheduled_skew           0.232 ns, 0.924 to 1.156 ns over 8504 registers, limit 0.60 (fast)
    PASS clock report (8 macros, slow and fast, 6.666 and 7.142 ns)
    PASS liberty check at the slow and fast corners, grades 140 and 150
    PASS hold_share           0.37%, 313 hold buffers of 5111 um2 in 1363335 um2 of standard cells, limit 8.0%
    PASS spare_grid         112 of 112 planned points (25 columns at 149.13 um, 4 band rows at 140 um,
                            a row in each pin gap) hold a whole cluster of 23 cells within half a pitch
    PASS spare_used         14 of 14 spares listed in build/sqm_eco/eco_spares_used.txt in use, each input driven
    PASS spare check: build/sqm_eco/final.odb
    PASS scan shift: 8 chains, 9533 flops, 1465 scan_clk cycles
    PASS four-state, and the reset runs with assertions at 6.666 and 7.142 ns

4.1 Sign-off runs with --record
-------------------------------

``signoff run signoff/sqm150_eco.toml --record -j 7`` and the same for
signoff/sqm_eco.toml ran side by side on R28's build in the clone of
326cffa, into build/signoff/sqm150_eco and sqm_eco, from 21:25 to 21:54
UTC::

    SIGNOFF PASS sqm150_eco: 32 passed; not applicable: levels, record
    SIGNOFF PASS sqm_eco: 32 passed; not applicable: levels, record

Report lines of the 150 MHz run::

    PASS  slack        39 of 39 items passed
    PASS  frozen       20 of 20 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        18 of 18 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       1 of 1 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_hop_cycles=2048 synth_cells=67041 cell_area_um2=1.3656e+06 wire_length_um=4.5048e+06
             power_mw=101.19 period_ns=6.666 setup_slack_ns=0.17726 hold_slack_ns=0.058124

The goals are the setup goal of +0.085 ns at 6.666 ns, met with +0.177
ns (R26's +0.177 ns, the aim, also met), the four frozen figures at 0,
and bench_hop_cycles at 2,048. Coverage was 99.3% of lines and 99.1% of
branches, and the mutants 28 of 30 (93.3%), with the three survivors of
release 1.3 in unchanged logic. The 7.142 ns run gave +0.653 ns of setup
and the same hold. The rows were committed as f554c00, on a branch from
326cffa that holds nothing else, which is the release commit.

4.2 Release runs
----------------

``signoff run signoff/sqm150_eco.toml --release -j 7`` and the same for
signoff/sqm_eco.toml ran side by side from a clean checkout of f554c00
whose build folder is R28's, into build/signoff/sqm150_eco_release and
sqm_eco_release, from 21:55 to 22:21 UTC. Both are release runs
(``"release": true`` in report.json)::

    PASS  rebuilt      7 of 7 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       1 of 1 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS sqm150_eco: 33 passed; not applicable: levels
    SIGNOFF PASS sqm_eco: 33 passed; not applicable: levels

Their figures equal those of the ``--record`` runs (setup +0.17726 and
+0.65326 ns, hold +0.058124 ns).


5. Release 1.3 against release 1.3.1
====================================

The figures of release 1.3 are those of R26; R28 rebuilt that database to
the same final DEF. Path groups and the named host paths were read with
``make path-causes`` on each build's sign-off extraction, and the paths
through the changed nets with ``make eco-paths`` (R26's database with R26's
sign-off extraction, R28's with R28's). At both grades, in ns unless
marked:

==========================================  ====================  ====================  ====================  ====================
Figure                                      R26, 6.666 ns         R28, 6.666 ns         R26, 7.142 ns         R28, 7.142 ns
==========================================  ====================  ====================  ====================  ====================
Setup, sign-off (setup_slack_ns)            +0.177                +0.177                +0.653                +0.653
Setup by group: core_clk                    +0.177                +0.177                +0.653                +0.653
host_clk                                    +1.161                +1.161                +1.161                +1.161
fe_clk                                      +32.041               +32.041               +32.041               +32.041
crossing (set_max_delay paths)              +1.893                +1.893                +2.369                +2.369
asynchronous (recovery)                     +0.696                +0.695                +1.172                +1.171
u_host_rx.address to resp_data              +0.389                +0.389                +0.865                +0.865
Host read group (u_config.host_read)        +3.346                +3.330                +3.822                +3.806
Endpoints within 0.3 ns                     9                     9                     0                     0
Hold, func, slow / typ / fast               +0.197 / +0.123 /     +0.197 / +0.123 /     equal to 6.666 ns     equal to 6.666 ns
                                            +0.060                +0.060
Hold, shift, slow / typ / fast              +0.130 / +0.103 /     +0.130 / +0.103 /     equal to 6.666 ns     equal to 6.666 ns
                                            +0.058                +0.058
Power, typical corner, workload             101.19 mW             101.19 mW             98.40 mW              98.40 mW
Static IR drop, worst rail                  0.112% (VDD)          0.112% (VDD)          0.106% (VDD)          0.106% (VDD)
Insertion, skew slow / fast (own report)    2.449; 0.473 / 0.232  2.449; 0.473 / 0.232  the same              the same
==========================================  ====================  ====================  ====================  ====================

The frozen figures of both ECO configurations against release 1.3's
final database: cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 51, with ``frozen`` noting the changes that
its exceptions allow (35 on Metal1, 51 on Metal2, 50 on Metal3, 20 on
Metal4, 5 on Metal5, none on TopMetal1 or TopMetal2). The recovery group
lost 1 ps and the host read group 16 ps, from the core reset leaves and
the ``read_select[34]`` leaf that the change loads; the worst setup and
hold of the block did not move.

The worst setup (slow corner) and hold (fast corner) through each changed
net, before and after the change (``new`` for a net that the ECO created,
``-`` for a tie net or a net with no path):

=======================================  ===============  ===============  ===================
Net                                      Setup 6.666 ns   Setup 7.142 ns   Hold fast, 6.666 ns
=======================================  ===============  ===============  ===================
eco_notch_measure_config                 new / +4.831     new / +5.307     new / +0.189
eco_write_data3                          new / +4.110     new / +4.586     new / +0.539
spare_10_3_low_0                         - / -            - / -            - / -
net9586                                  +2.776 / +2.739  +3.252 / +3.215  +0.571 / +0.539
spare_10_3_low_3                         - / -            - / -            - / -
net7468                                  +1.903 / +1.873  +2.379 / +2.349  +0.432 / +0.392
spare_10_3_high                          - / -            - / -            - / -
net8528                                  +1.303 / +1.263  +1.779 / +1.739  +1.356 / +1.372
eco_notch_measure_read                   new / +4.831     new / +5.307     new / +0.364
eco_transform_read3_term                 new / +3.901     new / +4.377     new / +0.364
u_config.read_select[17]                 +4.439 / +4.333  +4.915 / +4.809  +0.122 / +0.149
spare_10_3_low_1                         - / -            - / -            - / -
_028802_                                 +4.350 / +3.901  +4.826 / +4.377  +0.305 / +0.456
eco_measure                              new / +3.779     new / +4.255     new / +0.168
spare_10_4_low_3                         - / -            - / -            - / -
net8071                                  +1.808 / +1.735  +2.284 / +2.211  +0.949 / +0.915
spare_10_4_high                          - / -            - / -            - / -
net8551                                  +1.847 / +1.780  +2.323 / +2.256  +1.148 / +1.169
eco_detect_enable                        new / +3.491     new / +3.967     new / +0.394
spare_10_4_low_1                         - / -            - / -            - / -
u_fft_sequencer.u_notch.enable           +3.925 / +3.491  +4.401 / +3.967  +0.231 / +0.242
eco_enable_repeated                      new / +4.636     new / +5.112     new / +0.380
eco_valid_enable_low                     new / +4.636     new / +5.112     new / +0.298
spare_9_4_low_3                          - / -            - / -            - / -
spare_8_4_low_0                          - / -            - / -            - / -
u_fft_sequencer.u_notch.smooth_valid     +2.984 / +2.897  +3.460 / +3.373  +0.200 / +0.223
_037375_                                 +2.984 / +2.897  +3.460 / +3.373  +0.485 / +0.507
eco_detect_lo_next                       new / +1.184     new / +1.660     new / +0.461
eco_detect_hi_next                       new / +0.914     new / +1.390     new / +0.454
eco_detect_lo                            new / +5.195     new / +5.671     new / +0.228
eco_detect_hi                            new / +5.341     new / +5.817     new / +0.241
spare_8_3_low_1                          - / -            - / -            - / -
net6243                                  +0.876 / +0.857  +1.352 / +1.333  +0.403 / +0.455
net6259                                  +0.782 / +0.781  +1.258 / +1.257  +0.404 / +0.445
spare_8_3_low_3                          - / -            - / -            - / -
spare_8_2_low_3                          - / -            - / -            - / -
spare_8_3_high                           - / -            - / -            - / -
net8415                                  +1.654 / +1.547  +2.130 / +2.023  +1.077 / +1.107
spare_8_2_high                           - / -            - / -            - / -
net8396                                  +1.845 / +1.818  +2.321 / +2.294  +1.183 / +1.195
eco_pair_bins0_next                      new / +5.195     new / +5.671     new / +0.251
u_fft_sequencer.u_butterfly.zero_top     +1.845 / +1.865  +2.321 / +2.341  +0.237 / +0.230
u_fft_sequencer.u_butterfly.zero_bottom  +1.826 / +1.844  +2.302 / +2.320  +0.172 / +0.166
_001283_                                 +3.208 / -       +3.684 / -       +0.796 / -
net11811                                 +3.960 / +3.918  +4.436 / +4.394  +0.594 / +0.606
u_config.read_select[1]                  +5.320 / +5.258  +5.796 / +5.734  +0.194 / +0.212
eco_host_read1_term                      new / +4.000     new / +4.476     new / +0.380
spare_16_2_low_2                         - / -            - / -            - / -
malformed_count[1]                       +0.839 / +0.705  +1.315 / +1.181  +0.185 / +0.218
net11783                                 +3.346 / +3.330  +3.822 / +3.806  +0.387 / +0.392
_028677_                                 +4.850 / -       +5.326 / -       +0.312 / -
=======================================  ===============  ===============  ===================

The changed nets with their pins and routed length, before and after, by
layer after (scripts/eco_nets.py on the two final DEFs):

=======================================  ====  =============  ============  ===============================================
Net                                      Pins  Length before  Length after  Layers after (um)
=======================================  ====  =============  ============  ===============================================
eco_notch_measure_config                 4     new            177.8         Metal2 21.2 Metal3 23.9 Metal4 130.2 Metal5 2.4
eco_write_data3                          2     new            34.2          Metal2 19.8 Metal3 14.4
spare_10_3_low_0                         6     51.7           44.2          Metal2 22.6 Metal3 21.6
net9586                                  6     1093.7         1126.0        Metal2 148.0 Metal3 975.5 Metal4 2.5
spare_10_3_low_3                         5     31.4           26.3          Metal2 10.5 Metal3 15.8
net7468                                  4     508.8          557.5         Metal2 51.7 Metal3 505.8
spare_10_3_high                          1     20.5           0.0           -
net8528                                  9     176.0          179.3         Metal2 103.4 Metal3 75.8
eco_notch_measure_read                   2     new            28.3          Metal2 3.4 Metal3 25.0
eco_transform_read3_term                 2     new            143.8         Metal1 1.4 Metal2 25.7 Metal3 116.6
u_config.read_select[17]                 4     42.3           73.6          Metal2 41.0 Metal3 32.6
spare_10_3_low_1                         7     41.1           36.8          Metal2 13.3 Metal3 23.5
_028802_                                 2     15.8           124.4         Metal2 12.2 Metal3 112.1
eco_measure                              3     new            31.8          Metal1 0.7 Metal2 7.6 Metal3 23.5
spare_10_4_low_3                         5     30.8           27.7          Metal2 10.9 Metal3 16.8
net8071                                  6     104.1          135.2         Metal1 13.4 Metal2 40.6 Metal3 31.7 Metal4 49.6
spare_10_4_high                          1     13.3           0.0           -
net8551                                  6     64.3           92.2          Metal2 34.6 Metal3 29.3 Metal4 28.3
eco_detect_enable                        5     new            131.3         Metal2 17.3 Metal3 48.0 Metal4 65.9
spare_10_4_low_1                         7     32.8           26.5          Metal2 20.3 Metal3 6.2
u_fft_sequencer.u_notch.enable           5     53.8           299.8         Metal1 4.8 Metal2 94.4 Metal3 49.4 Metal5 151.2
eco_enable_repeated                      2     new            164.9         Metal2 3.4 Metal3 161.6
eco_valid_enable_low                     3     new            175.6         Metal2 37.5 Metal3 23.5 Metal4 114.7
spare_9_4_low_3                          7     29.4           27.0          Metal2 14.5 Metal3 12.5
spare_8_4_low_0                          7     31.1           30.5          Metal2 7.0 Metal3 23.5
u_fft_sequencer.u_notch.smooth_valid     6     128.2          176.5         Metal2 42.9 Metal3 132.0 Metal4 1.7
_037375_                                 4     200.5          214.1         Metal2 36.9 Metal3 37.0 Metal4 140.3
eco_detect_lo_next                       2     new            20.5          Metal2 12.4 Metal3 8.2
eco_detect_hi_next                       2     new            144.7         Metal2 141.4 Metal3 3.4
eco_detect_lo                            3     new            200.8         Metal2 127.9 Metal3 42.2 Metal4 30.7
eco_detect_hi                            3     new            93.1          Metal2 58.1 Metal3 35.0
spare_8_3_low_1                          5     34.1           20.2          Metal2 15.4 Metal3 4.8
net6243                                  6     198.4          218.6         Metal2 113.2 Metal3 105.4
net6259                                  7     195.1          211.0         Metal2 60.5 Metal3 85.0 Metal4 65.5
spare_8_3_low_3                          7     31.3           31.3          Metal2 14.5 Metal3 16.8
spare_8_2_low_3                          5     33.5           29.0          Metal2 11.3 Metal3 17.7
spare_8_3_high                           1     14.8           0.0           -
net8415                                  6     123.1          159.3         Metal1 10.6 Metal2 62.8 Metal3 62.4 Metal4 23.5
spare_8_2_high                           1     18.7           0.0           -
net8396                                  8     145.4          141.8         Metal2 66.4 Metal3 75.4
eco_pair_bins0_next                      2     new            80.1          Metal2 59.0 Metal3 21.1
u_fft_sequencer.u_butterfly.zero_top     5     211.0          213.3         Metal1 2.9 Metal2 14.9 Metal3 18.2 Metal4 177.2
u_fft_sequencer.u_butterfly.zero_bottom  5     221.0          216.7         Metal2 191.7 Metal3 25.0
_001283_                                 1     391.5          0.0           -
net11811                                 9     350.9          392.0         Metal2 90.5 Metal3 252.4 Metal4 49.1
u_config.read_select[1]                  5     47.0           78.2          Metal2 47.0 Metal3 31.2
eco_host_read1_term                      2     new            52.9          Metal2 10.1 Metal3 42.7
spare_16_2_low_2                         6     47.9           36.5          Metal2 13.1 Metal3 23.4
malformed_count[1]                       8     87.2           174.8         Metal2 25.3 Metal3 131.0 Metal4 18.5
net11783                                 7     382.1          404.8         Metal2 79.6 Metal3 274.4 Metal4 50.8
_028677_                                 1     24.2           0.0           -
=======================================  ====  =============  ============  ===============================================

In all, 7005.0 um of wire on the 51 changed nets, against
5226.9 um on those of them that release 1.3 had. The two longest,
net9586 and net7468, are release 1.3's inverted write data bit 3 and the
NOTCH_CONFIG write enable, which run from ``u_config`` to the notch
configuration bits and were routed again whole after gaining one load.

The layout picture with the used spares and rerouted nets is
runs/r28_eco.png. The density and clock pictures of the ECO database
(runs/r28_density.png, r28_clock.png) are byte-identical to R26's, since no
cell moved and the clock nets were not touched.

.. image:: r28_eco.png

6. What failed or went unchecked
================================

- R28's ``make signoff`` did not print ``make signoff PASSED``: its two
  sign-off runs stopped with SIGNOFF ERROR on the flags, and were run by
  hand on the same build (section 4).
- The early try of the first part of the change held all four spare flops
  and ran on R27's copy, not on a scratch copy with one flop.
- The ECO stage has no fallback that splits a full leaf behind a spare
  buffer; it was not needed, and it is untested.
- The command's mutant draws placed no mutant in the new logic (three
  draws on the patched copy), so no mutant there was caught or survived.
- The new bench checks run inside the ``core_reset`` run, because the
  command allows at most 12 runs.
- The slack that the ECO stage estimated before routing was read against
  sign-off's routed figures only for the pins in the tables above.
- The failing runs of the spare check (``make spare-faults``) were shown
  on copies of release 1.3's placed and final databases, not on the ECO
  database; on the ECO database the check was run with and without the
  list of used spares (passing with it, failing three items without it).

7. CI
=====

``.ci/run`` with an empty HOME in fresh clones of 326cffa (the build
commit) and of 3577755 (the documents of the release) gave ``10 passed, 0
failed`` in 9 min 42 s and 9 min 49 s: the patched copy, the model and
case checks of both source sets, the four-state and reset runs on the
patched copy, ``make ci-place`` of release 1.3 with the spare faults,
lock, design and bench of sqm150, and lock, design, bench, coverage and
mutants of sqm150_eco.

