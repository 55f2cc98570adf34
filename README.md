# Stitchwort-SQM

Stitchwort-SQM is the signal quality monitor, with adaptive interference
notching, of a GBAS ground reference receiver chip. It takes 12-bit complex
samples from the front end, blanks pulses, notches narrowband interference in
a 256-point transform with 50% overlap, correlates 12 satellite channels at
five code offsets, and sends 1 ms dumps and one quality flag per satellite to
the host processor. It is one flat block, `sqm`, in IHP SG13G2 at a 140 MHz
core clock, with eight kit SRAMs.

![Final layout](runs/r13_final.png)

The picture shows the final layout of runs R13 and R14 (R14's picture,
made from its final DEF, is byte for byte equal to R13's): the north macro
row (u_fill, u_work0, u_bin_power, u_context), the south row (u_work1,
u_output, u_threshold, u_metric_store) and the standard-cell rows between
them. runs/r13_density.png and runs/r13_clock.png show the cell density and
the clock network of the same database.

## Targets and results

R19 is `make signoff` from an empty build in a fresh clone at commit
3e84954, the build of release 1.0.1: synthesis to GDS, the ECO rounds and
the views, then `signoff run signoff/sqm.toml -j 8` and every own check. It
gave **`SIGNOFF PASS`**, 31 checks passed, 3 not applicable (`lock`: the
clone stood outside the project's folder; `frozen`: the configuration
freezes nothing; `levels`: no hardened block), and `make signoff PASSED`
with every own check passing. The recorded figures were met, so
runs/signoff.csv was unchanged at the release commit (it now holds R18's
figures of the 150 MHz grade, see below). `signoff run --release` on the same build,
from a fresh clone of the release commit, gave **`SIGNOFF PASS`** with the release bars, 32 checks passed, `frozen`
and `levels` not applicable, nothing open. The
block is signed off. R19's final database and DEF are byte-identical to
R14's (release 1.0), so every layout figure below is R14's and R19's
alike, and only the timing models and their check are new. Nothing is
open, so there is no tb/pending. The run record is
runs/r19_release_1_0_1.rst.

| Target | Limit | Measured (R14, R19) |
|---|---|---|
| Setup, every mode, slow corner, 5% OCV, sign-off extraction | slack >= 0 | +0.043 ns |
| Hold, func and shift mode, every corner | slack >= 0 | +0.062 ns |
| Port skew, func mode, slow corner | core 0.5, host 0.5, fe 1.83 ns | 0.132, 0.392, 0.253 ns |
| Port skew, shift mode, slow corner | 1.2 ns | 0.344 ns |
| Clock pin slew, typical corner | <= 150 ps | 110 ps |
| Slew, capacitance, fanout | Liberty and SDC limits | met |
| Static IR drop per rail | <= 3% | 0.100% (1.20 mV), 95.9 mW on the workload |
| Throughput, cycles per hop (bench_hop_cycles) | <= 2,048 | 2,048 |
| Testbench runs on RTL and both netlists | all pass | 18 of 18, gatesim 24 of 24 |
| Coverage of lines, branches | 90%, 90% | 99.3%, 99.1% |
| Mutants caught | 85%, control 70% | 90.0% to 93.3% (27 or 28 of 30; R19: 27), 95% to 100% (19 or 20 of 20; R19: 20), by run in the table below |
| Crossings, structure, equivalence, `rtl` check, parasitics, antennas, faults | pass | pass |
| Routing, LVS, DRC (main rules) | clean | clean |
| Released LEF and Liberty against the rebuilt views | equal | equal |
| core_clk insertion delay, offsets included (own script, sign-off's slow extraction) | <= 2.7 ns | 2.544 ns |
| Unscheduled skew, slow / fast (own script) | <= 0.6 ns | 0.522 / 0.259 ns |
| SRAM clock offset rule, slow and fast (own script) | hold, setup and read met, no hold cell on SRAM inputs | met at all 8 macros; offsets 1.08 to 1.21 ns slow, 0.44 to 0.54 ns fast; worst input hold +0.037 ns fast (u_metric_store) |
| Hold buffers (own script) | <= 8% of cell area | 0.50% |
| Timing models under the chip's derates against the flat derated timing, every fe, host and scan port, setup, hold, late and early, slow and fast (own script) | at most 5 ps above, 50 ps below | every port 1.9 to 2.1 ps below at both corners (release 1.0's models: up to 0.366 ns above) |
| Utilization and floorplan targets (own script, R14 global placement) | 52% -2/+5 points, keep-outs, pins, chains | pass, 52.3% |
| Scan shift through 8 chains, 9,500 flops (own script) | every chain | pass, 1,460 scan_clk cycles |
| Control outputs known after reset, four-state (own script) | none unknown | pass |
| Reset runs with assertions enabled (own script) | no clear between core_clk edges | pass |

The own-script figures are from R19's final database (equal to R14's), run
by `make own-checks` within R19's `make signoff`. runs/signoff.csv holds
R14's recorded figures, which R19 met unchanged. What changed from R12 to R13, the tree-stage trials and
the ECO mend are in runs/r13_sram_branches.rst.

## The 150 MHz grade (release 1.1, not yet released)

The next release adds a 150 MHz grade of `core_clk` (6.666 ns) on the
same netlist, layout and GDS as the 140 MHz grade. The flow at this commit
builds for the 150 MHz grade (`make`, `GRADE=150` by default) and `make
signoff` signs the one build off under both configurations,
signoff/sqm150.toml and signoff/sqm.toml, with the own checks at both
periods. views/ and runs/signoff.csv at this commit hold R18's models and
recorded figures, and the released views of 1.0.1 stand at its release
commit. The targets of 1.1 and R18's figures are given in the following
table, beside the locked limits, which both grades share but for the
period.

| Target of 1.1 | Limit | R18 |
|---|---|---|
| sqm150 signs off, setup at 6.666 ns | slack >= 0 | `SIGNOFF PASS` with `--record`, +0.192 ns (core_clk) |
| sqm signs off on the same build, 7.142 ns | `SIGNOFF PASS` | `SIGNOFF PASS` with `--record` |
| core_clk setup slack of the 140 MHz grade | gain of 0.476 ns over 1.0 (+0.043 ns), so +0.519 ns | +0.668 ns |
| Setup slack of the 140 MHz grade by clock | given | core_clk +0.668, host_clk +0.446, fe_clk +32.37, crossings +2.08 ns |
| Outline | 1.0's | 1.0's (3,751.2 x 956.34 um) |
| Hold-buffer share | 8% or less | 0.48% |
| Insertion delay with offsets | 2.7 ns or less | 2.592 ns |
| Unscheduled skew, every corner | 0.6 ns or less | 0.539 ns slow, 0.255 ns fast |
| SRAM offset rule at both periods | met | met at all 8 macros, no hold cell on their inputs |
| Static IR drop at the 150 MHz power | 3% or less | 0.111% at 99.5 mW |
| Cell area, power | given beside 1.0 | 1,334,555 um2 (1.0: 1,318,951), 99.5 mW at 150 MHz and 96.8 mW at 140 MHz (1.0: 95.9 mW) |

R18 is not the release: its build was made at commit 07bf8b4 of the same
flow, and its models were written again on a copy of the build at a later
commit. The release needs one clean `make signoff` at one commit with both
configurations and every own check passing, then `--release` for both. The
path to it is in runs/r16_150mhz_causes.rst (where release 1.0 fails at
6.666 ns, by cause), runs/r17_150mhz_baseline.rst (the unchanged flow at
6.666 ns to global route, and why timing-driven global placement stays off)
and runs/r18_150mhz_full.rst. No RTL change was needed, so the butterfly's
8-cycle budget and the floor tracker's one-cycle update are unchanged.

![R18 final layout](runs/r18_final.png)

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

Closed: the specification, interface, design-review (four reviews) and
integration documents; the bit-exact reference model and its test cases;
the RTL; the self-checking testbench with coverage and mutants above their
bars, in CI; the four-state reset simulation and the reset runs with
assertions; the constraints for `func` and `shift`; the flow from synthesis
through two functional ECO rounds and a shift-mode ECO round to GDS, SPEF,
netlist, LEF and Liberty at three corners; one clean `make signoff` at one
commit ending `SIGNOFF PASS` with every own check passing, for release
1.0 (R14) and release 1.0.1 (R19), and the `--release` run of 1.0 on R14's
build (`SIGNOFF PASS`); the
core_clk insertion delay and skew; the SRAM offset rule at all eight
macros; the hold-buffer share; the review findings R20, R22 and R23; the
timing models of 1.0.1, padded to the flat derated timing with an early
clock-to-output arc per output, equal to the ones that R19 rebuilt, and
their check under the chip's derates; the released LEF and the offset
report (R14).

Open: nothing, so there is no tb/pending. The known weaknesses below stay
listed.

Known weaknesses: the setup slack at sign-off is +0.043 ns (R13 and R14;
R12: +0.220);
the ECO rounds' own view of it was -0.084 ns on 2 endpoints after the
second round, on long nets driven by single-size cells (sg13g2_a22oi_1,
sg13g2_nand2_1). The ECO mend for RSZ-0074 removes the wire of each such
net and routes it again globally; it was needed for the same two nets in
R13 and R14. Read after the release (runs/r14_release.rst, section 6):
the worst path's last gate, a single-size sg13g2_a22oi_1, drives one load
737 um away at the host FIFO (152 fF, 1.95 ns slope, 1.60 ns), and the next
paths have o21ai_1 cells and buf_1 fanout cells on 50 to 150 fF nets; their
slopes lie inside the Liberty limit, so the repair leaves them. A design
slope limit of 0.8 ns for the repair, tried to global route (trial T1,
same section), added 2.7% of cell area and no setup margin there; a
wire-length limit of 400 um with buf_1 kept out of the repair (trial T2)
added 4.2% of cell area and stopped in the shift stage, which found no
clock mux behind scan_clk, so it gave no figure.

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
since sign-off times only the slow and fast corners. The Liberty check
labels an input's failing port lines "late" and "early" where its table
says setup and hold. The RTL's reset-phase assertion is active only under Verilator's
`--assert`, which scripts/reset_assert.sh runs. The kit's extra DRC rules
are left out of the full run, as at a release of over 10,000 cells. The IR
feed points assume chip TopMetal2 straps every 180 um per net
(scripts/power_sources.py).

## Releases

Each release is one clean `make signoff` at one commit, from an empty
build, followed by `signoff run signoff/sqm.toml --release` on the same
build from a clean checkout of the release commit. The release commit
rebuilds the released design with `make`. The releases are given in the
following table.

| Version | Release commit | Built at | Date | Released by | What changed |
|---|---|---|---|---|---|
| 1.0 | cf059ba | 37db54c | 2026-12-23 | R14 (runs/r14_release.rst) | First release of the block, with LEF and Liberty views and the offset report |
| 1.0.1 | ff4fc7b | 3e84954 | 2026-12-24 | R19 (runs/r19_release_1_0_1.rst) | Timing models padded to the flat derated timing, with an early clock-to-output arc per output, and the Liberty check under the chip's derates. Layout unchanged |

Between the build commit and the release commit only documents and run
records change (README, doc/, runs/ and, for 1.0, the header line of the
offset report, which no flow stage reads).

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
`SIGNOFF PASS` from `signoff run signoff/sqm.toml` counts as signed off. It
also needs Yosys (with `read_slang`), OpenROAD, Verilator, KLayout with its
Python module, Python 3 with NumPy, GNU make and the IHP SG13G2 PDK under
`$PDK_ROOT`. The block is one flat level, so no separate flat-timing script
is needed, and scripts/liberty_check.tcl holds its hand-off models to the
flat timing, read as a chip reads them. No open item is a fault of the
command, so there is no 'tool:' row, and tb/pending, which holds any open
item, does not exist.

## Use

The test command, which CI runs through `.ci/run`, is:

    scripts/ci.sh

It checks the model and the test cases, runs the four-state reset
simulation and the reset runs with assertions enabled, runs `signoff run
signoff/sqm.toml --only lock,design,bench,coverage,mutants`, and runs `make
ci-place` (synthesis through global placement, the floorplan check and
`signoff run --early`). It took about 11 minutes on 8 cores in a clean
clone at commit 61e10e4.

`make signoff` empties build/sqm, rebuilds from synthesis to GDS and the
hand-off views for the 150 MHz grade, runs `signoff run signoff/sqm.toml`
and `signoff run signoff/sqm150.toml` on that one build (reports in
build/signoff/sqm and build/signoff/sqm150), and then the project's own
checks at both periods. Every step runs, and the last line names each
part that failed. In R14 (140 MHz only, one sign-off run) it took 2 h 29
min: 1 h 53 min for the flow on 4 threads, 25 minutes for the sign-off run
on 8 cores and 11 minutes for the own checks. Other targets:

| Command | Result |
|---|---|
| `make synth`, `make place` | build/sqm/synth.v, build/sqm/5_place.odb |
| `make cts`, `make route`, `make eco` | build/sqm/6_cts.odb, 7_route.odb, 8_eco.odb |
| `make views` | final.odb, final.gds, views/ (netlist, LEF, SPEF and Liberty slow, typical and fast, SDC) |
| `make release-views` | copies the built LEF and Liberty views to views/ for commit |
| `make own-checks` | every own check on the build as it stands, the period-dependent ones at each grade |
| `make check-liberty` | the Liberty models against the flat final database, slow and fast, at each grade (logs/liberty_slow_150.log) |
| `make check-clock` | insertion, skew and SRAM offset rule on the final database at each grade (logs/clock_slow_150.log) |
| `make check-hold-share` | hold-buffer share of the final database |
| `make offset-table RUN=...` | constraints/sqm_offsets.sdc from the clock reports of `GRADE`, whose period it states |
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
| flow/ | Yosys and OpenROAD scripts, settings by stage |
| scripts/ | Floorplan check, CI steps, clock and hold-share reports, own simulations, layout, density and clock pictures, generators |
| tests/faults/ | Deliberate faults that the sign-off configuration plants |
| signoff/ | Sign-off configurations of both speed grades, their shared part and the specification's limits |
| doc/ | Specification, interface, design review, integration notes |
| views/ | LEF (R13; equal to R14's, R18's and R19's) and Liberty models of R18, the 1.1 candidate (1.0.1's are at its release commit) |
| runs/ | Runs table and run records |
