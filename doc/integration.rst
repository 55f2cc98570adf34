=================================
Stitchwort-SQM integration notes
=================================

.. sectnum::
   :suffix: .

.. |run| replace:: R40

Stitchwort-SQM is a flat hard block of 3,751.2 x 956.34 um in IHP SG13G2. It
contains eight SRAMs and about 66,500 cells, runs ``core_clk`` at 150 MHz
(the 150 MHz grade) or 140 MHz (the 140 MHz grade), and takes its samples on
``fe_clk`` at the south edge and its host streams on ``host_clk`` at the
north edge. Signals route on Metal1 to Metal5, the supply pins are
TopMetal1 straps, and TopMetal2 is left to the chip. The behaviour at the
ports is given in the Stitchwort-SQM interface, and the clock tree and
timing budgets in the Stitchwort-SQM specification, sections 9.5 and 10.

This edition describes release 1.4.1, a metal-only ECO on the final
database of release 1.4. It starts no packet in the cycle in which a host
flush ends, so that after a host reset the DUMP packet of a dump still
leaves ahead of its FLAG packet (Stitchwort-SQM interface, section 3.5).
One spare cell is taken into use and four nets are rerouted. Cells,
placement, clock tree, pins, outline and LEF are release 1.4's, and so are
its figures, which R43 repeats.

Release 1.4 has the function of release 1.3.1,
including the notch measure mode set by NOTCH_MEASURE (bit 3 of
NOTCH_CONFIG), and its ID reads 0x53514D02 (Stitchwort-SQM interface,
section 4.5). The layout is rebuilt from synthesis to draw less power, with
clock gates written in the RTL and a new clock tree. The packet builder
keeps each DUMP, FLAG and STATUS packet until the host has taken its last
word, so a host reset no longer loses such a packet (Stitchwort-SQM
interface, section 6.1). Releases 1.0 to 1.3.1 could lose one. What host
software must know of the change is given in section 9.

The outline, pins, pin order, supply pins and macro placement are those of
release 1.3, which release 1.3.1 kept, and the LEF is byte-identical to
release 1.3's. The timing models are new, because the netlist and the
layout are. The clock gates lie inside the block and are open in shift
mode, so the chip sees them only through the power figures and the timing
models. The spare cells stand on the grid of release 1.3. Release 1.4 uses
none of them and release 1.4.1 one (section 8). One netlist, one layout
and one GDS serve both grades, built and repaired for the 150 MHz grade.

The measured figures in this document come from |run|, the run from which
release 1.4 is released, and are marked with it. That run is ``make
signoff`` from an empty build at the 150 MHz grade, which builds the layout
from synthesis and runs the sign-off of both grades and the own checks at
both periods. Where a figure depends on the period, both grades are given.
Where a comparison with release 1.3.1 is useful, its figure from its
release run R28 is given beside it.

The release run of 1.4.1 is R43. It rebuilt release 1.4 to its final DEF
checksum, applied the ECO and ran the sign-off of both grades and the own
checks at both periods on the ECO database. Its figures agree with |run|'s
to the precision given in this document. Those that moved are given with
more digits in the following table.

==================================  ==================  ==================
Figure                              |run| (1.4)         R43 (1.4.1)
==================================  ==================  ==================
Setup slack, 150 MHz, slow corner   +0.195116 ns        +0.195315 ns
Setup slack, 140 MHz, slow corner   +0.671116 ns        +0.671315 ns
Power on the workload, 150 MHz      57.8356 mW          57.8353 mW
Power on the workload, 140 MHz      57.9996 mW          57.9993 mW
Wire length                         4,567,062 um        4,567,153 um
Spares in use                       0                   1
==================================  ==================  ==================


Outline and pins
================

The abstract is 3,751.2 x 956.34 um with its origin at the lower left
corner. It obstructs Metal1 to TopMetal1 over the whole block, so the chip
can route across it on TopMetal2 only. The signal pins are placed by edge as
given in the following table. Every signal pin is 0.2 um wide and 0.72 um
deep.

=======  ==========================================================  =========  ============================
Edge     Ports                                                       Layer      Place (um)
=======  ==========================================================  =========  ============================
South    ``fe_i[11:0]``, ``fe_q[11:0]``, ``fe_valid``                Metal2     x = 515.9 to 539.1
North    ``host_in_data[31:0]``, ``host_in_first``,                  Metal2     x = 3,440.1 to 3,506.5
         ``host_in_valid``, ``host_in_ready``,
         ``host_out_data[31:0]``, ``host_out_first``,
         ``host_out_valid``, ``host_out_ready``
West     ``core_clk``, ``fe_clk``, ``host_clk``, ``scan_clk``,       Metal3     y = 474.9 to 481.8
         ``core_rst_n``, ``fe_rst_n``, ``host_rst_n``,
         ``scan_mode``, ``scan_en``
West     ``scan_in[7:0]``, ``scan_out[7:0]``                         Metal3     y = 616.9 to 629.7
=======  ==========================================================  =========  ============================


Power
=====

Supply pins
-----------

The block has one supply net and one ground net, ``VDD`` and ``VSS``, at
1.2 V nominal (1.08 V to 1.32 V over the corners). Their pins are the
vertical TopMetal1 straps of the block grid, given in the following table.
The SRAM array supply is joined to ``VDD`` inside the block.

=======  ===========  ======  =========================  ==================  ======
Net      Layer        Width   First strap (x, centre)    Pitch               Straps
=======  ===========  ======  =========================  ==================  ======
VDD      TopMetal1    2.2 um  25.12 um                   75.6 um             50
VSS      TopMetal1    2.2 um  62.92 um                   75.6 um             49
=======  ===========  ======  =========================  ==================  ======

Each strap runs from y = 11.1 um to y = 945.6 um.

Chip grid
---------

The block expects horizontal TopMetal2 straps of the chip grid across it,
joined by TopVia2 to every TopMetal1 strap of the same net that they cross.
The static IR figure was taken with the supply ideal at these crossings and
nowhere else, so a chip grid that feeds fewer points gives a larger drop.

=======  ======================  ==============  ===================
Net      TopMetal2 straps at y   Pitch per net   Feed points
=======  ======================  ==============  ===================
VDD      45 um, then every 180   180 um          300 (6 rows x 50)
VSS      135 um, then every 180  180 um          245 (5 rows x 49)
=======  ======================  ==============  ===================

IR drop
-------

The specification limits the static drop to 3% of the supply on each rail,
36 mV at 1.2 V. The drops of the block grid and of the chip grid add, so the
block takes these 3% of the chip's budget, measured from the feed points
above, and the chip grid up to the feed points must fit in the rest. The
block's figures are given in the following table, beside those of
release 1.3.1.

================================  ==============================  ==============================
Figure                            |run| (release 1.4)             R28 (release 1.3.1)
================================  ==============================  ==============================
Static drop, worst rail           1.07 mV (0.089%) at 150 MHz,    1.35 mV (0.112%) at 150 MHz,
                                  1.01 mV (0.084%) at 140 MHz     1.28 mV (0.106%) at 140 MHz
================================  ==============================  ==============================

The worst rail is VDD in both runs and at both grades.

Power on the workload
---------------------

The power figures are those of sign-off's power table, in functional mode
at the typical corner, with the activity of the testbench's sustained
workload run (``+test=workload``, 17,920 samples in 140 hops). The
workload and the table are those of releases 1.3 and 1.3.1, so the figures
of release 1.3.1 compare directly. The power of release 1.4 at both grades
and its split by class are given in the following table, with those of
release 1.3.1 at 150 MHz.

==================  ======================  ======================  ======================
Class               |run|, 150 MHz          |run|, 140 MHz          R28, 150 MHz
                    (6.666 ns)              (7.142 ns)
==================  ======================  ======================  ======================
Clock               13.19 mW                12.75 mW                30.18 mW
Sequential          18.67 mW                18.33 mW                38.92 mW
Combinational       11.56 mW                11.55 mW                17.42 mW
Macro               14.42 mW                15.37 mW                14.67 mW
Total               57.84 mW                58.00 mW                101.19 mW
==================  ======================  ======================  ======================

Release 1.4 draws 43% less than release 1.3.1 at 150 MHz, and 41% less at
140 MHz, where release 1.3.1 drew 98.40 mW (R28). The power is taken out
mostly by clock gates written in the RTL (Stitchwort-SQM specification,
section 2.6), which close in the cycles in which their registers hold,
among them the idle cycles between hops. The idle share of a hop is smaller
at 140 MHz (142 of 2,190 cycles, against 298 of 2,346 at 150 MHz), so a
saving in those cycles counts for about half as much at the 140 MHz grade.


Clocks
======

The four clocks are asynchronous to each other and enter at the west edge.
Each functional clock passes a clock mux that selects ``scan_clk`` in shift
mode. The sources and the mean clock arrival at the registers of each clock
from its pin, as sign-off measured it, are given in the following table.
Port budgets count from the clock pin, so the chip sees these delays inside
the port timing of section 4.

============  ==============  ====================================  =========================
Clock         Period          Source                                Mean arrival, slow / typ /
                                                                    fast (|run|)
============  ==============  ====================================  =========================
core_clk      6.666 ns        Chip clock pin                        2.179 / 1.435 / 1.003 ns
              (150 MHz),
              7.142 ns
              (140 MHz)
host_clk      10.0 ns         Processor subsystem                   1.946 / 1.300 / 0.916 ns
fe_clk        61.09 ns        Front end                             1.403 / 0.880 / 0.575 ns
scan_clk      40.0 ns         Tester, shift mode only               2.521 / 1.626 / 1.115 ns
============  ==============  ====================================  =========================

Most registers are clocked through clock gates inside the block, whose test
enable is ``scan_en``, so every gate is open in shift mode. In the
project's clock report the ``core_clk`` tree reaches its 8,579 registers
between 2.100 and 2.584 ns at the slow corner and between 0.972 and 1.215
ns at the fast corner (|run|). The insertion delay is thus 2.584 ns, and
the unscheduled skew 0.484 ns at the slow corner and 0.243 ns at the fast
corner. The worst register clock pin slew is 130 ps at the typical corner,
against sign-off's limit of 150 ps (|run|). The SRAM clock pins are taken
early by a scheduled offset of 0.967 to 1.091 ns at the slow corner and
0.363 to 0.469 ns at the fast corner (|run|), with no hold cell on any
macro input. The arrivals and offsets are the same at both grades. The
offsets need nothing from the chip. They are listed with their paths and
slack in the SDC (``sqm_offsets.sdc``, section 7). Its setup slack holds
for the ``core_clk`` period that the file names (6.666 ns), while the
offsets and the hold slack do not depend on the period.


Port timing
===========

The port timing of each mode is set by the SDC of that mode. Every input is
driven by sg13g2_buf_4 and every output loaded with 20 fF, and the delays
count from the clock pin of the block. Setup uncertainty is 0.2 ns on
``core_clk`` and ``scan_clk``, 0.3 ns on ``host_clk`` and 1.5 ns on
``fe_clk``, and hold uncertainty 0.05 ns on every clock. Sign-off times the
block with 5% OCV derates at the slow, typical and fast corners. The
``core_clk`` period is set by the grade file, ``sqm_grade_150.sdc``
(6.666 ns) or ``sqm_grade_140.sdc`` (7.142 ns), which must be read ahead of
the SDC of either mode. The ``core_clk`` figures below follow from it and
are given for both grades.

Functional mode
---------------

In ``func`` mode ``scan_mode`` and ``scan_en`` must be 0. The port delays
are given in the following table.

=================================================  ==========  =========  ==============================
Ports                                              Clock       Min        Max
=================================================  ==========  =========  ==============================
``fe_i``, ``fe_q``, ``fe_valid`` (in)              fe_clk      2.0 ns     24.0 ns
``host_in_*``, ``host_out_ready`` (in)             host_clk    0.0 ns     4.0 ns
``host_out_data``, ``host_out_first``,             host_clk    0.0 ns     4.0 ns
``host_out_valid``, ``host_in_ready`` (out)
``scan_in[5:0]`` (in), ``scan_out[5:0]`` (out)     core_clk    0.0 ns     1.667 ns (150 MHz),
                                                                          1.786 ns (140 MHz)
``scan_in[6]`` (in), ``scan_out[6]`` (out)         host_clk    0.0 ns     2.5 ns
``scan_in[7]`` (in), ``scan_out[7]`` (out)         fe_clk      0.0 ns     15.273 ns
=================================================  ==========  =========  ==============================

The fe and host port timing is the same at both grades. The reset pins are
asynchronous. Their wiring inside the block is bounded to one ``core_clk``
period (6.666 ns or 7.142 ns) and has no hold check.

Shift mode
----------

In ``shift`` mode ``scan_mode`` and ``scan_en`` must be 1. The three reset
pins must be held high throughout shift, because they clear the
synchronizer flops on the chains. Every data port,
the scan ports and the functional ports alike, is timed on ``scan_clk`` with
an input and output delay of 0 ns min and 10.0 ns max. The reset pins are
bounded to 40 ns.


Resets
======

The three reset pins are asynchronous and active low, and each is released
through a synchronizer on its own clock. Core leaves reset first by
construction, because the fe and host synchronizers take the released core
reset as their data input, so the chip may release the pins in any order.
A core reset also clears the fe and host synchronizers, and reaches all
domains even when its pulse is shorter than an ``fe_clk`` period. What each
reset alone does at the ports is summarized in the following table and
given in full in the Stitchwort-SQM interface, section 6.

=========  ========================================  =====================================================
Reset      Host ports                                Sample port and processing
=========  ========================================  =====================================================
core       Ready and valid low, packet in flight     Samples ignored, sample FIFO emptied, registers
           cut, both FIFOs emptied                   reset, the clear sweep runs and frames restart
host       Ready and valid low, packet in flight     Unaffected
           cut, both FIFOs flushed, a cut or
           waiting DUMP, FLAG or STATUS packet
           sent again whole after the flush
fe         Unaffected                                Samples ignored and the sample FIFO flushed,
                                                     processing runs on
=========  ========================================  =====================================================

Configuration and counters keep their values over a reset of fe or host
alone. After any reset a port opens at the latest on rising edge
12 + ceil(10 x T_core / T_port) of its own clock after the reset ends,
which is edge 20 of ``host_clk`` and edge 14 of ``fe_clk`` at the nominal
clocks.


Scan
====

The block has 8 scan chains, stitched by location. ``scan_mode`` and
``scan_en`` at 1 put it in shift mode: the clock muxes select ``scan_clk``,
the clock gates open, the synchronized resets are held inactive and every
SRAM has its memory enable forced low. The block has no capture mode, and
leaving shift mode requires a core reset. The chains are given in the
following table.

=======  ==============  ================================  ====================
Chain    Clock domain    Ports                             Length (|run|)
=======  ==============  ================================  ====================
0 to 5   core_clk        ``scan_in[5:0]``,                 1,413 to 1,414 flops
                         ``scan_out[5:0]``
6        host_clk        ``scan_in[6]``, ``scan_out[6]``   660 flops
7        fe_clk          ``scan_in[7]``, ``scan_out[7]``   479 flops
=======  ==============  ================================  ====================

A full load takes 1,414 ``scan_clk`` cycles, the length of the longest
chain, and the shift simulation of |run| passed through every chain (9,618
flops, 1,478 ``scan_clk`` cycles with the flush pattern). Every flop but
the 112 spare flops is on a chain, the four flops of NOTCH_MEASURE included
(the stored bit, the notch's copy taken at frame start and its two bin
count registers). The chains are longer than those of release 1.3.1, which
had 1,400 to 1,401, 650 and 479 flops and left the four NOTCH_MEASURE flops
off the chains (R28).


Views
=====

The hand-off views are built from the final database by ``make views``
into the build folder. The LEF, the Liberty models and the spare list are
also committed under ``views/``, and every sign-off run holds the committed
files to the ones it rebuilds. The views are given in the following
table, with the files of the build folder.

=============================  ========================================  =======================
View                           Build file                                Committed
=============================  ========================================  =======================
Layout                         ``final.gds``                             no
Abstract                       ``views/sqm.lef``                         ``views/sqm.lef``
Timing models, slow, typical,  ``views/sqm_slow.lib``,                   ``views/sqm_*.lib``
fast                           ``sqm_typ.lib``, ``sqm_fast.lib``
Spare list (section 8)         ``views/sqm_spares.txt``                  ``views/sqm_spares.txt``
Netlist, without and with      ``views/sqm.v``, ``views/sqm_pg.v``       no
supply pins
Parasitics, per corner         ``views/sqm_slow.spef``,                  no
                               ``sqm_typ.spef``, ``sqm_fast.spef``
Constraints                    ``views/sqm_grade_150.sdc``,              ``constraints/``
                               ``sqm_grade_140.sdc``,
                               ``sqm_func.sdc``, ``sqm_shift.sdc``,
                               ``sqm_offsets.sdc``
=============================  ========================================  =======================

The views of release 1.4.1 are committed under ``views/eco/``, with its
offset report as ``constraints/sqm_offsets_eco.sdc``, and are built in
``build/sqm_eco`` (``make BUILD=build/sqm_eco views``). Those of release
1.4 stay under ``views/``, with ``constraints/sqm_offsets.sdc``. The LEF of
both is byte-identical to that of releases 1.3 and 1.3.1, and the timing
models of 1.4.1 differ from those of 1.4 by at most 0.01 ps in a table
entry (R41). The timing models, spare list and offset
report of release 1.3.1 stay at its release commit, f554c00.

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C, with the SRAMs' -55 C views). The kit's extraction rules are
nominal, so the slow and fast SPEF take every capacitance 12% higher and
lower, as sign-off does. Each model is written in a session of its corner
alone, in functional mode, without the port driver.

The views of release 1.4.1 are rebuilt and released as follows, after
``make final`` has built release 1.4's final database in ``build/sqm``.
Without ``BUILD=build/sqm_eco`` the same targets serve release 1.4.

::

    make BUILD=build/sqm_eco views           # the ECO, final.gds and the build's views/ folder
    make BUILD=build/sqm_eco check-liberty   # models against the flat timing, slow and fast, each grade
    make BUILD=build/sqm_eco release-views   # copies the LEF, models and spare list to views/eco/

Timing models
-------------

One model file serves each corner, for setup and for hold alike: the chip
reads ``sqm_slow.lib`` for the slow corner and ``sqm_fast.lib`` for the fast
one with a plain ``read_liberty``, and applies its own derates to the
models' delay arcs. Each input has a setup and a hold arc to the clock of
its port, and each output two clock-to-output arcs. The first arc holds the
late delay and serves setup at the chip, the second holds the early delay
and serves hold. Both carry a ``when`` condition that always holds, because
OpenSTA keeps only one of two arcs with the same pins, type and condition.
The timer takes the larger arc for the late arrival and the smaller for the
early one, which the Liberty check prints for every output group. The
models are written once, with the constraints of the 150 MHz grade, which
the build targets. Their arcs hold delays and check margins but no period,
and each pad is the difference of two slacks at the same period, so the
same models serve both grades: the chip reads the same files at 150 MHz
and at 140 MHz and sets only its own ``core_clk`` period.

The models are written by ``write_timing_model``, which leaves the block's
derates out. Every port arc of an fe, host or scan port is then padded so
that the model, timed as a chip times it, gives 2 ps less slack than the
block's own flat derated timing at the same corner. The padding is worked
out by transition from two timings of each port, in the flat database and
in the raw model on a shell, and the method is given in the Stitchwort-SQM
specification, section 11. The chip therefore needs no added margin for
the derates or for output hold. The arcs of the models, at an output load of
20 fF, are given in the following table (|run|).

.. Generated by scripts/model_arcs.py at 20 fF from the models of R40

============  =========  =======================  =======================  =======================
Ports         Arc        slow                     typical                  fast
============  =========  =======================  =======================  =======================
fe inputs     setup      3.595 ns                 2.190 ns                 1.425 ns
fe inputs     hold       -2.164 ns                -1.340 ns                -0.921 ns
host inputs   setup      4.907 ns                 2.908 ns                 1.798 ns
host inputs   hold       -1.840 ns                -1.027 ns                -0.615 ns
host outputs  late       2.945 ns                 1.886 ns                 1.273 ns
host outputs  early      2.291 ns                 1.494 ns                 1.021 ns
scan inputs   setup      2.683 ns                 1.603 ns                 1.035 ns
scan inputs   hold       -1.058 ns                -0.552 ns                -0.316 ns
scan outputs  late       3.793 ns                 2.454 ns                 1.683 ns
scan outputs  early      1.906 ns                 1.169 ns                 0.763 ns
============  =========  =======================  =======================  =======================

The setup and hold figures are the largest arc of the group, the late
clock-to-output the largest and the early clock-to-output the smallest, all
before the chip's derates. The table is printed by
``scripts/model_arcs.py`` from the three models under ``views/``.

``make check-liberty`` reads each model in a session of its own on a shell
that holds only the model, with the functional SDC without the port driver
and with its 0.95 and 1.05 derates, which reach the model's delay arcs
only. For every fe, host and scan port at the slow and the fast corner, the
input setup and hold slack and the output late and early slack must lie at
most 5 ps above and at most 50 ps below the flat slack, at the period of
every grade that the build is signed off at. At |run| every port lay
between 1.9 and 2.1 ps below it at both corners and at both grades.


Spare cells
===========

The block carries spare cells for later changes made on Metal1 to Metal5
and their vias alone, with every cell and fill cell left in place, so that
such a change keeps the base layers of the released GDS. The spares stand
in clusters on a grid across the band and in the host and fe pin gaps, and
their placement and tie rules are given in the Stitchwort-SQM
specification, section 9.6. Each cluster holds the cells in the following
table, with the area of all the cells of each row from the kit's Liberty.

=================================  =======  ==============  ================================
Cell                               Count    Row area (um2)  Use
=================================  =======  ==============  ================================
sg13g2_inv_2                       4        29.0            Gates
sg13g2_nand2_2, sg13g2_nor2_2      2 each   43.5            Gates
sg13g2_and2_2, sg13g2_or2_2        1 each   21.8            Gates
sg13g2_a21oi_1, sg13g2_o21ai_1     1 each   18.1            Gates
sg13g2_mux2_2, sg13g2_xor2_1,      1 each   49.0            Gates
sg13g2_buf_4
sg13g2_sdfrbp_1                    1        68.9            Register, the design's scan flop
sg13g2_tielo, sg13g2_tiehi         4, 1     36.3            Ties of the cluster's inputs
sg13g2_antennanp                   2        10.9            Antenna diodes
Total                              23       277.6
=================================  =======  ==============  ================================

Every gate and flop input of a spare is tied by the cluster's own tie
cells, and every output and diode pin is open. The spare flop is clocked by the ungated
clock of its region (``core_clk`` in the band, ``host_clk`` and ``fe_clk``
in their pin gaps) and is on no scan chain. It is a sink of that clock
tree and counts in its insertion delay and skew.

A cluster is named ``spare_C_R``, where C is its column on the grid,
counted from the west, and R its row, counted from the south with row 0
in the fe pin gap. Its cells are named ``spare_C_R_`` followed by their
kind and index (for example ``spare_12_2_mux_0``), so that a change finds
its spares by query. The spare list is a generated hand-off view, written
by ``make views`` beside the LEF and the Liberty models. It gives each
spare by cluster, cell, master, location and orientation, with the net of
every pin (a tie net of the cluster, the region's clock for the flop, or
open).

The gates, diodes and tie cells are dont_touch in the released database,
and so are the cluster's tie nets, so that repair never sizes, removes or
rebuffers them. A pin of a dont_touch instance cannot be moved to another
net, so a change must clear dont_touch on the spares that it uses, and on
the tie nets that it changes, before it reconnects them. The diodes are
there because a metal-only change can add no cell. An antenna on a rerouted
net is fixed by connecting a spare diode of a nearby cluster to it.

No spare is in use in release 1.4, and its spare list shows every spare
as described above. The 112 clusters hold 2,576 cells of 31,092 um2, which
is 2.28% of the standard-cell area (|run|). Release 1.4.1 uses one spare,
``spare_20_3_or_0`` (sg13g2_or2_2), as the OR of ``u_host_tx.sending`` and
``core_host_flush_ack`` into the builder's boundary gate. Its spare list
marks that cell ``[used]`` and gives its new nets, and every other spare
stands as in release 1.4.


Host software
=============

Release 1.4 has the ports, packets, registers and ID of release 1.3.1, so
software written for release 1.3.1 runs on it unchanged and cannot tell the
two apart by a register. The one difference at the ports is at a host
reset. Release 1.4 keeps each DUMP, FLAG and STATUS packet until the host
has taken its last word. A packet that a host reset cuts at the port, or
that is still waiting in the output FIFO, is sent again whole after the
flush, and a STATUS packet stays pending until it is taken (Stitchwort-SQM
interface, sections 3.5 and 6.1). Releases 1.0 to 1.3.1 let such a packet
go when its last word entered the output FIFO, so a host reset could lose a
dump, a flag or a status report. A READ_DATA packet not yet sent whole is
still lost at a host reset, and the READ must be sent again. As in every
release, software drops the head of a cut packet when ``host_out_first``
marks the next header. In the testbench's run with three host resets during
output traffic, all 16 DUMP and all 16 FLAG packets reached the host at
both grades (|run|).

Release 1.4.1 also keeps the order of section 3.5 of the Stitchwort-SQM
interface over a host reset. In release 1.4, when the evaluation of a dump
ended during the flush while its DUMP packet had not been taken whole, the
FLAG packet of that dump could leave first and its DUMP packet after it.
Software that pairs each FLAG packet with the DUMP packet before it needs
release 1.4.1 for that pairing to hold after a host reset.

Software can tell release 1.3.1 and later from releases 1.0 to 1.3 by the
low byte of ID, the functional revision, which is 0x01 in releases 1.0 to
1.3 and 0x02 from release 1.3.1 on. Releases 1.0 and 1.1 lack FLAG_LATCH
(0x002B). That address reads 0 there, and a WRITE to it is malformed and
counted in MALFORMED_COUNT.

Releases 1.0 to 1.3 ignore a write to bit 3 of NOTCH_CONFIG and read the
bit as 0. From release 1.3.1 on the bit is stored and read back, and a 1
there puts the notch in measure mode from the next frame on. A host that
wrote bit 3 as 1 to an earlier release, for example by writing a whole
word of set bits, enters measure mode on releases 1.3.1 and 1.4. With
NOTCH_ENABLE at 1 this changes nothing. With NOTCH_ENABLE at 0 the notch
then detects and counts bins without zeroing them, so NOTCH_ENERGY and
NOTCHED_BINS are no longer 0, and the energy test of the metric unit can
fail on ENERGY_LIMIT and raise flags that earlier releases would not raise.
Such software must write bit 3 as 0 unless it wants the mode.


Known limits
============

The known limits of the block and its views are the following.

- The setup slack at the slow corner is +0.195 ns at 150 MHz and
  +0.671 ns at 140 MHz, both on the path from ``u_host_tx.word_index[0]``
  to the write data of the host output FIFO, and the hold slack is
  +0.047 ns, in functional mode at the fast corner on the write data of
  ``u_bin_power`` (|run|). Release 1.3.1 had +0.177 ns, +0.653 ns and
  +0.058 ns (R28).
- The power figures leave out glitch power, because sign-off takes the
  activity from a simulation without cell delays.
- The spare cells carry no function, but the spare flops are clock sinks
  and every spare cell leaks, so the power of section 2.4 includes them
  (0.67 mW at 150 MHz and 0.63 mW at 140 MHz in |run|).
- The arcs of the reset pins are written as ``write_timing_model`` gives
  them, without padding. The reset pins are asynchronous, and the block
  bounds their wiring by a maximum delay, so the chip should treat them as
  asynchronous inputs.
- The padding is exact at an ideal input transition and an output load of
  20 fF, the conditions of the block's own timing. At other transitions and
  loads the models follow the slopes that ``write_timing_model`` gives.
- The models cover functional mode only. Shift mode is timed on the flat
  netlist.
