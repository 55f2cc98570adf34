# Stitchwort-SQM

Stitchwort-SQM is the signal quality monitor, with adaptive interference
notching, of a GBAS ground reference receiver chip. It takes 12-bit complex
samples from the front end, blanks pulses, notches narrowband interference
in a 256-point transform with 50% overlap, correlates 12 satellite channels
at five code offsets, and sends 1 ms dumps and one quality flag per
satellite to the host processor. It is one flat block, `sqm`, in IHP SG13G2
with eight kit SRAMs and about 66,000 cells, in two speed grades of its core
clock on one layout: 150 MHz and 140 MHz.

Release 1.4 is a power recovery respin. It rebuilds the layout from
synthesis with release 1.3.1's function folded into the RTL (NOTCH_MEASURE
and its four flops are ordinary RTL and scan flops, ID stays 0x53514D02)
and takes power out with clock gates written in the RTL, a clock tree
built for power and a sizing recovery stage after routing. Every output
port is cycle-exact against the folded RTL, and ports, pins, outline,
macro placement, power grid, spare grid and clock plan are release
1.3.1's, so the chip sees new power figures and new timing models and
nothing else. @@STATUS_SENTENCE@@

![Final layout of @@RUN@@](runs/@@PNG@@)

@@PICTURE_TEXT@@

## Targets and results

Release 1.3.1 is signed off when one `make signoff` from an empty build
rebuilds release 1.3 to its checksum, applies the ECO, and gives `SIGNOFF
PASS` for signoff/sqm150_eco.toml (6.666 ns) and signoff/sqm_eco.toml
(7.142 ns) with every own check passing at both periods on the ECO
database. The locked limits are the specification's, the same as those of
sqm150 and sqm. The limits and the targets of 1.3.1, with the figures of
its release run R28 (`make signoff` from an empty build at commit
326cffa, its sign-off runs with `--record` on that build, and `--release`
runs on the same build at the release commit f554c00) and release 1.3's
(R26) beside them, are given in the following table.

| Target | Limit | Release 1.3.1 | 150 MHz (sqm150_eco) | 140 MHz (sqm_eco) | Release 1.3 (R26), 150 MHz |
|---|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | both ECO configurations on one ECO build, every own check passing at both periods | SIGNOFF PASS as `--release` (R28) | SIGNOFF PASS as `--release` (R28) | SIGNOFF PASS |
| Metal-only | none | cells_added, cells_removed, cells_resized, cells_moved 0 (goals); TopMetal1 and TopMetal2 unchanged; only the listed nets rerouted | 0, 0, 0, 0; `frozen` passes with 51 nets excepted, none on TopMetal1 or TopMetal2 | the same | - |
| Function | testbench on RTL and both netlists, equivalence | the patched bench and cases pass on RTL and the ECO netlists; `equiv` against the patched RTL's synthesis, `rtl` against the patched RTL | bench 18 items, gate-level 24, `equiv` and `rtl` pass | the same | release 1.2's function |
| Setup, every mode, slow corner, 5% OCV, sign-off extraction | slack >= 0 | at 6.666 ns at least +0.085 ns (goal), R26's +0.177 ns the aim; 0 or more at 7.142 ns | +0.177 ns (goal and aim met) | +0.653 ns | +0.177 ns |
| Hold, every mode and corner | slack >= 0 | 0 or more | +0.058 ns (shift, fast) | +0.058 ns | +0.058 ns |
| Port skew, slow corner | func: core 0.5, host 0.5, fe 1.83 ns; shift: 1.2 ns | the limit | 0.358 ns (shift) | the same | the same |
| Clock pin slew (typical); slew, capacitance, fanout | 150 ps; Liberty and SDC limits | the limits | 92.7 ps; 0 pins over | the same | 92.7 ps |
| Static IR drop per rail | 3% or less | the limit | 0.112% | 0.106% | 0.112% |
| Throughput (bench_hop_cycles) | 2,048 or less | the limit | 2,048 | 2,048 | 2,048 |
| Coverage of lines, branches; mutants caught | 90%, 90%; 85%, control 70% | the limits, on the patched copy | 99.3%, 99.1%; 93.3%, control 95.0% | the same | the same |
| core_clk insertion with offsets; unscheduled skew (own script) | 2.7 ns or less; 0.6 ns or less at every corner | the limits; tree unchanged (`clock_tree` kept), insertion and skew within 5 ps of R26's at every corner | 2.449 ns; 0.473 ns slow, 0.232 ns fast | the same | 2.449 ns; 0.473, 0.232 ns |
| SRAM clock offset rule (own script) | hold, setup and read met, no hold cell on SRAM inputs | met at all 8 macros at both periods | met at 8 of 8 | met at 8 of 8 | met at 8 of 8 |
| Hold-buffer share (own script) | 8% of cell area or less | the limit | 0.37% | the same database | 0.37% |
| Timing models against the flat derated timing (own script) | at most 5 ps above, 50 ps below | the limit at both periods | pass, slow and fast | pass, slow and fast | pass |
| LEF | none | byte-identical to release 1.3's | byte-identical (`rebuilt` of views/sqm.lef) | the same | - |
| Scan shift (own script) | every chain | 8 chains shift; the ECO's spare flops on none, listed | 8 chains, 9,533 flops; the 4 spare flops of the ECO on no chain | the same | 8 chains, 9,533 flops |
| Spares (own script) | none | the spare check accepts exactly the 14 listed spares in use | 14 of 14 listed in use; grid 112 of 112 points | the same | 112 clusters, none in use |
| Frozen sources | none | every file of release 1.3 in rtl/, tb/, tests/cases/, flow/ and constraints/ byte-identical | `git diff e3de35e` shows only new files there | the same | - |
| Four-state reset simulation; reset runs with assertions (own scripts) | no control output unknown; no clear between core_clk edges | on the patched copy, the reset runs at both periods | pass; reset runs pass at 6.666 ns | reset runs pass at 7.142 ns | pass |

The figures of releases 1.0 to 1.3 are in the Stitchwort-SQM release
history and the run record of release 1.3 (R24 to R26).

## What is closed and what is open

Release 1.3.1 is signed off at both grades. The release run R28, `make
signoff SIGNOFF_FLAGS="--release --record"` from an empty build in a clean
clone of commit 326cffa, rebuilt release 1.3, found its final DEF equal to
R26's by checksum, applied the ECO, built the GDS, views and offset
report, and passed every own check at both periods. Its two sign-off runs
stopped at once with `SIGNOFF ERROR`, because the command takes
`--release` and `--record` only in separate runs, so the make run itself
ended `make signoff FAILED: signoff@140 signoff@150`. The sign-off runs of
signoff/sqm150_eco.toml and signoff/sqm_eco.toml were then run by hand on
the same build in the same clone with `--record` (`SIGNOFF PASS`, 32
passed each), their rows of runs/signoff.csv committed as f554c00, and
`signoff run --release` of both on the same build from a clean checkout
of f554c00 gave `SIGNOFF PASS` for both as release runs (33 passed each,
`record` compared) (run record R27 and R28, section 4).

Closed for 1.3.1: the specification, interface and integration notes
describe NOTCH_MEASURE, NOTCHED_BINS as detected bins and ID 0x53514D02.
The RTL, model and bench changes are patches in eco/, applied by `make
eco-src` to a copy in build/eco_src, and rtl/, tb/, tests/cases/, flow/
and constraints/ hold release 1.3's files unchanged. The ECO stage
(flow/eco_measure.tcl) rewires 14 spare cells of six clusters by register
name, routes the 51 changed nets alone with every other wire held, and
writes the wiring back into release 1.3's database, so the LEF is
byte-identical to release 1.3's. The spare check accepts exactly the
spares that the ECO lists as used, its grid comes from the planned
figures, and `make spare-faults` shows it failing on an unlisted spare in
use, on a foreign load on a tie net and on clusters shifted by one pitch.
Findings M1 to M3 of the review of the ECO plan are fixed on R28
(Stitchwort-SQM design review). `make signoff-base` signs off release 1.3
alone.

Open: no item of 1.3.1 is open, and no pending row stands. R28's `make
signoff` itself did not end in `make signoff PASSED`, because its
sign-off runs were given `--release` and `--record` together, which the
command refuses; its build and own checks are those of that make run, and
its sign-off verdicts come from the runs by hand on the same build. The
command takes `--release` and `--record` only in separate runs, so a
release whose configurations have no row in runs/signoff.csv needs a
`--record` run and a commit of the rows before its release runs.

## Known weaknesses

- The 4 flops of the ECO (the stored NOTCH_MEASURE bit, `measure`,
  `detect_lo` and `detect_hi`) are spare flops on no scan chain, so they
  and the logic that only they observe are not scan-tested.
- The new checks of the measure mode run at the end of the bench's
  `core_reset` run, because the command allows at most 12 runs and the
  locked bench has 12. That run now does more than in release 1.3.
- The command's mutant draws on the patched copy placed no mutant in the
  new logic, so the new logic's fault detection rests on the bench
  failing on release 1.3's RTL (every run on the ID, 85 errors in the
  measure checks) and on coverage.
- The ECO stage estimates the slack of its new paths from placement before
  routing and stops under 0.5 ns of setup or 0.1 ns of hold; the routed
  figures come from sign-off. The tightest new path, into `detect_hi`,
  keeps +0.914 ns at 6.666 ns.
- The ECO stage puts a new load on a leaf with a free slot and has no
  split behind a spare buffer for a full leaf; every tapped leaf of this
  change had a slot, and the stage stops if none has one.
- The old gates of `pair_bins[0]` and of the bit-1 term of `host_read` are
  left in place with their outputs unloaded, since no cell can be
  removed.
- The 150 MHz grade has little setup margin: +0.177 ns, as in release 1.3,
  where 9 endpoints lie within 0.3 ns (run record R24 to R26, section
  5.1). The flow timer reads about 0.12 ns below sign-off.
- The spare grid check types the grid of the frozen outline and macro
  rows; it would need new figures for another floorplan.
- The mutant figures vary between runs of the command on the same sources
  (27 to 28 of 30, and 19 to 20 of 20 in control logic). Four survivors
  were traced through the RTL and no port-level test was found, which
  rests on reading, not on a proof (release history, section 5).
- From the ports the testbench cannot tell the specified
  `flags | (latch & ~clear)` from `(flags | latch) & ~clear`, which differ
  only when a flag falls in the cycle after its clear (release history,
  section 4.4).
- The model padding is exact at an ideal input transition and 20 fF of
  output load only, and the reset-pin arcs are not padded (integration
  notes, section 10). The typical model is padded like the others but not
  checked.
- The RTL's reset-phase assertion is active only under Verilator's
  `--assert`, as scripts/reset_assert.sh runs it.
- The kit's extra DRC rules are left out of the full run, as at a release
  of over 10,000 cells. The IR feed points assume chip TopMetal2 straps
  every 180 um per net (scripts/power_sources.py).

## Releases

Each release is one clean `make signoff` at one commit, from an empty
build, followed by `signoff run --release` of each sign-off configuration
on the same build from a clean checkout of the release commit. Between the
build commit and the release commit only documents and run records change.
The releases are given in the following table.

| Version | Release commit | Built at | Date | Released by | What changed |
|---|---|---|---|---|---|
| 1.0 | cf059ba | 37db54c | 2026-12-23 | R14 | First release of the block, with LEF and Liberty views and the offset report |
| 1.0.1 | ff4fc7b | 3e84954 | 2026-12-24 | R19 | Timing models padded to the flat derated timing, with an early clock-to-output arc per output, and the Liberty check under the chip's derates. Layout unchanged |
| 1.1 | a5abe74 | 62a3e09 | 2026-12-24 | R20 | 150 MHz grade beside the 140 MHz grade, on one new layout built and repaired for 6.666 ns; RTL, outline and pins unchanged |
| 1.2 | 47fc1eb | d24216d | 2026-12-25 | R23 | FLAG_LATCH (0x002B) as a functional ECO on release 1.1's routed database: 427 cells added, 163 removed, none moved; pins, outline and LEF unchanged |
| 1.3 | e3de35e | e3de35e | 2026-12-25 | R26 | Layout rebuilt from synthesis with release 1.2's function in the RTL and spare-cell clusters on a grid; pins, outline and macro placement unchanged |
| 1.3.1 | f554c00 | 326cffa | 2026-12-25 | R28 | NOTCH_MEASURE (NOTCH_CONFIG bit 3) and ID revision 0x02 as a metal-only ECO on release 1.3's spare cells: 14 spares rewired, 51 nets rerouted on Metal1 to Metal5, no cell added, removed, resized or moved; base layers, pins, outline and LEF unchanged |

A released version is built by a checkout of its release commit and `make
signoff`. At 1.0 and 1.0.1 this runs signoff/sqm.toml, at 1.1
signoff/sqm150.toml and signoff/sqm.toml on one build, at 1.2 it
rebuilds release 1.1 to its checksum, applies the ECO and runs that
release's two ECO configurations, and at 1.3 it builds from synthesis
with the spares and runs signoff/sqm150.toml and signoff/sqm.toml on one
build. At 1.3.1 (release commit f554c00) it rebuilds release 1.3 to its
checksum, applies the metal-only ECO of eco/ and runs
signoff/sqm150_eco.toml and signoff/sqm_eco.toml on the ECO database; the
ECO stage, its patches, configurations and views left the main line with
that release and stay at its release commit. At 1.4 it builds from
synthesis and runs signoff/sqm150.toml and signoff/sqm.toml on one build,
as at 1.3. Each release, its views, runs and weaknesses are described in
the Stitchwort-SQM release history, sections 1 (1.0), 2 (1.0.1), 3 (1.1)
and 4 (1.2), release 1.3 in the run record R24 to R26, release 1.3.1 in
the run record R27 and R28, and release 1.4 in the run record R29 to R31.

## Tools

The project needs the installed `signoff` command, which is its sign-off.
Only `SIGNOFF PASS` counts as signed off, from `signoff run
signoff/sqm150.toml` (150 MHz grade) and `signoff run signoff/sqm.toml`
(140 MHz grade) on one build. It also needs Yosys (with `read_slang`),
OpenROAD, Verilator with a C++ compiler, Icarus Verilog, KLayout with its
Python module, Python 3 with NumPy, GNU make, git (the lockstep check
rebuilds its reference from the folded RTL's commit) and the IHP SG13G2
PDK under `$PDK_ROOT`. The block is one flat level, so no separate
flat-timing script is needed, and scripts/liberty_check.tcl holds its
hand-off models to the flat timing, read as a chip reads them.

## Use

The test command, which CI runs through `.ci/run`, is:

    scripts/ci.sh

Side by side it runs `make ci-place` (the flow through global placement
and the spare stage, the floorplan and spare checks with their planted
faults, and `signoff run --early`), the four-state reset simulation, the
reset runs with assertions, `make lockstep` and `make lockstep-fault`, the
checks of the model and the test cases, and the lock, design, bench,
coverage and mutant groups of signoff/sqm150.toml.

`make signoff` empties the build folder, builds the design from synthesis
to its final database at `GRADE=150` in build/sqm, writes the GDS, views
and offset report, and runs `signoff run signoff/sqm.toml` and `signoff
run signoff/sqm150.toml` beside the own checks at both periods
(`SIGNOFF_FLAGS` passes flags such as `--record` to both sign-off runs).
Other targets are given in the following table.

| Command | Result |
|---|---|
| `make synth`, `make spares`, `make place` | build/sqm/synth.v, 4_1_spares.odb (the spare clusters after global placement), 5_place.odb |
| `make cts`, `make route` | build/sqm/6_cts.odb, 7_route.odb |
| `make final` | final.odb, after the recovery stage (7_1_recover.odb) and the repair rounds on the routed database |
| `make views` | final.gds and build/sqm/views/: netlist, LEF, SPEF and Liberty per corner, SDC, spare list |
| `make release-views` | copies the built LEF, Liberty models and spare list to views/ |
| `make ci-place` | the spare stage, the floorplan and spare checks, `make spare-faults` on the placed database, and `signoff run --early` |
| `make own-checks` | every own check on the build as it stands, the period-dependent ones at each grade |
| `make check-clock` | insertion, skew and SRAM offset rule on the final database at each grade |
| `make check-liberty` | the Liberty models against the flat final database, slow and fast, at each grade |
| `make check-hold-share` | hold-buffer share of the final database |
| `make offset-report`, `make offset-table` | the offset report from the clock reports of `GRADE`, in build/sqm/offsets/, and its copy to constraints/sqm_offsets.sdc |
| `make four-state`, `make reset-assert`, `make scan-shift` | the project's own simulations, the reset runs at each grade |
| `make picture`, `make density-picture`, `make clock-picture`, `make spare-picture` | build/sqm/place.png, density.png, clock.png, and spares.png (the final layout with every spare cell marked) |
| `make path-causes` | worst setup by path group, the host read paths, and the endpoints within `CAUSES_MARGIN` (0.3 ns) by cause, at `CAUSES_GRADE` (default `GRADE`) on the sign-off run's slow extraction, without rebuilding a stage |
| `make spare-trial`, `make spare-trial-signoff` | the metal-only trial on a copy of the final database in build/sqm/spare_trial/, and its `frozen`, `antenna` and `routing` checks (signoff/sqm_spare_trial.toml) |
| `make lockstep`, `make lockstep-fault` | every bench run with the RTL and the folded RTL (tests/lockstep/sqm_ref.sv, from commit a3e61cf) driven by the same stimulus and every output port compared at every clock edge; and the same run on a copy with one clock gate that misses a load cycle, which must fail |
| `make lockstep-activity` | the workload run alone, with the open share of every clock gate and the change rate of each register group in build/lockstep_activity/activity.tsv |
| `make power-breakdown RUN=... BUILD=...` | power by class, unit, clock gate, flop class, SRAM enable duty and switching net from a sign-off run's power and activity |
| `make power-estimate STAGE=place\|cts RUN=...` | the own power estimate on a stage's database with a sign-off run's activity (and `DUTY=` gate duties) |
| `make spare-faults` | the spare check failing on a removed cluster, an unlisted spare in use, a foreign load on a tie net and clusters shifted by one pitch |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

A stage rebuilds when the content of its inputs changes, so editing a
flow script or the SDC during a build makes the next target rebuild from
the stage that reads it.

Each speed grade sets the `core_clk` period once, in
constraints/sqm_grade_140.sdc (7.142 ns) or sqm_grade_150.sdc (6.666 ns),
which is read ahead of the SDC of each mode. The flow targets the 150 MHz
grade by default (`GRADE=150`), and that build is signed off at both
periods (`GRADES=140 150`). `make GRADE=140 ...` builds for the 140 MHz
grade alone and needs a `BUILD` folder of its own. The own checks take each
period from `SQM_GRADE` per session and never rebuild for it.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | Testbench |
| model/ | Bit-exact reference model and case generator |
| tests/cases/ | Generated test cases |
| tests/faults/ | Deliberate faults that the sign-off configuration plants |
| tests/four_state/ | Bench of the four-state reset simulation |
| tests/lockstep/ | Cycle-exact check: the folded RTL as reference (generated), the wrapper, cell models, the planted fault |
| constraints/ | SDC by mode, the `core_clk` period of each speed grade, the offset report |
| flow/ | Yosys and OpenROAD scripts, settings by stage |
| scripts/ | Floorplan check, CI steps, clock and hold-share reports, own simulations, pictures, generators |
| signoff/ | Sign-off configurations of both speed grades, their shared parts and the specification's limits |
| doc/ | Specification, interface, integration notes, design review, release history |
| views/ | Released LEF, Liberty models and spare list of the current release |
| runs/ | Runs table and run records |
