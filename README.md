# Stitchwort-SQM

Stitchwort-SQM is the signal quality monitor, with adaptive interference
notching, of a GBAS ground reference receiver chip. It takes 12-bit complex
samples from the front end, blanks pulses, notches narrowband interference in
a 256-point transform with 50% overlap, correlates 12 satellite channels at
five code offsets, and sends 1 ms dumps and one quality flag per satellite to
the host processor. It is one flat block, `sqm`, in IHP SG13G2 at a 140 MHz
core clock, with eight kit SRAMs.

![Final layout](runs/r08_final.png)

The picture shows the final layout of run R08: the north macro row
(u_fill, u_work0, u_bin_power, u_context), the south row (u_work1,
u_output, u_threshold, u_metric_store) and the standard-cell rows between
them, filled to the core edge.

## Targets and results

The design is **not signed off**. `make signoff` has run once end to end
(R07, commit f316391, RTL of badff4a, `SIGNOFF FAIL`). R08 then repeated
the ECO on R07's routed database with the ECO script of commit efacce1 and
ran the full sign-off on it: `SIGNOFF OPEN`, with 25 checks passed and rtl,
drc, slack, clocks and electrical open. Every open item is listed in
signoff/pending with its figure and cause. The table gives each target with
the figure of R08, the latest run that measured it.

| Target | Limit | Measured (R08) |
|---|---|---|
| core_clk setup, slow corner, 5% OCV, sign-off extraction | slack >= 0 | -0.679 ns (6 endpoints, configuration read mux) |
| Hold, func mode, fast / typical / slow corner | slack >= 0 | +0.023 / +0.076 / +0.150 ns |
| Hold, shift mode, slow corner | slack >= 0 | -1.284 ns (69 endpoints between clock trees) |
| Port skew, shift mode, slow corner | <= 1.2 ns | 1.390 ns |
| Slew, capacitance, fanout | Liberty and SDC limits | 193 slew and 6 capacitance misses at slow |
| Static IR drop per rail | <= 3% | 0.088% (1.05 mV), 91.6 mW on the workload |
| Throughput, cycles per hop (bench_hop_cycles) | <= 2,048 | 2,048 |
| Testbench runs on RTL and both netlists | all pass | 12 of 12 RTL runs, gatesim 24 of 24 |
| Coverage of lines, branches | 90%, 90% | 99.3%, 99.1% |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 |
| Crossings, structure, netlist equivalence, parasitics, antennas | pass | pass |
| Routing, LVS | clean | clean |
| DRC (main rules) | clean | 2 NW.b1 markers at the corners of u_context |
| Final netlist against the RTL (check `rtl`) | pass | 1,132 of 9,125 registers differ, not diagnosed |
| core_clk insertion delay, offsets included (own script) | <= 2.7 ns | 2.968 ns |
| Unscheduled skew, slow / fast (own script) | <= 0.6 ns | 0.757 / 0.319 ns |
| SRAM clock offset rule, slow and fast (own script) | hold, setup and read path met, no hold buffer on SRAM inputs | met at all 8 macros, offsets 1.06 to 1.17 ns slow |
| Hold buffers (own script) | <= 8% of cell area | 0.59% |
| Liberty models against the flat timing, slow and fast (own script) | within 20 ps | 1.3 ps at worst |
| Utilization at the frozen outline | 52% | 52% floorplan, 55% placed, 57.4% final |
| Scan shift through 8 chains, 9,395 flops (own script) | every chain | pass |
| Control outputs known after reset, four-state (own script) | none unknown | pass (R07, same RTL) |
| Reset runs with assertions enabled (own script) | no clear between core_clk edges | pass (R07, same RTL) |

The R08 figures rest on the kit's SRAM Liberty views, which give slow,
typical and fast corners. runs/signoff.csv holds R08's recorded figures.

## RTL freeze

The RTL is frozen at commit badff4a. Its synthesized scan netlist at
TAPS = 5 has 65,936 cells and 1.093 mm2 of standard cells (0.957 mm2 mapped
plus 14.515 um2 for each of 9,395 scan flip-flops). With the 0.717 mm2 of
macros at 52% this gives the frozen outline of 3,728.16 x 933.66 um (247
rows, 7,767 sites), in a die of 3,751.20 x 956.34 um. From here on an RTL
change needs a reason from a report, a review or a failing test. R07 gives
one: the configuration read mux (``u_config.read_addr`` to ``reg_rdata``)
misses setup by 0.72 ns across the strip, and a second register stage in
the read is the planned change; it is not made yet.

## What is closed and what is open

Closed: the specification, interface and design-review documents (both
reviews); the bit-exact reference model and its five test cases; the RTL,
frozen; the 12-run self-checking testbench with coverage and mutants above
their bars, in CI; the four-state reset simulation and the reset runs with
assertions enabled; the constraints for the `func` and `shift` modes; the
make-driven flow from synthesis through GDS, the Liberty views and SPEF
per corner, LEF and netlist, with the LEF and Liberty views released under
views/ and held to each rebuild by sign-off; scan insertion with 8 chains and the shift
simulation; the clock, hold-share, offset-table and Liberty check scripts;
the integration notes; one full
`make signoff` run (R07) and one full sign-off run after a second ECO (R08),
recorded in runs/; static IR drop, power, routing, LVS, parasitics and
functional hold.

Open, each in signoff/pending: setup at the slow corner in the
configuration read mux; hold in shift mode between the fe and host trees
and the core tree, and the shift-mode port skew, both from the trees'
imbalance on scan_clk; slew on long routed nets and the u_bin_power SRAM
output load; two NW.b1 markers at the lower corners of u_context; the `rtl`
check, not yet diagnosed; core_clk insertion delay and slow-corner skew
over their limits, after the ECO routed the clock trunk again without its
wide rule. The fixes planned for
them are given in signoff/pending and runs/. R08 was built by the ECO on
R07's routed database, so `make signoff` from a clean checkout rebuilds R07's
placement and routing with the current ECO script and has not been run
again; its result should match R08 but is not proved.

Known weaknesses: two mutants survive, and no test written from the interface
can catch either. One starts the correlator a cycle early. Traced at the
ports over all 12 runs, it sends some packets one `host_clk` cycle earlier
and changes no word, packet order or counter (MAX_CORRELATOR_CYCLES
included), and the interface leaves packet timing free. The other removes the
reset of the `u_fe_open_sync` output. The same core reset clears the fe port
register and the fe end of the sample FIFO, and the output takes the cleared
first stage on the next `fe_clk` edge, before any sample can be written.
test=core_reset offers samples through a core pulse and counts them, and this
mutant passes it. The RTL's reset-phase assertion is active only under
Verilator's `--assert`, which the sign-off bench does not use;
scripts/reset_assert.sh runs it. The kit's extra DRC rules are left out of
the full run, as at a release of over 10,000 cells. The grid has no Metal5
straps over the standard cells, unlike the plan, because they blocked the
rail vias; the specification's floorplan section gives the reason. The IR
feed points assume chip TopMetal2 straps every 180 um per net
(scripts/power_sources.py).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only
`SIGNOFF PASS` from `signoff run signoff/sqm.toml` counts as signed off. It
also needs Yosys (with `read_slang`), OpenROAD, Verilator, KLayout with its
Python module, Python 3 with NumPy, GNU make and the IHP SG13G2 PDK under
`$PDK_ROOT`. The block is one flat level, so no separate flat-timing script
is needed, and scripts/liberty_check.tcl holds its hand-off models to the
flat timing. No open item is a fault of the command, so signoff/pending has no
'tool:' row.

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
hand-off views, runs `signoff run signoff/sqm.toml` and then the project's
own checks. It takes about 2 hours on 4 threads for the flow and 8 cores
for sign-off. Other targets:

| Command | Result |
|---|---|
| `make synth`, `make place` | build/sqm/synth.v, build/sqm/5_place.odb |
| `make cts`, `make route`, `make eco` | build/sqm/6_cts.odb, 7_route.odb, 8_eco.odb |
| `make views` | final.odb, final.gds, views/ (netlist, LEF, SPEF and Liberty slow, typical and fast, SDC) |
| `make release-views` | copies the built LEF and Liberty views to views/ for commit |
| `make check-liberty` | the Liberty models against the flat final database, slow and fast |
| `make check-clock` | insertion, skew, SRAM offset rule and hold-buffer share on the final database |
| `make offset-table RUN=...` | constraints/sqm_offsets.sdc from the clock reports |
| `make four-state`, `make reset-assert`, `make scan-shift` | the project's own simulations |
| `make picture` | build/sqm/place.png |
| `make density-picture`, `make clock-picture` | build/sqm/density.png, clock.png from an existing final.def |
| `python3 model/gen_cases.py` | regenerates tests/cases/ |

Note that the stages rebuild when the content of their inputs changes, so
editing a flow script or the SDC while a build runs makes the next target
rebuild from the stage that reads it.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | Testbench |
| model/ | Bit-exact reference model and case generator |
| tests/cases/ | Generated test cases |
| constraints/ | SDC by mode |
| flow/ | Yosys and OpenROAD scripts, settings by stage |
| scripts/ | Floorplan check, CI steps, clock and hold-share reports, own simulations, layout, density and clock pictures, generators |
| tests/faults/ | Deliberate faults that the sign-off configuration plants |
| signoff/ | Sign-off configuration and the specification's limits |
| doc/ | Specification, interface, design review, integration notes |
| views/ | Released LEF and Liberty views (R08) |
| runs/ | Runs table and run records |
