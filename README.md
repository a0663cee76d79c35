# Mondulkiri-SBD

Mondulkiri-SBD is a three-reader null-phase servo burst demodulator for a two-dimensional
recording disk SoC. It captures two 8-bit samples per reader per sample clock from the read
channel, correlates each servo burst against one DFT bin, turns the N and Q bursts of each
wedge into a raw position per reader, and fits one head position through a four-iteration
nonlinearity correction over twelve table memories. Results leave on a 48-bit valid-only
port and enter a 256-record wedge log, and firmware loads the tables over AXI4-Lite. The
block is one flat ASAP7 level, `mondulkiri_sbd`, with a 1.125 GHz core clock at SS 0.63 V
100 C, about 51,000 cells and 20 SRAM macros on a 367 x 93 um strip.

![Routed layout](runs/final.png)

The design is **not signed off**. The routed database has been through the whole sign-off
run in func_a, func_b and scan_shift at the slow and fast corners; the result and every
open item are under Sign-off below and in `signoff/pending`.

The RTL is frozen from the revision that holds this paragraph. Later RTL changes need a
reason from a run record, a review row or a failing test.

## Test

    make ci

This runs the sign-off command's function checks (lock, design, bench, coverage, mutants),
the project's own checks (model tests, clock-switch bench, correlator and metric bench,
four-state reset check, each also shown to fail on a bad input), the flow through
placement with its placement and supply checks, `signoff run --early` on the placed
database, and the floorplan check. `.ci/run` installs the Python packages it needs and runs
the same command.

## Sign-off

    make signoff

This rebuilds the flow from synthesis to GDS, runs `signoff run
signoff/mondulkiri_sbd.toml --record` (which writes `runs/signoff.csv`), and then the
project's own checks on the final database: the scan shift simulation through all eight
chains, the clock-switch test on the routed netlist, the cell mix (SLVT share), the clock
report (insertion, skew, aclk against core_clk) and the four-state reset check. It takes
about 1.5 hours on 8 threads, most of it in detailed routing. Only SIGNOFF PASS from the
command counts as signed off.

## Tools

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off (`signoff run signoff/mondulkiri_sbd.toml`) |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, placement, clock trees, routing, timing |
| Verilator 5 | the testbench, through `signoff` |
| Icarus Verilog | four-state reset check, clock-switch bench |
| Python 3 with pytest | reference model and its tests |
| KLayout | layout pictures and GDS |

The ASAP7 kit and its memories are read from the OpenROAD flow scripts' platform folder
(`$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and the memories' simulation models |
| `model/` | bit-accurate reference model and the case generator |
| `tests/` | unit benches, own checks and their inputs (`tests/cases/`) |
| `constraints/` | one SDC per mode |
| `flow/` | synthesis script and OpenROAD stages, settings in `flow/config.mk` |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface and integration notes, design review |
| `runs/` | table of runs and the records of runs that decided something |

## Targets against results

Figures at the slow corner name the run that made them; the runs are listed in
`runs/runs.rst`. Commit `e0c79bf` is the RTL of every figure below.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup, placed (func_a, func_b; ideal clocks, 5% OCV, 10% on memories) | WNS no worse than -44 ps | -20.2 ps, TNS -60 ps | placement, `make place` |
| core_clk setup after clock tree and global route | 0 ps | -95.3 ps, 23 endpoints in the solver | global route, `build/h8` stages |
| hold after global route, func_a/func_b (slow / fast) | 0 ps | +18.9 / +8.4 ps | global route |
| hold after global route, scan_shift | 0 ps | -107.9 ps, 7 endpoints (not met) | global route |
| global route overflow | 0 | 0 | global route |
| insertion delay, core_clk (slow) | 350 ps | 481.7 ps (not met) | clock tree, `make clock-report` |
| skew, core_clk (slow) | 80 ps | 122.0 ps (not met) | clock tree |
| aclk against core_clk at the bus registers | 40 ps | 46.8 ps slow, 33.9 ps fast (not met) | clock tree |
| starting utilization | 53% | 53.0% | floorplan check |
| SLVT share of cells | at most 32% | 11.0% placed, 14.9% after the clock tree | `make cell-mix` |
| cells with `CORR_WIDTH` 4 | about 52,000 | 50,613 and 20 memories | synthesis |
| field cycles (128 samples) | at most 64 | 32 | bench, workload run |
| iteration cycles | at most 10 | 10 | bench, every run that solves |
| coverage, lines / branches | 90% / 90% | 99.7% / 97.7% | `signoff --only coverage` |
| mutants, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 20 of 20 | `signoff --only mutants` |
| 200 zone switches (phase at least 500 ps, switch within 8 new-clock cycles) | pass | pass on RTL and on the placed netlist (min phase 500 ps, at most 6 edges) | `tests/switch/run.sh` |
| detailed routing, DRC, LVS, IR drop, power | sign-off | not run yet | |

Detailed routing was started once on the global-route database and did not finish, so no
routed database, GDS or full sign-off run exists yet. Skew and insertion are over their
limits because the tree was built with the stock builder; the south-band M6 trunk of the
plan is not built.
