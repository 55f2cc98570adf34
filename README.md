# Stitchwort-SQM

Stitchwort-SQM is the signal quality monitor, with adaptive interference
notching, of a GBAS ground reference receiver chip. It takes 12-bit complex
samples from the front end, blanks pulses, notches narrowband interference
in a 256-point transform with 50% overlap, correlates 12 satellite channels
at five code offsets, and sends 1 ms dumps and one quality flag per
satellite to the host processor. It is one flat block, `sqm`, in IHP SG13G2
with eight kit SRAMs and about 66,000 cells, in two speed grades of its core
clock on one layout: 150 MHz and 140 MHz.

Release 1.4 is the current release. It is a power recovery respin that
also mends a fault of every earlier release. It rebuilds the layout from
synthesis with release 1.3.1's function folded into the RTL
(NOTCH_MEASURE and its four flops are ordinary RTL and scan flops, ID
stays 0x53514D02) and takes power out with clock gates written in the RTL,
a clock tree built for power and a sizing recovery stage after routing.
Its packet builder keeps each DUMP, FLAG and STATUS packet until the host
has taken the packet's last word, so a host reset no longer loses a packet
that was waiting in the output FIFO or cut at the port. Releases 1.0 to
1.3.1 let a packet go when its last word entered the FIFO. Every output
port is cycle-exact against the folded RTL with that same change, and
ports, pins, outline, macro placement, power grid, spare grid and clock
plan are release 1.3.1's. Release 1.4 was signed off by R40, one `make
signoff` from an empty build: 57.84 mW at 6.666 ns and 58.00 mW at
7.142 ns, against 101.19 and 98.40 mW in release 1.3.1, with setup
+0.195 ns at 150 MHz.

![Clock networks of R40's final layout, clock gates marked](runs/r40_clock.png)

The picture is the clock network of R40's final layout: `core_clk` in
blue with its trunk across the middle of the strip, `host_clk` in green
at the north-east host pins and `fe_clk` in red at the south-west
front-end pins, with buffers as dots and the 139 clock gates and clones
(103 on `core_clk`, 20 on `host_clk`, 16 on `fe_clk`) as diamonds. Most
registers hang on gated trees that start at a gate beside a tap of the
trunk or on a gate feed. The north macro row holds u_fill, u_work0,
u_bin_power and u_context, the south row u_work1, u_output, u_threshold
and u_metric_store.

## Targets and results

Release 1.4 is signed off when one `make signoff` from an empty build
gives `SIGNOFF PASS` for signoff/sqm150.toml (6.666 ns) and
signoff/sqm.toml (7.142 ns) with every own check passing at both periods,
and the power goals of both configurations are met. The locked limits are
the specification's. The targets of 1.4, the figures of its release run
R40 and those of release 1.3.1 (R28) are given in the following table.
R40 is `make signoff SIGNOFF_FLAGS=--record` from an empty build in a
clean clone of 1b5218b (GRADE=150, 8 threads), followed by `signoff run
--release` of both configurations on its build from a clean checkout of
the release commit (run record R39 and R40).

| Target | Limit | Release 1.4 target | R40, 150 MHz (sqm150) | R40, 140 MHz (sqm) | Release 1.3.1 (R28), 150 / 140 MHz |
|---|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | both configurations on one build, every own check passing at both periods | SIGNOFF PASS (31 passed; `--release` 32 passed) | SIGNOFF PASS (31 passed; `--release` 32 passed) | SIGNOFF PASS |
| Power on the workload (goal `power_mw`) | none | at most 91.0 mW at 6.666 ns, 90.5 mW at 7.142 ns; 86.0 mW the aim | 57.84 mW (goal and aim met) | 58.00 mW (goal met) | 101.19 / 98.40 mW |
| Function | testbench on RTL and both netlists, equivalence | locked bench and cases on RTL and netlists; `equiv`, `rtl`; every output cycle-exact against the folded RTL with the packet release of 1.4 | bench 18 items (every DUMP and FLAG packet after host resets), gate-level, `equiv` and `rtl` pass; `make lockstep` 12 of 12 runs in lockstep | the same | the same on 1.3.1's patched copy; a host reset could lose a DUMP, FLAG or STATUS packet |
| Setup, every mode, slow corner, 5% OCV | slack >= 0 | +0.085 ns or more at 6.666 ns (goal), +0.177 ns the aim; 0 or more at 7.142 ns | +0.195 ns (goal and aim met) | +0.671 ns | +0.177 / +0.653 ns |
| Hold, every mode and corner | slack >= 0 | 0 or more | +0.047 ns | +0.047 ns | +0.058 ns |
| Clock pin slew (typical); slew, capacitance, fanout | 150 ps; Liberty and SDC limits | the limits | 130.1 ps at `u_blanker.magnitude_i[6]`; every electrical limit met | the same | 92.7 ps |
| core_clk insertion with offsets; unscheduled skew (own script) | 2.7 ns or less; 0.6 ns or less at every corner | the limits | 2.584 ns; 0.484 ns slow, 0.243 ns fast | the same | 2.449 ns; 0.473, 0.232 ns |
| SRAM clock offset rule (own script) | hold, setup and read met, no hold cell on SRAM inputs | met at all 8 macros at both periods | met at 8 of 8 | met at 8 of 8 | met at 8 of 8 |
| Hold-buffer share; static IR drop per rail | 8% or less; 3% or less | the limits | 0.83%; 0.089 / 0.089% | 0.83%; 0.084 / 0.084% | 0.37%; 0.112 / 0.106% |
| Standard-cell area (goal `cell_area_um2`) | none | no more than 1,365,615 um2 | 1,361,400 um2 (goal met) | the same | 1,365,615 um2 |
| Throughput (bench_hop_cycles) | 2,048 or less | the limit | 2,048 | 2,048 | 2,048 |
| Coverage of lines, branches; mutants caught | 90%, 90%; 85%, control 70% | the limits | 99.3%, 99.0%; 86.7%, control 90.0% | the same | 99.3%, 99.1%; 93.3%, control 95.0% |
| Pins, pin order, outline, macro placement, power grid; LEF | none | 1.3's; LEF byte-identical to 1.3's | floorplan check passes; LEF byte-identical (`rebuilt` passes) | the same | the same |
| Spares (own script) | none | 112 clusters on 1.3's grid, none in use | 112 of 112, none in use | the same | 14 in use (the ECO) |
| Scan shift (own script) | every chain | 8 chains through every gate; every flop but the spares on a chain, NOTCH_MEASURE's four included | 8 chains, 9,618 flops | the same | 9,533 flops, the ECO's 4 on none |
| Timing models against the flat derated timing; four-state and reset runs (own scripts) | at most 5 ps above, 50 ps below; no control output unknown, no clear between core_clk edges | the limits at both periods | pass | pass | pass |

## What is closed and what is open

Release 1.4 is signed off, and nothing of it is open: tb/pending holds
only its lock row. Its known weaknesses are listed in the next section.

Closed for 1.4:
- The packet builder keeps each DUMP, FLAG and STATUS packet until the
  host has taken its last word (specification, section 2.2), so a packet
  cut at the port or waiting in the output FIFO at a host reset is sent
  again whole, once, and a STATUS packet is pending until taken. The
  locked bench's host reset runs require every DUMP and FLAG packet and
  pass at 6.666 and 7.142 ns on the RTL (the RTL before the mend: 14 of 16
  DUMP packets) and in R40's gate-level runs; the reset runs with the
  RTL's assertions pass.
- The RTL holds 1.3.1's function (NOTCH_MEASURE folded in, ID
  0x53514D02) with the packet release, and the locked bench and cases
  pass on it (18 bench items, bench_hop_cycles 2,048), as do gate-level
  simulation, `equiv` and `rtl` on R40's netlists.
- Every output port is cycle-exact against the folded RTL of 1.3.1 with
  the same packet release applied: `make lockstep` runs all 12 bench runs
  on both RTLs and compares every output at every clock edge, and `make
  lockstep-fault` shows it failing on a clock gate that misses one load
  cycle. Both run in CI. Before the reference had the change, workload,
  all12 and dump25 were already cycle-exact, so their dump and flag
  traffic is unchanged.
- 125 clock gates written in the RTL, chosen by how often each register's
  value changes, with the SRAM capture registers of the rarely read ports
  gated beside their macros (finding W2), and the transform's and
  correlator's gates closing between hops only after the frame's last
  write-back and output write.
- The breakdown of 1.3.1, of the folded baseline (R29) and of 1.4 (R30) by
  class, unit, clock gate, flop class, SRAM duty and switching net, and
  the own estimate's offset against sign-off (run record R29 to R32).
- Power on the workload: 57.84 mW at 6.666 ns and 58.00 mW at 7.142 ns in
  R40, against goals of 91.0 and 90.5 mW and the baseline's 101.90 and
  99.05 mW (R29), with setup met at both grades (+0.195 and +0.671 ns)
  and hold at +0.047 ns. The cell area is 1,361,400 um2 (goal 1,365,615
  um2).
- Clock-pin slew: the tree stage clones a gate of fewer than 24 registers
  spread over more than 900 um into each quarter that holds two or more
  of them. u_clear_sweep's gate, whose leaves drove four registers across
  1.8 mm and broke the 150 ps limit at 225 ps in R37, is split into three,
  and R40's worst register clock pin is 130 ps at the typical corner.
- Own clock report at both periods in R40: insertion 2.584 ns, skew 0.484
  ns at the slow corner and 0.243 ns at the fast one, every clock net
  within fanout 8, the SRAM offset rule met at all 8 macros. The tree
  stage regroups gate feeds by direction, relieves a hub over the fanout
  limit and trims late and early leaves, and the recovery round trims the
  earliest leaves again on the routed wires (flow/clock_trim.tcl), whose
  cells are tied to the supplies.
- The shift round puts a buffer ahead of an SRAM input whose slew is over
  0.55 ns and whose driver has no larger size (R37's u_threshold
  A_ADDR[3]), and R40's worst SRAM input slew is 0.357 ns at the typical
  corner against 0.476 ns.
- `crossings`: the count of packet ends taken at the host port
  (`host_ends_gray`) is listed in signoff/sqm_common.toml as a
  synchronizer.
- The recovery stage sizes cells down after routing only where 0.8 ns of
  setup slack remains at 6.666 ns (finding W3), and prints its moves, the
  slack histogram and its estimate before and after.

Open for 1.4: nothing.

## Known weaknesses

- The second and third repair rounds crashed in R39 and R40 (signal 11
  in the resizer's buffer removal after RSZ-0075, makeBufferedNet failed)
  and handed their input on through the Makefile's eco_round fallback, as
  in R29 and R37. The first round and the setup round closed setup alone
  (+0.077 ns on the flow's timer, +0.195 ns at sign-off). A flow change
  that moves the routed database can make the rounds behave otherwise.
- The leaf trim of the tree stage works on the placement estimate, and
  routing moves the early registers 0.05 to 0.10 ns more than the late ones
  (R34 to R36); the trim's window and the routed trim's 0.50 ns spread
  were set from those runs, so R40's skew margin (0.116 ns at the slow
  corner) rests on them.
- The recovery stage checks the slack at a resized cell's own output, so
  a path through its input net can lose slack: in R30 one endpoint went
  from over 0.8 ns to between 0.5 and 0.8 ns.
- The parser gate's malformed term, the transform's control gate and the
  gated SRAM capture registers rest on the schedule and on reasoning as
  well as on the lockstep runs: the control gate's enable is exact only
  for the schedule's pass and parity edges, and a gated capture register
  holds its own start value until its port's first read.
- The packet release rests on the flush lasting longer than the
  synchronizer of the count of packet ends, so that the count has settled
  when the flush ends; the host reset runs and the lockstep runs cover it
  in simulation, and no formal proof was run.
- Mutants that survive the locked bench on the 1.4 RTL include the
  `~scan_mode` term of a gated capture port's read strobe
  (u_context), which no functional run can see. The bench is locked, so
  no test was added.
- The correlator's pipeline and step gates are open in 0.655 of the
  cycles, above the plan's rule of about half; they were kept because
  their enables are exact.
- The own power estimate reads the combinational power 30 to 39 mW high,
  since the timer propagates activity through the logic, so only its
  sequential and clock figures are used to judge a change.
- Release 1.3.1 and earlier releases can lose a DUMP, FLAG or STATUS
  packet at a host reset. Their figures and weaknesses stand in the
  release history and run records; 1.3.1's own timing models stay at its
  release commit.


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

A released version is built by a checkout of its release commit and `make
signoff`. At 1.0 and 1.0.1 this runs signoff/sqm.toml, at 1.1
signoff/sqm150.toml and signoff/sqm.toml on one build, at 1.2 it
rebuilds release 1.1 to its checksum, applies the ECO and runs that
release's two ECO configurations, and at 1.3 it builds from synthesis
with the spares and runs signoff/sqm150.toml and signoff/sqm.toml on one
build. At 1.3.1 (release commit f554c00) it rebuilds release 1.3 to its
checksum, applies the metal-only ECO of eco/ and runs
signoff/sqm150_eco.toml and signoff/sqm_eco.toml on the ECO database. The
scripts, patches and sign-off configurations of the ECOs of 1.2 and 1.3.1
are kept in archive/, outside the build and CI, and run only at those
releases' commits (47fc1eb and f554c00), where their Makefile targets and
ECO views stand. At 1.4 it builds from
synthesis and runs signoff/sqm150.toml and signoff/sqm.toml on one build,
as at 1.3. Each release, its views, runs and weaknesses are described in
the Stitchwort-SQM release history, sections 1 (1.0), 2 (1.0.1), 3 (1.1)
and 4 (1.2), release 1.3 in the run record R24 to R26, release 1.3.1 in
the run record R27 and R28, and release 1.4 in the run records R29 to R32, R33 to R38, and R39 and R40.

## Tools

The project needs the installed `signoff` command, which is its sign-off.
Only `SIGNOFF PASS` counts as signed off, from `signoff run
signoff/sqm150.toml` (150 MHz grade) and `signoff run signoff/sqm.toml`
(140 MHz grade) on one build. It also needs Yosys (with `read_slang`),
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
| `make final` | final.odb, after the recovery stage (7_1_recover.odb), the repair rounds and the setup round (8_2c_eco.odb) on the routed database |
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
| `make lockstep`, `make lockstep-fault` | every bench run with the RTL and the folded RTL with the packet release of 1.4 (tests/lockstep/sqm_ref.sv, from commit a3e61cf and tests/lockstep/ref_packet_release.patch) driven by the same stimulus and every output port compared at every clock edge; and the same run on a copy with one clock gate that misses a load cycle, which must fail |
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
| views/ | Released LEF, Liberty models and spare list of the current release (1.4) |
| runs/ | Runs table and run records |
| archive/ | Scripts, patches and sign-off configurations of the ECOs of releases 1.2 and 1.3.1, which run at their release commits; read by no build or CI step |
