=========================
R41 to R43: release 1.4.1
=========================

1. What was run
===============

Release 1.4 could start a FLAG packet ahead of the DUMP packet of its dump
after a host reset. The locked bench now checks the order in every run,
and its host_reset_out run cuts a DUMP after its header and two payload
words with a 1 us host reset in which the dump's FLAG becomes pending. The
mend is made as a metal-only ECO on release 1.4's final database. The runs
are given in the following table.

======  ==========================  ===========================================================
Run     Commits                     What it did
======  ==========================  ===========================================================
R41     02dd9ae (ECO stage),        the ECO stage on R40's final database (``BASE_BUILD`` set
        0ab2dfe (its views)         to R40's build), GDS, views, offset report, DEF
                                    comparison; sqm150_eco and sqm_eco (-j 6 each) and the own
                                    checks at both periods; its views and offset report were
                                    committed at 0ab2dfe
R42     0ab2dfe                     ``make signoff SIGNOFF_FLAGS=--record`` from an empty build
                                    in a clean clone, stopped in the base's third repair round:
                                    the base had left release 1.4's layout at detailed
                                    placement
R43     0ab2dfe (built),            the same as R42 on an otherwise idle machine: release 1.4
        cb4dfdf (released)          rebuilt to its checksum, the ECO, sqm150_eco and sqm_eco
                                    beside the own checks; ``signoff run --release`` of both on
                                    its build from a clean checkout of the release commit
======  ==========================  ===========================================================

All three ran at GRADE=150 with 8 threads for every OpenROAD stage.

R42 ran while CI and two bench runs of sign-off loaded the machine. Its
base matched release 1.4 up to the spare stage (4_1_spares.odb has the
same checksum), but its detailed placement mirrored three cells otherwise
than R39 and R40 did, two flops of ``u_host_in_fifo`` and a tie cell,
at the same places::

    <     - u_host_in_fifo.g_word\[2\].word\[6\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 3298560 567000 ) FS ;
    >     - u_host_in_fifo.g_word\[2\].word\[6\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 3298560 567000 ) S ;

From there the tree, routing and repair rounds followed other paths
(routing ended at -0.643 ns where R40's ended at -0.605 ns), so the base
could not meet release 1.4's final DEF checksum, and R42 was stopped.
R43 repeated it with nothing else running; its placed, tree, routed and
final databases have the checksums of R40's.

2. Cause
========

At the end of a host flush the builder marks a DUMP, FLAG or STATUS
source that the host has not taken whole as unwritten again. That clear
takes effect at the end of the core_clk cycle in which the flush ends,
while the builder's boundary (``!sending && !out_valid && !flush``) already
lets the arbiter start a packet in that cycle on the flags as they stood.
A DUMP returned by the flush was then still written, its FLAG pending and
unwritten, so the FLAG won. Before the mend the lockstep run of the
unpatched RTL against the mended reference stops at the first differing
output::

    FAIL  test=host_reset_out    MISMATCH at 163965.560 ns on fe_clk fall: host_out_data is 0x8303001c, reference 0x820a031c

Sign-off's bench group of release 1.4's configurations on the unpatched RTL
with the locked bench (``signoff run signoff/sqm150.toml --only bench``,
and the same for signoff/sqm.toml) fails that run alone, at both periods::

    fail run/test=host_reset_out: BENCH FAIL, after: [164004.750 ns] ERROR FLAG 0x8303001c left before the DUMP packet of its dump
    fail run/test=host_reset_out: BENCH FAIL, after: [165594.750 ns] ERROR FLAG 0x8303001c left before the DUMP packet of its dump

3. Mend
=======

eco/rtl.patch holds the boundary low in that cycle (``&& !flush_end``), so
the first packet after a flush is chosen over every returned source in
priority order. The lockstep reference, tests/lockstep/sqm_ref.sv, is
regenerated with the same change in ref_packet_release.patch, and ``make
lockstep`` runs all 12 bench runs on the patched copy in lockstep with it.

In the netlist the boundary is one NOR3 of flush, ``out_valid`` and
``sending``, whose output feeds the arbiter's o21ai and the builder's clock
enable. Its flush input carries the worst path through it, from
``core_host_flush`` through three fanout buffers to the host output FIFO's
write data, with 0.102 ns of setup slack at 6.666 ns. The first edit put a
spare AND2 of the NOR3's output and the inverse of ``flush_q`` in front of
the arbiter alone, and the edit step's estimate stopped it::

    eco endpoint _092576_/B1      setup   0.102 ->  -0.219  hold   0.476 ->   0.542
    FAIL: 3 faults in the edit

The ECO stage as committed (flow/eco_packet_start.tcl) widens the NOR3's
``sending`` input instead, with spare_20_3's OR2 of ``sending`` and
``flush_q``. Synthesis merged ``flush_q`` with ``core_host_flush_ack``,
which loads the same flush every cycle, so the OR2 takes that register.
The flush input and its path stay as they were. The builder's clock
enable then also covers the cycle in which a flush ends, where every
builder register holds, and eco/rtl.patch writes ``flush_q`` into the
enable so that the RTL and the netlist agree::

    eco endpoint _092575_/A       setup   0.102 ->   0.102  hold   0.750 ->   0.698
    eco endpoint _092575_/C       setup   0.966 ->   0.516  hold   0.476 ->   0.551
    eco cells: 1 spares, 4 nets changed
    held nets: 86787 made special, 4 left to route
    router violations: 0
    eco routed slack spare_20_3_or_0/B                    setup   0.483 hold   0.592
    eco routed slack spare_20_3_or_0/A                    setup   0.668 hold   0.537

The changed nets are ``eco_sending_or_flush_q``, ``u_host_tx.sending``,
``core_host_flush_ack`` and the spare's tie net ``spare_20_3_low_1``. The
DEF comparison with release 1.4's final DEF found every other statement
equal (260,667 components, 86,787 nets), and the [frozen] table of both
ECO configurations (signoff/sqm_eco_frozen.toml) lists those four nets
alone.

4. Sign-off
===========

R41's sign-off runs passed every check but ``record``, whose rows were
still release 1.3.1's ECO rows::

    fail power_mw: 57.835, recorded as 101.19 (within 2.02)
    SIGNOFF FAIL sqm150_eco (not signed off): 32 passed; failed: record; not applicable: levels
    SIGNOFF FAIL sqm_eco (not signed off): 32 passed; failed: record; not applicable: levels

R43 rebuilt release 1.4 alone on the machine. Its placed, tree, routed,
recovery and repair databases have the checksums of R40's, and its final
DEF that of release 1.4::

    release 1.4 final DEF checksum 901f0f4551754f090298475e1f628af0 matches

Its ECO stage printed the same lines as R41's, and its final DEF, timing
models, spare list and offset report equal R41's and the committed ones.
Both configurations passed every check, with ``record`` writing its rows::

    PASS  frozen       20 of 20 items passed, 461 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 206 s
    SIGNOFF PASS sqm150_eco: 32 passed; not applicable: levels, record
    SIGNOFF PASS sqm_eco: 32 passed; not applicable: levels, record
    own checks PASSED
    make signoff PASSED

``signoff run --release`` of both configurations on R43's build, from a
clean checkout of the release commit cb4dfdf (runs/signoff.csv from R43's
record run), passed every check::

    SIGNOFF PASS sqm150_eco: 33 passed; not applicable: levels
    SIGNOFF PASS sqm_eco: 33 passed; not applicable: levels

5. Figures
==========

The figures of R43 against release 1.4 (R40) are given in the following
table.

==================================  =====================  =====================
Figure                              R40 (1.4), 150 / 140   R43 (1.4.1), 150 / 140
==================================  =====================  =====================
Setup slack, slow corner            +0.195116 / +0.671116  +0.195315 / +0.671315
Hold slack, every mode and corner   +0.047045              +0.047045
Power on the workload               57.836 / 58.000 mW     57.835 / 57.999 mW
Cell area                           1,361,436.85 um2       1,361,436.85 um2
Cells placed; added, removed,       88,499; -              88,499; 0, 0, 0, 0
resized, moved
Spares in use; nets rerouted        0; -                   1; 4
Wire length                         4,567,062 um           4,567,153 um
Synthesized cells                   66,540                 66,644 (patched RTL)
Insertion; skew slow / fast         2.584; 0.484 / 0.243   2.584; 0.484 / 0.243
Clock pin slew (typical)            130.1 ps               130.1 ps
Hold share; IR drop                 0.83%; 0.089 / 0.084%  0.83%; 0.089 / 0.084%
Coverage; mutants                   99.3%, 99.0%; 86.7%    99.3%, 99.0%; 86.7%
==================================  =====================  =====================

The setup slack moved by 0.2 ps at both periods. Which path moved was not
traced. The synthesized
cells are those of the patched RTL, which sign-off's ``equiv`` compares
with the final netlist.

6. Not checked
==============

- No formal proof of the packet order was run. The order rests on the
  locked bench's host reset runs, the reset runs with assertions and the
  lockstep runs.
- The builder's extra clock cycle after a flush was not measured for
  power, because the workload run has no host reset.
