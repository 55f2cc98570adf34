# Stitchwort-SQM

Stitchwort-SQM is the signal quality monitor, with adaptive interference
notching, of a GBAS ground reference receiver chip. It takes 12-bit complex
samples from the front end, blanks pulses, notches narrowband interference
in a 256-point transform with 50% overlap, correlates 12 satellite channels
at five code offsets, and sends 1 ms dumps and one quality flag per
satellite to the host processor. It is one flat block, `sqm`, in IHP SG13G2
with eight kit SRAMs and about 66,000 cells, in two speed grades of its core
clock on one layout: 150 MHz and 140 MHz.

Release 1.4.1 is the current release. It is a metal-only ECO on the final
database of release 1.4 that mends the order of packets after a host reset:
no packet starts in the core clock cycle in which a host flush ends, so the
DUMP packet of a dump always leaves ahead of its FLAG packet. In release 1.4
the arbiter could start a FLAG packet in that cycle while the DUMP packet
that the flush returned was still marked as written. One spare OR2 gate is
taken into use and four nets are rerouted on Metal1 to Metal5; no cell is
added, removed, resized or moved, and the LEF is release 1.4's. The RTL of
release 1.4 stays in rtl/, and the change is eco/rtl.patch, which make
applies to a copy. Release 1.4.1 was signed off by R43, one `make
signoff` from an empty build, which rebuilds release 1.4 to its checksum
and applies the ECO: setup +0.195 ns at 150 MHz and +0.671 ns at 140 MHz,
hold +0.047 ns, and 57.84 / 58.00 mW, as in release 1.4.

![Final layout of R43 with the spare in use and the rerouted nets](runs/r43_eco.png)

The picture is R43's final layout: the eight SRAMs in their north and
south rows (u_fill, u_work0, u_bin_power and u_context to the north,
u_work1, u_output, u_threshold and u_metric_store to the south), the 112
spare clusters in grey, the spare OR2 in use in red and the four rerouted
nets in blue, east of the middle of the strip beside the host port logic.
The block is one flat level with about 66,500 cells and a core clock tree
of 139 clock gates and clones, release 1.4's.

## Targets and results

Release 1.4.1 is signed off when one `make signoff` from an empty build,
which rebuilds release 1.4 to its final DEF checksum and applies the ECO,
gives `SIGNOFF PASS` for signoff/sqm150_eco.toml (6.666 ns) and
signoff/sqm_eco.toml (7.142 ns) with every own check passing at both
periods. Both configurations include the locked limits, which are the
specification's, a [frozen] table that allows only the ECO's nets to
change, and release 1.4's figures as goals. The targets of 1.4.1, the
figures of its release run R43 and those of release 1.4 (R40) are given in
the following table. R43 is `make signoff SIGNOFF_FLAGS=--record` from an
empty build in a clean clone of 0ab2dfe (GRADE=150, 8 threads), followed by
`signoff run --release` of both configurations on its build from a clean
checkout of the release commit (run record R41 to R43).

| Target | Limit | Release 1.4.1 target | R43, 150 MHz (sqm150_eco) | R43, 140 MHz (sqm_eco) | Release 1.4 (R40), 150 / 140 MHz |
|---|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | both ECO configurations on the ECO database, every own check passing at both periods | SIGNOFF PASS (32 passed; `--release` 33 passed) | SIGNOFF PASS (32 passed; `--release` 33 passed) | SIGNOFF PASS (31 passed; `--release` 32 passed) |
| Function | testbench on RTL and both netlists, equivalence | locked bench and cases on the patched RTL and the netlists, each FLAG packet after the DUMP packet of its dump; `equiv`, `rtl`; every output cycle-exact against the folded RTL with the same mend | bench 18 items, gate-level, `equiv` and `rtl` pass; `make lockstep` 12 of 12 runs in lockstep | the same | a FLAG packet could leave ahead of its dump's DUMP packet after a host reset (host_reset_out fails on the locked bench) |
| Metal-only change (goals `cells_added`, `cells_removed`, `cells_resized`, `cells_moved`; `frozen`) | none | no cell added, removed, resized or moved; only the ECO's nets rewired | 0, 0, 0, 0; `frozen` passes (4 nets changed, 1 spare in use) | the same | - |
| Power on the workload (goal `power_mw`) | none | at most 91.0 mW at 6.666 ns, 90.5 mW at 7.142 ns | 57.84 mW | 58.00 mW | 57.84 / 58.00 mW |
| Setup, every mode, slow corner, 5% OCV (goal `setup_slack_ns`) | slack >= 0 | release 1.4's: +0.195 ns at 6.666 ns, +0.671 ns at 7.142 ns | +0.195 ns | +0.671 ns | +0.195 / +0.671 ns |
| Hold, every mode and corner (goal `hold_slack_ns`) | slack >= 0 | release 1.4's: +0.047 ns | +0.047 ns | +0.047 ns | +0.047 ns |
| Clock pin slew (typical); slew, capacitance, fanout | 150 ps; Liberty and SDC limits | the limits | 130.1 ps; every electrical limit met | the same | 130.1 ps |
| core_clk insertion with offsets; unscheduled skew (own script) | 2.7 ns or less; 0.6 ns or less at every corner | the limits | 2.584 ns; 0.484 ns slow, 0.243 ns fast | the same | 2.584 ns; 0.484, 0.243 ns |
| SRAM clock offset rule (own script) | hold, setup and read met, no hold cell on SRAM inputs | met at all 8 macros at both periods | met at 8 of 8 | met at 8 of 8 | met at 8 of 8 |
| Hold-buffer share; static IR drop per rail | 8% or less; 3% or less | the limits | 0.83%; 0.089% | 0.83%; 0.084% | 0.83%; 0.089 / 0.084% |
| Standard-cell area (goal `cell_area_um2`) | none | no more than release 1.4's 1,361,437 um2 | 1,361,437 um2 | the same | 1,361,437 um2 |
| Throughput (bench_hop_cycles) | 2,048 or less | the limit | 2,048 | 2,048 | 2,048 |
| Coverage of lines, branches; mutants caught | 90%, 90%; 85%, control 70% | the limits | 99.3%, 99.0%; 86.7%, control 90.0% | the same | the same |
| Pins, pin order, outline, macro placement, base layers; LEF | none | release 1.4's; LEF byte-identical to 1.4's | `frozen` passes; LEF byte-identical (`rebuilt` passes) | the same | 1.3's |
| Spares (own script) | none | 112 clusters on 1.3's grid, the ECO's listed in use | 112 of 112, 1 in use (spare_20_3_or_0) | the same | none in use |
| Scan shift (own script) | every chain | 8 chains through every gate | 8 chains, 9,618 flops | the same | the same |
| Timing models against the flat derated timing; four-state and reset runs (own scripts) | at most 5 ps above, 50 ps below; no control output unknown, no clear between core_clk edges | the limits at both periods | pass | pass | pass |

## What is closed and what is open

Release 1.4.1 is signed off, and nothing of it is open: tb/pending holds
only its lock row. Its known weaknesses are listed in the next section.

Closed for 1.4.1:
- No packet starts in the core_clk cycle in which a host flush ends
  (specification, section 2.2), so the first packet after a flush is
  chosen in priority order over every source that the flush returned.
  The locked bench checks in every run that each FLAG packet follows the
  DUMP packet of its dump, and its host_reset_out run cuts a DUMP after
  its header and two payload words with a 1 us host reset in which its
  FLAG becomes pending. That run failed at both periods on release 1.4's
  RTL with "FLAG 0x8303001c left before the DUMP packet of its dump", and
  passes on the patched RTL, in R43's gate-level runs and in the reset
  runs with the RTL's assertions at 6.666 and 7.142 ns.
- The lockstep reference carries the same mend in
  tests/lockstep/ref_packet_release.patch, and `make lockstep` runs all 12
  bench runs on the patched copy in lockstep with it. The unpatched RTL of
  release 1.4 leaves lockstep in host_reset_out at 163,965.56 ns, where it
  sends the FLAG header 0x8303001c in place of the DUMP header 0x820a031c.
- The ECO widens the `sending` input of the boundary's NOR3 with an OR2
  of `flush_q`, on spare_20_3, and leaves the NOR3's flush input, the
  critical one with 0.10 ns of setup slack at 6.666 ns, as it was. An AND
  behind the NOR3, tried first, would have cost that path 0.32 ns. The
  builder's clock enable shares the NOR3, so eco/rtl.patch also enables
  the builder's clock in the cycle in which a flush ends, where every
  builder register holds; `equiv` and `rtl` prove the netlist against the
  patched RTL.
- Release 1.4's setup, hold, power and cell area stand as goals of both ECO
  configurations and are met, as are the metal-only goals and `frozen`.

Release 1.4's own items stay closed as its run record R39 and R40 gives
them: the packet release, the power respin (57.84 / 58.00 mW against
101.19 / 98.40 mW in release 1.3.1), the clock-pin slew rule, the clock
report at both periods and the crossings listing of `host_ends_gray`.

Open for 1.4.1: nothing. The configurations of release 1.4
(signoff/sqm150.toml and signoff/sqm.toml) still judge the frozen RTL in
rtl/, on which the locked bench's host_reset_out run fails; they serve
only to rebuild the base and are run by neither `make signoff` nor CI.

## Known weaknesses

- The ordering after a host reset rests on simulation: the locked bench's
  host reset runs, the reset runs with assertions and the lockstep runs.
  No formal proof of the packet order was run, as none was for the packet
  release of 1.4, which rests on the flush lasting longer than the
  synchronizer of the count of packet ends.
- The ECO's OR2 stands 52 um from the boundary's NOR3 and takes `flush_q`
  from a register about 200 um away. On the ECO stage's own extraction at
  6.666 ns its `flush_q` input keeps 0.48 ns of setup slack and its
  `sending` input 0.67 ns, where the NOR3's `sending` input had 0.97 ns.
  The builder's clock gate opens for one more cycle after each host
  flush; the workload run has no host reset, so its power is unchanged.
- The base rebuild inside `make signoff` repeats release 1.4's flow, whose
  second and third repair rounds crash (signal 11 in the resizer's buffer
  removal after RSZ-0075) and hand their input on through the Makefile's
  eco_round fallback, as in R29, R37, R39, R40 and R43. The base's checksum is
  checked before the ECO, so a change in that behaviour stops the run.
- The base rebuild is not reproducible under load. R42 ran beside CI and
  two bench runs, and its detailed placement mirrored three cells otherwise
  than R39 and R40, so its base left release 1.4's layout and it was
  stopped. R43 ran alone and matched R40 at every stage. `make signoff`
  for this release should run with nothing else on the machine.
- The leaf trim of the tree stage works on the placement estimate, and
  routing moves the early registers 0.05 to 0.10 ns more than the late ones
  (R34 to R36); the trim's window and the routed trim's 0.50 ns spread
  were set from those runs, so the skew margin (0.116 ns at the slow
  corner) rests on them.
- The recovery stage checks the slack at a resized cell's own output, so
  a path through its input net can lose slack: in R30 one endpoint went
  from over 0.8 ns to between 0.5 and 0.8 ns.
- The parser gate's malformed term, the transform's control gate and the
  gated SRAM capture registers rest on the schedule and on reasoning as
  well as on the lockstep runs: the control gate's enable is exact only
  for the schedule's pass and parity edges, and a gated capture register
  holds its own start value until its port's first read.
- Mutants that survive the locked bench include the `~scan_mode` term of a
  gated capture port's read strobe (u_context), which no functional run
  can see. The bench is locked, so no test was added.
- The correlator's pipeline and step gates are open in 0.655 of the
  cycles, above the plan's rule of about half; they were kept because
  their enables are exact.
- The own power estimate reads the combinational power 30 to 39 mW high,
  since the timer propagates activity through the logic, so only its
  sequential and clock figures are used to judge a change.
- Release 1.4 can send a FLAG packet ahead of its dump's DUMP packet after
  a host reset, and release 1.3.1 and earlier releases can lose a DUMP,
  FLAG or STATUS packet at a host reset. Their figures and weaknesses stand
  in the release history and run records; their own timing models stay
  at their release commits.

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
| 1.4 | 427a3b9 | 1b5218b | 2026-12-26 | R40 | Layout rebuilt from synthesis for power (57.84 / 58.00 mW against 101.19 / 98.40 mW) with release 1.3.1's function in the RTL, clock gates written in the RTL and a new clock tree; DUMP, FLAG and STATUS packets kept until the host has taken their last word, so a host reset loses none; pins, outline, macro placement and LEF unchanged |
| 1.4.1 | cb4dfdf | 0ab2dfe | 2026-12-27 | R43 | No packet starts in the cycle in which a host flush ends, so a FLAG packet no longer leaves ahead of its dump's DUMP packet after a host reset; a metal-only ECO on release 1.4's spare cells: 1 spare rewired, 4 nets rerouted on Metal1 to Metal5, no cell added, removed, resized or moved; base layers, pins, outline, LEF and release 1.4's setup, hold and power unchanged |

A released version is built by a checkout of its release commit and `make
signoff`. At 1.0 and 1.0.1 this runs signoff/sqm.toml, at 1.1
signoff/sqm150.toml and signoff/sqm.toml on one build, at 1.2 it rebuilds
release 1.1 to its checksum, applies the ECO and runs that release's two
ECO configurations, and at 1.3 it builds from synthesis with the spares
and runs signoff/sqm150.toml and signoff/sqm.toml on one build. At 1.3.1
(release commit f554c00) it rebuilds release 1.3 to its checksum, applies
the metal-only ECO of eco/ and runs signoff/sqm150_eco.toml and
signoff/sqm_eco.toml on the ECO database. The scripts, patches and
sign-off configurations of the ECOs of 1.2 and 1.3.1 are kept in archive/,
outside the build and CI, and run only at those releases' commits (47fc1eb
and f554c00), where their Makefile targets and ECO views stand. At 1.4 it
builds from synthesis and runs signoff/sqm150.toml and signoff/sqm.toml on
one build, as at 1.3. At 1.4.1 it rebuilds release 1.4 to its checksum,
applies the metal-only ECO of eco/ (flow/eco_packet_start.tcl) and runs
signoff/sqm150_eco.toml and signoff/sqm_eco.toml on the ECO database. Each
release, its views, runs and weaknesses are described in the
Stitchwort-SQM release history, sections 1 (1.0), 2 (1.0.1), 3 (1.1) and 4
(1.2), release 1.3 in the run record R24 to R26, release 1.3.1 in the run
record R27 and R28, release 1.4 in the run records R29 to R32, R33 to R38,
and R39 and R40, and release 1.4.1 in the run record R41 to R43.

## Tools

The project needs the installed `signoff` command, which is its sign-off.
Only `SIGNOFF PASS` counts as signed off, from `signoff run
signoff/sqm150_eco.toml` (150 MHz grade) and `signoff run
signoff/sqm_eco.toml` (140 MHz grade) on the ECO database. It also needs Yosys (with `read_slang`),
OpenROAD, Verilator with a C++ compiler, Icarus Verilog, KLayout with its
Python module, Python 3 with NumPy, GNU make, git (the lockstep check
rebuilds its reference from the folded RTL's commit and a patch) and the
IHP SG13G2 PDK under `$PDK_ROOT`. The block is one flat level, so no
separate flat-timing script is needed, and scripts/liberty_check.tcl holds
its hand-off models to the flat timing, read as a chip reads them.

## Use

The test command, which CI runs through `.ci/run`, is:

    scripts/ci.sh

Side by side it runs `make ci-place` (the flow through global placement
and the spare stage, the floorplan and spare checks with their planted
faults, and `signoff run --early`), the four-state reset simulation, the
reset runs with assertions, `make lockstep` and `make lockstep-fault`, the
checks of the model and the test cases, and the lock, design, bench,
coverage and mutant groups of signoff/sqm150_eco.toml. `make eco-src` runs
first and writes the patched copy (build/eco_src) that the simulations
and the ECO configuration read; the flow lane builds the base.

`make signoff` empties the build folders, builds release 1.4 from
synthesis to its final database at `GRADE=150` in build/sqm and checks its
final DEF against eco/release_1_4_final_def.md5, then builds the ECO in
build/sqm_eco (synthesis of the patched copy, the ECO stage, the final
database, GDS, views and offset report), compares its DEF with the base's
(only the ECO's nets may differ), and runs `signoff run
signoff/sqm_eco.toml` and `signoff run signoff/sqm150_eco.toml` beside the
own checks at both periods on the ECO database (`SIGNOFF_FLAGS` passes
flags such as `--record` to both sign-off runs). `make signoff-base` is
release 1.4's sign-off of the base alone.
Other targets are given in the following table.

| Command | Result |
|---|---|
| `make synth`, `make spares`, `make place` | build/sqm/synth.v, 4_1_spares.odb (the spare clusters after global placement), 5_place.odb |
| `make cts`, `make route` | build/sqm/6_cts.odb, 7_route.odb |
| `make final` | final.odb, after the recovery stage (7_1_recover.odb), the repair rounds and the setup round (8_2c_eco.odb) on the routed database |
| `make views` | final.gds and build/sqm/views/: netlist, LEF, SPEF and Liberty per corner, SDC, spare list |
| `make release-views` | copies the built LEF, Liberty models and spare list to views/ (with `BUILD=build/sqm_eco`, to views/eco/) |
| `make BUILD=build/sqm_eco eco`, `make BUILD=build/sqm_eco views` | the ECO stage on build/sqm's final database (8_3_eco.odb, with the edit, the held-net route and the splice in build/sqm_eco/eco_packet_start/), and the ECO's final database, GDS and views |
| `make BUILD=build/sqm_eco eco-compare`, `make BUILD=build/sqm_eco eco-picture` | the ECO's final DEF against the base's, and the final layout with the spare in use and the rerouted nets |
| `make eco-src`, `make base-checksum` | the patched copy of rtl/, tb/, model/ and tests/cases/ in build/eco_src, and the base's final DEF checksum against release 1.4's |
| `python3 scripts/frozen_table.py build/sqm_eco/eco_packet_start/changed_reasons.txt signoff/sqm_eco_frozen.toml` | regenerates the ECO configurations' [frozen] table from the ECO stage's changed nets |
| `make ci-place` | the spare stage, the floorplan and spare checks, `make spare-faults` on the placed database, and `signoff run --early` |
| `make own-checks` | every own check on the build as it stands, the period-dependent ones at each grade |
| `make check-clock` | insertion, skew and SRAM offset rule on the final database at each grade |
| `make check-liberty` | the Liberty models against the flat final database, slow and fast, at each grade |
| `make check-hold-share` | hold-buffer share of the final database |
| `make offset-report`, `make offset-table` | the offset report from the clock reports of `GRADE`, in build/sqm/offsets/, and its copy to constraints/sqm_offsets.sdc (with `BUILD=build/sqm_eco`, to constraints/sqm_offsets_eco.sdc) |
| `make four-state`, `make reset-assert`, `make scan-shift` | the project's own simulations, the reset runs at each grade |
| `make picture`, `make density-picture`, `make clock-picture`, `make spare-picture` | build/sqm/place.png, density.png, clock.png, and spares.png (the final layout with every spare cell marked) |
| `make path-causes` | worst setup by path group, the host read paths, and the endpoints within `CAUSES_MARGIN` (0.3 ns) by cause, at `CAUSES_GRADE` (default `GRADE`) on the sign-off run's slow extraction, without rebuilding a stage |
| `make spare-trial`, `make spare-trial-signoff` | the metal-only trial on a copy of the final database in build/sqm/spare_trial/, and its `frozen`, `antenna` and `routing` checks (signoff/sqm_spare_trial.toml) |
| `make lockstep`, `make lockstep-fault` | every bench run with the patched RTL of build/eco_src and the folded RTL with the packet release of 1.4.1 (tests/lockstep/sqm_ref.sv, from commit a3e61cf and tests/lockstep/ref_packet_release.patch) driven by the same stimulus and every output port compared at every clock edge; and the same run on a copy with one clock gate that misses a load cycle, which must fail |
| `make lockstep-activity` | the workload run alone, with the open share of every clock gate and the change rate of each register group in build/lockstep_activity/activity.tsv |
| `SQM_ODB=... SQM_OUT=... openroad -no_init -exit scripts/clock_arrivals.tcl`, then `python3 scripts/clock_arrival_summary.py FILE` | every `core_clk` register's clock arrival at the slow corner with its leaf, gate and feed (a placed database on the tree stage's estimate, a routed one on the parasitics in `SQM_SPEF`), and their spread by gate |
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
| rtl/ | SystemVerilog, one module per file, as released in 1.4 |
| eco/ | The ECO's RTL patch and release 1.4's final DEF checksum |
| tb/ | Testbench |
| model/ | Bit-exact reference model and case generator |
| tests/cases/ | Generated test cases |
| tests/faults/ | Deliberate faults that the sign-off configuration plants |
| tests/four_state/ | Bench of the four-state reset simulation |
| tests/lockstep/ | Cycle-exact check: the folded RTL as reference (generated), the wrapper, cell models, the planted fault |
| constraints/ | SDC by mode, the `core_clk` period of each speed grade, the offset reports of releases 1.4 and 1.4.1 |
| flow/ | Yosys and OpenROAD scripts, settings by stage |
| scripts/ | Floorplan check, CI steps, clock and hold-share reports, own simulations, pictures, generators |
| signoff/ | Sign-off configurations of both speed grades for release 1.4 and for the ECO, their shared parts, the [frozen] table and the specification's limits |
| doc/ | Specification, interface, integration notes, design review, release history |
| views/ | Released LEF, Liberty models and spare list of release 1.4, and under views/eco/ those of the current release (1.4.1) |
| runs/ | Runs table and run records |
| archive/ | Scripts, patches and sign-off configurations of the ECOs of releases 1.2 and 1.3.1, which run at their release commits; read by no build or CI step |
