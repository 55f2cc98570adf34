========================
Stitchwort-SQM interface
========================

.. sectnum::
   :suffix: .

Stitchwort-SQM has one sample input on ``fe_clk``, a 32-bit valid/ready
stream in each direction on ``host_clk``, and the clock, reset and scan pins.
The host configures the block with packets on the input stream and receives
read responses, dumps, flags and status on the output stream. Each data
input is registered by the first flop after the port, and each output comes
straight from a flop. The processing behind the ports is specified in the
Stitchwort-SQM specification, which this document cites by section.

This edition describes releases 1.4.1, 1.4 and 1.3.1. Their ports and
packets are those of releases 1.1 to 1.3. Release 1.3.1 adds the field
NOTCH_MEASURE, bit 3 of NOTCH_CONFIG (section 4.5), and its ID reads
0x53514D02. Releases 1.2 and 1.3 differ from it only in these two points,
and release 1.1 also lacks the register FLAG_LATCH (section 4.4). Release
1.4 keeps a DUMP, FLAG or STATUS packet until the host has taken its last
word, as sections 3.5 and 6.1 give; releases 1.0 to 1.3.1 let it go when its
last word entered the output FIFO, so a host reset could lose such a packet
that the host had not yet taken. In release 1.4 a FLAG packet could leave
ahead of the DUMP packet of its dump after a host reset, when the dump's
evaluation ended during the flush while its DUMP packet had not been taken
whole. Release 1.4.1 keeps the order of section 3.5 after a host reset as
well.


Ports
=====

The ports of ``sqm`` are listed in the following table. The parameter
``TAPS`` (default 5) changes no port.

==================  ====  =====  ==========  =====  ==================================================
Port                Dir   Width  Clock       Edge   Function
==================  ====  =====  ==========  =====  ==================================================
``core_clk``        in    1                  West   Core clock, 150 MHz or 140 MHz by speed grade
``fe_clk``          in    1                  West   Front-end clock, 16.368 MHz
``host_clk``        in    1                  West   Host clock, 100 MHz
``scan_clk``        in    1                  West   Scan shift clock, 25 MHz
``core_rst_n``      in    1      async       West   Core reset, active low
``fe_rst_n``        in    1      async       West   Front-end reset, active low
``host_rst_n``      in    1      async       West   Host reset, active low
``scan_mode``       in    1      static      West   0 in ``func``, 1 in ``shift``
``scan_en``         in    1      scan_clk    West   Shift enable, 0 in ``func``
``scan_in``         in    8      scan_clk    West   Scan chain inputs, unused until scan insertion
``scan_out``        out   8      scan_clk    West   Scan chain outputs, 0 until scan insertion
``fe_i``            in    12     fe_clk      South  Sample, in-phase, two's complement
``fe_q``            in    12     fe_clk      South  Sample, quadrature, two's complement
``fe_valid``        in    1      fe_clk      South  Sample strobe
``host_in_data``    in    32     host_clk    North  Host to block word
``host_in_first``   in    1      host_clk    North  Host to block word is a header
``host_in_valid``   in    1      host_clk    North  Host to block word valid
``host_in_ready``   out   1      host_clk    North  Block can take a word, registered
``host_out_data``   out   32     host_clk    North  Block to host word, registered
``host_out_first``  out   1      host_clk    North  Block to host word is a header, registered
``host_out_valid``  out   1      host_clk    North  Block to host word valid, registered
``host_out_ready``  in    1      host_clk    North  Host can take a word
==================  ====  =====  ==========  =====  ==================================================

The port timing budgets are given in the Stitchwort-SQM specification,
section 10.1.


Transfer rules
==============

Sample port
-----------

A sample is taken on a rising edge of ``fe_clk`` where ``fe_valid`` is 1.
The port has no ready signal. ``fe_valid`` must be 0 on at least every second
edge, as the front end delivers it, because the intake uses the free edges to
report dropped samples. A sample that finds the sample FIFO full is dropped
and counted in OVERFLOW_COUNT. Samples offered while the fe side is not
enabled (section 6) are ignored and not counted.

Host streams
------------

A word moves on a rising edge of ``host_clk`` where valid and ready are both
1. Either side may assert its signal first. The host may lower
``host_in_valid`` or change its word before the word has moved.
``host_in_first`` and
``host_out_first`` belong to the word and move with it. Once the block
asserts ``host_out_valid`` it holds the signal, ``host_out_data`` and
``host_out_first`` until the word is taken, except at a core or host reset. ``host_in_ready`` can fall on any
edge, for example when the input FIFO is full.

The parser handles one packet at a time and in order. While a READ_DATA
response cannot be queued, the parser can stop taking words. A host that
sends requests must keep taking output words to avoid stalling its input.


Packets
=======

Header
------

A packet in either direction starts with a header word, followed by its
payload. The header word is sent with ``host_in_first`` or ``host_out_first``
at 1 and every payload word with it at 0. The host frames the output stream
on ``host_out_first``. The header fields are given in the following table.

=======  =========  ======================================================
Bits     Field      Content
=======  =========  ======================================================
31:24    code       Packet type
23:16    length     Number of payload words, or of words to read (READ)
15:0     info       Word address, or packet information
=======  =========  ======================================================

Host to block
-------------

The host sends the packets in the following table.

======  ========  ===============  ==========================================================
Code    Name      Payload          Action
======  ========  ===============  ==========================================================
0x01    WRITE     length words     Writes the words to address, address+1 and so on
0x02    READ      none             Returns a READ_DATA packet of length words from address
======  ========  ===============  ==========================================================

A valid length is 1 to 16. Packets are processed strictly in order, and a
READ that follows a WRITE sees the written value. FLAG_LATCH is the
exception, because a WRITE clears its bits (section 4.4).

Block to host
-------------

The block sends the packets in the following table.

======  ===========  ==============  ===================================  ======================================
Code    Name         Length          Info [15:0]                          Payload
======  ===========  ==============  ===================================  ======================================
0x81    READ_DATA    request length  request address                      the words read
0x82    DUMP         2*TAPS          {4'b0, ch[3:0], 3'b0, prn[4:0]}      I_0, Q_0, I_1, Q_1, ... (32 bits signed)
0x83    FLAG         1+K             {11'b0, prn[4:0]}                    status word, then one word per k
0x84    STATUS       3               0                                    OVERFLOW_COUNT, LOST_DUMPS, MALFORMED_COUNT
======  ===========  ==============  ===================================  ======================================

In a DUMP packet ``ch`` is the channel (0 to 11) and ``prn`` the PRN index
(PRN number minus 1) with which the channel ran the pass where its epoch
ended. It is kept with the dump, so a later PRN write does not change it.
I_t and Q_t belong to the tap with code offset D_t, as defined in the
Stitchwort-SQM specification, section 6.3. K is (TAPS - 1) / 2. At the
default TAPS = 5 a DUMP packet has 10 payload words and a FLAG packet 3, with
K = 2. The FLAG payload is given in the following table, with the values
defined in the Stitchwort-SQM specification, section 7.

============  ========  ===========================
Word          Bits      Content
============  ========  ===========================
0             31        flag
0             30        test
0             29        efail
0             28:16     0
0             15:0      history[15:0] after the update
k (1..K)      31:16     d_k
k (1..K)      15:0      r_k
============  ========  ===========================

Malformed packets
-----------------

The address space has four regions: the registers (0x0000 to 0x002F) and the
three bank windows. A packet is malformed when

- its code is not 0x01 or 0x02,
- its length is 0 or greater than 16, or
- any address from address to address+length-1 lies outside the regions or in
  a place that does not allow the access (section 4).

Because the regions are separated by unused addresses, the last rule also
keeps a packet inside one region.

In the register region a WRITE is allowed when its first and last address
both lie in 0x0002 to 0x000E or both in 0x0010 to 0x0015, or when both are
0x002B (a one-word WRITE to FLAG_LATCH). A WRITE of two or more words from
0x002A or 0x002B is malformed, and so is any WRITE to 0x002C to 0x002F.

A malformed packet is discarded whole and MALFORMED_COUNT is incremented
once. Nothing is written and no response is sent. A WRITE always consumes
its length field in payload words (0 to 255), even when malformed. A READ
and a packet with an unknown code consist of the header alone.

The parser also follows ``host_in_first``:

- A word with ``host_in_first`` at 1 is always taken as a header. When it
  arrives before the packet in progress has all its payload words, that
  packet is cut and MALFORMED_COUNT is incremented once. This also applies
  to a malformed WRITE whose payload is being discarded, which is then
  counted a second time. Words of the cut packet that were already
  processed stay processed, as at a host reset.
- A word with ``host_in_first`` at 0 where a header is expected is discarded
  and MALFORMED_COUNT is incremented once for each such word.
- After any reset, and after a host flush, the parser expects a header.

Packet arbiter
--------------

Packets to the host are sent whole and never interleaved. At each packet
boundary the highest pending packet wins, in the order READ_DATA, DUMP, FLAG,
STATUS. DUMP packets leave in the order in which the dump reader takes the
slots, and FLAG packets in the order of evaluation. The DUMP packet of a dump
therefore leaves before its FLAG packet.

A STATUS packet is queued at a frame start when any of its three counters has
changed since the last STATUS packet was queued. At most one is pending. A
STATUS packet is pending until the host has taken its last word. Each
payload word holds the value of its counter at some time between the frame start
that queued the packet and the sending of that word.


Registers and bank windows
==========================

Register map
------------

The registers are 32-bit words at the addresses in the following table.
The reset values are those after a core reset, and a reset of fe or host
alone changes no register. Bits that are not listed read 0 and ignore writes.
Unlisted addresses from 0x0000 to 0x002F read 0, and a WRITE to them is
malformed. A WRITE to a register of access R is malformed too. W1C means
that a WRITE clears each bit written as 1 and leaves each bit written as 0.

===============  ======================  ======  ==========  ==============================================================
Address          Name                    Access  Reset       Fields
===============  ======================  ======  ==========  ==============================================================
0x0000           ID                      R       0x53514D02  Block identifier, [7:0] functional revision
0x0001           TAPS                    R       TAPS        Number of correlator taps (5)
0x0002           CHAN_ENABLE             RW      0           [11:0] enable of channel 0 to 11
0x0003..0x000E   PRN of channel 0..11    RW      0           [4:0] PRN number minus 1
0x0010           BLANK_CONFIG            RW      0           [7:0] BLANK_RATIO, [11:8] BLANK_SHIFT, [15:12] BLANK_GUARD
0x0011           NOTCH_CONFIG            RW      0           Notch fields (section 4.5)
0x0012           NOTCH_THRESH            RW      0           [15:0] notch threshold above the floor
0x0013           FLOOR_STEP              RW      0           [15:0] UP, [31:16] DOWN
0x0014           METRIC_CONFIG           RW      0           [3:0] smoothing shift, [6:4] persistence N
0x0015           ENERGY_LIMIT            RW      0xFFFFFFFF  [31:0] notch energy limit
0x0020           OVERFLOW_COUNT          R       0           Samples dropped at the sample FIFO
0x0021           LOST_DUMPS              R       0           Dumps dropped because the slot was full
0x0022           MALFORMED_COUNT         R       0           Malformed packets
0x0023           HOP_COUNT               R       0           Frames started
0x0024           MAX_TRANSFORM_CYCLES    R       0           Largest transform cycles per hop
0x0025           MAX_CORRELATOR_CYCLES   R       0           Largest correlator cycles per hop
0x0026           NOTCH_ENERGY            R       0           Notch energy of the last frame
0x0027           NOTCHED_BINS            R       0           Detected bins of the last frame
0x0028           FLAGS                   R       0           Flag of each PRN, bit = PRN number minus 1
0x0029           BLANKED_COUNT           R       0           Outputs zeroed by the blanker
0x002A           SAMPLES_IN              R       0           Samples taken from the sample FIFO
0x002B           FLAG_LATCH              R, W1C  0           Flags raised since the last clear, bits as in FLAGS
===============  ======================  ======  ==========  ==============================================================

The low byte of ID is the functional revision of the block, and the upper
three bytes hold the characters SQM. The revision is 0x01 in releases 1.0
to 1.3 (ID 0x53514D01) and 0x02 from release 1.3.1 on.

Bank windows
------------

The host reaches three SRAM banks through the windows in the following
table. The word formats are given in the Stitchwort-SQM specification,
section 4.2. The banks are 0 after the clear sweep.

===============  ====================  ==========================  ==================================================
Addresses        Bank                  Access                      Mapping
===============  ====================  ==========================  ==================================================
0x1000..0x11FF   ``u_context``         R, W on words 21*ch         Word w bits [31:0] at 0x1000 + 2w, [63:32] at 0x1001 + 2w
0x2000..0x20FF   ``u_threshold``       RW                          Word w at 0x2000 + w
0x3000..0x31FF   ``u_metric_store``    R                           Word w bits [31:0] at 0x3000 + 2w, [63:32] at 0x3001 + 2w
===============  ====================  ==========================  ==================================================

Only word 21*ch (ch 0 to 11) of the context bank, which holds the rates of
channel ch, is writable, in both halves. A write of a low half is staged and
changes nothing in the bank. A write of a high half writes the whole word with
the low half last staged. The staged low half is 0 after a core reset and is
kept over a host reset. The host must write both halves in one packet, low
half first, to avoid a load that sees half a rate word.

Counters
--------

The counters are 32 bits. All of them are cleared by a core reset only. A
reset of fe or host alone empties the FIFOs of that interface by a flush and
holds the parser and builder idle during it, but leaves every counter
unchanged, including OVERFLOW_COUNT, SAMPLES_IN and MALFORMED_COUNT. The counting rules are given
in the following table.

=========================  ==========================================================================  ===========
Counter                    Incremented                                                                 At the limit
=========================  ==========================================================================  ===========
OVERFLOW_COUNT             By the count of each drop marker that the core side reads                   wraps
LOST_DUMPS                 For each epoch end that finds the channel's dump slot full                  wraps
MALFORMED_COUNT            For each malformed packet, each packet cut by a header word and each        wraps
                           headerless word (section 3.4)
HOP_COUNT                  At each frame start                                                         wraps
SAMPLES_IN                 For each sample taken from the sample FIFO                                  wraps
BLANKED_COUNT              For each blanker output replaced by zeros                                   wraps
NOTCHED_BINS               Set when pass 8 ends to the number of detected bins of the frame            at most 256
NOTCH_ENERGY               Set when pass 8 ends to the frame notch energy                              saturates
=========================  ==========================================================================  ===========

MAX_TRANSFORM_CYCLES and MAX_CORRELATOR_CYCLES keep the largest cycle count
per hop since the last core reset. Each sample accepted at the port is
counted once, in SAMPLES_IN or in OVERFLOW_COUNT, once the fe side has sent
its pending drop count as a marker on a free edge. Samples lost from the
sample FIFO at an fe or core reset are the only exception.

Latched flags
-------------

FLAGS shows the flag of each PRN from its last evaluation, so a flag that
rises and falls between two READs of FLAGS is not seen there. FLAG_LATCH
keeps each flag raised since the host last cleared its bit. In every
``core_clk`` cycle, bit p (PRN number minus 1) is loaded as follows.

::

    latch[p] <= flags[p] | (latch[p] & ~clear[p])

Here ``flags[p]`` is bit p of FLAGS in that cycle, and ``clear[p]`` is 1 in
the cycle in which a WRITE to 0x002B of a word with bit p at 1 takes effect
in the register bank, which ends at the edge where a WRITE to an RW
register would load it. A flag that is 1 in the cycle of its clear therefore
keeps its bit set, and no raised flag is lost. While FLAGS bit p stays 1,
bit p of FLAG_LATCH reads 1 whatever is written. Bits written as 0 are left
as they are, and a WRITE of any value is legal.

Only a core reset clears FLAG_LATCH. A reset of fe alone or of host alone
leaves it, as it leaves the other registers, and the rule above keeps
running during such a reset.

Release 1.1 has no FLAG_LATCH. There 0x002B is an unused address, which
reads 0, and a WRITE to it is malformed and counted in MALFORMED_COUNT.

Notch configuration
-------------------

NOTCH_CONFIG holds the fields of the notch given in the following table.
Its other bits read 0 and ignore writes, and a READ returns every field as
written.

====  ===============  ======  =====  =========================================================
Bits  Field            Access  Reset  Content
====  ===============  ======  =====  =========================================================
2:0   NOTCH_ALPHA      RW      0      Smoothing shift of the bin power (ALPHA)
3     NOTCH_MEASURE    RW      0      Detect, hold and count bins without zeroing them
7:4   NOTCH_HOLD       RW      0      Frames that a bin stays detected after its last hit
8     NOTCH_ENABLE     RW      0      Zero the detected bins
====  ===============  ======  =====  =========================================================

The notch takes every field, NOTCH_MEASURE included, at the start of each
frame, and uses it for the whole frame (section 5.1). A core reset clears
NOTCH_MEASURE with the other fields. A reset of fe alone or of host alone
leaves it, as it leaves every configuration register.

A bin is detected while NOTCH_ENABLE or NOTCH_MEASURE is 1, when its
smoothed power stands above the noise floor by more than NOTCH_THRESH or
its hold count is not 0 (Stitchwort-SQM specification, section 5.7).
NOTCH_ENABLE decides whether the detected bins are zeroed. NOTCH_ENERGY and
NOTCHED_BINS are taken over the detected bins, so NOTCHED_BINS equals the
number of zeroed bins whenever NOTCH_ENABLE is 1. The outcome of each
combination is given in the following table. In it, the notch on and the
notch off stand for NOTCH_ENABLE at 1 and at 0 with NOTCH_MEASURE at 0, on
the same input samples.

============  =============  ===========  ===================================================================
NOTCH_ENABLE  NOTCH_MEASURE  Bins zeroed  NOTCH_ENERGY, NOTCHED_BINS, hold counts, energy test (ENERGY_LIMIT)
============  =============  ===========  ===================================================================
0             0              None         As with the notch off: no bin detected, both registers 0, hold
                                          counts running down to 0
0             1              None         As with the notch on
1             0 or 1         Detected     As with the notch on
============  =============  ===========  ===================================================================

With NOTCH_ENABLE at 0 and NOTCH_MEASURE at 1 (measure mode) the samples
that reach the correlator, and so the dumps and the tap metrics, are those
of the notch off. The frame energy, the bin count, the hold counts and the
energy test of the metric unit are those of the notch on, so the test can
fail on ENERGY_LIMIT and raise flags.

Releases 1.0 to 1.3 have no NOTCH_MEASURE. There bit 3 of NOTCH_CONFIG
ignores writes and reads 0, and the notch works as with NOTCH_MEASURE at 0.
A host that wrote bit 3 as 1 to those releases enters measure mode from
release 1.3.1 on, and with NOTCH_ENABLE at 0 its energy test can then
raise flags.


Requests that meet
==================

The outcome wherever two requests can meet on one address or resource is
given below. Where the order is free, either outcome is correct and a
testbench must accept both.

Configuration written mid-frame
-------------------------------

Each configuration register is sampled at the point given in the following
table. A write takes effect at the next such point after the WRITE is
processed.

=======================================  ========================================================================
Register                                 Sampled
=======================================  ========================================================================
BLANK_CONFIG                             When each sample is processed by the blanker
NOTCH_CONFIG, NOTCH_THRESH, FLOOR_STEP   At the start of each frame, every field of NOTCH_CONFIG (section 4.5)
CHAN_ENABLE, PRN                         When the correlator reaches the channel in a hop
PRN                                      Kept with each dump from the pass in which its epoch ended
METRIC_CONFIG, ENERGY_LIMIT              At the start of each metric evaluation
Context word 21*ch                       At the load of channel ch
=======================================  ========================================================================

A change of a CHAN_ENABLE bit from 0 to 1 restarts the channel at its next
pass (Stitchwort-SQM specification, section 6.1), even when the bit was
cleared and set again between two passes. Writing 1 to an enabled channel
changes nothing. A channel disabled mid-hop finishes a pass that has already
started, and a dump already stored in its slot is still sent.

The PRN of a channel is written only while its CHAN_ENABLE bit is 0. A write
while the bit is 1 is ignored, and the register keeps its value, which a read
returns. To change the PRN, the host disables the channel, writes the PRN and
enables the channel again, which restarts it. CHAN_ENABLE and PRN writes in
one packet take effect in word order.

Context bank
------------

The context bank has one port. It is given to the context swap first, then to
the dump reader, then to the host. A host request waits while a higher one
holds the port.

- Host write and swap. The correlator reads word 21*ch at the load of channel
  ch and never writes it. A host write done before that load is used in the
  pass, otherwise in the next one. The order is free.
- Host read and swap. A read returns the word before or after a store. The
  order is free, and the two halves of a word, like the words of one READ
  packet, can come from either side of a store.
- Dump reader and swap. The reader works only while the correlator is idle or
  at least TAPS+3 cycles from the end of a sample phase, and the two do not
  meet. A full slot is not overwritten, because the dump is dropped instead.
- Host read and dump reader. A host read of a dump slot returns its content
  before or after the reader has served it. The reader does not change the
  slot words. The order is free.

Threshold and metric banks
--------------------------

One metric evaluation holds the threshold bank from its first read to the
history write. A host access is done wholly before or wholly after the
evaluation, and which one is free. A host write to the thresholds or
history of a PRN therefore applies to that evaluation or to the next one of that PRN.
The words of one packet can fall on both sides of an evaluation.

A host read of the metric bank returns each 64-bit word as it stood before or
after an evaluation's write of it. The order is free, and the words of one
READ packet can fall on both sides of an evaluation.

Fill, bin-power and output banks
--------------------------------

The host does not reach these banks, and their internal requests do not meet:

- Fill bank. Blanker writes and the pass 0 reads share port B. The blanker
  waits during pass 0, and the sample FIFO holds the samples of those 128
  cycles.
- Bin-power bank. Pass 8 reads the half of parity 1-fp and writes the half of
  parity fp.
- Output bank. Pass 15 writes half fp on port B while the correlator reads the
  previous frame's half on port A. The correlator finishes a hop long before
  that half is written again (Stitchwort-SQM specification, section 8).

Packets to the host
-------------------

READ_DATA, DUMP, FLAG and STATUS meet at the packet builder. The outcome is
the fixed priority of section 3.5, applied at packet boundaries only.

Sample FIFO overflow and lost dumps
-----------------------------------

A sample that finds the sample FIFO full is dropped. The fe side counts it in
``pending_drops`` (24 bits, saturating) and reports the count with a marker
on the next free edge. OVERFLOW_COUNT grows when the core side reads the
marker and can lag the drop by the FIFO depth.

A dump whose slot is still full at the channel's next epoch end is dropped,
counted in LOST_DUMPS, and the accumulators start from 0 as usual. This needs
about 1 ms of host back-pressure on the output stream or a host reset of
similar length.


Register read and write
-----------------------

The parser handles one packet at a time, so a READ and a WRITE of the same
register never overlap, however closely the host sends them. A READ that
follows a WRITE returns the written value, and a READ that comes before a
WRITE returns the value before it. The last word of a WRITE is in its
register at least five ``core_clk`` cycles before a READ that follows takes
its first value. A WRITE to FLAG_LATCH clears bits instead of loading the
value, with the outcome of section 5.8.

Each word of a register READ holds the value of its register at one
``core_clk`` edge, and the parser hands it to the packet builder three
cycles after that edge (Stitchwort-SQM specification, section 10.7). The
words of one READ are taken at least five cycles apart, so a READ of several
counters is not a snapshot of one cycle. A counter that changes after its
word was taken shows the change in the next READ.

Flag set and clear
------------------

A flag that rises and a WRITE that clears its bit meet on one bit of
FLAG_LATCH. The outcome is fixed by the rule of section 4.4, and no order is
free. For a READ that follows the clearing WRITE, in the next packet or a
later one, bit p is given in the following table.

==========================================  ==========================================  ============
FLAGS bit p in the cycle of the clear       FLAGS bit p after it, up to the READ        Bit p read
==========================================  ==========================================  ============
0                                           0 in every cycle                            0
0                                           1 in any cycle                              1
1                                           any                                         1
==========================================  ==========================================  ============

The READ takes bit p at the edge given in section 5.7. It thus sees the
bit cleared unless the flag was 1 at the clear or has risen since. A host
that writes back the value it read clears only the bits that it saw at 1,
so a bit that was 0 in that READ and is set later is kept.


Resets
======

The block has three reset pins, each asynchronous and active low. The
synchronizers and the logic on each reset net are specified in the
Stitchwort-SQM specification, section 2.2. No port takes a transfer while the
logic behind it is in reset. ``host_in_ready`` and ``host_out_valid`` go low
at once on a core or host reset and stay low until the core has flushed the
host FIFOs and left the flush. The fe side of the sample FIFO writes nothing
from two ``fe_clk`` edges after a core or fe reset until the core has
flushed the sample FIFO and left the flush. Samples written in those two
edges are flushed.

Each reset alone
----------------

What is seen at the ports during and after each reset alone is given in the
following table.

=========  ===============================================  ==========================================================
Reset      Host ports                                       Sample port and processing
=========  ===============================================  ==========================================================
core       Ready and valid low. Packet in flight cut,       Samples ignored. Sample FIFO emptied. Registers return
           both FIFOs emptied.                              to reset values, the clear sweep runs, and frames restart
                                                            from parity 0 with the older half reading zeros.
host       Ready and valid low. Packet in flight cut,       Unaffected. Configuration, counters and FLAG_LATCH keep
           both FIFOs flushed, parser and builder idle.     their values.
fe         Unaffected                                       Samples ignored. Samples in the FIFO and the pending drop
                                                            count are lost, not counted. Blanker and frames run on.
                                                            Configuration, counters and FLAG_LATCH keep their values.
=========  ===============================================  ==========================================================

At a host reset a READ_DATA packet not yet sent whole is lost, and a packet
in flight in either direction is cut. Of a WRITE cut by the reset, the words
processed before the reset stay written and the rest are lost. A packet cut
by a reset is not counted in MALFORMED_COUNT. The host must
send the whole packet again, starting with a header word. A DUMP, FLAG or
STATUS packet cut by the reset is sent again whole after the flush, and
dumps, flags and status not yet started wait and are sent then. The host
drops a partial packet on the output stream when ``host_out_first`` marks
the next header.

After a core reset alone the host may be in the middle of a packet. Its next
packet must start with a header word (``host_in_first`` at 1), and the
parser discards and counts the rest of the cut packet.

A core reset pulse of any length, even one shorter than an ``fe_clk``
period, reaches all domains at once.

First access after a reset
--------------------------

A reset ends when its pin rises while the other reset pins are high. Each
side then leaves reset on its own clock, and the ports wait for both.

- Bound. The ports open after the core has acknowledged the flush and left
  it, so the bound depends on both clocks. The port
  opens at the latest on rising edge 12 + ceil(10 x T_core / T_port) of its
  own clock after the reset ends, where T_core is the core_clk period and
  T_port the ``host_clk`` or ``fe_clk`` period. At the nominal clocks this is
  edge 20 of ``host_clk`` and edge 14 of ``fe_clk``. Measured in simulation
  over 60 release phases and pulse lengths at the nominal clocks, the latest
  edges were 13 (host reset) and 15 (core reset) of ``host_clk``, and 10 (fe
  reset) and 11 (core reset) of ``fe_clk``. With core_clk at 80 ns they were
  52 and 69 of ``host_clk`` and 14 and 18 of ``fe_clk``.
- Host input. ``host_in_ready`` rises at the latest on the bound edge of
  ``host_clk`` after the reset ends. A word that the host offers from the
  first cycle after the reset and holds until ``host_in_ready`` is 1 is taken
  exactly once, as the header of a packet. After a core reset the parser
  takes no word during the clear sweep, so the input FIFO can fill, and
  ``host_in_ready`` then stays low until the sweep ends.
- Host output. The first word sent after a reset is a header. With
  ``host_out_ready`` at 1 from the first cycle, no word leaves until a packet
  is ready.
- Sample port. The fe side starts writing at the latest on the bound edge
  of ``fe_clk`` after the reset ends. Samples offered before that are
  ignored and counted nowhere. From that edge on each sample is written or
  counted as dropped. After a core reset the samples wait in the sample FIFO
  during the clear sweep and are not dropped at the nominal rate.
