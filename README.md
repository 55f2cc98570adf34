# Stitchwort-SQM

Stitchwort-SQM is the signal quality monitor, with adaptive interference
notching, of a GBAS ground reference receiver chip. It takes 12-bit complex
samples from the front end, blanks pulses, notches narrowband interference
in a 256-point transform with 50% overlap, correlates 12 satellite channels
at five code offsets, and sends 1 ms dumps and one quality flag per
satellite to the host processor. It is one flat block, `sqm`, in IHP SG13G2
with eight kit SRAMs and about 66,000 cells, in two speed grades of its core
clock on one layout: 150 MHz and 140 MHz.

Release 1.3, the current release, rebuilds the layout from synthesis. Its
RTL carries the function of release 1.2, which added the latched-flags
register FLAG_LATCH at 0x002B, and spare-cell clusters are placed on a grid
over the layout, so that later changes can be made on the signal metals
alone. It is signed off at both grades by the release run R26 at commit
e3de35e.

![Final layout of R26 with the spare cells marked](runs/r26_spares.png)

The picture is the final layout of R26, the release run of 1.3, with its
112 spare clusters in orange: four rows in the cell band between
the north macro row (u_fill, u_work0, u_bin_power, u_context) and the
south row (u_work1, u_output, u_threshold, u_metric_store), five clusters
in the host pin gap (north-east) and seven in the fe pin gap (south-west).
The outline, macro rows and pins are release 1.1's.

## Targets and results

Release 1.3 is signed off when one `make signoff` from an empty build gives
`SIGNOFF PASS` for signoff/sqm150.toml (6.666 ns) and signoff/sqm.toml
(7.142 ns) and every own check passes at both periods. The locked limits
are the specification's, the same for both grades but for the `core_clk`
period. The limits and the targets of 1.3, with the figures of its release
run R26 (commit e3de35e, `make signoff SIGNOFF_FLAGS=--release` from an
empty build), are given in the following table.

| Target | Limit | Release 1.3 | 150 MHz (sqm150) | 140 MHz (sqm) |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | both configurations on one build, every own check passing at both periods | SIGNOFF PASS, also as `--release` (R26) | SIGNOFF PASS, also as `--release` (R26) |
| Function | testbench on RTL and both netlists, equivalence | release 1.2's: the locked bench and cases pass on RTL and netlists, equivalence against rtl/ | bench 18 items, gate-level 24, `equiv` and `rtl` pass (R26) | the same (R26) |
| Setup, every mode, slow corner, 5% OCV, sign-off extraction | slack >= 0 | at 6.666 ns at least release 1.2's +0.085 ns (a goal in signoff/sqm150.toml), release 1.1's +0.192 ns the aim; at 7.142 ns given by clock | +0.177 ns (goal met; the aim missed by 0.015 ns) | +0.653 ns; core_clk +0.653, host_clk +1.161, fe_clk +32.041 ns |
| Hold, every mode and corner | slack >= 0 | 0 or more | +0.058 ns (shift, fast) | +0.058 ns (shift, fast) |
| Port skew, slow corner | func: core 0.5, host 0.5, fe 1.83 ns; shift: 1.2 ns | the limit | core 0.235, host 0.353, fe 0.238; shift 0.358 ns | the same |
| Clock pin slew (typical); slew, capacitance, fanout | 150 ps; Liberty and SDC limits | the limits | 92.7 ps; 0 pins over | the same |
| Static IR drop per rail | 3% or less | the limit | VDD 0.112%, VSS 0.107% | VDD 0.106%, VSS 0.101% |
| Throughput (bench_hop_cycles) | 2,048 or less | the limit | 2,048 | 2,048 |
| Coverage of lines, branches; mutants caught | 90%, 90%; 85%, control 70% | the limits | 99.3%, 99.1%; 93.3%, control 95.0% | the same |
| Crossings, structure, `rtl`, parasitics, antennas, faults; routing, LVS, DRC (main rules) | pass; clean | the limits | pass; clean (0 router, 0 DRC violations) | the same |
| core_clk insertion with offsets; unscheduled skew (own script) | 2.7 ns or less; 0.6 ns or less at every corner | the limits, with the spare flops among the sinks | 2.449 ns; 0.473 ns slow, 0.232 ns fast, over 8,504 registers with the 100 band spare flops | the same |
| SRAM clock offset rule (own script) | hold, setup and read met, no hold cell on SRAM inputs | met at all 8 macros at both periods | met at 8 of 8, 0 hold cells on SRAM inputs | met at 8 of 8 |
| Hold-buffer share (own script) | 8% of cell area or less | the limit | 0.37% (313 buffers, 5,111 um2) | the same database |
| Timing models against the flat derated timing, every port, slow and fast (own script) | at most 5 ps above, 50 ps below | the limit at both periods | pass, slow and fast | pass, slow and fast |
| Pins, pin order, outline, macro placement, LEF | die area 3,587,423 um2 or less (goal) | release 1.1's; the LEF byte-identical to release 1.2's, or each difference listed with its cause | die 3,587,423 um2; LEF byte-identical to release 1.2's | the same layout |
| Utilization and floorplan (own script) | 52% -2/+5 points, keep-outs, pins, chains | the limit | 53.2% (floorplan basis), every item passing | the same |
| Spares (own script) | none | the floorplan check's spare grid passes; count, area and share of standard-cell area given | spare grid passes; 2,576 cells in 112 clusters, 31,092 um2, 2.28% of 1,365,615 um2 of standard cells | the same |
| Scan shift (own script) | every chain | 8 chains shift, the FLAG_LATCH flops on them, the spare flops on none | 8 chains, 9,533 flops; the 32 FLAG_LATCH flops on chains 1 (4) and 2 (28); no spare flop on a chain | the same |
| Four-state reset simulation; reset runs with assertions (own scripts) | no control output unknown; no clear between core_clk edges | the limits, the reset runs at both periods | pass; reset runs pass at 6.666 ns | reset runs pass at 7.142 ns |

The 140 MHz grade's setup slack is given by clock, because
signoff/sqm.toml holds no bound on `setup_slack_ns` (review finding R24).
The figures of releases 1.0 to 1.2 are in the Stitchwort-SQM release
history, sections 1 to 4.

## What is closed and what is open

Release 1.3 is signed off at both grades. The release run R26, `make
signoff SIGNOFF_FLAGS=--release` from an empty build in a clean clone of
commit e3de35e, gave `SIGNOFF PASS` for signoff/sqm150.toml and
signoff/sqm.toml as release runs, and every own check passed at both
periods (run record R24 to R26, section 5). The `--record` runs of both on
R26's build wrote runs/signoff.csv.

Closed for 1.3: rtl/, tb/ and model/ hold release 1.2's function as plain
sources (FLAG_LATCH in sqm_config and sqm_host_rx, and its tests). The flow
places the spare grid after global placement (flow/spares.tcl), the
floorplan check holds it, and `make ci-place` shows the check failing on a
copy with one cluster removed. The metal-only trial (`make spare-trial`)
on a copy of R26's final database took a spare inverter pair and diode
into a net, and `frozen`, `antenna` and `routing` of its scratch
configuration passed (section 6). Setup at 6.666 ns rose from release
1.2's +0.085 ns to +0.177 ns, with 9 endpoints within 0.3 ns against 21
(section 5.1). Findings S1 to S3 of the review of the respin plan are
fixed on R26 (Stitchwort-SQM design review). The specification,
interface and integration notes describe release 1.3.

Open: the aim of release 1.1's +0.192 ns at 6.666 ns, which is not a
target, was missed by 0.015 ns. Nothing else of 1.3 is open, and no
pending row stands.

## Known weaknesses

- The 150 MHz grade has little setup margin: +0.177 ns in R26, where 9
  endpoints lie within 0.3 ns, six of the ten worst behind a weak driver
  on a long net and four from placement distance, four of them from
  `u_host_tx.word_index[0]` to the host output FIFO (run record R24 to
  R26, section 5.1). R24 read +0.167 ns, and the flow timer needed a third
  ECO round in R25 and R26, so the margin varies by about 0.1 ns from run
  to run; the flow timer reads about 0.12 ns below sign-off.
- The metal-only trial timed its change with the flow's extraction in func
  mode only. A spare whose pins lie under wiring routed before the change
  may not be reachable when every other wire is held; the trial met no
  such case.
- R23's figures in the before-and-after table were noted from R23's build
  before it was lost; those not noted then (hold by corner at 7.142 ns,
  the ten worst paths one by one) are marked as not kept.
- The spare grid check uses the flow's own grid procedure
  (`spare_grid` in flow/lib.tcl), so a wrong grid in that procedure would
  pass both.
- The mutant figures vary between runs of the command on the same sources
  (27 to 28 of 30, and 19 to 20 of 20 in control logic, R14 to R26; R26:
  28 of 30 and 19 of 20). Four survivors were traced through the RTL and
  no port-level test was found, which rests on reading, not on a proof
  (release history, section 5). The command's mutant draws in R21, R23
  and R26 placed no mutant in the FLAG_LATCH logic.
- From the ports the testbench cannot tell the specified
  `flags | (latch & ~clear)` from `(flags | latch) & ~clear`, which differ
  only when a flag falls in the cycle after its clear (release history,
  section 4.4).
- The model padding is exact at an ideal input transition and 20 fF of
  output load only, and the reset-pin arcs are not padded (integration
  notes, section 9). The early clock-to-output arc relies on OpenSTA
  keeping two arcs between the same pins when their always-true conditions
  differ, which was shown with this OpenSTA only. The typical model is
  padded like the others but not checked.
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

A released version is built by a checkout of its release commit and `make
signoff`. At 1.0 and 1.0.1 this runs signoff/sqm.toml, at 1.1
signoff/sqm150.toml and signoff/sqm.toml on one build, at 1.2 it
rebuilds release 1.1 to its checksum, applies the ECO and runs that
release's two ECO configurations, and at 1.3 it builds from synthesis
with the spares and runs signoff/sqm150.toml and signoff/sqm.toml on one
build. At 1.3 the release runs were the clean `make signoff` itself, so
its release commit is its build commit. Each release, its views, runs and
weaknesses are described in the Stitchwort-SQM release history, sections 1
(1.0), 2 (1.0.1), 3 (1.1) and 4 (1.2), and release 1.3 in the run record R24 to R26.

## Tools

The project needs the installed `signoff` command, which is its sign-off.
Only `SIGNOFF PASS` counts as signed off, from `signoff run
signoff/sqm150.toml` (150 MHz grade) and `signoff run signoff/sqm.toml`
(140 MHz grade) on one build. It also needs Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module,
Python 3 with NumPy, GNU make, and the IHP SG13G2 PDK under `$PDK_ROOT`.
GNU patch is needed to build release 1.2 at its release commit. The block
is one flat level, so no separate flat-timing script is needed, and
scripts/liberty_check.tcl holds its hand-off models to the flat timing,
read as a chip reads them.

## Use

The test command, which CI runs through `.ci/run`, is:

    scripts/ci.sh

It checks the model and the test cases, runs the four-state reset
simulation and the reset runs with assertions enabled, runs the lock,
design, bench, coverage and mutant groups of signoff/sqm150.toml, and runs
`make ci-place`.

`make signoff` empties the build folder, builds the layout from synthesis
to GDS, views and offset report at `GRADE=150`, and runs `signoff run
signoff/sqm.toml` and `signoff run signoff/sqm150.toml` on that build
beside the own checks at both periods. Other targets are given in the
following table.

| Command | Result |
|---|---|
| `make synth`, `make spares`, `make place` | build/sqm/synth.v, 4_1_spares.odb (the spare clusters after global placement), 5_place.odb |
| `make cts`, `make route` | build/sqm/6_cts.odb, 7_route.odb |
| `make final` | final.odb, after the repair rounds on the routed database |
| `make views` | final.gds and build/sqm/views/: netlist, LEF, SPEF and Liberty per corner, SDC, spare list |
| `make release-views` | copies the built LEF, Liberty models and spare list to views/ |
| `make ci-place` | the spare stage, the floorplan and spare checks, the spare check failing on a copy with one cluster removed, and `signoff run --early` |
| `make own-checks` | every own check on the build as it stands, the period-dependent ones at each grade |
| `make check-clock` | insertion, skew and SRAM offset rule on the final database at each grade |
| `make check-liberty` | the Liberty models against the flat final database, slow and fast, at each grade |
| `make check-hold-share` | hold-buffer share of the final database |
| `make offset-report`, `make offset-table` | the offset report from the clock reports of `GRADE`, in build/sqm/offsets/, and its copy to constraints/sqm_offsets.sdc |
| `make four-state`, `make reset-assert`, `make scan-shift` | the project's own simulations, the reset runs at each grade |
| `make picture`, `make density-picture`, `make clock-picture`, `make spare-picture` | build/sqm/place.png, density.png, clock.png, and spares.png (the final layout with every spare cell marked) |
| `make path-causes` | worst setup by path group, the host read paths, and the endpoints within `CAUSES_MARGIN` (0.3 ns) by cause, at `CAUSES_GRADE` (default `GRADE`) on the sign-off run's slow extraction, without rebuilding a stage |
| `make spare-trial`, `make spare-trial-signoff` | the metal-only trial on a copy of the final database in build/sqm/spare_trial/, and its `frozen`, `antenna` and `routing` checks (signoff/sqm_spare_trial.toml) |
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
| constraints/ | SDC by mode, the `core_clk` period of each speed grade, the offset report |
| flow/ | Yosys and OpenROAD scripts, settings by stage |
| scripts/ | Floorplan check, CI steps, clock and hold-share reports, own simulations, pictures, generators |
| signoff/ | Sign-off configurations of both speed grades, their shared parts and the specification's limits |
| doc/ | Specification, interface, integration notes, design review, release history |
| views/ | Released LEF, Liberty models and spare list |
| runs/ | Runs table and run records |
