# Stitchwort-SQM

Stitchwort-SQM is the signal quality monitor, with adaptive interference
notching, of a GBAS ground reference receiver chip. It takes 12-bit complex
samples from the front end, blanks pulses, notches narrowband interference in
a 256-point transform with 50% overlap, correlates 12 satellite channels at
five code offsets, and sends 1 ms dumps and one quality flag per satellite to
the host processor. It is one flat block, `sqm`, in IHP SG13G2 with eight
kit SRAMs, in two speed grades of its core clock on one layout: 150 MHz and
140 MHz. Release 1.2 adds FLAG_LATCH (0x002B), a host register that holds
every flag raised since the host last cleared it, as a functional ECO on
the routed database of release 1.1.

![Final layout of release 1.2](runs/r21_eco.png)

The picture shows the final layout of release 1.2 (R23, the ECO on release
1.1's rebuilt database), with the ECO's 424 cells of its first session
marked in orange: the 366 gates and 33 flops of the patch, the new clock
leaf buffer and 24 repair buffers. Around them lie the north macro row
(u_fill, u_work0, u_bin_power, u_context), the south row (u_work1,
u_output, u_threshold, u_metric_store) and the standard-cell rows between
them. runs/r21_density.png and runs/r21_clock.png show the cell density
and the clock network of the same database. The three pictures drawn from
R23's final DEF are byte for byte equal to R21's, so R21's files stand.
Release 1.1's layout is in runs/r18_final.png (R20's DEF drew the same
picture).

## Targets and results

R23 is `make signoff` from an empty build in a fresh clone at commit
d24216d, the build of release 1.2: it rebuilt release 1.1 from synthesis
to its final database with the frozen flow (`GRADE=150`), matched release
1.1's final DEF checksum, applied the ECO of release 1.2 and wrote its GDS
and views, then ran `signoff run signoff/sqm_eco.toml -j 8` and `signoff
run signoff/sqm150_eco.toml -j 8` on that one ECO build, and every own
check at both periods. It gave **`SIGNOFF PASS`** for both
configurations, 32 checks passed in each (`lock` and `levels` not
applicable: the clone lay outside the project's parent folder), the
recorded figures met, and `make signoff PASSED` with every own check
passing. `signoff run --release` of both configurations on the same build,
from a fresh clone of the release commit beside the project, gave
**`SIGNOFF PASS`** with the release bars, `lock` compared and nothing
open. Both grades of release 1.2 are signed off. Nothing is open, so there
is no tb/pending. The run record is runs/r23_release_1_2.rst.

The locked limits are the specification's and are the same for both
grades but for the `core_clk` period; the ECO configurations hold the
limits of sqm and sqm150 unchanged. They are given with R23's figures,
and release 1.1's (R20) beside them, in the following table.

| Target | Limit | sqm150_eco, 150 MHz (R23) | sqm_eco, 140 MHz (R23) | Release 1.1 (R20), 150 / 140 MHz |
|---|---|---|---|---|
| Setup, every mode, slow corner, 5% OCV, sign-off extraction | slack >= 0 | +0.085 ns | +0.459 ns | +0.192 / +0.446 ns |
| Hold, func and shift mode, every corner | slack >= 0 | +0.033 ns | +0.033 ns | +0.031 ns |
| Port skew, func mode, slow corner | core 0.5, host 0.5, fe 1.83 ns | 0.152, 0.398, 0.271 ns | the same | 0.149, 0.400, 0.271 ns |
| Port skew, shift mode, slow corner | 1.2 ns | 0.399 ns | the same | 0.405 ns |
| Clock pin slew, typical corner | <= 150 ps | 91 ps | the same | 91 ps |
| Slew, capacitance, fanout | Liberty and SDC limits | met | met | met |
| Static IR drop per rail | <= 3% | 0.111% (1.34 mV), 99.8 mW on the workload | 0.108% (1.30 mV), 97.1 mW | 0.111% at 99.5 mW / 0.108% at 96.8 mW |
| Throughput, cycles per hop (bench_hop_cycles) | <= 2,048 | 2,048 | 2,048 | 2,048 |
| Testbench runs on RTL and both netlists | all pass | 18 of 18, gatesim 24 of 24 (patched bench) | the same | 18 of 18, 24 of 24 |
| Coverage of lines, branches | 90%, 90% | 99.31%, 99.08% | the same | 99.3%, 99.1% |
| Mutants caught | 85%, control 70% | 93.3% (28 of 30), control 95% (19 of 20) | the same | 90.0%, 100% |
| Crossings, structure, equivalence, `rtl` check, parasitics, antennas, faults | pass | pass | pass | pass |
| Routing, LVS, DRC (main rules) | clean | clean | clean | clean |
| Released LEF and Liberty against the rebuilt views | equal | equal (views/sqm.lef, views/eco/) | equal | equal (views/) |
| core_clk insertion delay, offsets included (own script, sign-off's slow extraction) | <= 2.7 ns | 2.598 ns | the same | 2.592 ns |
| Unscheduled skew, slow / fast (own script) | <= 0.6 ns | 0.543 / 0.257 ns | the same | 0.539 / 0.255 ns |
| SRAM clock offset rule, slow and fast (own script) | hold, setup and read met, no hold cell on SRAM inputs | met at all 8 macros at both periods; offsets 1.11 to 1.25 ns slow, 0.46 to 0.57 ns fast; worst input hold +0.073 ns fast (u_metric_store); no hold cell on their inputs | met at both periods | met |
| Hold buffers (own script) | <= 8% of cell area | 0.48% (393 cells, 6,418 um2) | the same | 0.48% |
| Timing models under the chip's derates against the flat derated timing, every fe, host and scan port, setup, hold, late and early, slow and fast (own script) | at most 5 ps above, 50 ps below | every port 1.9 to 2.1 ps below at both corners and both periods | the same | 1.9 to 2.1 ps below |
| Utilization and floorplan targets (own script, release 1.1's global placement) | 52% -2/+5 points, keep-outs, pins, chains | pass, 52.3% | the same build | pass, 52.3% |
| Scan shift through 8 chains (own script) | every chain | 8 chains, 9,533 flops, 1,492 scan_clk cycles | the same build | 9,500 flops, 1,460 cycles |
| Control outputs known after reset, four-state (own script) | none unknown | pass (patched RTL and testbench) | the same RTL | pass |
| Reset runs with assertions enabled (own script) | no clear between core_clk edges | pass at 6.666 ns | pass at 7.142 ns | pass at both periods |

The own-script figures are from R23's ECO database, run by `make
BUILD=build/sqm_eco own-checks` within R23's `make signoff`; the
period-dependent checks (clock report, Liberty check, reset runs) ran at
both periods, and the reset runs and four-state simulation read the
patched RTL and testbench. runs/signoff.csv holds the recorded figures of
all four configurations; R23 met the rows of sqm_eco and sqm150_eco,
recorded on R21's build, so they were not written again.

### Targets of release 1.1

Release 1.1 set the following targets of its own, beside the locked
limits above. The 150 MHz grade's setup bar is the locked limit of
signoff/sqm150.limits.toml; the die area is a goal of both configurations.
signoff/sqm.toml has no bound on `setup_slack_ns`, since the worst path of
another clock would then decide it (review finding R24), so the 140 MHz
grade's setup slack is given by clock.

| Target of 1.1 | Limit | R20 |
|---|---|---|
| sqm150 signs off, setup at 6.666 ns | slack >= 0 | `SIGNOFF PASS`, +0.192 ns (core_clk) |
| sqm signs off on the same build, 7.142 ns | `SIGNOFF PASS` | `SIGNOFF PASS` |
| core_clk setup slack of the 140 MHz grade | gain of 0.476 ns over 1.0 (+0.043 ns), so +0.519 ns | +0.668 ns (gain 0.625 ns) |
| Setup slack of the 140 MHz grade by clock | given | core_clk +0.668, host_clk +0.446, fe_clk +32.37, crossings +2.08 ns |
| Outline | 1.0's | 1.0's (3,751.2 x 956.34 um) |
| Hold-buffer share | 8% or less | 0.48% |
| Insertion delay with offsets | 2.7 ns or less | 2.592 ns |
| Unscheduled skew, every corner | 0.6 ns or less | 0.539 ns slow, 0.255 ns fast |
| SRAM offset rule at both periods | met | met at all 8 macros at both periods, no hold cell on their inputs |
| Static IR drop at the 150 MHz power | 3% or less | 0.111% at 99.5 mW |
| Cell area, power | given beside 1.0 | 1,334,555 um2 (1.0: 1,318,951, +1.2%); 99.5 mW at 150 MHz and 96.8 mW at 140 MHz (1.0: 95.9 mW at 140 MHz) |
| Butterfly read-to-write-back latency, floor tracker update | 8 cycles or less, one cycle | unchanged: rtl/ is the same as at release 1.0 (review finding R27) |

The path to the grade is in runs/r16_150mhz_causes.rst (where release 1.0
fails at 6.666 ns, by cause), runs/r17_150mhz_baseline.rst (the unchanged
flow at 6.666 ns to global route, and why timing-driven global placement
stays off), runs/r18_150mhz_full.rst (the same flow carried to GDS) and
runs/r20_release_1_1.rst (the release run, with the failing endpoints by
cause before and after). The grade was met by building and repairing for
6.666 ns: no RTL change, no new flow step.

### Targets of release 1.2: latched flags by functional ECO

Release 1.2 adds FLAG_LATCH at 0x002B (R, W1C, reset 0) as a functional
ECO on release 1.1's routed database: release 1.1's RTL, testbench, cases,
flow scripts and constraints are unchanged, the RTL, model and testbench
changes are patches in eco/ that make applies to copies, and the ECO is a
scripted stage (flow/eco_diff.py, flow/eco_flags.tcl,
flow/eco_flags_route.tcl, flow/eco_flags_repair.tcl) with its own sign-off
configurations, signoff/sqm_eco.toml (7.142 ns) and
signoff/sqm150_eco.toml (6.666 ns), each with its locked limits (the limits
of sqm and sqm150 unchanged), a `[frozen]` table and the goals below. Both
grades ship from the one ECO layout.

The ECO stage was developed in R21 (runs/r21_eco_flags.rst: its causes and
fixes, and the first sign-off of the ECO database, whose `--record` runs
wrote the rows of sqm_eco and sqm150_eco in runs/signoff.csv). R23, the
clean run of the release (runs/r23_release_1_2.rst), repeated R21's ECO
figure for figure: its views are byte-identical to views/eco/, which R21
wrote, and its pictures to R21's. The targets of 1.2 are given with R23's
figures in the following table, beside the locked limits of the first
table.

| Target of 1.2 | Limit | R23 |
|---|---|---|
| sqm150_eco and sqm_eco sign off on one ECO build | `SIGNOFF PASS` | `SIGNOFF PASS` for both in R23's `make signoff`, and with `--release` on its build |
| Setup, slow corner, sign-off extraction | slack >= 0 | +0.085 ns at 6.666 ns (1.1: +0.192), +0.459 ns at 7.142 ns (1.1: +0.446) |
| Hold, every mode and corner | slack >= 0 | +0.033 ns (shift, slow; 1.1: +0.031), func fast +0.066 ns |
| Start cells moved (goal `cells_moved`) | 0 | 0 |
| Pins, pin order, outline (`frozen`), LEF | release 1.1's | equal; the built LEF equals views/sqm.lef (`rebuilt`) |
| Clock tree (`frozen` clock_tree) | unchanged but for new sinks | passes with 34 listed changes: the 33 new flops and one new leaf buffer |
| Cells added (goal `cells_added`) | at most twice the patch's 399 cells (366 gates and 33 flops that the patched netlist needs beyond 1.1's), so 798 | 427 (163 removed, 13 resized, 1,319 nets routed again) |
| Insertion delay with offsets (own script, both periods) | 2.7 ns or less | 2.598 ns (1.1: 2.592) |
| Unscheduled skew, slow / fast (own script) | 0.6 ns or less | 0.543 / 0.257 ns (1.1: 0.539 / 0.255) |
| SRAM offset rule (own script, both periods) | met, no hold cell on SRAM inputs | met at all 8 macros at both periods; offsets 1.11 to 1.25 ns slow, 0.46 to 0.57 ns fast; worst input hold +0.073 ns fast (u_metric_store); no hold cell on their inputs |
| Hold-buffer share (own script) | 8% or less | 0.48% (393 cells, 6,418 um2) |
| Static IR drop | 3% or less | 0.111% (1.34 mV), 99.8 mW on the workload (150 MHz), 0.108% at 97.1 mW (140 MHz) |
| Scan shift (own script) | every chain, the new flops on a chain | 8 chains, 9,533 flops, 1,492 scan_clk cycles; the 33 new flops in chain 2 |
| Release 1.1's files in rtl/, tb/, tests/cases/, flow/, constraints/ | byte-identical to a5abe74 | `git diff --diff-filter=M a5abe74` lists none at d24216d or at the release commit; new files only |
| Timing models of the ECO database (own script) | +5 / -50 ps of the flat timing | every port 1.9 to 2.1 ps below at both corners and both periods |
| Testbench with the patch, coverage, mutants | all runs pass; 90%, 90%; 85%, 70% | 18 of 18, gatesim 24 of 24; 99.31%, 99.08%; 93.3% (28 of 30), control 95% (19 of 20) |
| Cell area, power | given beside 1.1 | 1,338,751 um2 (1.1: 1,334,555, +0.31%); 99.8 mW at 150 MHz, 97.1 mW at 140 MHz (1.1: 99.5 and 96.8) |

The paths that the ECO loads or adds were timed before and after with
scripts/eco_paths.tcl, on sign-off's extraction of each database, by the
flow's timer, which leaves clock reconvergence pessimism in and reads
about 0.12 ns below sign-off on core_clk paths. The worst setup slack at
the slow corner is given in the following table (hold and the 140 MHz
grade in the run record).

| Path group, setup, slow corner, 6.666 ns | R20 (1.1) | R23 (1.2) |
|---|---|---|
| core_clk, all | -0.013 ns | -0.027 ns |
| host_clk, all | +0.326 ns | +0.339 ns |
| u_host_rx.address to resp_data | +0.112 ns | +0.101 ns |
| Host read group (u_config.host_read) | +2.572 ns | +2.093 ns |
| Read selects (u_config.read_select) | +0.432 ns | +0.533 ns |
| Parser state and malformed | +2.662 ns | +1.606 ns |
| FLAG_LATCH next state | absent | +0.336 ns |

## RTL freeze

The RTL was frozen at commit badff4a with the outline of 3,728.16 x 933.66
um (247 rows, 7,767 sites) in a die of 3,751.20 x 956.34 um, derived from
its scan netlist of 65,936 cells at 52%. One RTL change followed, with its
reason from R07 and R08: the configuration read has a second register
stage (the read mux missed setup by 0.68 ns across the strip), and a
register read now takes one cycle more. Synthesis now maps the register
arrays to flip-flops word by word and keeps state encodings, so that the
`rtl` check pairs every flip-flop with its RTL name. The netlist has 66,762
cells (R10).

## What is closed and what is open

Closed: the specification, interface, design-review (five reviews) and
integration documents; the bit-exact reference model and its test cases;
the RTL; the self-checking testbench with coverage and mutants above their
bars, in CI; the four-state reset simulation and the reset runs with
assertions; the constraints for `func` and `shift`, with the `core_clk`
period set once per speed grade; the flow from synthesis through two
functional ECO rounds and a shift-mode ECO round to GDS, SPEF, netlist,
LEF and Liberty at three corners; one clean `make signoff` at one commit
ending `SIGNOFF PASS` with every own check passing, for release 1.0 (R14),
release 1.0.1 (R19), release 1.1 (R20, both grades) and release 1.2
(R23, both ECO configurations), and the
`--release` runs of each on its build; the core_clk insertion delay and
skew; the SRAM offset rule at all eight macros at both periods; the
hold-buffer share; the review findings R20 and R22 to R27; the timing
models, padded to the flat derated timing with an early clock-to-output
arc per output, equal to the ones that R20 rebuilt, serving both grades,
and their check under the chip's derates at both periods; the released
LEF and the offset report (R18's database, equal to R20's).

Closed for release 1.2: the RTL, model and testbench patches in eco/,
applied by make to copies; the documents of 1.2 (register map, set and
clear rule, reset of each domain, the ECO in the specification, the
integration notes); review findings E1 to E4 in the review table, each
with its test or run; the ECO stage and its two sign-off configurations;
the Liberty check's setup and hold labels; CI with the ECO configuration's
groups on the patched copy; and release 1.2 itself: R23's clean `make
signoff` at d24216d (release 1.1 rebuilt to its checksum, the ECO, both
ECO configurations `SIGNOFF PASS` and every own check passing at both
periods) and `--release` of both on its build. Release 1.1 still rebuilds
to its checksum (R23's first stage). `make signoff-base` signs off release
1.1 alone; it was not run for 1.2, and release 1.1's sign-off is R20's.

Open: nothing. No check of the command fails on R23's database, so there
is no tb/pending, and no item is a fault of the command.
The known weaknesses below stay listed.

R23 ran in a clone outside the project's parent folder, so `lock` was
not applicable in the two sign-off runs of its `make signoff`; it passed
in both `--release` runs. R23's final DEF and GDS were not compared with
R21's, whose build was not kept; R23's views, pictures, offset report,
ECO log lines and sign-off figures equal R21's.

Known weaknesses of release 1.2 (R21, repeated by R23): the setup slack of the 150 MHz
grade fell from +0.192 ns to +0.085 ns on the copied parser cone and the
paths that the new loads slow, after the routed repair of the ECO's nets
only. The ECO copies whole next-state cones where synthesis restructured
them (366 gates, where a count of the logic that feeds only the new flops
and the growth of the host read group and the parser in the patched
netlist gives about 130 cells with the 33 flops), and removes 163 cells of
release 1.1; the cell budget is
counted against the 399 cells that the ECO netlist needs beyond release
1.1's. The ECO sessions judge timing with the flow's timer, which keeps
clock reconvergence pessimism and reads about 0.12 ns below sign-off. The
command's mutant draws (default and seed 2) placed no mutant in the new
logic; 21 mutants of it made by hand in a scratch copy were all caught by
the patched testbench, but they are not part of the repository or of a
sign-off run. From the ports the testbench cannot tell the specified
`flags | (latch & ~clear)` from `(flags | latch) & ~clear`, which differ
only when a flag falls in the cycle after its clear, since a WRITE cannot
be placed on a chosen cycle; it tests clears of flags held at 1. After the
first core reset of the core_reset run the first word taken is the run's
remnant of a cut packet, so FLAG_LATCH is the first READ there and the
very first access only after the second reset. An fe reset never closes
the host port, so its first access is a READ offered in the first host_clk
cycle after the release. The reference model updates FLAG_LATCH once per
flag evaluation, which matches the per-cycle rule because FLAGS changes
only at an evaluation, and its fe and host resets change no register.

Known weaknesses: the setup slack of the 150 MHz grade at sign-off is
+0.192 ns, and 13 endpoints lie within 0.3 ns of failing at 6.666 ns
(R18's database, equal to R20's; runs/r20_release_1_1.rst, section 4):
11 behind a weak driver on a long net (o21ai_1, nor4_2, a221oi_1 and
nand3_1 on 50 to 116 fF and up to 461 um) and 2 on a long placement hop in
the blanker. Their slopes lie inside the Liberty limit, so the repair
leaves them. The flow's own view after the second ECO round was -0.013 ns
on one endpoint, about 0.2 ns worse than sign-off, as in every run since
R13. The hold slack is +0.031 ns (shift mode, slow corner), against
+0.062 ns at release 1.0. Release 1.0's +0.043 ns at 140 MHz and the
trials on its weak drivers are in runs/r14_release.rst, section 6.

The mutant figures vary between runs of the command on the same sources,
as given in the following table. The design, bench and sign-off
configuration are the same in every row.

| Run | All mutants | Control logic | Survivors |
|---|---|---|---|
| R14 `make signoff` at 37db54c | 28 of 30 | 20 of 20 | stage_bfly bit, u_fe_open_sync.q (host_in_word_valid set aside) |
| R14 `--record` on the same build | 28 of 30 | 20 of 20 | the same |
| `--only mutants` at 37db54c | 27 of 30 | 20 of 20 | stage_bfly bit, host_in_word_valid, u_fe_open_sync.q |
| Release 1.0 `--release`, clone of cf059ba | 27 of 30 | 20 of 20 | the same |
| Clean `make signoff` at 2d02fb4 | 27 of 30 | 19 of 20 | the three above and host_grant |
| R15 `make signoff` at d9b1f36 | 27 of 30 | 20 of 20 | stage_bfly bit, host_in_word_valid, u_fe_open_sync.q |
| R19 `make signoff` at 3e84954 | 27 of 30 | 20 of 20 | the same |
| R18 `--record`, sqm150 and sqm, on R18's build | 27 of 30 | 20 of 20 | the same |
| R20 `make signoff` at 62a3e09, sqm and sqm150 | 27 of 30 | 20 of 20 | the same |
| Release 1.1 `--release`, clone of a5abe74, sqm150 and sqm | 27 of 30 | 20 of 20 | the same |
| R21 `--record`, sqm150_eco and sqm_eco, patched copy | 28 of 30 | 19 of 20 | stage_bfly bit, u_fe_open_sync.q, host_grant |
| R23 `make signoff` at d24216d, sqm_eco and sqm150_eco | 28 of 30 | 19 of 20 | stage_bfly bit, u_fe_open_sync.q, host_grant |
| Release 1.2 `--release`, clone of 47fc1eb, sqm150_eco and sqm_eco | 28 of 30 | 19 of 20 | the same |

The range is 27 to 28 of 30 (bar 85%) and 19 to 20 of 20 in control logic
(bar 70%). Four mutants have survived in at least one run. Each was traced
through the RTL for a port-level test, and none was found. This rests on
reading the RTL, not on a proof, and the testbench, which is locked, has no
new test:

- bit 0 of `stage_bfly[11]` inverted in `hop_done` (FFT sequencer): the
  sequencer pulses `hop_ready` one core_clk cycle early, in the cycle that
  writes the frame's last output word (word 127 of its half). The
  correlator then starts one cycle early, but reads word h*128 + 0 first
  and word 127 no sooner than 127 cycles later, and CORRELATOR_CYCLES
  counts from the same pulse, so only the packets' timing moves by one core_clk cycle, which
  the interface leaves free. An internal check of the pulse would need a
  hierarchical name that the flat netlists of the gate-level runs do not
  have.
- `host_in_word_valid` never reset: its only use is the host FIFO's write
  enable, gated by `host_open`, which the same host reset clears, and its
  next value is 0 while `host_in_accepting` is held in reset.
- `u_fe_open_sync.q` never reset: the synchronizer, the port-valid register
  and the drop count share the core-side fe reset (`fe_fifo_rst_n`), so at
  the first fe_clk edge after its release the stale `fe_open` meets a
  port-valid of 0 and no pending drops, writes nothing, and takes the
  cleared first stage.
- `u_correlator.u_context_swap.host_grant` never reset (control logic):
  the grant is a one-cycle pulse loaded on every core_clk edge from
  `host_take`, which is the parser's context request gated by `host_held`
  and the grant itself. The same core reset holds the parser in its header
  state, where it makes no context request, so the flop loads 0 at the
  first core_clk edge, in reset or after it. Before that edge the request
  holds `host_take` at 0, and the parser reads the grant only when it writes
  or fetches a context word, which it reaches no sooner than the clear
  sweep and four more edges after release. The mutant is therefore equal
  to the design from the first core_clk edge on, for any stimulus. The
  command proved it equivalent in the R14 runs and the release run, and
  reported it as a survivor in the run at 2d02fb4. Only an internal check
  could catch it, in a reset simulation that compares the grant with 0
  before the first core_clk edge after the reset.

The timing models of 1.0 were optimistic against the block's own derated
timing, by up to 0.366 ns at the inputs and 0.078 ns in output hold (slow
corner, R14). This is fixed in 1.0.1 (section Releases), and the chip adds
no margin for it. The models' reset-pin arcs are not padded, because the
reset pins are asynchronous, and the padding is exact at an ideal input
transition and 20 fF of output load only (doc/integration.rst, Known
limits). The early clock-to-output arc relies on OpenSTA keeping two arcs
between the same pins when their always-true conditions differ, which was
shown with this OpenSTA only, so a timer that treats `when` otherwise may
see one arc. The typical model is padded like the others but not checked,
since sign-off times only the slow and fast corners. The integration notes of release 1.0.1 gave output
arcs in their model table that scripts/model_arcs.py does not reproduce
from the models of 1.0.1 (3.102 ns against 2.997 ns for the late host
output arc at the slow corner; the input rows agree), and how they were
read was not kept; from 1.1 the table is printed by that script. The RTL's reset-phase assertion is active only under Verilator's
`--assert`, which scripts/reset_assert.sh runs. The kit's extra DRC rules
are left out of the full run, as at a release of over 10,000 cells. The IR
feed points assume chip TopMetal2 straps every 180 um per net
(scripts/power_sources.py).

## Releases

Each release is one clean `make signoff` at one commit, from an empty
build, followed by `signoff run --release` of each sign-off configuration
(from 1.1: signoff/sqm150.toml and signoff/sqm.toml; from 1.2:
signoff/sqm150_eco.toml and signoff/sqm_eco.toml) on the same build
from a clean checkout of the release commit. The release commit
rebuilds the released design with `make`. The releases are given in the
following table.

| Version | Release commit | Built at | Date | Released by | What changed |
|---|---|---|---|---|---|
| 1.0 | cf059ba | 37db54c | 2026-12-23 | R14 (runs/r14_release.rst) | First release of the block, with LEF and Liberty views and the offset report |
| 1.0.1 | ff4fc7b | 3e84954 | 2026-12-24 | R19 (runs/r19_release_1_0_1.rst) | Timing models padded to the flat derated timing, with an early clock-to-output arc per output, and the Liberty check under the chip's derates. Layout unchanged |
| 1.1 | a5abe74 | 62a3e09 | 2026-12-24 | R20 (runs/r20_release_1_1.rst) | 150 MHz grade of core_clk beside the 140 MHz grade, on one layout built and repaired for 6.666 ns; sign-off of both; new layout, clock tree and timing models; RTL, outline and pins unchanged |
| 1.2 | 47fc1eb | d24216d | 2026-12-25 | R23 (runs/r23_release_1_2.rst) | FLAG_LATCH (0x002B) as a functional ECO on release 1.1's routed database: 427 cells added, 163 removed, none moved; pins, outline and LEF unchanged; new timing models in views/eco/ and offset report constraints/sqm_offsets_eco.sdc; signed off by signoff/sqm150_eco.toml and signoff/sqm_eco.toml |

Between the build commit and the release commit only documents and run
records change (README, doc/, runs/ and, for 1.0, the header line of the
offset report, which no flow stage reads; for 1.1, also
scripts/model_arcs.py, which prints a table of the integration notes and
which no flow stage or check reads).

### Release 1.2

Release 1.2 adds FLAG_LATCH (0x002B) as a functional ECO on release 1.1's
routed database. It was built by R23's `make signoff` at commit d24216d in
a fresh clone with an empty build, which rebuilt release 1.1 to its final
DEF checksum and applied the ECO: **`SIGNOFF PASS`** for
signoff/sqm150_eco.toml and for signoff/sqm_eco.toml (32 checks passed in
each, `lock` and `levels` not applicable, the recorded figures met), and
`make signoff PASSED` with every own check passing at both periods. The
figures equal R21's rows in runs/signoff.csv, so no `--record` run was
needed. It was released by `signoff run signoff/sqm150_eco.toml
--release` and `signoff run signoff/sqm_eco.toml --release` on the same
build from a fresh clone of commit 47fc1eb beside the project:
**`SIGNOFF PASS`** for both, 33 checks passed in each (`lock` compared), `levels` not applicable, nothing open, `"release": true`. The record is runs/r23_release_1_2.rst.

The views of 1.2 are views/sqm.lef (release 1.1's, which the ECO keeps)
and views/eco/sqm_slow.lib, sqm_typ.lib and sqm_fast.lib, equal to R23's
rebuilt views and held by `[[rebuilt]]` in both ECO configurations; they
serve both grades. views/ keeps release 1.1's models, which
signoff/sqm.toml and signoff/sqm150.toml compare. The offset report of the
ECO database is constraints/sqm_offsets_eco.sdc (R21's database, whose
views and figures R23 repeated), beside release 1.1's
constraints/sqm_offsets.sdc. GDS, SPEF for each corner, the netlists and
the SDC are rebuilt with `make BUILD=build/sqm_eco views` after `make
final`.

### Release 1.1

Release 1.1 adds the 150 MHz grade. It was built by R20's `make signoff`
at commit 62a3e09 in a fresh clone with an empty build:
**`SIGNOFF PASS`** for signoff/sqm150.toml and for signoff/sqm.toml
(32 checks passed in each, `frozen` and `levels` not applicable, `lock` compared), and `make signoff PASSED` with every own check passing
at both periods. The recorded figures were met in both. `signoff run --record` of both configurations on R20's build then gave `SIGNOFF PASS` (31 passed each, `record` writing) and wrote a runs/signoff.csv byte-identical to the committed one, first recorded on R18's build, whose layout R20 repeated byte for byte. It was released by `signoff run
signoff/sqm150.toml --release` and `signoff run signoff/sqm.toml --release`
on the same build from a fresh clone of commit a5abe74: **`SIGNOFF PASS`** for both, 32 checks passed in each, `frozen` and `levels` not applicable, nothing open, `"release": true`. The
record is runs/r20_release_1_1.rst.

The views of 1.1 are views/sqm.lef (unchanged since R13) and
views/sqm_slow.lib, sqm_typ.lib and sqm_fast.lib at the release commit,
equal to R20's rebuilt views and held by `[[rebuilt]]` in both
configurations; they serve both grades. The offset report
constraints/sqm_offsets.sdc was generated from R18's final database, which
is byte-identical to R20's, with its setup slack at 6.666 ns. GDS, SPEF
for each corner, the netlists and the SDC for `func` and `shift` with the
grade files are rebuilt with `make views`.

### Release 1.0.1

Release 1.0.1 is the layout of 1.0 with new timing models. It was built by
R19's `make signoff` at commit 3e84954 in a fresh clone with an empty build
(**`SIGNOFF PASS`**, 31 checks passed, `lock`, `frozen` and `levels` not applicable, and `make signoff PASSED` with every own check passing), and released by `signoff run signoff/sqm.toml --release`
on the same build from a fresh clone of commit ff4fc7b: **`SIGNOFF PASS`**,
32 checks passed, `frozen` and `levels` not applicable, nothing open. The
record of the release run was added in the commit after ff4fc7b. R19's final DEF and routed DEF are byte-identical to
R14's, so the layout, the GDS and every layout figure of 1.0 are unchanged.
The record is runs/r19_release_1_0_1.rst.

The views of 1.0.1 are views/sqm.lef (unchanged) and views/sqm_slow.lib,
sqm_typ.lib and sqm_fast.lib at the release commit ff4fc7b, equal to R19's
rebuilt views and held by `[[rebuilt]]`, and the offset report constraints/sqm_offsets.sdc (R14). GDS,
SPEF for each corner, the netlists and the SDC for `func` and `shift` are
rebuilt with `make views`.

### Release 1.0

Release 1.0 was built from commit 37db54c by R14's `make signoff` in a
fresh clone with an empty build (`SIGNOFF PASS`, `make signoff PASSED` with
every own check passing), recorded on the same build with `--record`
(runs/signoff.csv unchanged), and released by `signoff run
signoff/sqm.toml --release` on the same build from a fresh clone of commit
cf059ba: **`SIGNOFF PASS`**, 32 checks passed, `frozen` and `levels` not
applicable, nothing open. The release record was committed in b547392.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` counts as signed off, from `signoff run
signoff/sqm150_eco.toml` (150 MHz grade) and `signoff run
signoff/sqm_eco.toml` (140 MHz grade) for release 1.2, and from
signoff/sqm150.toml and signoff/sqm.toml for release 1.1. It also needs
Yosys (with `read_slang`), OpenROAD, Verilator, KLayout with its Python
module, Python 3 with NumPy, GNU make, GNU patch and the IHP SG13G2 PDK
under `$PDK_ROOT`. The block is one flat level, so no separate flat-timing script
is needed, and scripts/liberty_check.tcl holds its hand-off models to the
flat timing, read as a chip reads them. No open item is a fault of the
command, so there is no 'tool:' row, and tb/pending, which holds any open
item, does not exist.

## Use

The test command, which CI runs through `.ci/run`, is:

    scripts/ci.sh

It checks the model and the test cases (released and patched), applies
the patches of release 1.2 (`make eco-src`), runs the four-state reset
simulation and the reset runs with assertions enabled on the patched RTL
and testbench, runs `signoff run signoff/sqm150.toml --only
lock,design,bench` (release 1.1) and `signoff run signoff/sqm150_eco.toml
--only lock,design,bench,coverage,mutants` (release 1.2, on the patched
copy), and runs `make ci-place` (synthesis of release 1.1 through global
placement, the floorplan check and `signoff run --early` of
signoff/sqm150.toml). Through `.ci/run`, with an empty HOME in a fresh
clone of commit d24216d, the build commit of release 1.2, it passed 10 of
10 steps in 21 min 28 s, while R23's flow run shared the machine.

`make signoff` empties build/sqm, build/sqm_eco and build/eco_src,
rebuilds release 1.1 from synthesis to its final database with the frozen
flow (`GRADE=150`), checks its final DEF against release 1.1's checksum
(eco/release_1_1_final_def.md5), applies the patches, synthesizes the
patched RTL, runs the ECO stage and writes the GDS and views of the ECO
database, runs `signoff run signoff/sqm_eco.toml` and `signoff run
signoff/sqm150_eco.toml` on it (reports in build/signoff/sqm_eco and
build/signoff/sqm150_eco), and then the own checks at both periods on the
ECO database. `make signoff-base` signs off release 1.1 alone, as its
release commit did: it rebuilds build/sqm to its views and runs
signoff/sqm.toml, signoff/sqm150.toml and the own checks. Every step runs,
and the last line names each part that failed. Other targets:

| Command | Result |
|---|---|
| `make synth`, `make place` | build/sqm/synth.v, build/sqm/5_place.odb |
| `make cts`, `make route`, `make eco` | build/sqm/6_cts.odb, 7_route.odb, 8_eco.odb |
| `make views` | final.odb, final.gds, views/ (netlist, LEF, SPEF and Liberty slow, typical and fast, SDC) |
| `make release-views` | copies the built LEF and Liberty views to views/ for commit (views/eco/ for the ECO build) |
| `make eco-src` | build/eco_src: copies of rtl/, tb/, model/ and tests/cases/ with every eco/*.patch applied |
| `make BUILD=build/sqm_eco views` | the ECO on build/sqm's final database, after its checksum: build/sqm_eco/synth.v, 8_3_eco.odb, final.odb, final.gds, views/ |
| `make base-checksum` | compares build/sqm/final.def with release 1.1's checksum |
| `make frozen-table` | signoff/sqm_eco_frozen.toml from the ECO stage's cell lists |
| `make BUILD=build/sqm_eco eco-picture` | build/sqm_eco/eco.png, the final layout with the ECO's cells marked |
| `make own-checks` | every own check on the build as it stands, the period-dependent ones at each grade (`BUILD=build/sqm_eco` for the ECO) |
| `make check-liberty` | the Liberty models against the flat final database, slow and fast, at each grade (logs/liberty_slow_150.log) |
| `make check-clock` | insertion, skew and SRAM offset rule on the final database at each grade (logs/clock_slow_150.log) |
| `make check-hold-share` | hold-buffer share of the final database |
| `make offset-table RUN=...` | constraints/sqm_offsets.sdc (constraints/sqm_offsets_eco.sdc for the ECO build) from the clock reports of `GRADE`, whose period it states |
| `make four-state`, `make reset-assert`, `make scan-shift` | the project's own simulations, the reset runs at each grade |
| `make picture` | build/sqm/place.png |
| `make density-picture`, `make clock-picture` | build/sqm/density.png, clock.png from an existing final.def |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

Note that the stages rebuild when the content of their inputs changes, so
editing a flow script or the SDC while a build runs makes the next target
rebuild from the stage that reads it.

The block has two speed grades of `core_clk`, 140 MHz (7.142 ns, release
1.0) and 150 MHz (6.666 ns). Each sets the period once, in
constraints/sqm_grade_140.sdc or sqm_grade_150.sdc, which is read ahead of
the SDC of each mode, and every `core_clk` figure in the SDC follows from
it. The flow targets the 150 MHz grade by default (`GRADE=150`), and that
build is signed off at both periods (`GRADES=140 150`), with
signoff/sqm.toml at 7.142 ns and signoff/sqm150.toml at 6.666 ns. `make
GRADE=140 ...` builds for the 140 MHz grade and signs off at 7.142 ns
alone. A build folder holds the layout of one target grade, so a 140 MHz
build needs a `BUILD` of its own; the own checks take each period from
`SQM_GRADE` per session and never rebuild for it. `SQM_STOP_AFTER=global_route
make route` ends the route stage after the repair on the global routes,
for trials judged there.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | Testbench |
| model/ | Bit-exact reference model and case generator |
| tests/cases/ | Generated test cases |
| constraints/ | SDC by mode, and the `core_clk` period of each speed grade |
| flow/ | Yosys and OpenROAD scripts, settings by stage; the ECO stage of release 1.2 (eco_diff.py, eco_lib.tcl, eco_flags.tcl, eco_flags_route.tcl, eco_flags_repair.tcl) beside the frozen scripts of release 1.1 |
| scripts/ | Floorplan check, CI steps, clock and hold-share reports, own simulations, layout, density and clock pictures, generators |
| tests/faults/ | Deliberate faults that the sign-off configuration plants |
| signoff/ | Sign-off configurations of both speed grades for release 1.1 (sqm, sqm150) and release 1.2 (sqm_eco, sqm150_eco), their shared parts, the ECO's generated frozen table and the specification's limits |
| doc/ | Specification, interface, design review, integration notes |
| views/ | LEF (R13; equal to R14's, R19's and R20's) and Liberty models of release 1.1 (R18's, equal to R20's; 1.0.1's are at its release commit) |
| views/eco/ | LEF (equal to release 1.1's) and Liberty models of the ECO database of release 1.2 |
| eco/ | Patches of release 1.2 (RTL, model, testbench) and the checksum of release 1.1's final DEF |
| runs/ | Runs table and run records |
