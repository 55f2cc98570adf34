# Stitchwort-SQM

Stitchwort-SQM is the signal quality monitor, with adaptive interference
notching, of a GBAS ground reference receiver chip. It takes 12-bit complex
samples from the front end, blanks pulses, notches narrowband interference in
a 256-point transform with 50% overlap, correlates 12 satellite channels at
five code offsets, and sends 1 ms dumps and one quality flag per satellite to
the host processor. It is one flat block, `sqm`, in IHP SG13G2 at a 140 MHz
core clock, with eight kit SRAMs.

![Final layout](runs/r11_final.png)

The picture shows the final layout of run R11: the north macro row
(u_fill, u_work0, u_bin_power, u_context), the south row (u_work1,
u_output, u_threshold, u_metric_store) and the standard-cell rows between
them. runs/r11_density.png and runs/r11_clock.png show the cell density and
the clock network of the same database.

## Targets and results

The design is **not signed off**. The closure build R10 was started as
`make signoff` from an empty build at commit d72484f in a clean clone; its
ECO stage stopped on the tool twice, the clone was moved forward to 8b8ab18
(changes in the ECO stage only) and make went on from the ECO. R11 is a
shift-mode ECO round on R10's routed database (commit c3cd813), and the
release views are R11's. Neither is a single `make signoff` at one commit.
The table gives each target with R11's figure, from `signoff run
signoff/sqm.toml -D build=build/runB3 --record` at commit ada8419 and the
project's own checks on the same database: `SIGNOFF FAIL`, 29 checks
passed, slack and clocks failed. Every miss is listed in signoff/pending
with its figure and cause.

| Target | Limit | Measured (R11) |
|---|---|---|
| core_clk setup, slow corner, 5% OCV, sign-off extraction | slack >= 0 | -0.281 ns (4 endpoints, host_out_ready to host_out_fifo_empty) |
| Hold, func mode, every corner | slack >= 0 | met |
| Hold, shift mode, every corner | slack >= 0 | met |
| Port skew, func mode, host_clk, slow corner | <= 0.5 ns | 0.733 ns |
| Port skew, shift mode | <= 1.2 ns | met |
| Slew, capacitance, fanout | Liberty and SDC limits | met |
| Static IR drop per rail | <= 3% | 0.122% (1.46 mV), 94.0 mW on the workload |
| Throughput, cycles per hop (bench_hop_cycles) | <= 2,048 | 2,048 |
| Testbench runs on RTL and both netlists | all pass | 12 of 12 RTL runs, gatesim 24 of 24 (R10) |
| Coverage of lines, branches | 90%, 90% | 99.3%, 99.1% |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 |
| Crossings, structure, equivalence, `rtl` check, parasitics, antennas | pass | pass (R10) |
| Routing, LVS, DRC (main rules) | clean | clean |
| Released LEF and Liberty against the rebuilt views | equal | equal |
| core_clk insertion delay, offsets included (own script) | <= 2.7 ns | 3.129 ns |
| Unscheduled skew, slow / fast (own script) | <= 0.6 ns | 0.951 / 0.540 ns |
| SRAM clock offset rule, slow and fast (own script) | hold, setup and read path met, no hold cell on SRAM inputs | met at 7 macros; u_output has one hold cell on one input |
| Hold buffers (own script) | <= 8% of cell area | 0.96% |
| Liberty models against the flat timing, slow and fast (own script) | within 20 ps | 3.7 ps at worst |
| Utilization and floorplan targets (own script, R10 global placement) | 52% -2/+5 points, keep-outs, pins, chains | pass, 52.3% |
| Scan shift through 8 chains, 9,500 flops (own script) | every chain | pass, 1,460 scan_clk cycles |
| Control outputs known after reset, four-state (own script) | none unknown | pass |
| Reset runs with assertions enabled (own script) | no clear between core_clk edges | pass |

The figures rest on the kit's SRAM Liberty views, which give slow, typical
and fast corners. runs/signoff.csv holds R11's recorded figures.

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

Closed: the specification, interface, design-review (three reviews) and
integration documents; the bit-exact reference model and its test cases;
the RTL; the 12-run self-checking testbench with coverage and mutants above
their bars, in CI; the four-state reset simulation and the reset runs with
assertions; the constraints for `func` and `shift`; the flow from synthesis
through two functional ECO rounds and a shift-mode ECO round to GDS, SPEF,
netlist, LEF and Liberty at three corners; the released LEF and Liberty
views, held to each rebuild by sign-off; scan with 8 chains and the shift
simulation; DRC, LVS, routing, antennas, parasitics, the `rtl` check,
equivalence, the electrical limits, functional hold, static IR drop and
power; the SRAM clock offset rule at both corners.

Open, each in signoff/pending: setup at the slow corner on four endpoints
from host_out_ready, after the shift-mode port delay cells; the func-mode
port skew of the host registers; the core_clk insertion delay and the
slow-corner skew; one hold cell in front of a u_output input. Each has
had at least two different attempts (R08 to R11) and its cause is given
in signoff/pending and runs/r10_r11_closure.rst.

Known weaknesses: R10 and R11 are not one `make signoff` at one commit,
and `signoff run --release` was not run. The gate balance of the tree
stage measures every clock gate against the core_clk registers, which
spreads the host tree. The tree stage's placement estimate of the clock
arrival is about 0.4 ns early against the routed tree. The ECO routes the
trunk nets on the default rule, because the incremental router left
wide-rule nets open. Two mutants survive, and no test written from the
interface can catch either. One starts the correlator a cycle early; it
changes no word, packet order or counter at the ports, only the time of
some packets, which the interface leaves free. The other removes the reset
of the `u_fe_open_sync` output, whose first stage is cleared by the same
core reset before any sample can be written. The RTL's reset-phase
assertion is active only under Verilator's `--assert`, which
scripts/reset_assert.sh runs. The kit's extra DRC rules are left out of the
full run, as at a release of over 10,000 cells. The IR feed points assume
chip TopMetal2 straps every 180 um per net (scripts/power_sources.py).

## Release 1.0

Release 1.0 is not tagged yet, because its release run (`make signoff`
from a clean checkout at one commit, then `signoff run --release` on the
same build) has not been made. Its parts are in place: the views under
views/ (LEF, and Liberty at the slow, typical and fast corners, from R11,
equal to the rebuilt ones), the offset report constraints/sqm_offsets.sdc
(R11) and the integration notes doc/integration.rst, whose figures are
still R08's. GDS, SPEF and netlists are rebuilt with `make views`.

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
| views/ | Released LEF and Liberty views (R11) |
| runs/ | Runs table and run records |
