# Stitchwort-SQM

Stitchwort-SQM is the signal quality monitor, with adaptive interference
notching, of a GBAS ground reference receiver chip. It takes 12-bit complex
samples from the front end, blanks pulses, notches narrowband interference in
a 256-point transform with 50% overlap, correlates 12 satellite channels at
five code offsets, and sends 1 ms dumps and one quality flag per satellite to
the host processor. It is one flat block, `sqm`, in IHP SG13G2 with eight
kit SRAMs, in two speed grades of its core clock on one layout: 150 MHz and
140 MHz.

![Final layout](runs/r18_final.png)

The picture shows the final layout of R20, the run of release 1.1: the
north macro row (u_fill, u_work0, u_bin_power, u_context), the south row
(u_work1, u_output, u_threshold, u_metric_store) and the standard-cell rows
between them. runs/r18_density.png and runs/r18_clock.png show the cell
density and the clock network of the same database. R20's final database
and DEF are byte-identical to R18's, and the three pictures made from
R20's final DEF are byte for byte equal to R18's, so R18's files stand.

## Targets and results

R20 is `make signoff` from an empty build in a fresh clone at commit
62a3e09, the build of release 1.1: synthesis to GDS, the ECO rounds and
the views for the 150 MHz grade, then `signoff run signoff/sqm.toml -j 8`
and `signoff run signoff/sqm150.toml -j 8` on that one build, and every own
check at both periods. It gave **`SIGNOFF PASS`** for both
configurations, 32 checks passed in each, `frozen` and `levels` not applicable, `lock` compared, and `make signoff PASSED` with every own
check passing. The recorded figures were met in both. `signoff run --record` of both configurations on R20's build then gave `SIGNOFF PASS` (31 passed each, `record` writing) and wrote a runs/signoff.csv byte-identical to the committed one, first recorded on R18's build, whose layout R20 repeated byte for byte. `signoff run --release` of both configurations on
the same build, from a fresh clone of the release commit, gave
**`SIGNOFF PASS`** with the release bars, nothing open. Both grades are
signed off. Nothing is open, so there is no tb/pending. The run record is
runs/r20_release_1_1.rst.

The locked limits are the specification's and are the same for both
grades but for the `core_clk` period. They are given with R20's figures in
the following table.

| Target | Limit | sqm150, 150 MHz (R20) | sqm, 140 MHz (R20) |
|---|---|---|---|
| Setup, every mode, slow corner, 5% OCV, sign-off extraction | slack >= 0 | +0.192 ns | +0.446 ns |
| Hold, func and shift mode, every corner | slack >= 0 | +0.031 ns | +0.031 ns |
| Port skew, func mode, slow corner | core 0.5, host 0.5, fe 1.83 ns | 0.149, 0.400, 0.271 ns | the same |
| Port skew, shift mode, slow corner | 1.2 ns | 0.405 ns | the same |
| Clock pin slew, typical corner | <= 150 ps | 91 ps | the same |
| Slew, capacitance, fanout | Liberty and SDC limits | met | met |
| Static IR drop per rail | <= 3% | 0.111% (1.34 mV), 99.5 mW on the workload | 0.108% (1.30 mV), 96.8 mW |
| Throughput, cycles per hop (bench_hop_cycles) | <= 2,048 | 2,048 | 2,048 |
| Testbench runs on RTL and both netlists | all pass | 18 of 18, gatesim 24 of 24 | the same |
| Coverage of lines, branches | 90%, 90% | 99.3%, 99.1% | the same |
| Mutants caught | 85%, control 70% | 90.0% (27 of 30), control 100% (20 of 20) | the same |
| Crossings, structure, equivalence, `rtl` check, parasitics, antennas, faults | pass | pass | pass |
| Routing, LVS, DRC (main rules) | clean | clean | clean |
| Released LEF and Liberty against the rebuilt views | equal | equal | equal |
| core_clk insertion delay, offsets included (own script, sign-off's slow extraction) | <= 2.7 ns | 2.592 ns | the same |
| Unscheduled skew, slow / fast (own script) | <= 0.6 ns | 0.539 / 0.255 ns | the same |
| SRAM clock offset rule, slow and fast (own script) | hold, setup and read met, no hold cell on SRAM inputs | met at all 8 macros; offsets 1.10 to 1.24 ns slow, 0.45 to 0.56 ns fast; worst input hold +0.068 ns fast (u_metric_store) | met, the same offsets and hold |
| Hold buffers (own script) | <= 8% of cell area | 0.48% | the same |
| Timing models under the chip's derates against the flat derated timing, every fe, host and scan port, setup, hold, late and early, slow and fast (own script) | at most 5 ps above, 50 ps below | every port 1.9 to 2.1 ps below at both corners | the same |
| Utilization and floorplan targets (own script, R20 global placement) | 52% -2/+5 points, keep-outs, pins, chains | pass, 52.3% | the same build |
| Scan shift through 8 chains, 9,500 flops (own script) | every chain | pass, 1,460 scan_clk cycles | the same build |
| Control outputs known after reset, four-state (own script) | none unknown | pass | the same RTL |
| Reset runs with assertions enabled (own script) | no clear between core_clk edges | pass at 6.666 ns | pass at 7.142 ns |

The own-script figures are from R20's final database, run by `make
own-checks` within R20's `make signoff`; the period-dependent checks (clock
report, Liberty check, reset runs) ran at both periods. runs/signoff.csv
holds the recorded figures of both configurations.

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
release 1.0.1 (R19) and release 1.1 (R20, both grades), and the
`--release` runs of each on its build; the core_clk insertion delay and
skew; the SRAM offset rule at all eight macros at both periods; the
hold-buffer share; the review findings R20 and R22 to R27; the timing
models, padded to the flat derated timing with an early clock-to-output
arc per output, equal to the ones that R20 rebuilt, serving both grades,
and their check under the chip's derates at both periods; the released
LEF and the offset report (R18's database, equal to R20's).

Open: nothing, so there is no tb/pending. The known weaknesses below stay
listed.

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
says setup and hold. The integration notes of release 1.0.1 gave output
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
(from 1.1: signoff/sqm150.toml and signoff/sqm.toml) on the same build
from a clean checkout of the release commit. The release commit
rebuilds the released design with `make`. The releases are given in the
following table.

| Version | Release commit | Built at | Date | Released by | What changed |
|---|---|---|---|---|---|
| 1.0 | cf059ba | 37db54c | 2026-12-23 | R14 (runs/r14_release.rst) | First release of the block, with LEF and Liberty views and the offset report |
| 1.0.1 | ff4fc7b | 3e84954 | 2026-12-24 | R19 (runs/r19_release_1_0_1.rst) | Timing models padded to the flat derated timing, with an early clock-to-output arc per output, and the Liberty check under the chip's derates. Layout unchanged |
| 1.1 | a5abe74 | 62a3e09 | 2026-12-24 | R20 (runs/r20_release_1_1.rst) | 150 MHz grade of core_clk beside the 140 MHz grade, on one layout built and repaired for 6.666 ns; sign-off of both; new layout, clock tree and timing models; RTL, outline and pins unchanged |

Between the build commit and the release commit only documents and run
records change (README, doc/, runs/ and, for 1.0, the header line of the
offset report, which no flow stage reads; for 1.1, also
scripts/model_arcs.py, which prints a table of the integration notes and
which no flow stage or check reads).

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
`SIGNOFF PASS` from `signoff run signoff/sqm150.toml` (150 MHz grade) and
`signoff run signoff/sqm.toml` (140 MHz grade) counts as signed off. It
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
`signoff run --early` of signoff/sqm150.toml). Through `.ci/run`, with an
empty HOME in a fresh clone of the release commit of 1.1 (a5abe74), it
passed 6 of 6 steps in 17 min 29 s, while sign-off runs shared the
machine.

`make signoff` empties build/sqm, rebuilds from synthesis to GDS and the
hand-off views for the 150 MHz grade, runs `signoff run signoff/sqm.toml`
and `signoff run signoff/sqm150.toml` on that one build (reports in
build/signoff/sqm and build/signoff/sqm150), and then the project's own
checks at both periods. Every step runs, and the last line names each
part that failed. In R20 it took 3 h 22 min: 2 h 06 min for the flow on 4
threads, then the two sign-off runs on 8 cores and the own checks
(a `--release` run shared the cores for part of that time). Other targets:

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
| views/ | LEF (R13; equal to R14's, R19's and R20's) and Liberty models of release 1.1 (R18's, equal to R20's; 1.0.1's are at its release commit) |
| runs/ | Runs table and run records |
