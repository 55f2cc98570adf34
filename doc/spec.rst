============================
Stitchwort-SQM specification
============================

.. sectnum::
   :suffix: .

Stitchwort-SQM is the signal quality monitor of the GBAS ground reference
receiver chip. It takes complex samples from the front end, blanks pulses,
notches narrowband interference in the frequency domain, correlates 12
satellite channels at TAPS code offsets and turns each 1 ms dump into one
quality flag per satellite. Dumps and flags leave on a 32-bit host stream,
which also brings in the configuration as packets.

The block is one flat hardened level, ``sqm``, in IHP SG13G2 with eight kit
SRAMs and a core clock of 150 MHz or 140 MHz by speed grade (section
"Clocks"). It is not partitioned, because its cells
(section 1.1) and eight SRAMs fit one run, and a partition would add boundary
budgets without relieving any path. The ports, packets and registers are
specified in the Stitchwort-SQM interface.


Design overview
===============

The names below are fixed. The sign-off configuration and the locked limits
use them.

========================  ===================================================
Item                      Names
========================  ===================================================
Level, top module         ``sqm`` (``signoff/sqm.toml``, ``signoff/sqm.limits.toml``)
Clocks                    ``core_clk``, ``fe_clk``, ``host_clk``, ``scan_clk``
Resets                    ``core_rst_n``, ``fe_rst_n``, ``host_rst_n`` (asynchronous, active low)
Modes                     ``func``, ``shift``
Port prefixes             ``fe_``, ``host_in_``, ``host_out_``, ``scan_``
========================  ===================================================

The parameter ``TAPS`` (odd, 5 to 9, default 5) sets the number of
correlator taps, the length of the context and dump areas and the number of
metrics. Sizes that depend on it are written here in terms of ``TAPS`` and
K = (TAPS - 1) / 2, the index of the prompt tap, with their values at
TAPS = 5 where a figure is needed.

The units are listed in data flow order in the following table. Each module
is kept in a file of the same name.

=============  ==========================================================  ==============================================
Unit           Modules                                                     Function
=============  ==========================================================  ==============================================
Intake         ``sqm_intake``, ``sqm_async_fifo``                          fe-side capture, sample FIFO, overflow count
Blanker        ``sqm_blanker``                                             Running power threshold, guard window, fill bank writes
Transform      ``sqm_fft_sequencer``, ``sqm_butterfly``,                   Pass and address generation, one radix-2 butterfly
               ``sqm_twiddle_rom``, ``sqm_window_rom``
Notch          ``sqm_notch``, ``sqm_floor_tracker``                        Smoothed bin power, noise floor, zeroing, frame energy
Correlator     ``sqm_correlator``, ``sqm_carrier_nco``, ``sqm_code_nco``,  12 channels time-shared, TAPS complex taps, 1 ms dumps
               ``sqm_ca_code``, ``sqm_context_swap``
Metric         ``sqm_metric``, ``sqm_divider``                             Ratio and asymmetry metrics, smoothing, tests, flags
Host           ``sqm_host_rx``, ``sqm_host_tx``, ``sqm_config``            Packet parser, registers, packet builder and arbiter
Sweep          ``sqm_clear_sweep``                                         Zeroes every SRAM after a core reset
Wrappers       ``sqm_sram_2p_256x32``, ``sqm_sram_1p_256x64``,             Kit macros and cells
               ``sqm_sram_1p_256x32``, ``sqm_clock_gate``,
               ``sqm_clock_mux``, ``sqm_sync``, ``sqm_reset_sync``
=============  ==========================================================  ==============================================

Samples cross from ``fe_clk`` through the sample FIFO and pass the blanker,
which writes them to the circular fill bank. Each group of 128 new samples
starts a frame of 256 samples. The transform engine windows the frame, takes the
forward transform, zeroes the bins that stand above the tracked noise floor,
takes the inverse transform and adds the overlapping halves of consecutive
frames into the output bank. During the next hop the correlator reads those
128 output samples once for each enabled channel. A channel whose C/A code
epoch ends leaves a dump in its context area. The dump reader sends each dump
to the host and to the metric unit, which updates the smoothed metrics of
that satellite, tests them and the notch energy kept with the dump, and sends
a flag.

Sizing
------

``TAPS`` is set to 5. The first full synthesis gave the cell counts in the
following table, against the estimate of about 32,000 cells in the block's
requirements.
Both counts are from flat Yosys synthesis with the slow-corner library and
the flow's area-oriented ABC script. They include the scan flops and count
each of the eight SRAM macros as one cell.

=======  ==========  ======================
TAPS     Cells       Ratio to the estimate
=======  ==========  ======================
7        65,950      2.06
5        62,502      1.95
=======  ==========  ======================

TAPS = 5 comes nearest to the estimate and is the default of ``sqm``. It
gives K = 2 metric pairs. The hardware accepts any odd ``TAPS`` from 5 to 9.
The context area of 21 words and the metric and threshold areas of 8 words
are sized for TAPS = 9, so no address of the host windows depends on
``TAPS``.

The planned size of the block is corrected from the estimate of about
32,000 cells to about 66,000 cells at TAPS = 5. The estimate did not hold
the radix-2 butterfly with its 32-bit complex multiplier, which alone came
to about 15,300 cells in the trial synthesis. The synthesized scan netlist
at RTL freeze has 65,936 cells, and the outline of section 9.1 is derived
from it. Nothing is added to or taken out of the design to move the count,
and the cell-count setting of the sign-off limits is left as it stands.

Release 1.3
-----------

Release 1.3 has the function of release 1.2, which added the host register
FLAG_LATCH (Stitchwort-SQM interface, section 4.4) to release 1.1, and its
layout is rebuilt from synthesis with spare cells placed in it (section
9.6). The RTL, testbench and reference model hold the change as plain
sources. The change by instance is given in the following table.

=============  ================================================================  =========
Instance       Change                                                            New flops
=============  ================================================================  =========
``u_config``   FLAG_LATCH, its clear decode, the read select of 0x2B and one     33
               32-bit term in ``host_read``
``u_host_rx``  The writable-register check also admits a WRITE whose first and   0
               last address are both 0x2B
=============  ================================================================  =========

Of the 33 new flops, 32 hold FLAG_LATCH and one is the read select of 0x2B,
which release 1.1 lacks because nothing read that address. They are scan
flops of the normal scan insertion, and the 8 chains take them by location.
The ports, packets, SRAMs, clocks, modes, pins, pin order, outline, macro
placement, power grid and clock plan are those of release 1.2, which kept
those of release 1.1. Both grades come from one build at the 150 MHz grade
and are signed off by ``signoff/sqm150.toml`` at 6.666 ns and
``signoff/sqm.toml`` at 7.142 ns with their locked limits.

Release 1.2 made the same change as a functional ECO on the routed database
of release 1.1. That kept the layout of 1.1, but the netlist took copied
logic cones (366 gates, where the new logic counts about 130 cells with
its 33 flops), the setup slack
of the 150 MHz grade fell from +0.192 ns to +0.085 ns (R23), and the layout
had no spare cells for a later change. The method and figures of that ECO
are given in the Stitchwort-SQM release history, section 4.

Release 1.3.1
-------------

Release 1.3.1 adds the notch measure mode, in which the notch detects, holds
and counts bins as when enabled but zeroes none (section 5.7), and moves the
functional revision in the low byte of ID from 0x01 to 0x02. The host sets
the mode with NOTCH_MEASURE, bit 3 of NOTCH_CONFIG (Stitchwort-SQM
interface, section 4.5). The change by instance is given in the following
table.

=================================  ====================================================  =========
Instance                           Change                                                New flops
=================================  ====================================================  =========
``u_config``                       Bit 3 of ``notch_config`` stored and read back in     1
                                   ``transform_read``, ID constant in ``host_read``
``sqm``, ``u_fft_sequencer``       ``notch_measure`` passed to the notch                 0
``u_fft_sequencer.u_notch``        ``measure`` taken at frame start, detection on        3
                                   ``enable | measure``, count registers
                                   ``detect_lo`` and ``detect_hi``
=================================  ====================================================  =========

The change is made on the signal metals alone from the spare cells of
release 1.3, so its base layers, outline, pins, ports, packets, SRAMs,
clocks and modes are those of release 1.3. The four new flops are spare
flops, which are on no scan chain.

Release 1.4
-----------

Release 1.4 has the function of release 1.3.1, apart from the packet
release given below, and rebuilds the layout from synthesis to draw less
power at both grades. Its RTL is that of release 1.3 with the change of
release 1.3.1 written in, so NOTCH_MEASURE's four flops
(the stored bit in ``u_config``, the notch's frame-start copy ``measure``
and the count registers ``detect_lo`` and ``detect_hi``) are ordinary RTL
flops. They become scan flops of the normal scan insertion, and the 8 chains
take them by location. ID stays 0x53514D02: no register or field changes,
and the packet release below brings the block to the behaviour that the
Stitchwort-SQM interface, section 6.1, has always given.

The power is taken out by clock gates written in the RTL (section 2.6) and
by holding logic whose result nothing takes. The butterfly's multiplier
factors are held at zero outside passes 0 and 8, and the window table index
at zero outside pass 0. Where a gate alone loads a register (the oscillator
rates, the context host buffer, the notch's frame-start copies), its D-input
mux is removed. The synthesized netlist of each RTL is compared in the
following table (``make synth``).

====================  ==============================  ===========
Figure                Folded RTL of 1.3.1 (a3e61cf)   Release 1.4
====================  ==============================  ===========
Cells                 67,049                          66,548
Flip-flops            9,537                           9,618
Clock gates           89                              125
====================  ==============================  ===========

Release 1.4 releases a DUMP, FLAG or STATUS source once the host has taken
the packet's last word at the port, where release 1.3.1 released it when
that word entered the host output FIFO. A packet cut or discarded by a host
reset is thus sent again whole (Stitchwort-SQM interface, section 6.1, and section 2.2 here).
Every output port is cycle-exact against the folded RTL of release 1.3.1
(commit a3e61cf) with this packet-release change applied. The transform
schedule, the butterfly's 8-cycle read-to-write-back latency and the floor
tracker's one-cycle update are those of section 3 and section 5.7. Because
the locked testbench compares packet contents, counters and reset
behaviour, and the equivalence checks compare the netlists only with
release 1.4's own RTL, cycle-exactness is checked by the lockstep run of
section 10.8. The ports, packets, SRAMs, clocks, modes, pins, pin order,
outline, macro placement, power grid, spare grid and clock plan are those of
release 1.3.1, and the LEF must stay byte-identical to release 1.3's.

Release 1.4.1
-------------

Release 1.4.1 starts no packet in the core_clk cycle in which a host flush
ends (section 2.2). In release 1.4 the arbiter chose in that cycle on the
written flags as they stood before the flush's end cleared them, so a FLAG
packet could leave ahead of the DUMP packet of its dump, and a STATUS
packet ahead of a DUMP or FLAG packet that the flush returned. The change
by instance is given in the following table.

===============  ==============================================================  =========
Instance         Change                                                          New flops
===============  ==============================================================  =========
``u_host_tx``    ``boundary`` low in the cycle in which a flush ends, and the     0
                 builder's clock enabled in that cycle
===============  ==============================================================  =========

The change is made as a metal-only ECO on the final database of release 1.4
with one spare OR2, which widens the ``sending`` input of the boundary's
gate with ``flush_q``. The builder's clock enable shares that gate, so the
RTL enables the builder's clock in the cycle in which a flush ends, where
every builder register holds. The flush input of the gate stays as it is,
because it is the critical one. Base layers, outline, pins, ports, packets,
SRAMs, clocks, modes and the LEF are those of release 1.4.


Clocks, resets and modes
========================

Clocks
------

The four clocks are asynchronous to each other. They are listed with their
setup and hold uncertainties in the following table.

=============  =====================  ============  ===========  ============  ====================================
Clock          Period                 Setup         Hold         Registers     Use
=============  =====================  ============  ===========  ============  ====================================
``core_clk``   6.666 ns (150 MHz),    0.20 ns       0.05 ns      about 5,000   All processing and all SRAMs
               7.142 ns (140 MHz)
``fe_clk``     61.09 ns (16.368 MHz)  1.50 ns       0.05 ns      about 450     Sample port, sample FIFO write side
``host_clk``   10.0 ns (100 MHz)      0.30 ns       0.05 ns      about 1,100   Host ports, host FIFO ends
``scan_clk``   40.0 ns (25 MHz)       0.20 ns       0.05 ns      all           Scan shift only
=============  =====================  ============  ===========  ============  ====================================

The front end delivers a sample on every second rising edge of ``fe_clk``.
The block is clocked by ``fe_clk`` itself and makes no divided clock. No
generated clock is defined in either mode. Register counts are estimates.

The block has two speed grades of ``core_clk`` on one netlist, one layout
and one GDS: 150 MHz (6.666 ns) and 140 MHz (7.142 ns). The period is set
once per grade, in the grade file that is read ahead of the SDC of either
mode, and every figure that follows from it (the bounds of the clock
crossings and reset wiring, and the budgets of the ``core_clk`` scan ports)
is derived in the SDC. Synthesis and repair target the 150 MHz grade, and
each grade is signed off on the same build under its own configuration.
The other clocks are the same at both grades.

Reset synchronizers
-------------------

Each functional domain releases reset through a ``sqm_reset_sync`` on its
clock. Its output is forced high while ``scan_mode`` is 1. The
instances are listed in the following table.

=========================  ============  ===========================  =========================
Released net               Clock         Asynchronous clear           D input
=========================  ============  ===========================  =========================
``core_rst_sync_n``        core_clk      ``core_rst_n``               1
``fe_rst_sync_n``          fe_clk        ``fe_rst_n & core_rst_n``    ``core_rst_sync_n``
``host_rst_sync_n``        host_clk      ``host_rst_n & core_rst_n``  ``core_rst_sync_n``
``fe_fifo_rst_n``          fe_clk        ``core_rst_n``               ``core_rst_sync_n``
``host_fifo_rst_n``        host_clk      ``core_rst_n``               ``core_rst_sync_n``
=========================  ============  ===========================  =========================

A core reset clears the fe and host synchronizers directly and reaches all
domains at once, even when the pulse is shorter than one ``fe_clk`` period.
Their D input is the released core reset, which makes core leave reset first.
The AND of two reset pins drives only the asynchronous clears of synchronizer
flops. Recovery and removal are timed on all synchronized reset nets.

The interface ends of the FIFOs are on ``fe_fifo_rst_n`` and
``host_fifo_rst_n``, which only a core reset clears. A reset of fe or host
alone never clears a core_clk flop or a FIFO pointer. It empties the FIFOs of
its interface by a flush instead, so every core_clk flop changes only on a
core_clk edge while ``core_rst_n`` is high, and no Gray pointer is cleared
while the other side reads it.

Flush handshake
~~~~~~~~~~~~~~~

Each interface (fe and host) has a flush request flop on its own clock. Its
interface reset (``fe_rst_sync_n`` or ``host_rst_sync_n``) sets it
asynchronously, so a reset pulse of any length is kept. The core sees the
request through a two-flop synchronizer and flushes while it is 1. During a
flush the core side of each input FIFO moves its read pointer onto the
synchronized write pointer on every cycle, the packet builder stops writing
the output FIFO, and the packet parser, the packet builder and the core side
of the intake are held idle by a synchronous clear. The acknowledge is a
core_clk flop that follows the synchronized request one cycle later.

The interface clears its request on its own clock once its reset is released
and the synchronized acknowledge has been 1 on two consecutive cycles. While
its request and the acknowledge are both 1, the host side of the output FIFO
moves its read pointer onto the synchronized write pointer, because the core
has stopped writing by then. A pointer that jumps by several words in a flush
can change several Gray bits at once. This is safe because the other side is
not writing then, and its full flag settles before it writes again.

The interface opens, that is raises ready and valid or writes samples, only
when its reset is released, its request is 0 and the synchronized
acknowledge is back at 0, so the core has left the flush. The FIFO ends on
the interface clock see this state only through a two-flop synchronizer,
because their pointers are not cleared by the interface reset. Only the port
flops ``host_in_ready`` and ``host_out_valid`` are cleared at once by
``host_rst_sync_n``. The synchronizers of the handshake are listed in the
following table.

===========================  ===================================================  ==========  ====================  ========================================
Instance                     Source                                               Into        Cleared by            Output and use
===========================  ===================================================  ==========  ====================  ========================================
``u_core_fe_flush_sync``     ``fe_flush_request``                                 core_clk    ``core_rst_sync_n``   ``core_fe_flush``, intake flush
``u_fe_flush_ack_sync``      ``core_fe_flush_ack``                                fe_clk      ``fe_rst_sync_n``     ``fe_flush_ack``, clears the request
``u_fe_open_sync``           ``fe_rst_sync_n``, ``fe_flush_request``, ack         fe_clk      ``fe_fifo_rst_n``     ``fe_open``, fe side writes samples
``u_core_host_flush_sync``   ``host_flush_request``                               core_clk    ``core_rst_sync_n``   ``core_host_flush``, parser and builder
``u_host_flush_ack_sync``    ``core_host_flush_ack``                              host_clk    ``host_rst_sync_n``   ``host_flush_ack``, clears the request
``u_host_open_sync``         ``host_rst_sync_n``, ``host_flush_request``, ack     host_clk    ``host_fifo_rst_n``   ``host_open``, ready, valid and writes
``u_core_ends_sync``         ``host_ends_gray``, 5 bits                           core_clk    ``core_rst_sync_n``   ``core_ends_taken``, builder release
===========================  ===================================================  ==========  ====================  ========================================

Packet release
~~~~~~~~~~~~~~

The packet builder releases a DUMP, FLAG or STATUS source (``tx_done`` to
the dump reader, ``flag_taken`` to the metric unit, ``status_sent`` to the
status queue) only when the host has taken the packet's last word at the
port. Bit 33 of each host output FIFO word marks a packet's last word, and
the host side counts the packet ends taken at the port, on each
``host_clk`` edge where ``host_out_valid``, ``host_out_ready`` and the
output register's last-word bit are 1, in a 5-bit Gray count
(``host_ends_gray``) that only a core reset clears. The count moves by at
most one a cycle and crosses into ``core_clk`` through ``u_core_ends_sync``.

When a source's last word enters the FIFO the builder marks the source
written, with the count of ends that the host must have taken by then, and
the arbiter passes over a written source. The FIFO and the output register
hold at most 17 words, so fewer than 16 packet ends are outstanding and the
5-bit difference of the two counts tells whether a source's end has been
taken. During a host flush the builder's count of ends written follows the
synchronized count taken, because the discarded ends are never taken, and a
source whose end has not been taken when the flush ends is no longer
written and is sent again whole. A source is marked unwritten only at the
end of the core_clk cycle in which the flush ends, so no packet starts in
that cycle. The first packet after a flush is therefore chosen in priority
order over every source that the flush returned, and the DUMP packet of a
dump leaves ahead of its FLAG packet. The port takes no word from the reset on
and the flush lasts longer than the synchronizer, so the count has settled
before the flush ends, and a packet whose last word the host took just
before the reset is released and not sent again. A STATUS packet therefore
stays pending until its last word is taken, and at most one is in the
output path.

Every core_clk reset or clear net of the parser, the builder and the core
side of the intake (``core_rst_sync_n``, ``core_fe_flush``,
``core_host_flush``) is checked in simulation by an immediate assertion in
``sqm``. It fails when such a net changes between two rising core_clk edges
while ``core_rst_n`` is high.

The reset net of each group of logic is given in the following table.

=======================================================  ==========================  ==========================
Logic                                                    Reset net                   Synchronous clear
=======================================================  ==========================  ==========================
Packet parser, packet builder, core side of host FIFOs   ``core_rst_sync_n``         ``core_host_flush``
Core side of the intake and the sample FIFO              ``core_rst_sync_n``         ``core_fe_flush``
Configuration registers, counters, all other core logic  ``core_rst_sync_n``         none
fe side of the intake and the sample FIFO                ``fe_fifo_rst_n``           ``fe_open`` low
Host side of both host FIFOs                             ``host_fifo_rst_n``         ``host_open`` low
Flush requests, ``host_in_ready``, ``host_out_valid``    ``fe_rst_sync_n`` or        none
                                                         ``host_rst_sync_n``
=======================================================  ==========================  ==========================

All counters and configuration registers, FLAG_LATCH and NOTCH_MEASURE
included, keep their values over a reset of fe or host alone. Only a core
reset clears them.

Each reset alone
----------------

The effect of each reset alone is summarized in the following table. What
is seen at the ports is given in the Stitchwort-SQM interface, section 6.

=========  ==============================================================  ==========================================================
Reset      Cleared                                                         Kept
=========  ==============================================================  ==========================================================
core       All core logic, configuration and counters, all three FIFOs,    Nothing. The clear sweep runs, and frames restart with
           both sides of all crossings, then all SRAMs by the sweep        frame parity 0 and the older half reading zeros
fe         Sample FIFO emptied by a flush, the fe-side drop count          Configuration, counters, FLAG_LATCH, and the blanker,
                                                                           fill bank and frame state, which keep running
host       Both host FIFOs emptied by a flush, packet parser and packet    Configuration, counters, FLAG_LATCH, and dumps, flags
           builder held idle during the flush                              and STATUS packets not yet sent whole
=========  ==============================================================  ==========================================================

Modes
-----

In ``func`` mode ``scan_mode`` and ``scan_en`` are 0 by case analysis. In
``shift`` mode both are 1. A ``sqm_clock_mux`` at the root of ``core_clk``,
``fe_clk`` and ``host_clk`` then selects ``scan_clk``, the synchronized resets
are held inactive and all SRAMs have their memory enable forced low. Leaving
``shift`` requires a core reset.

Scan is inserted by the flow with 8 chains (6 on ``core_clk``, 1 on
``host_clk``, 1 on ``fe_clk``), stitched by location. No chain ends on the
first stage of a synchronizer. Every clock gate is open in ``shift``
(section 2.6), so the shift reaches every flop behind it. FLAG_LATCH is not
gated (section 7.4).

Clock domain crossings
----------------------

The only crossings are the three asynchronous FIFOs below and the
synchronizers of the previous sections. All configuration registers are in
the core domain.

=====================  =============  =========  ==============================================
FIFO                   Direction      Size       Pointers
=====================  =============  =========  ==============================================
Sample FIFO            fe to core     16 x 25    5-bit Gray, two-flop synchronizers
Host input FIFO        host to core   16 x 33    5-bit Gray, two-flop synchronizers
Host output FIFO       core to host   16 x 34    5-bit Gray, two-flop synchronizers
=====================  =============  =========  ==============================================

Bit 32 of each host FIFO word is the packet-start bit (``host_in_first`` and
``host_out_first``), 1 on a header word. Bit 33 of each host output FIFO
word is 1 on a packet's last word and is not sent (section 2.2, packet
release). A core reset alone can cut a packet
on the host side of the input stream, and a flush can leave the host
mid-packet, so the parser must find the next header without counting words.

Clock gating
------------

Registers that hold their value in most cycles are clocked through a clock
gate instead of being held by a D-input mux. The block has 125 gates. In
the synthesized netlist of R30 they clocked 8,874 of its 9,559 flops: 7,862
of the 8,430 on ``core_clk``, 612 of the 650 on ``host_clk`` and 400 of the
479 on ``fe_clk``. The packet release (section 2.2) brings the netlist to
9,618 flops, and of the flops that it adds only the last-word bits of the
host output FIFO's 16 words and of the output register are gated. A group of 8 or more flops that share a load enable or a data
source, and whose value changes in less than about half of the cycles on
the workload, is gated wherever an enable that follows the rules below is
available. The transform's pipeline gate and the correlator's
pipeline and step gates are open more often than that, and are kept
because their enables are exact and they close in every cycle without
work. Every gate follows the rules below.

- It is an instance of the wrapper ``sqm_clock_gate``, which holds the
  kit's latch-based gate cell sg13g2_slgcp_1. No other logic gates a
  clock.
- Its test enable is ``scan_en``, so every gate is open in ``shift`` and
  the scan shift reaches every flop behind it.
- Its enable comes from a register or a short cone of registers on the
  gate's own clock, because the gate's clock pin sits a subtree ahead of
  its flops and the enable has that much less of the period. The two host
  port gates also take the valid or ready port of their stream, which is
  timed on ``host_clk``.
- A register that must clear or load synchronously (a flush, a frame
  start, a host write, a soft clear) has that event in its enable.
- The asynchronous resets stay on the flops, so a flop behind a closed
  gate still resets. A register without a reset has none behind its gate.
- No enable comes from another clock domain, and no synchronizer flop is
  gated.

SRAM capture gates
~~~~~~~~~~~~~~~~~~

The kit's SRAM model changes DOUT only at a clock edge with MEN and REN
both at 1, which includes a write with REN at 1 that shows the written
word. A write with REN at 0, a cycle without access and scan shift, in
which the wrapper forces MEN low, leave DOUT as it was. A port that reads
in few cycles therefore loads its capture flops only on the edge after a
read and holds DOUT's value in every other cycle. Its gate stands beside
the macro and is enabled by the read strobe delayed by one register, as
follows.

::

    read_issued <= men & ren & ~scan_mode        # on the wrapper's clock, no reset
    gate enable  = read_issued                   # capture flops load DOUT on the next edge

The gate acts on the clock, so the macro output still reaches its flops
with no logic in between (section 4.1), and the SRAM clock pins stay on
their ungated early branches. The strobe flop has no reset, like the
macro's own output register, so a read in the cycle before a reset is
still captured. Each wrapper has one parameter per port (``A_GATED`` and
``B_GATED``, or ``GATED``), and a port is gated when it reads in less than
about half of the cycles. The capture of every port is given in the
following table, with its reads in the schedule and the share of the
workload's cycles in which it reads.

============================  =========  ================================================  ==========
Port                          Capture    Reads                                             Read share
============================  =========  ================================================  ==========
``u_fill`` A and B            gated      Operands of pass 0, 128 a hop on each port        0.053
``u_work0``, ``u_work1`` A    ungated    Butterfly operands of passes 1 to 15, 1,920 a     0.80
                                         hop
``u_work0``, ``u_work1`` B    gated      Previous tails in pass 15, 128 in every second    0.027
                                         hop, as write-backs have REN at 0
``u_output`` A                ungated    Correlator samples, 12 x 128 a hop                0.64
``u_output`` B                none       Write only, so synthesis removes the capture      0
``u_bin_power`` A             gated      Smoothed power and hold in pass 8, 128 a hop      0.053
``u_bin_power`` B             none       Write only, so synthesis removes the capture      0
``u_context``                 gated      Swap loads, dump slot reads and host reads        0.040
``u_metric_store``            gated      Metric evaluations and host reads                 0.0008
``u_threshold``               gated      Metric evaluations and host reads                 0.0007
============================  =========  ================================================  ==========

The ports of ``u_fill`` keep 24 of their 32 capture flops, because bits 31
to 24 of a fill word are 0 and have no load.

Idle cycles between hops
~~~~~~~~~~~~~~~~~~~~~~~~

A hop of 128 samples arrives every 15.64 us, which is 2,346 cycles at
150 MHz and 2,190 at 140 MHz. The transform engine works for 2,048 of them,
and its gates are closed in the rest. The pipeline, status, product, notch
and output gates take an open flag that is decoded from the control line
one cycle ahead and registered, so their enables leave a flop. The pipeline
gate opens in the cycle after a frame start and stays open in every cycle
in which a butterfly of the frame is in stages 0 to 10 of the line. The frame's last butterfly (c = 127 of pass 15)
thus makes its last write-back at cycle c+8 and its last output write at
c+11 (section 3.4) before the gate closes, so a hop followed by a gap in the
samples still completes. The product, notch and output gates open only in
the passes that load their registers (passes 0 and 8, pass 8 and pass 15),
and the control gate only in the 12 cycles after each pass edge. No gate
changes the transform schedule, the butterfly's latency or the floor
tracker's one-cycle update.

Each correlator gate is enabled by the events that load its registers. The
last sample of a channel pass is read at cycle c. Its sample, partial
product, product and wipe-off registers load at c+2 to c+5 behind the
pipeline gate, and the accumulators at c+6 and c+7 behind the accumulator
gate. The final swap of a hop stores the state and the accumulators while
the count gate is open, and the dump reader reads each full slot while the
dump and bank gates are open. The correlator's gates therefore close only
in cycles in which no hop, sample, swap, dump read or host request is in
progress, and the next hop opens them again.

Gates by unit
~~~~~~~~~~~~~

Every gate of the block is given by unit in the following table. The flop
counts are those of the synthesized netlist. The open share is the share of
the cycles of the gate's own clock in which its enable was 1 during the
testbench's sustained workload run (335,911 ``core_clk`` cycles, measured by
``make lockstep``). Every gate is on ``core_clk`` except those marked
host_clk or fe_clk. The release column gives 1.4 for the 36 gates that
release 1.4 adds and 1.3.1 for those of release 1.3.1.

.. list-table::
   :header-rows: 1
   :widths: 8 24 26 6 24 7 5

   * - Unit
     - Instance
     - Registers
     - Flops
     - Enable
     - Open share
     - Release
   * - Intake
     - ``u_intake.u_sample_fifo.g_word[k].u_word_gate``, k = 0 to 15 (fe_clk)
     - Word k of the sample FIFO
     - 16 x 25
     - A write accepted into word k
     - 0.0306 each
     - 1.3.1
   * -
     - ``u_intake.u_sample_fifo.g_read_gate.u_read_pointer_gate``
     - ``read_bin``, ``read_gray``
     - 9
     - FIFO not empty, or ``read_flush``
     - 0.1432
     - 1.4
   * -
     - ``u_intake.u_marker_gate``
     - ``marker_count``
     - 24
     - ``head_valid`` (FIFO not empty and no flush)
     - 0.1430
     - 1.4
   * -
     - ``u_intake.u_overflow_gate``
     - OVERFLOW_COUNT
     - 32
     - ``marker_valid``
     - 0.0000
     - 1.3.1
   * -
     - ``u_intake.u_samples_gate``
     - SAMPLES_IN
     - 32
     - A sample taken by the blanker
     - 0.0534
     - 1.3.1
   * - Blanker
     - ``u_blanker.u_capture_gate``
     - ``in_i``, ``in_q``, ``magnitude_i``, ``magnitude_q``, ``ratio``, ``shift``, ``guard``
     - 62
     - ``accept``
     - 0.0534
     - 1.3.1
   * -
     - ``u_blanker.u_power_gate``
     - ``product``, ``power``
     - 48
     - Any bit of ``stage[3:0]``
     - 0.2134
     - 1.4
   * -
     - ``u_blanker.u_decision_gate``
     - ``scaled_low``, ``threshold``, ``step``, ``pulse``
     - 67
     - Any bit of ``stage[5:3]``
     - 0.1600
     - 1.4
   * -
     - ``u_blanker.u_update_gate``
     - ``average``, ``history``, ``delay_line``, fill bank write address and data
     - 471
     - ``stage[6]``
     - 0.0533
     - 1.3.1
   * -
     - ``u_blanker.u_count_gate``
     - BLANKED_COUNT
     - 32
     - ``stage[6] & blank & primed[4]``
     - 0.0003
     - 1.3.1
   * -
     - ``u_blanker.u_pointer_gate``
     - ``fill_wp``, ``waiting``
     - 16
     - ``fill_b_men`` or ``frame_start``
     - 0.0538
     - 1.4
   * - Transform and notch
     - ``u_fft_sequencer.u_pipeline_gate``
     - ``count_bfly``, ``count_pass``, ``stage_bfly``, ``stage_top_bank``, bank addresses, twiddle factors, ``result0``, ``result1``, butterfly stages 1 to 5, window and square modes
     - 777
     - ``pipeline_open``: ``frame_start``, ``count_valid`` or any bit of ``stage_valid[9:0]``, registered
     - 0.8581
     - 1.4
   * -
     - ``u_fft_sequencer.u_control_gate``
     - ``stage_pass``, ``stage_parity``, ``stage_valid``
     - 72
     - ``control_shift``: pass, parity or valid at the counter differs from the last entry of the line
     - 0.0850
     - 1.4
   * -
     - ``u_fft_sequencer.u_config_gate``
     - ``frame_base``, the notch's frame-start copies of NOTCH_CONFIG, NOTCH_THRESH and FLOOR_STEP
     - 65
     - ``frame_start``
     - 0.0004
     - 1.4
   * -
     - ``u_fft_sequencer.u_status_gate``
     - HOP_COUNT, MAX_TRANSFORM_CYCLES
     - 44
     - ``status_open``: ``frame_start`` or ``count_last``, registered
     - 0.0008
     - 1.4
   * -
     - ``u_fft_sequencer.u_product_gate``
     - Product rows ``s1_sum`` and ``s1_carry``, window weights
     - 258
     - ``product_open``: stage 0 valid in pass 0, or stage 1 valid in pass 0 or 8, registered
     - 0.1071
     - 1.4
   * -
     - ``u_fft_sequencer.u_notch_gate``
     - ``power_top``, ``power_bottom``, notch pipeline, floor, frame energy and bin sums, NOTCH_ENERGY, NOTCHED_BINS, bin-power write word
     - 437
     - ``notch_open``: stage 1 or stage 8 valid in pass 8, registered
     - 0.0563
     - 1.4
   * -
     - ``u_fft_sequencer.u_output_gate``
     - ``head_delay``, ``head``, output bank write word, ``tail_from_work0``
     - 98
     - ``output_open``: stage 7 or stage 9 valid in pass 15, registered
     - 0.0542
     - 1.4
   * - Correlator
     - ``u_correlator.u_count_gate``
     - ``pending_half``, ``pending_cycles``, ``done_cycles_q``, MAX_CORRELATOR_CYCLES
     - 49
     - ``hop_ready``, ``hop_pending``, the final swap of a hop, or ``hop_done_q``
     - 0.0059
     - 1.4
   * -
     - ``u_correlator.u_pending_energy_gate``
     - ``pending_energy``
     - 32
     - ``pending_take``
     - 0.0000
     - 1.3.1
   * -
     - ``u_correlator.u_block_energy_gate``
     - ``block_energy``
     - 32
     - ``hop_start``
     - 0.0004
     - 1.3.1
   * -
     - ``u_correlator.u_rate_gate``
     - ``carrier_rate``, ``code_rate``
     - 64
     - ``rate_load``
     - 0.0050
     - 1.4
   * -
     - ``u_correlator.u_step_gate``
     - ``carrier_phase``, ``cos_value``, ``sin_value``, ``code_frac``, ``chip_index``, the prev, cur and next chips, ``tap_chips``, ``epoch_end``, C/A code generator
     - 129
     - ``sample_valid[2]``, ``frac_load``, ``state_load`` or ``select_load``
     - 0.6552
     - 1.4
   * -
     - ``u_correlator.u_pipeline_gate``
     - ``sample_i``, ``sample_q``, partial products, products, ``wipe_i``, ``wipe_q``, chips and epoch flags of stages 4 to 6
     - 338
     - Any bit of ``sample_valid[5:2]``
     - 0.6552
     - 1.4
   * -
     - ``u_correlator.u_acc_gate``
     - ``accumulators``, ``carries``
     - 340
     - ``acc_load``, ``sample_valid[6]`` or ``sample_valid[7]``
     - 0.6702
     - 1.3.1
   * -
     - ``u_correlator.u_capture_low_gate``
     - ``capture_low``
     - 160
     - ``epoch_step``
     - 0.0001
     - 1.3.1
   * -
     - ``u_correlator.u_capture_high_gate``
     - ``capture_high``
     - 160
     - ``epoch_resolve``
     - 0.0001
     - 1.3.1
   * -
     - ``u_correlator.u_pass_energy_gate``
     - ``pass_energy``
     - 32
     - ``samples_start`` or ``energy_compare``
     - 0.0100
     - 1.3.1
   * -
     - ``u_correlator.g_channel_energy[ch].u_max_gate``, ch = 0 to 11
     - ``running``, the energy maximum M of channel ch
     - 12 x 32
     - ``dump_check`` for channel ch
     - 0.0004 each
     - 1.3.1
   * -
     - ``u_correlator.g_channel_energy[ch].u_slot_gate``, ch = 0 to 11
     - ``kept``, ``kept_prn`` of channel ch
     - 12 x 37
     - ``dump_stored`` for channel ch
     - 0.0000 each
     - 1.3.1
   * -
     - ``u_correlator.u_dump_gate``
     - ``dump_full``, ``dump_channel``, ``dump_prn``, ``dump_energy``, LOST_DUMPS
     - 85
     - ``reader_active``, ``dump_stored`` or ``dump_lost_q``
     - 0.0010
     - 1.4
   * -
     - ``u_correlator.u_buffer_gate``
     - Dump buffer ``dump_data``
     - 320
     - ``landing[2]``
     - 0.0004
     - 1.3.1
   * -
     - ``u_correlator.u_context_swap.u_host_buffer_gate``
     - ``host_held_write``, ``host_held_addr``, ``host_held_wdata``
     - 73
     - ``host_take``
     - 0.0001
     - 1.4
   * -
     - ``u_correlator.u_context_swap.u_bank_gate``
     - Context bank address and write word
     - 72
     - ``swap_access``, ``reader_req`` or ``host_held``
     - 0.0758
     - 1.4
   * - Metric
     - ``u_metric.u_evaluation_gate``
     - Evaluation sequence and datapath, smoothing, tests, FLAGS, flag words, threshold and metric bank addresses and write words, ``u_divider``
     - 1,017
     - ``state`` not IDLE, an evaluation start (``dump_valid`` with neither ``dump_used`` nor ``flag_valid``), or a host request to either bank
     - 0.0085
     - 1.4
   * -
     - ``u_metric.u_magnitude_gate``
     - ``magnitude``
     - 165
     - ``order_valid``
     - 0.0004
     - 1.3.1
   * - Host
     - ``u_host_in_word_gate`` (host_clk)
     - ``host_in_word``
     - 33
     - ``host_in_valid & host_in_accepting``
     - 0.0009
     - 1.3.1
   * -
     - ``u_host_in_fifo.g_word[k].u_word_gate``, k = 0 to 15 (host_clk)
     - Word k of the host input FIFO
     - 16 x 33
     - A write accepted into word k
     - 0.0001 each
     - 1.3.1
   * -
     - ``u_host_in_fifo.g_write_gate.u_write_pointer_gate`` (host_clk)
     - ``write_bin``, ``write_gray``
     - 9
     - ``write_enable``
     - 0.0009
     - 1.4
   * -
     - ``u_host_in_fifo.g_read_gate.u_read_pointer_gate``
     - ``read_bin``, ``read_gray``
     - 9
     - FIFO not empty, or ``read_flush``
     - 0.0019
     - 1.4
   * -
     - ``u_host_rx.u_parser_gate``
     - ``state``, ``target``, ``code``, ``length``, ``address``, ``last_address``, ``words_left``, ``reg_wdata``, ``staged_low``, ``resp_data``, ``resp_valid``, ``resp_last``, ``malformed``
     - 162
     - ``state`` not HEADER, FIFO not empty, ``malformed`` or ``flush``
     - 0.0084
     - 1.4
   * -
     - ``u_config.u_parser_gate``
     - ``write_addr``, ``write_data``, MALFORMED_COUNT
     - 70
     - ``reg_write`` or ``malformed``
     - 0.0001
     - 1.4
   * -
     - ``u_config.u_config_gate``
     - CHAN_ENABLE, PRN, BLANK_CONFIG, NOTCH_CONFIG, NOTCH_THRESH, FLOOR_STEP, METRIC_CONFIG, ENERGY_LIMIT
     - 184
     - ``write_valid``
     - 0.0001
     - 1.3.1
   * -
     - ``u_host_tx.u_builder_gate``
     - Output FIFO write word with its last-word bit, ``word_index``, ``source``, ``out_valid``, ``sending``
     - 44
     - ``flush``, ``out_valid``, ``sending``, ``resp_valid``, ``dump_valid``, ``flag_valid`` or ``status_pending``
     - 0.0077
     - 1.4
   * -
     - ``u_host_tx.u_status_gate``
     - ``status_overflow``, ``status_lost``, ``status_malformed``
     - 96
     - ``status_queue``
     - 0.0000
     - 1.3.1
   * -
     - ``u_host_out_fifo.g_word[k].u_word_gate``, k = 0 to 15
     - Word k of the host output FIFO
     - 16 x 34
     - A write accepted into word k
     - 0.0001 to 0.0002
     - 1.3.1
   * -
     - ``u_host_out_fifo.g_write_gate.u_write_pointer_gate``
     - ``write_bin``, ``write_gray``
     - 9
     - ``write_enable``
     - 0.0024
     - 1.4
   * -
     - ``u_host_out_fifo.g_read_gate.u_read_pointer_gate`` (host_clk)
     - ``read_bin``, ``read_gray``
     - 9
     - FIFO not empty, or ``read_flush``
     - 0.0037
     - 1.4
   * -
     - ``u_host_out_data_gate`` (host_clk)
     - ``host_out_data``, ``host_out_first``
     - 33
     - ``host_out_load``
     - 0.0036
     - 1.3.1
   * - Sweep
     - ``u_clear_sweep.u_sweep_gate``
     - ``sweep_addr``, ``bank_sweep``
     - 16
     - ``sweep_busy``
     - 0.0009
     - 1.4
   * - SRAM wrappers
     - ``u_fill.g_a_gated.u_a_capture_gate``
     - Port A capture, bits 23 to 0
     - 24
     - ``a_read_issued``
     - 0.0533
     - 1.4
   * -
     - ``u_fill.g_b_gated.u_b_capture_gate``
     - Port B capture, bits 23 to 0
     - 24
     - ``b_read_issued``
     - 0.0533
     - 1.4
   * -
     - ``u_work0.g_b_gated.u_b_capture_gate``
     - Port B capture
     - 32
     - ``b_read_issued``
     - 0.0267
     - 1.4
   * -
     - ``u_work1.g_b_gated.u_b_capture_gate``
     - Port B capture
     - 32
     - ``b_read_issued``
     - 0.0267
     - 1.4
   * -
     - ``u_bin_power.g_a_gated.u_a_capture_gate``
     - Port A capture
     - 32
     - ``a_read_issued``
     - 0.0533
     - 1.4
   * -
     - ``u_context.g_gated.u_capture_gate``
     - Read capture
     - 64
     - ``read_issued``
     - 0.0404
     - 1.4
   * -
     - ``u_metric_store.g_gated.u_capture_gate``
     - Read capture
     - 64
     - ``read_issued``
     - 0.0008
     - 1.4
   * -
     - ``u_threshold.g_gated.u_capture_gate``
     - Read capture
     - 32
     - ``read_issued``
     - 0.0007
     - 1.4

The 568 ``core_clk`` flops behind no gate are mainly the capture flops of
port A of the working banks and the output bank, the registered read path
of the configuration unit, FLAG_LATCH (section 7.4), the channel enables
and fresh bits, the correlator's hop cycle count, the single control flops
that drive the gate enables and the SRAM strobes, and the synchronizers.


Transform schedule
==================

Frames and hops
---------------

A frame is 256 samples and a hop is 128 new samples, and consecutive frames
overlap by 50%. One frame takes 16 passes of 128 butterflies, 8 forward and 8
inverse, which is 2,048 cycles per hop. The butterfly reads both operands in
each cycle and writes them back 8 cycles after the read is issued, in all
passes. That latency includes the window multiply and the notch decision.
Pass n+1 reads from the cycle after pass n issues its last read, and a frame
starts on the cycle after the previous frame's last read when its samples are
there.

Forward passes are decimation in frequency and inverse passes decimation in
time. The bins stay in bit-reversed order between them and no reorder pass
is needed. The Hann analysis window is applied as pass 0 reads the fill bank.
Overlap-add of the 50% overlapped frames needs no synthesis window.

Addressing
----------

Pass p reads butterfly c (0 to 127) in counter order. The addresses are
computed as follows.

::

    span s     : passes 0..7: s = 128 >> p ; passes 8..15: s = 1 << (p - 8)
    pair bit   : b = log2(s)
    top        = ((c >> b) << (b + 1)) | (c & (s - 1))
    bottom     = top | s
    j          = c & (s - 1)
    bank(a)    = XOR of the 8 bits of a   (0: u_work0, 1: u_work1)
    word(a)    = a >> 1                   (lower half, words 0..127)

The top and bottom addresses differ in one bit, so they always lie in
different working banks. Each working bank then serves one read on port A and
one write-back on port B per cycle. With this order a word is written back at
least 56 cycles before the next pass reads it.

Port use per pass
-----------------

The use of the SRAM ports in each pass is given in the following table. A
dash means the port is free. Cycles are counted from the first read of the
pass.

=====================  ===========  ===========  =========  ===============================  =============  =============  ===========  =====================
Pass                   Fill A       Fill B       Work A     Work B                           Bin-power A    Bin-power B    Output A     Output B
=====================  ===========  ===========  =========  ===============================  =============  =============  ===========  =====================
0 (window, span 128)   read top     read bottom  \-         write-back from cycle 8,         \-             \-             correlator   previous frame's
                                                            previous tails to cycle 7                                                    outputs to cycle 10
1 to 7 (forward)       \-           blanker      read       write-back                       \-             \-             correlator   \-
8 (notch, span 1)      \-           blanker      read       write-back                       read           write          correlator   \-
9 to 14 (inverse)      \-           blanker      read       write-back                       \-             \-             correlator   \-
15 (span 128)          \-           blanker      read       pass 14 write-back to cycle 7,   \-             \-             correlator   output from cycle 11
                                                            tails from cycle 8
=====================  ===========  ===========  =========  ===============================  =============  =============  ===========  =====================

The blanker owns fill bank port B except during pass 0, when its writes wait
and the sequencer reads on that port. Port A of each two-port bank is also
driven by the clear sweep, which runs only while no frame runs.

Overlap-add in pass 15
----------------------

In pass 15 the top output of butterfly c is the head sample y[c] and the
bottom output is the tail sample y[c+128]. The normal write-back does not
happen. At cycle c+8 the tail is written on port B to word 128 + c of working
bank ``fp`` (``u_work0`` when fp = 0), and the previous frame's tail is read on
port B from word 128 + c of the other working bank. At cycle c+11 the output
sample is written on output bank port B to word fp*128 + c. Port B of both
working banks carries pass 14's last write-backs until cycle 7 of pass 15,
which is why the previous tail is not read earlier.

The working-bank accesses of pass 15 end at cycle 7 of the next frame's pass
0, before its first write-back at cycle 8. The output writes end at its cycle
10 on output bank port B, which pass 0 does not use. When the last output word
of a frame is written, the sequencer pulses ``hop_ready`` with ``hop_half`` =
``fp`` for the correlator.

The frame parity ``fp`` is 0 for the first frame after a core reset and
alternates from frame to frame. All accesses of a frame use its parity,
including the writes that fall into pass 0 of the next frame.


Memories
========

Macros
------

The eight kit SRAMs are listed in the following table. All run on
``core_clk``. Each macro output is captured by a flip-flop at the macro with
no logic in between. Read data is therefore usable two cycles after the
address is presented. A port that reads in few cycles clocks its capture
flops through a gate beside the macro (section 2.6). The wrappers tie the bit masks high, the DLY pins to 1 and the BIST
pins low, and gate the memory enable with ``scan_mode``.

==================  ================================  ===========  ==================================
Instance            Macro                             Words used   Content
==================  ================================  ===========  ==================================
``u_fill``          RM_IHPSG13_2P_256x32_c2_bm_bist   256          Input fill, circular
``u_work0``         RM_IHPSG13_2P_256x32_c2_bm_bist   128 + 128    Working set of parity 0, tails
``u_work1``         RM_IHPSG13_2P_256x32_c2_bm_bist   128 + 128    Working set of parity 1, tails
``u_output``        RM_IHPSG13_2P_256x32_c2_bm_bist   2 x 128      Overlap-add output by frame parity
``u_bin_power``     RM_IHPSG13_2P_256x32_c2_bm_bist   2 x 128      Smoothed power and notch hold
``u_context``       RM_IHPSG13_1P_256x64_c2_bm_bist   12 x 21      Channel contexts and dump slots
``u_metric_store``  RM_IHPSG13_1P_256x64_c2_bm_bist   32 x 8       Satellite metrics by PRN
``u_threshold``     RM_IHPSG13_1P_256x32_c2_bm_bist   32 x 8       Thresholds and flag history by PRN
==================  ================================  ===========  ==================================

Word formats
------------

The word formats of the two-port banks are given in the following table.
Sample components are two's complement.

=================  ================  ==========================================================================
Bank               Words             Format
=================  ================  ==========================================================================
``u_fill``         0..255            {8'b0, q[11:0], i[11:0]}, written at ``fill_wp``
``u_work0/1``      0..127            {q[15:0], i[15:0]}, address a of the working set at word a >> 1
``u_work0/1``      128..255          {q[15:0], i[15:0]}, tail y[c+128] of a frame of that parity at word 128 + c
``u_output``       fp*128 + c        {q[15:0], i[15:0]}, output sample c of the frame with parity fp
``u_bin_power``    fp*128 + c        {H_hi[31:28], S_hi[27:16], H_lo[15:12], S_lo[11:0]}
=================  ================  ==========================================================================

In ``u_bin_power``, ``lo`` is bin bitrev7(c) and ``hi`` is bin
bitrev7(c) + 128, the two bins that pass 8 reads as butterfly c. S is the
smoothed power and H the hold count of section 5.7.

The context bank holds one area of 21 words for each channel ch (0 to 11),
starting at A = 21*ch. Its words are given in the following table.

=========================  ===========  ======================================================
Word                       Owner        Content
=========================  ===========  ======================================================
A+0                        host         {code_rate[63:32], carrier_rate[31:0]}
A+1                        correlator   {code_frac[63:32], carrier_phase[31:0]}
A+2                        correlator   code state, below
A+3 .. A+2+TAPS            correlator   accumulator of tap t at A+3+t: {Q_t[63:32], I_t[31:0]}
A+3+TAPS .. A+2+2*TAPS     correlator   dump slot of tap t at A+3+TAPS+t: {Q_t[63:32], I_t[31:0]}
A+3+2*TAPS .. A+20         none         unused, 0
=========================  ===========  ======================================================

Word A+2 holds g1 in bits [9:0], g2 in [19:10], ``chip_index`` in [29:20],
``next`` in [30], ``cur`` in [31] and ``prev`` in [32]. Bits [63:33] are 0.
At TAPS = 5 a channel uses words A+0 to A+12, and A+13 to A+20 stay 0. At
TAPS = 9 the area is exactly 21 words. Words 252 to 255 are unused. The
correlator never writes word A+0. Channel enables and PRN numbers are held in
flip-flops of the configuration unit, not in the bank. A channel cannot run
on a stale context after reset.

The metric and threshold banks hold an area of 8 words for each PRN index
prn (0 to 31, for PRN 1 to 32), starting at 8*prn. Their words are given in the
following table.

=======  ====================================================  ================================================
Word     ``u_metric_store`` (64 bits)                          ``u_threshold`` (32 bits)
=======  ====================================================  ================================================
0..3     {Ds_k[63:32], Rs_k[31:0]} at word k-1, k = 1..K        {RMAX_k[31:16], RMIN_k[15:0]} at word k-1
4        {32'b0, count[31:0]}                                  {DMAX_2[31:16], DMAX_1[15:0]}
5        unused, 0                                             {DMAX_4[31:16], DMAX_3[15:0]}
6        unused, 0                                             host scratch
7        unused, 0                                             flag history
=======  ====================================================  ================================================

Metric words for k greater than K stay 0, and the threshold fields for k
greater than K are not read. At TAPS = 5 this leaves metric words 2 and 3,
threshold words 2 and 3 and the DMAX_4/DMAX_3 word unused. All threshold
fields are unsigned.

Clear sweep
-----------

After each release of ``core_rst_sync_n`` the ``sqm_clear_sweep`` counter
writes 0 to addresses 0 to 255 of all eight SRAMs in 256 cycles, on port A of
each two-port macro and on the only port of each single-port macro.
``sweep_busy`` is 1 for those cycles. While it is 1 no frame starts, the
intake takes no sample from the sample FIFO and the parser takes no host word.
The sweep gives the smoothed powers, hold counts, contexts, metrics,
thresholds and flag histories a known value of 0, and the first frame reads the cleared
older half of the fill bank as zeros.

The sweep lasts about 1.83 us. The fe side of the sample FIFO starts writing
a few ``fe_clk`` edges after the release. At most about 13 samples arrive
during the sweep, and the 16-word FIFO holds them without a drop.


Number formats and arithmetic
=============================

Notation
--------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right,
which rounds toward minus infinity, and ``>>`` a shift of an unsigned value.
``sat16(x)`` clamps x to [-32768, 32767], ``wrap32(x)`` keeps the low 32 bits
and ``//`` is integer division of unsigned values. ``round_half_away`` rounds
to the nearest integer, halves away from zero. Unsigned values are marked u.
``bitrev7`` and ``bitrev8`` reverse the order of 7 and 8 bits.

Intake and sample FIFO
----------------------

``fe_i``, ``fe_q`` and ``fe_valid`` are registered at the port on ``fe_clk``.
When the registered valid is 1 and the FIFO is not full, the fe side writes
{1'b0, q[11:0], i[11:0]}. When the FIFO is full the sample is dropped and the
24-bit saturating ``pending_drops`` count is incremented. On an ``fe_clk``
cycle without a valid sample, with the FIFO not full and ``pending_drops``
nonzero, the fe side writes the marker {1'b1, pending_drops[23:0]} and clears
the count. Samples come on every second edge at most, which leaves free edges
for the markers. The fe side writes only while ``fe_open`` is 1, and its
drop count is cleared while ``fe_open`` is 0.

The core side takes a word when the blanker can accept one and
``sweep_busy`` is 0. A marker adds its count to OVERFLOW_COUNT. A sample goes
to the blanker and increments SAMPLES_IN. Both counters are 32 bits and wrap.

Blanker
-------

The blanker processes each sample (i, q) in order. Its state is ``avg`` (24
bits u, reset 0xFFFFFF), a delay line of 16 samples (reset 0) and the pulse
flags of the last 32 samples (reset 0). BLANK_CONFIG is read when the sample
is processed.

::

    P     = i*i + q*q                          # 24 bits u (max 2*2048^2 = 2^23)
    ratio = BLANK_RATIO (8 bits u, units of 1/8); shift = BLANK_SHIFT (4 bits); G = BLANK_GUARD (4 bits, 0..15)
    thr   = min((avg * ratio) >> 3, 0xFFFFFF)  # 24 bits u
    pulse = (ratio != 0) and (P > thr)
    Peff  = thr if pulse else P
    avg   = avg + ((Peff - avg) >>> shift)     # signed 25-bit difference, floor; result stays 24 bits u

The blanker gives exactly one output per input. Output n is input n-16, or
zero for n < 16. It is replaced by (0, 0) when any sample m with
``|m - (n-16)| <= G`` was a pulse. Because G is at most 15, such an m is at
most n-1. BLANKED_COUNT is incremented for each output replaced by zeros, and
only where n-16 >= 0. The output is written to the fill bank as {8'b0,
q[11:0], i[11:0]}. With BLANK_RATIO at 0 the blanker passes the samples
through, delayed by 16.

Fill bank and frame start
-------------------------

The blanker writes at ``fill_wp`` on fill bank port B, then increments
``fill_wp`` (8 bits, wrapping) and the count ``waiting``. Writes are allowed
only while ``sweep_busy`` and ``pass0_active`` are 0 and ``waiting`` is below
128. The blanker counts the samples in its pipeline, so that no write happens
when this condition is false.

A frame starts when the engine is idle, ``waiting`` is 128 or more and
``sweep_busy`` is 0. At the start ``base`` takes the value of ``fill_wp``,
``waiting`` is reduced by 128 and HOP_COUNT is incremented. The frame reads
x[n] = fill[(base + n) mod 256] for n = 0 to 255. ``base`` cannot change
during pass 0, because the writes wait.

In the reference model the blanker output is one stream b[0], b[1] and so on.
Frame k (k = 0, 1, ...) then takes x[n] = b[128(k-1) + n], with b = 0 at
negative indices.

Window and forward passes
-------------------------

The working word is {q[15:0], i[15:0]}. The window and twiddle ROMs hold the
following values.

::

    W[n]  = floor(32767 * (0.5 - 0.5*cos(2*pi*n/256)) + 0.5)     n = 0..255, 15 bits u, W[n] = W[256-n]
    TC[k] = round_half_away(16384 * cos(2*pi*k/256))             k = 0..127, 16 bits signed, TC[0] = 16384
    TS[k] = round_half_away(16384 * sin(2*pi*k/256))

Pass 0 reads x[c] (top) and x[c+128] (bottom) from the fill bank on ports A
and B, windows them, and applies the forward butterfly with k = c. The 12-bit
fields x_i and x_q of a fill word are taken as signed.

::

    a = (x_i[c] * W[c]) >>> 11              same for q
    b = (x_i[c+128] * W[c+128]) >>> 11      same for q, each fits 16 bits

The forward passes 0 to 7 are decimation in frequency, with twiddle exponent
k = j * 2^p and W = TC[k] - i*TS[k].

::

    a'   = (a + b) >>> 1                          per component (17-bit sum, result 16 bits)
    d    = a - b                                  per component, 17 bits
    b'_i = sat16((d_i*TC[k] + d_q*TS[k]) >>> 15)
    b'_q = sat16((d_q*TC[k] - d_i*TS[k]) >>> 15)

Each forward pass halves the scale. After pass 7 address m holds
approximately X[bitrev8(m)] / 256.

Inverse passes and overlap-add
------------------------------

The inverse passes 8 to 15 are decimation in time, with twiddle exponent
k = j * (128 / s) and W = TC[k] + i*TS[k]. The product t is not saturated.

::

    t_i = (b_i*TC[k] - b_q*TS[k]) >>> 14
    t_q = (b_q*TC[k] + b_i*TS[k]) >>> 14
    a'  = sat16(a + t)                        per component
    b'  = sat16(a - t)                        per component

In pass 8 (span 1, k = 0) t equals b exactly, and the notch of section 5.7
acts on both operands before the butterfly. After pass 15 the top output of
butterfly c is y[c] and the bottom output is y[c+128]. The output of frame k
is

::

    out_k[c] = sat16(y_k[c] + y_{k-1}[c+128])       per component, y_{-1} = 0

The window peak of 32767 with the shift by 11 gives the chain a nominal gain
of 16 from fill bank sample to output sample, derived from the formulas above.

Notch
-----

The notch acts in pass 8 only. Butterfly c reads bins b = bitrev7(c) (top,
address 2c) and b + 128 (bottom, address 2c+1). The bin-power word of the pair
is read at pass-8 cycle c from ``u_bin_power`` port A, word (1-fp)*128 + c,
and written back on port B to word fp*128 + c. Every field of NOTCH_CONFIG,
NOTCH_MEASURE included, and NOTCH_THRESH and FLOOR_STEP are sampled at the
start of each frame.

For each of the two bins, with X the complex operand as read, the power is
taken to a log2 value and smoothed.

::

    P   = X_i^2 + X_q^2                  # 32 bits u
    L   = 0 if P == 0 else e*128 + f     # e = index of the leading one of P (0..31)
                                         # f = ((P << 7) >> e) & 127, the 7 bits below it, zero-filled if e < 7
    S'  = S + ((L - S) >>> ALPHA)        # 12 bits u, ALPHA = NOTCH_ALPHA = NOTCH_CONFIG[2:0]

The floor tracker holds the floor F (16 bits u, Q5.11, reset 0), which
persists from frame to frame. F0 is the floor before pair c. The two bins of a
pair are stepped in one cycle, because the decision of each pair uses the
floor left by the pair before.

::

    step(F, S') = min(F + UP, 0xFFFF) if (S' << 4) > F else max(F - DOWN, 0)   # UP = FLOOR_STEP[15:0], DOWN = FLOOR_STEP[31:16]
    F1 = step(F0, S'_lo) ; F2 = step(F1, S'_hi) ; floor <= F2
    on       = NOTCH_ENABLE or NOTCH_MEASURE
    hit_x    = on and ((S'_x << 4) > F0 + NOTCH_THRESH)           # 17-bit compare, F0 of this pair for both bins
    H'_x     = NOTCH_HOLD if hit_x else max(H_x - 1, 0)           # NOTCH_HOLD = NOTCH_CONFIG[7:4]
    detect_x = on and (hit_x or H_x != 0)                         # H_x as read
    zero_x   = NOTCH_ENABLE and detect_x

NOTCH_ENABLE is NOTCH_CONFIG[8] and NOTCH_MEASURE is NOTCH_CONFIG[3]. The
operands of zeroed bins are replaced by 0 before the pass-8 butterfly, and
the written word holds S' and H'. While the notch is enabled, a bin stays
zeroed for NOTCH_HOLD frames after its last hit. With NOTCH_ENABLE and
NOTCH_MEASURE both at 0 no bin is detected, even one with a nonzero hold
count, but S', H' and the floor keep updating, so the hold counts run down
to 0.

The frame notch energy is the sum over detected bins of (P >> 8), 32 bits
and saturating, and the bin count is the number of detected bins. While
NOTCH_ENABLE is 1 the detected bins are exactly the zeroed bins. The energy
and the count are cleared at the start of pass 8 and copied to the
registers NOTCH_ENERGY and NOTCHED_BINS when pass 8 ends.

With NOTCH_ENABLE at 0 and NOTCH_MEASURE at 1 (measure mode) the notch
detects, holds and counts bins exactly as when enabled, and zeroes none.
S' and the floor do not depend on either bit. The sample path to the
correlator is then that of the notch turned off, while the frame energy,
the bin count, the hold counts, the block energy E_k (section 6.1) and the
energy test of the metric unit (section 7.3) are those of the notch turned
on for the same input samples. The outcome of each setting at the registers
is given in the Stitchwort-SQM interface, section 4.5. Releases 1.0 to 1.3
have no NOTCH_MEASURE and work as with it at 0.


Correlator
==========

Hop processing
--------------

On ``hop_ready`` with half h the correlator takes the channels 0 to 11 in
order and skips those whose enable bit is 0. For each channel it loads word
A+0 and the correlator-owned words, processes samples s = 0 to 127 of output
bank word h*128 + s (port A), and stores the correlator-owned words. If an
epoch ended in the pass, it also stores the dump. A swap, the store of one
channel and the load of the next, takes at most 28 cycles, and a dump store
takes ``TAPS`` cycles more (5 at TAPS = 5). The enable bit and PRN of a
channel are read when the correlator reaches that channel, and the PRN read
then is the PRN of the pass.

The block of hop k has the block energy E_k, which is the frame notch energy
of frame k (section 5.7). The correlator takes it from NOTCH_ENERGY on the
``hop_ready`` of the block, also for a hop that has to wait, because the
register changes during the next frame.

Each channel has a ``fresh`` bit, set when the host changes its enable bit
from 0 to 1. A fresh channel starts from the restart state instead of the
loaded owned words, and the bit is cleared. The restart state is
``carrier_phase`` = 0, ``code_frac`` = 0, ``chip_index`` = 0, accumulators 0,
energy maximum 0 (section 6.5), and g1 = g2 = 10'h3FF advanced twice, so
that ``cur`` holds chip 0, ``next`` chip 1, ``prev`` is 0, and g1 and g2 hold
the state that outputs chip 2.

CORRELATOR_CYCLES counts the cycles from ``hop_ready`` to the end of the last
store, and MAX_CORRELATOR_CYCLES keeps the largest value since reset. A
``hop_ready`` that comes while the correlator is busy starts that hop when
the current one ends. This is not expected in operation (section 8).

Carrier wipe-off
----------------

The carrier NCO and the wipe-off use an 8-bit sine table of 64 phases.

::

    p  = carrier_phase[31:26]
    C  = round_half_away(127*cos(2*pi*p/64)) ; S = round_half_away(127*sin(2*pi*p/64))   (8-bit signed tables)
    wi = (I*C + Q*S) >>> 8 ; wq = (Q*C - I*S) >>> 8

I and Q are the 16-bit components of the output-bank word.

Code NCO and taps
-----------------

``code_frac`` is the fraction of the current chip, 32 bits u. Tap t sits at
offset D_t from the prompt, spaced 2/(TAPS-1) chip across +/-1 chip.

::

    D_t = round_half_away((2*t/(TAPS-1) - 1) * 2^32)      # signed, t = 0..TAPS-1

The offsets for TAPS = 5, half a chip apart, are given in the following
table.

=====  ===============  ==========
t      D_t              Offset
=====  ===============  ==========
0      -4294967296      -1 chip
1      -2147483648      -0.5 chip
2      0                prompt
3      2147483648       +0.5 chip
4      4294967296       +1 chip
=====  ===============  ==========

Each sample is processed with the state held before it, as follows.

::

    for t in 0..TAPS-1:
       sum  = code_frac + D_t
       chip = prev if sum < 0 else (cur if sum < 2^32 else next)
       v    = +1 if chip == 0 else -1
       I_t  = wrap32(I_t + v*wi) ; Q_t = wrap32(Q_t + v*wq)
    carrier_phase = wrap32(carrier_phase + carrier_rate)    # signed or unsigned rate: same result
    code_frac    += code_rate ; if it carried past 2^32 (take low 32 bits):
       prev = cur ; cur = next ; next = generator output ; generator shift
       chip_index = chip_index + 1 ; if chip_index == 1023: chip_index = 0, epoch_end = 1
    if epoch_end: dump value = (I_t, Q_t) for all t (including this sample), then I_t = Q_t = 0

A code rate below 2^32 advances at most one chip per sample, and at most one
epoch ends in a pass of 128 samples. At the nominal code rate of 1.023 MHz
against 8.184 MS/s, ``code_rate`` is 2^29.

C/A code generator
------------------

``sqm_ca_code`` holds two 10-stage shift registers, G1 = 1 + x^3 + x^10 and
G2 = 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10. Bit g[0] is stage 1, where the
feedback enters, and g[9] is stage 10. Both start at all ones. The output is

::

    chip = G1[10] xor G2[s1] xor G2[s2]

with the phase-selector taps s1 and s2 of IS-GPS-200, Table 3-Ia. The taps are
given for all 32 PRNs in the following table, with the first 10 chips in octal
as a check.

=====  ======  ========  =====  ======  ========
PRN    Taps    Chips     PRN    Taps    Chips
=====  ======  ========  =====  ======  ========
1      2, 6    1440      17     1, 4    1156
2      3, 7    1620      18     2, 5    1467
3      4, 8    1710      19     3, 6    1633
4      5, 9    1744      20     4, 7    1715
5      1, 9    1133      21     5, 8    1746
6      2, 10   1455      22     6, 9    1763
7      1, 8    1131      23     1, 3    1063
8      2, 9    1454      24     4, 6    1706
9      3, 10   1626      25     5, 7    1743
10     2, 3    1504      26     6, 8    1761
11     3, 4    1642      27     7, 9    1770
12     5, 6    1750      28     8, 10   1774
13     6, 7    1764      29     1, 6    1127
14     7, 8    1772      30     2, 7    1453
15     8, 9    1775      31     3, 8    1625
16     9, 10   1776      32     4, 9    1712
=====  ======  ========  =====  ======  ========

The PRN register of a channel holds the PRN number minus 1.

Dumps and dump slots
--------------------

A dump is taken at the sample where the epoch of the channel ends and is
stored in its dump slot with the owned words at the end of the pass. Each
channel has a ``dump_full`` flip-flop, which the store sets. If ``dump_full``
is already set when an epoch ends, the dump is not stored and LOST_DUMPS is
incremented. The accumulators are cleared in either case.

Each channel also keeps an energy maximum M (32 bits u, reset 0), which is
the largest block energy over the passes since its last epoch end. M is
updated before the samples of a pass, so the block in which an epoch ends
counts toward that dump. A dump keeps M and the PRN of its pass in
flip-flops beside its slot, and M then restarts from 0, whether the dump is
stored or lost. For channel ch in the pass over block k, this is

::

    if fresh: M = 0
    M = max(M, E_k)
    (samples 0 to 127)
    if an epoch ended: dump energy = M ; dump PRN = PRN of the pass ; M = 0

Dumps do not arrive at their average spacing of about 11,700 cycles. Two
channels whose epochs end at samples 127 and 0 of one block dump about 25
cycles apart, and all 12 channels can dump in one hop.

Dump reader
-----------

The dump reader works while the context bank is free, which is when the
correlator is idle or in a sample phase with at least TAPS+3 cycles left. It
takes the lowest-numbered full slot after the last one served, in round-robin
order, reads its TAPS words into the dump buffer (flip-flops) and clears
``dump_full``. It hands the buffer, with the channel number and the PRN and
energy maximum kept with the dump, to the packet builder (DUMP packet) and to
the metric unit, and takes the next slot only when both have released the
buffer. The PRN register at that time is not used.

A slot can therefore wait while the host holds the output stream back. A
dump is lost only when its slot is still full one epoch later, which takes
about 1 ms of back-pressure. Because the reader serves slots in round-robin
order, dumps of different channels can leave in an order other than channel
order when more than one slot is full. The dumps of one channel always leave
in order.

The context bank has one port, which is given to the swap first, then to the
dump reader, then to the host.


Metric unit
===========

Metrics
-------

The metric unit takes the dump buffer (TAPS pairs of I and Q) with the PRN
and the energy maximum M kept with the dump (section 6.5). METRIC_CONFIG and
ENERGY_LIMIT are read at the start of each evaluation. The sequential divider
of ``sqm_divider`` computes the ratios.

::

    m_t   = max(|I_t|,|Q_t|) + (min(|I_t|,|Q_t|) >> 1)         # 33 bits u, |x| of a 32-bit signed value is 32 bits u
    c     = K ; P = m_c
    for k = 1..K:  E = m_{c-k} ; L = m_{c+k}
       R_k = 0xFFFF if P == 0 else min(0xFFFF, ((E + L) << 14) // P)          # Q1.15 of (E+L)/(2P), 16 bits u
       q   = 0x7FFF if P == 0 else min(0x7FFF, (|E - L| << 15) // P)
       D_k = -q if E < L else q                                                  # 16 bits signed

Smoothing
---------

The smoothed metrics Rs_k and Ds_k and the count are kept in the PRN's area of
``u_metric_store``.

::

    shift = METRIC_CONFIG[3:0]
    if count == 0: Rs_k = R_k << 16 ; Ds_k = D_k << 16 (sign-extended 32 bits)
    else:          Rs_k = Rs_k + (((R_k << 16) - Rs_k) >>> shift) ; Ds_k likewise (signed 33-bit differences, wrap32)
    count = min(count + 1, 0xFFFFFFFF)
    r_k = Rs_k >> 16 (16 bits u) ; d_k = Ds_k >>> 16 (16 bits signed)

Tests and flag
--------------

The tests use the thresholds and the flag history in the PRN's area of
``u_threshold``.

::

    fail     = any k: r_k < RMIN_k or r_k > RMAX_k or |d_k| > DMAX_k
    efail    = M > ENERGY_LIMIT                 # energy maximum kept with the dump
    test     = fail or efail
    history  = wrap32((history << 1) | test)
    N        = METRIC_CONFIG[6:4], 0 means 1
    flag     = (history & ((1 << N) - 1)) == ((1 << N) - 1)
    FLAGS[prn] = flag

A FLAG packet is then queued. One evaluation holds the threshold bank from its
first read to the history write. Because M is kept with the dump, efail does
not depend on how long the dump waits for the host.

Latched flags
-------------

FLAG_LATCH keeps every flag raised since the host last cleared its bit, by
the rule of the Stitchwort-SQM interface, section 4.4. It is 32 flops in
``u_config``, loaded in every cycle from FLAGS and its own value. They run
on the ungated ``core_clk``, because a flag can set a bit in any cycle and
a flop behind ``u_config_gate`` is clocked only in write cycles. The clear
is decoded from the registered write stage that loads the other registers
(``write_valid``, ``write_addr`` and ``write_data``), so ``clear[p]`` is
``write_data[p]`` in a cycle where ``write_valid`` is 1 and ``write_addr``
is 0x2B. FLAG_LATCH is cleared by ``core_rst_sync_n`` only and is read
through ``host_read`` (section 10.7).


Throughput
==========

The transform engine needs 2,048 cycles per hop of 128 samples. At 140 MHz
that is 8.75 MS/s against 8.184 MS/s from the front end (16.368 MHz / 2), a
margin of 6.9%, and at 150 MHz 9.375 MS/s, a margin of 14.6%. TRANSFORM_CYCLES counts the cycles from a frame's first read
to its last read plus one, which is 2,048 for a frame that never stalls, and
MAX_TRANSFORM_CYCLES keeps the largest value since reset.

The fill bank takes no write during the 128 cycles of pass 0. About 7.5
samples arrive in that time, which the 16-word sample FIFO holds. When 128
samples wait for a frame that has not started, the blanker stops too, and
samples then overflow at the sample FIFO and are counted by the rule of the
Stitchwort-SQM interface, section 4.3.

The correlator reads hop k's output during hop k+1. A channel pass is 128
cycles plus a swap of at most 28 cycles, and a dump store adds ``TAPS``
cycles. With 12 channels and a dump from each, at TAPS = 5,

::

    12 x (128 + 28) + 12 x 5 = 1,932 cycles of 2,048

At TAPS = 9 the dump stores take 108 cycles and the total is 1,980.

Output half h of frame k is rewritten by frame k+2, whose first output write
comes about 3,969 cycles after frame k's ``hop_ready`` when frames run back to
back. The correlator finishes in at most 1,932 cycles (1,980 at TAPS = 9),
and the two do not meet on the output bank.

The throughput figure is read at the ports. The testbench reads
MAX_TRANSFORM_CYCLES and MAX_CORRELATOR_CYCLES and prints
``FIGURE hop_cycles N`` with N the larger of the two, and N must be 2,048 or
less. The sample rates used to test the capacity are given in the following
table.

=================  ===========  ===========  =======================================
Run                fe_clk       Sample rate  Requirement
=================  ===========  ===========  =======================================
Nominal workload   61.09 ns     8.184 MS/s   N <= 2,048, outputs match the model
Below capacity     57.2 ns      8.741 MS/s   At least 32 hops, OVERFLOW_COUNT = 0
Above capacity     50.0 ns      10.0 MS/s    Every excess sample dropped and counted
=================  ===========  ===========  =======================================

A run at exactly 8.75 MS/s (``fe_clk`` at 57.14 ns) sits on the engine's
capacity and may or may not overflow depending on clock rounding. It is not
used.


Floorplan
=========

Outline
-------

The outline is derived from the synthesized scan netlist and the macro area at
52% utilization, counting standard cells and macros over the core area. It
was frozen at RTL freeze from the netlist at TAPS = 5 (section 1.1), with
the figures given in the following table.

==========================================================  ================
Item                                                        Value
==========================================================  ================
Five 2P 256x32 macros, 702.83 x 136.97 um                   0.481 mm2
Two 1P 256x64 macros, 784.48 x 118.78 um                    0.186 mm2
One 1P 256x32 macro, 416.64 x 118.78 um                     0.049 mm2
Standard cells of the scan netlist, TAPS = 5                1.093 mm2
Core area at 52%                                            3.481 mm2
4:1 strip, 247 rows of 3.78 um, 7,767 sites of 0.48 um      3,728.16 x 933.66 um
==========================================================  ================

The standard-cell area is the mapped area of 0.957 mm2 plus 14.515 um2 for
each of the 9,395 flip-flops, which become scan flip-flops. The trial outline
before the freeze was 3,655.68 x 910.98 um, from 1.015 mm2 of cells.

The plan's estimate was 0.72 mm2 of standard cells (about 32,000 cells of
about 20 um2), which gave a core of 3,320 x 832 um. The netlist is about
50% larger in area, mostly in the butterfly's multipliers, so the strip is
longer and higher than planned. The die adds 11.52 um at each side and
11.34 um at the top and bottom, which keeps the core on the site grid. There
is no core power ring.

Macro rows
----------

The macros stand in two rows along the long edges, with their pin edges facing
the central band of logic. The north row is placed in R0 and the south row in
MX, because the kit macros have their signal pins on one long edge. The band
is about 660 um high (933.66 um less two rows of 136.97 um). The order of the
macros is given in the following table.

=======  ===========================================================================  ========
Row      West to east                                                                 Length
=======  ===========================================================================  ========
North    ``u_fill``, ``u_work0``, ``u_bin_power``, ``u_context``, host pin gap         3,013 um
South    fe pin gap, ``u_work1``, ``u_output``, ``u_threshold``, ``u_metric_store``   2,727 um
=======  ===========================================================================  ========

Macros are 40 um apart, and placement keeps a 10 um blockage along each
macro's pin edge. Data flows from west to east along the band. The transform
banks are at the west beside the sample entry and the single-port banks at
the east beside the host pins. The butterfly is placed between ``u_work0`` and
``u_work1``, the notch beside ``u_bin_power``, the correlator between
``u_output`` and ``u_context``, the metric unit beside ``u_threshold`` and
``u_metric_store``, and the host interface in the north-east corner.

The north row leaves at least 100 um for the host pins only while the strip is
3,113 um or wider, which at 52% needs at least 0.54 mm2 of standard cells.
Moving ``u_context`` to the south row does not help below that width,
because that row would then be 3,551 um long. Below 3,113 um ``u_context``
therefore stays at the east end of the north row and is lowered into the
central band by 40 um, which leaves a channel above it for the host pins and
their wires. The pins then use the whole east end of the north edge, and the
band under ``u_context`` is 40 um lower there. This arrangement is not used at
the frozen outline, which is wider.
At the frozen outline the north row leaves 715 um at its east end.

Pins
----

The pins are placed by edge as follows.

=========  ========================================================  ============================================
Edge       Ports                                                     Place
=========  ========================================================  ============================================
South      ``fe_i``, ``fe_q``, ``fe_valid``                          West end, in the gap west of ``u_work1``
North      ``host_in_*``, ``host_out_*``                             East 300 um of the edge, past ``u_context``
West       Clocks, resets, ``scan_mode``, ``scan_en``, scan chains   Whole edge
=========  ========================================================  ============================================

Power grid
----------

Signals route on Metal1 to Metal5. The grid uses the Metal1 rails of the
standard-cell rows and vertical TopMetal1 straps (2.2 um wide at a 75.6 um
pitch), joined by via stacks from Metal1 to TopMetal1. The SRAMs' Metal4
supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are crossed by horizontal
Metal5 straps at a 30 um pitch over each macro, which join TopMetal1 above it.
The block power pins are on TopMetal1, and TopMetal2 is left to the chip. IR
drop is analysed with the supply fed where the chip's TopMetal2 straps would
cross the TopMetal1 pins.

Metal5 is not used for straps over the standard cells, although the plan
placed horizontal Metal5 straps there. Such straps blocked the via stacks
from the rails to TopMetal1 (the grid generator stopped with PDN-0179), and
the rails then reached no strap. The static drop with this grid is not yet
measured.

Clock distribution
------------------

All clocks enter at the west edge. The ``core_clk`` trunk runs on Metal4 and
Metal5 from the pin to the middle of the strip, where its last buffer
stands, and splits there into an east and a west half, so the taps at both
ends see the same trunk delay. Leaf clusters have at most 8 sinks. The SRAM
clock pins hang on separate branches from the root side, so that they are
clocked early by a scheduled offset (section 10.3). ``host_clk`` has a
trunk to the north-east corner and ``fe_clk`` a small tree in the
south-west.

The trunk from the pin to the middle has three buffers about 930 um apart.
In R12 each of these segments took 0.23 to 0.25 ns at the slow corner after
routing. The 0.36 to 0.45 ns seen in R08 on segments of that length came
from hub nets that also carried far loads. The split buffers stand halfway
between the middle of the strip and the two hubs, and each hub feeds two
taps, so no segment beyond the middle is longer than about 470 um. The
trunk, split, hub and tap nets carry no other load from afar: each SRAM
branch is fed from one of four feed buffers beside the splits, and clock
gates reach these levels only through gate feeds beside the taps or from
within 200 um of the driver. The four SRAM feeds hang on an SRAM trunk
buffer of their own, which stands beside the last trunk buffer but one and
shares its input, so the macros skip the last trunk stage and the last
trunk net carries only the two splits. Each macro has its own branch buffer
(sg13g2_buf_8) beside its clock pins, because the macros' hold time grows
with the slope of the clock at their pins (at the fast corner from
0.34 ns at a 4 ps slope to 0.64 ns at 380 ps): a trial that drove the pins
straight from the feeds put hold cells on 18 inputs of ``u_fill``. In R11 gates, delay buffers and SRAM branches
hung up to 1.3 mm of wire on the hub and split nets, which made the routed
hub stage 0.16 ns slower for every register behind it.

A clock gate whose registers lie in more than one quarter of the strip is
cloned, one clone per quarter with at least 24 of its registers; each clone
has the gate's clock, enable and test enable. The registers of a smaller
quarter go to the nearest quarter that keeps a clone (or the gate), and the
tree stage fails if the tree builder clones a clock gate by itself. A gate
of fewer than 24 registers spread over more than 900 um gets a clone in
every quarter that holds two or more of them, so that no leaf of its tree
spans the strip (``u_clear_sweep``'s gate, whose registers stand beside
the eight macros). Each gate stands in the middle
of its registers and starts on a leaf level of its tap tree. A gate whose
registers arrive more than 0.06 ns after the balance anchor of its own
clock moves one level up its tree, and one whose registers arrive more than
0.06 ns before it gets a buffer ahead of its clock pin. Early gates on one
net within 150 um of each other share that buffer.

The balance anchor is the mean arrival of the clock's registers that no
gate drives, or of all its registers where every one is behind a gate.
With 7,862 of the 8,529 ``core_clk`` registers of release 1.4 behind gates,
the mean of all registers followed the gated trees as the gates moved. In a
trial on a placement of the gated RTL it drifted to 2.80 ns over ten rounds,
while against the ungated registers the stage's mean arrival settled at
2.50 ns in four rounds.

After the tree builder, each leaf buffer (sg13g2_buf_8, or sg13g2_buf_16
under most gates) that drives only register clock pins, at most 8 of them
lying within 120 um of each other, is set to sg13g2_buf_4 to save power
and area. On R26's tree this left the worst clock-pin slew unchanged,
delayed the mean register arrival by 0.023 ns and the latest by 0.041 ns,
and took 1.5% off a slow-corner power estimate. A sg13g2_buf_2 raised the
worst slew to 0.33 ns and is not used. Leaves whose registers lie further
apart, or away from the leaf, keep the builder's size, because buf_4
leaves across up to 0.5 mm broke the 150 ps clock-pin slew in R30. The
builder adds no dummy loads.

Once the gates are balanced, the loads of each tap's gate feeds are shared
out again by their direction from the tap, one sector to a feed, and a hub
whose taps and feeds exceed the fanout limit of 8 hands its least-loaded
feed to the split net ahead of it. A leaf trim then narrows the spread
inside the trees on the stage's estimate: a leaf net with a register after
2.70 ns steps up its driver, or the nearest buffer above it that is not
yet a buf_16, and a leaf net whose registers all come before 2.26 ns gets
a buf_4 ahead of its driver. Routing moves the early end of the arrivals
0.05 to 0.10 ns more than the late one (R34 to R36), so the recovery round
reads the extracted arrivals and puts a delay cell (buf_1 or dlygate4sd1)
ahead of each leaf whose registers all come more than 0.50 ns before the
latest register (flow/clock_trim.tcl). In R40, the release run of 1.4,
this gave 2.100 to 2.584 ns at the slow corner on the final database, and
the worst register clock pin slew was 130 ps at the typical corner.

The repair rounds on the routed database are followed by a setup round
that mends the worst paths without the resizer: it splits a wire whose
driver's output slew is over 0.25 ns behind a sg13g2_buf_4 beside the
driver and steps cells up in drive, keeping a change only where its
endpoint gains and its drivers keep their hold. The shift round after it
steps up the driver of any SRAM input whose slew is over 0.55 ns at the
slow corner, or puts a sg13g2_buf_4 beside the pin where the driver has no
larger size. A repair round that crashes in the resizer hands its input on
unchanged. Ahead of the repair
rounds, a recovery stage steps cells down in drive only where every path
through them keeps 0.8 ns of setup slack at 6.666 ns.

The tree stage estimates clock wires with Metal3 resistance and capacitance
once the tree is built. On R11's routed tree that estimate was within
0.04 ns (one standard deviation) of each register's routed arrival and, on
average, 0.09 ns early of sign-off's slow extraction; the Metal5 estimate
used before was 0.50 ns early. The functional ECO rounds change no clock
cell. The first one routes the trunk nets again with the default rule,
because the incremental router left wide-rule nets open (R07, R09). Every
repair after routing reads the extracted parasitics with the capacitance
scaled as sign-off scales it, by 1.12 at the slow corner and 0.88 at the
fast corner.

In shift mode every register runs on ``scan_clk`` through the three clock
muxes, whose ``scan_clk`` inputs share one port buffer (sg13g2_buf_8). The
``host_clk`` and ``fe_clk`` trees are shorter than the ``core_clk`` trunk,
so delay cells ahead of the ``scan_clk`` input of their muxes bring their
mean arrival within 0.08 ns of the core tree's at the slow corner. The
functional trees behind the other mux input are not changed. The data
inputs have no external delay against ``scan_clk`` in shift, so each input
that misses hold gets delay cells, enough for 0.15 ns of hold slack at both
corners: behind its port buffer as far as every register behind the port
wants them, and ahead of a register's data pin for what only that register
wants. In R11 the whole chain stood at the port, and ``host_out_ready``
lost its functional setup to ``host_out_fifo_empty`` (-0.281 ns), a
register that needed none of it. Both steps are set first on placement
estimates and again, adding cells only, in a shift-mode ECO round on the
extracted wiring. The tree delay is chosen so that the crossings into and
out of the core tree have the same hold slack. The shift-mode tree delay
cells sit on no path between registers; the port cells ahead of a data pin
also lengthen the register paths into that pin, which the functional setup
check covers.


Spare cells
-----------

Spare cells serve later changes made on the signal metals alone (Metal1 to
Metal5 and their vias), with every cell and fill cell left in place. They
stand in clusters of 23 cells, each with one register and the gates for a
small change in control or datapath logic. The clusters lie on a regular
grid of about 150 um along the strip and 140 um across the band, with a
further grid row in each pin gap, so that every register lies within
about 105 um in a straight line of a whole cluster. A grid point in a pin
gap is kept only where its cluster clears every macro and its keep-out.
The plan counts about 112 clusters, or about 2.3% of the standard-cell
area. The cells of a cluster and their names are given in the
Stitchwort-SQM integration notes, section 8.

The clusters are created after global placement. The cells of a cluster
are placed together at its grid point and legalized with the rest by the
detailed placement. Every gate input and the flop's D, SCD and SCE are
tied low through the cluster's own tie-low cells, at most 8 inputs per tie
cell, and the flop's reset goes to the cluster's tie-high cell. No
functional net and no tie cell of the design's logic therefore reaches a
spare. Outputs and diode pins are left open.

The spare flop's clock pin is connected, before the clock tree is built, to
the ungated clock of its region: ``core_clk`` in the band, ``host_clk`` in
the north-east host gap and ``fe_clk`` in the south-west fe gap. This is
needed because a register clock pin that no clock reaches fails the
``constrained`` check in every mode, and because a flop taken into use
must already sit on a leaf. The spare flops are on no scan chain. They add
about 1.3% to the clock sinks, and the insertion delay and skew are
measured with them among the sinks.

The gates, diodes and tie cells and the cluster's tie nets are
dont_touch, so repair neither sizes nor removes them. The flop is left
free, because a dont_touch flop stops the tree builder, and repair leaves
it in place. The spares are estimated to raise the utilization on the
basis of section 9.1 from 52.3% to about 53.2%, and after placement from
56% to about 57% (the figures without spares are R23's, on the layout of
release 1.1).

Timing budgets
==============

Clocks and ports
----------------

Setup is timed at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at the
slow and fast corners. The port budgets of the specification are given in the
following table. They are timed against the clock pin, because ``fe_clk`` and
``host_clk`` arrive with their data.

==========================  ============  =========  ==========  =============================
Ports                       Clock         Delay min  Delay max   Left inside the block (setup)
==========================  ============  =========  ==========  =============================
``fe_i``, ``fe_q``,         fe_clk        2.0 ns     24.0 ns     35.6 ns
``fe_valid`` (input)
``host_in_*`` (input)       host_clk      0.0 ns     4.0 ns      5.7 ns
``host_out_*`` (output)     host_clk      0.0 ns     4.0 ns      5.7 ns
``scan_in``, ``scan_out``   scan_clk      0%         25%         75% of the period
==========================  ============  =========  ==========  =============================

All ports are driven by sg13g2_buf_4 and loaded with 20 fF. Because the
budgets are taken at the pin, the ``host_clk`` insertion delay to the port
registers in the north-east corner counts against the output budget, and at
the input minimum of 0 ns it must be covered by the input path for hold.

SRAM read path
--------------

The SRAM read path binds at the slow corner. The access time in the kit's
slow-corner library is about 5.32 ns at the expected load, or 5.59 ns with the
5% late derate. A path with no clock offset leaves

::

    7.142 - 0.20 (uncertainty) - 5.59 (access) - 0.10 (flop setup) - 0.10 (clock derate) = 1.15 ns

for wire at 140 MHz, and 0.68 ns at 150 MHz (6.666 ns). This is why each SRAM output is captured by a flop at its macro.

Early SRAM clock
----------------

The SRAM clock pins take a scheduled offset, which is the mean register
clock arrival less the macro's clock arrival. The offset exists so that the
macro inputs meet their hold time without delay cells. It has no window of
its own. The offset of every macro must meet the following rule at the slow
and the fast corner:

- every macro input meets hold, with no hold buffer or delay cell on a path
  into a macro input;
- every macro input meets setup, and every read path (macro output to
  register) meets setup;
- the register insertion delay stays within 2.7 ns (section 10.4).

The plan gave a window of 0.9 to 1.0 ns at the slow corner, which was the
hold bound below with some margin. A tree outside the window that meets the
rule serves the same purpose, and one inside it can still miss the rule on a
long input path, so the rule is checked in place of the window.

The figures of the kit's SRAM Liberty that set the bounds, at 0.19 ns of
clock slew, 0.11 ns of data slew and 34 fF of load, are given in the
following table together with the register that drives and captures the
macro (sg13g2_sdfrbpq_1).

=======================================  ================  ================
Figure                                   Slow              Fast
=======================================  ================  ================
Input hold, address                      0.92 ns           0.41 ns
Input hold, write data and bit mask      0.87 to 1.01 ns   0.31 to 0.36 ns
Input setup, enables                     0.36 ns           0.13 ns
Access time                              5.27 to 5.40 ns   1.95 to 1.98 ns
Register clock-to-output, early derate   0.33 ns           0.16 ns
Register clock-to-output, late derate    0.50 ns           0.21 ns
=======================================  ================  ================

Hold sets the lower bound. With 0.05 ns of hold uncertainty, and before the
delay of the wire and logic on the path, the offset must be at least

::

    slow:  1.01 (hold) + 0.05 - 0.33 (clock-to-output) = 0.73 ns
    fast:  0.41 (hold) + 0.05 - 0.16 (clock-to-output) = 0.30 ns

The branch delays scale with the cell delays, so the fast offset comes out
at about half the slow one, and the slow bound binds. Input setup sets the
upper bound, because the macro captures its inputs early by the offset. An
input path has

::

    7.142 - offset - 0.20 (uncertainty) - 0.36 (setup) - 0.50 (clock-to-output) = 6.08 ns - offset

for its logic and wire, which is over 4.8 ns at an offset of 1.2 ns at
140 MHz, and 5.61 ns - offset, over 4.3 ns, at 150 MHz. The
read path gains the offset (section 10.2):

::

    7.142 + offset - 0.20 - 5.67 (access, derated) - 0.10 (flop setup) - 0.10 (clock derate) = 1.07 ns + offset

at 140 MHz, and 0.60 ns + offset at 150 MHz, so a larger offset only helps
it. Its hold at the capture flop is not at
risk, because the fast access time is over three times the fast offset.
The offsets are taken by a separate branch from the root side, because a
tap ahead of the leaf levels gives only about 0.55 ns, which leaves about
-0.2 ns of hold. The branch of each macro is aimed at 1.10 to 1.30 ns at the
slow corner on the tree stage's estimate; R11's routed offsets of 1.14 to
1.26 ns left every macro input 0.15 ns or more of hold at the fast corner.
Delay cells ahead of a branch buffer trim an early branch into the band; a
late branch is not moved. A macro that misses the rule is mended in its
branch and never by hold buffers on its inputs. The tree stage's hold
repair leaves the macros' data inputs to the repair after routing, because
its estimate gives every clock wire Metal3 resistance, also the wide trunk
wire to the feeds and the long branch nets, and so reads the branches late:
in R12 ``u_metric_store`` took 22 hold cells in that stage at an offset of
0.92 ns on the estimate, which came out at 1.00 ns after routing. A hold
miss at a macro input after routing is repaired by the ECO rounds and then
shows in the clock report as a miss of the rule. Each offset is recorded in the SDC with its
reason, its worst paths into and out of the macro, and their slack at both
corners.

Insertion delay and skew
------------------------

The ``core_clk`` insertion delay is estimated as follows.

==================================  ===========
Segment                             Delay
==================================  ===========
Root mux and input                  0.3 ns
Trunk to the split                  0.55 ns
Trunk from the split to either end  0.55 ns
Leaf levels                         0.8 ns
Register sinks                      2.2 ns
Limit, offsets included             2.7 ns
==================================  ===========

About 0.5 ns of the limit is left. The SRAM clock pins, being early, sit near
1.2 ns. A trunk fed from the west end would put a west cluster at about
1.25 ns and an east cluster at about 2.2 ns, 0.95 ns apart, which breaks the
0.6 ns skew limit on paths that share the configuration bus.

Hold-buffer share
-----------------

Hold buffers may take at most 8% of the standard-cell area, which is about
0.058 mm2 at the estimated 0.72 mm2. The SRAM inputs that carry timed paths
are about 460 pins, counted as follows.

===================================================  =======
Inputs                                               Pins
===================================================  =======
Five 2P macros, port A address and enables           55
Five 2P macros, port B address, data and enables     215
Two 1P 256x64 macros, address, data and enables      150
One 1P 256x32 macro, address, data and enables       43
Total                                                463
===================================================  =======

Port A write data of the two-port macros is written only by the sweep with 0,
so those pins carry no timed path. The share holds about 3,500 of the kit's
delay cell sg13g2_dlygate4sd3_1 (16.3 um2), which is about 7 per SRAM input
pin. The SRAM inputs need none of the share, because the offset rule
(section 10.3) allows no hold buffer on a macro input path.

IR drop
-------

Static IR drop must stay at 3% or less on each rail, which is 36 mV at the
1.2 V nominal supply. The drops of the block and of the chip grid add, so
this limit is the share of the block and is measured from the feed points on
the TopMetal1 pins. The chip grid above them has a separate budget.

Configuration read path
-----------------------

The sources of a register read lie along the whole strip, from the intake
counters at the west end to ``u_config`` and the parser in the north-east
corner. A read done in one cycle from a registered address to ``reg_rdata``
crosses the strip twice, once with the select and once with the data, and
does not meet setup at the slow corner. The read is therefore split into
three registered stages, and only an OR of four group registers is left on
the last crossing. The stages of one register word are given in the
following table, counted from the cycle in which the parser is in
READ_FETCH with the word address on ``reg_addr``.

=====  ============  ================================================================
Cycle  Parser state  Register loaded at the end of the cycle
=====  ============  ================================================================
0      READ_FETCH    ``read_select``, the address decoded to one bit per register
1      READ_WAIT     Each group register, with its selected source (the value read)
2      READ_WAIT     ``reg_rdata``, with the OR of the four group registers
3      READ_WAIT     ``resp_data``, with ``reg_rdata``
4      READ_SEND     None, the word is offered to the packet builder until taken
=====  ============  ================================================================

A register word thus takes at least five cycles, and the value returned is
that of the register at the end of cycle 1. The groups follow the floorplan
and are given in the following table. A group register is 0 unless one of
its sources is selected, and it is fed only from its own sources, so that
placement can put it beside them.

===================  ===================================================================================
Group register       Sources
===================  ===================================================================================
``intake_read``      OVERFLOW_COUNT, SAMPLES_IN, BLANKED_COUNT, BLANK_CONFIG
``transform_read``   HOP_COUNT, MAX_TRANSFORM_CYCLES, NOTCH_ENERGY, NOTCHED_BINS, NOTCH_CONFIG,
                     NOTCH_THRESH, FLOOR_STEP
``correlator_read``  CHAN_ENABLE, PRN of channels 0 to 11, LOST_DUMPS, MAX_CORRELATOR_CYCLES
``host_read``        ID, TAPS, METRIC_CONFIG, ENERGY_LIMIT, FLAGS, FLAG_LATCH, MALFORMED_COUNT
===================  ===================================================================================

Reads of the bank windows do not use this path. They wait in READ_WAIT for
the data valid of their bank.

Figures measured by the project
-------------------------------

The budgets that the scripts of the project measure are given in the following
table. The other limits are checked by the sign-off command.

=============================  =============================  ===============================================
Figure                         Target                         Measured on
=============================  =============================  ===============================================
core_clk insertion delay       2.7 ns or less                 Every sink with SRAM clock pins, slow corner
Unscheduled skew               0.6 ns or less                 Sinks without a scheduled offset, every corner
Hold-buffer area               8% or less of cell area        Cells added by hold repair, final database
SRAM clock offset              The rule of section 10.3       Every macro, slow and fast corners
Utilization                    52% at the frozen outline      Placed scan netlist
Spare grid                     The rules of section 9.6       Every grid point, placed and final database
Hop cycles                     2,048 or less                  ``FIGURE hop_cycles`` of the workload run
Cycle-exact outputs            Every output port equal to     All 12 runs of the locked testbench, before
                               the folded RTL of 1.3.1 with   every edge of every clock
                               the packet release of 1.4.1
=============================  =============================  ===============================================

The lockstep run (``make lockstep``) drives the RTL and a reference with
the same stimulus. The reference is the folded RTL of release 1.3.1 (commit
a3e61cf) with the packet release of releases 1.4 and 1.4.1 applied as a
patch.
All 12 runs of the locked testbench are compared, with none left out. Every
output port is compared before every edge of ``core_clk``, ``host_clk``,
``fe_clk`` and ``scan_clk``, and a run stops on the first port that
differs. It is seen to fail (``make lockstep-fault``) on a
planted fault in which the register bank's gate misses the one load cycle
of the workload's NOTCH_THRESH write, and the workload run then stops on
``host_out_data``.

The figures of sections 10.1 to 10.7 are derived from the kit data and
estimates, and none of them is a measured result. Section 10.8 gives the
limits of what the project measures.


Hand-off views
==============

Timing models
-------------

The block is handed to the chip as GDS, LEF, netlist, SPEF, SDC and one
Liberty model per corner (slow, typical and fast). The chip reads each model
with a plain ``read_liberty``, times setup and hold with it, and applies its
own 0.95 and 1.05 derates to the delay arcs of the model only. Constraint
arcs are not derated there. Each model must therefore give, at every fe,
host and scan port, no more slack than the block's own flat timing with its
derates, in any check at any corner.

``write_timing_model`` writes the block's internal delays without the
derates, and one clock-to-output arc for both checks. The views flow
corrects each port arc from two timings of the same port at the same corner,
both with the functional SDC without the port driver:

1. The flat final database is timed with the derates, and the worst slack
   of each port is taken for a rising and a falling transition at the port:
   setup and hold at an input, late and early arrival at an output.
2. The raw model is timed on a shell that holds only the model, with the
   derates reaching its delay arcs only, exactly as the chip times it.
3. Each arc is moved by the difference between the two, plus 2 ps. A
   constraint arc moves by the difference itself. A clock-to-output arc
   moves by the difference divided by its derate, 1.05 for the late arc and
   0.95 for the early arc, which is a copy of the late arc with its own
   values.

The move is a constant added to every entry of the arc's table, and the
timer's slack at the port follows it one for one, because a constraint arc
is not derated and a delay arc is derated by a fixed factor. The model
therefore lands 2 ps below the flat slack at every port, which rounds the
written values (five decimals) safely. A chip check reads the larger of the
two clock-to-output arcs for setup and the smaller for hold, so neither
check can take the other's value. The own Liberty check times the final
model again in a fresh session, and fails a port that lies more than 5 ps
above or 50 ps below the flat slack at the slow or the fast corner.

The method is exact at the conditions of the block's own timing, an ideal
input transition and 20 fF on each output. Away from them the models follow
the slopes of ``write_timing_model``, which are those of the block's own
port cells. The reset pins keep the arcs that ``write_timing_model`` gives,
because they are asynchronous and their wiring is bounded by a maximum delay.
