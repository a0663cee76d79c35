# Mondulkiri-SBD

Mondulkiri-SBD is a three-reader null-phase servo burst demodulator for a two-dimensional
recording disk SoC. It captures two 8-bit samples per reader per sample clock from the read
channel, correlates each servo burst against one DFT bin, turns the N and Q bursts of each
wedge into a raw position per reader, and fits one head position through a four-iteration
nonlinearity correction over twelve table memories. Results leave on a 48-bit valid-only
port and enter a 256-record wedge log, and firmware loads the tables over AXI4-Lite. The
block is one flat ASAP7 level, `mondulkiri_sbd`, with a 1.125 GHz core clock at SS 0.63 V
100 C, about 51,000 cells at synthesis and 20 SRAM macros on a 375.84 x 101.52 um die.

![Routed layout](runs/final.png)

## Status

The present RTL, in which each capture unit counts the releases of its read slots in Gray
code, is laid out in the seventeenth run (`runs/2026-12-25-seventeenth-run.rst`): a new
routed ECO and a hold stage after it, by `make gds` of `8637e1d`, on the routed database of
the sixteenth run (`make gds` on a fresh clone of `f5f0e44`, empty build folder, 14
threads), whose stage files it reuses with equal input hashes; then `make handoff`, its
abstracts committed (`24c783d`), and `make signoff`. Its whole sign-off run in func_a,
func_b and scan_shift at the slow and fast corners ended **SIGNOFF PASS** (29 checks
passed; frozen, antenna, levels, faults and record not applicable), with setup +15.7 ps and
hold +8.0 ps. The project's own checks on the final database passed, and each one's bad
input failed: the clock report (every clock's insertion and skew within the specification
at both corners, `core_clk` 336.2 ps, `aclk` 322.9 ps and scan_clk 341.3 ps at the slow
corner), scan shift through the eight chains, the zone-switch test at both corners and
without delays, the abstract check (56 of 56 port groups), the cell mix, the input padding
and the trunk check. `make signoff` ended without a failure. `runs/signoff.csv` and
`runs/final.png` are this run's.

The sixteenth run's routed ECO scripts, which this layout no longer needs, stand under
`flow/retired/` as they were at `969faec`, where `make eco` runs them; no target or CI step
reads them.

Open, each with its record:

- the plan's insertion margin (doc/plan.rst, Implementation margins): scan_clk 341.3 ps
  against 340 (`core_clk` 336.2 ps meets it); setup +15.7 ps and hold +8.0 ps meet their
  15 and 8;
- the sample clock's steady low phase at the capture flip-flops with routed delays, under the
  500 ps of the requirements even without a switch (doc/plan.rst, Sample clock switch);
- a read withdrawn by a bus reset reaches no port even without the repair, so the bench
  exercises that branch but cannot fail on it;
- only bursts N of 57, 58, 61 and 62 beats give releases in consecutive core cycles at
  `CORR_WIDTH` 4, and the bench's release cases rely on its 888 ps core clock to sweep the
  clocks' phases (sixteenth run's record);
- the hold stage judges setup in func_a only; func_b and scan_shift setup are read by the
  sign-off run alone.

## Targets against results

Figures are from the seventeenth run's final database and its whole sign-off run. Figures
that touch the memories rest on their typical-only timing views and on the specified
memory power, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| whole sign-off run, three modes at SS and FF | SIGNOFF PASS | SIGNOFF PASS (29 passed) | seventeenth |
| setup, routed (slow) | 0 ps | +15.7 ps | seventeenth, sign-off |
| hold, routed (fast) | 0 ps | +8.0 ps in every mode | seventeenth, sign-off |
| router violations, DRC deck, LVS | 0, pass, pass | 0, pass, pass (metal to cell pins, no device deck) | seventeenth, sign-off |
| static IR drop | at most 3% | 2.24% | seventeenth, sign-off |
| power on the workload run | reported | 129.4 mW | seventeenth, sign-off |
| clock-pin slew (typical) | 60 ps | 57.6 ps | seventeenth, sign-off |
| core_clk insertion and skew (slow / fast) | 350 ps, 80 ps | 336.2 / 245.4 ps, 50.5 / 46.4 ps | seventeenth, `make clock-report` |
| aclk insertion (slow / fast) | 350 ps | 322.9 / 214.8 ps | seventeenth, `make clock-report` |
| sample clock insertion and skew (slow) | 350 ps, 80 ps | 306.9 ps, 29.9 ps | seventeenth, `make clock-report` |
| scan_clk insertion and skew (slow / fast) | 350 ps, 80 ps | 341.3 / 247.7 ps, 52.0 / 57.2 ps | seventeenth, `make clock-report` |
| aclk against core_clk at the registers that talk across | 40 ps | 18.6 ps slow, 19.9 ps fast | seventeenth, `make clock-report` |
| starting utilization | 53% | 53.1% on the frozen core | seventeenth, `make check-floorplan` |
| SLVT share of cells | at most 32% | 12.9% of 62,561 cells | seventeenth, `make cell-mix` |
| cells with `CORR_WIDTH` 4 | about 52,000 | 51,113 and 20 memories at synthesis (2% under) | sixteenth and seventeenth, `make synth` |
| die | 375.84 x 101.52 um | 38,155.3 um2 | seventeenth, sign-off |
| field cycles (128 samples) | at most 64 | 32 | bench |
| iteration cycles | at most 10 | 10 | bench |
| coverage, lines / branches | 90% / 90% | 99.77% / 98.45% | seventeenth, sign-off |
| mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 | seventeenth, sign-off |
| scan chains | 8 by domain | 6,198 flip-flops in 8 chains, shifted through | seventeenth, `make scan-shift` |
| 200 zone switches | phases at least 500 ps, switch within 8 cycles, no word lost or repeated | 200 switches at SS, FF and zero delay; 0 of 25,908 words lost or repeated; largest switch 6 new-clock cycles; 500 ps without delays, but with delays the sample tree itself narrows the steady low phase to 476 ps (SS) and 496 ps (FF) at the capture flip-flops, so the 500 ps rule is met only against each point's own steady phase | seventeenth, `make switch-netlist` |

The command's notes say what it estimated or left out: the memories' timing views are
typical only; crossings inside the register-file macro are not seen and scan_shift is not
searched for crossings; the kit has no LVS device deck and no antenna rules.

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

This rebuilds the flow from synthesis to GDS, builds the hand-off views, and runs `signoff run
signoff/mondulkiri_sbd.toml --record` beside the project's own checks on the final
database: the scan shift simulation through all eight chains, the zone-switch test on the
routed netlist, the abstract check, the cell mix, the clock report, the hold padding of the north-edge inputs,
the core_clk trunk and the four-state reset check. The flow's stage `5_3_eco` repairs the
clock trees (delay cells the routed tree no longer needs, cells off their detours, leaf
copies for far or slow register clock pins), signal slew and shift-mode hold on the routed
database's extracted parasitics and routes again; stage `5_4_hold` then mends hold under
8 ps on sign-off's extraction by threshold-voltage swaps of the launching registers, which
change no wire. Only SIGNOFF PASS from the command counts as signed off. Every stage runs at
14 threads (`FLOW_THREADS`), pinned because results repeat only at one thread count. The
sixteenth run took 1 h 52 min from synthesis to GDS on this machine, 42 min of it in
detailed routing; the seventeenth run's ECO stage took 52 min and the hold stage 2 min. The
whole sign-off run took 8 min beside the own checks' 24.

After a new final database the committed abstracts under `views/` differ from the rebuilt
ones, so the command's rebuilt check fails until they are copied from `build/handoff/` and
committed.

`make wire-compare` sets the tree and global-route stages' estimates against sign-off's
extraction net by net, and `scripts/hold_causes.py` accounts for hold buffers by cause
(doc/plan.rst, Wire parasitics; the eleventh run's record).

## Zone-switch test on the netlist

    make switch-netlist LAYOUT_DB=build/flow/6_final.odb [SWITCH_SPEF=file.spef] [SEED=n]

`tests/switch/run.sh --top` runs the whole block's netlist in Icarus with
`tests/switch/tb_switch_top.sv`, at the slow corner, at the fast corner and without delays.
The target runs the two corners side by side, then the run without delays beside the three
bad inputs, and fails if any run fails or any bad input passes. Each run makes 200 switches of
the sample clock, with afe_a at 1.0 GHz, afe_b at 0.8 GHz and core_clk at phases that the seed
draws.

| Part | What the bench does |
|---|---|
| zone changes | writes ZONE, and FREQ in every other change, over AXI4-Lite during the last wedge or after it, polls `STATUS` until `pending` clears and reads `ZONE_APPLIED` back; one change in eight keeps the rate |
| core resets | in one change in eight from afe_a, asserts `core_rst_n` 0 to 6 core cycles after the filter has passed the change to afe_b, which the filter returns to afe_a |
| read channel | sends N and Q of each reader before and after every change, 220 ps (A) or 275 ps (B) after the clock edge at the pin; most fields are short, one in twenty has 61 to 72 beats; every beat carries its reader's next number |
| sample words | finds each beat once, at its address and lane, among the writes at the port of the capture unit's buffer macro |
| results | compares each record written to the wedge-log macro with `model/sbd_model.py`; the zones' floors lie above any amplitude, so the fit takes the zone's bias and never reads the correction tables |
| phases | high and low phase at the switch output (`sample_clock_raw`) and at the clock pin of `smp_q[0]` of each capture unit |
| switch time | rising edges of the new clock from the change of the filter output to the first edge of the new clock at the switch's OR gate, at most eight |

With delays a steady phase at a point differs from the synthesizer's half period by the
difference of the point's rise and fall delays. Each point is therefore held to the shorter of
500 ps and its steady afe_a phases measured before the first switch, and every steady phase
of either clock must equal the first one. A phase under 500 ps that comes from this
difference alone is reported and does not fail.

`tests/switch/write_sdf.tcl` writes the corner's SDF from the database with OpenSTA: the
corner's Liberty, the given SPEF, extracted parasitics for a routed database without one, or
the placement estimate. `tests/switch/netlist.py` prepares it for Icarus. Icarus looks a cell
up by a linear search of its scope and takes hours on the flat top, so the cells go into
wrapper modules of 256, each annotated from an SDF file of its own. Its INTERCONNECT entries
need both pins on one flat net, so each wire delay becomes a delayed assign in front of its
load pin. A conditional path keeps the unconditional delay of its pins, or, for XOR and XNOR
cells, which have only conditional ones, the corner's extreme. The cell models
(`scripts/kit_cell_models.py --timing --zero-start`) keep their path delays at a 1 ps
resolution, drop the timing checks, and start every flip-flop at 0.

What the method leaves out:

* Icarus checks no setup or hold time, so the delays show the function, not the timing.
* Every flip-flop starts at 0 and the clocks start after 5 ns. Registers without a reset
  otherwise stay unknown in four states, and the logic merged around them spreads the
  unknown values; `tests/xcheck` covers the four-state reset.
* The memories' clock-to-output delays come from their typical views. Wire delays into the
  block's output ports are left out.
* The correction tables are not read, so the solver's iterations are not exercised.

## Hand-off

    make handoff
    make abstract-check

`make handoff` writes the views that the SoC takes from the final database
(`build/flow/6_final.odb`, or the database that `HANDOFF_DB` names) into `build/handoff/`
without running the flow: GDS, LEF abstract, netlists with and without the physical cells,
SPEF at each corner, the routed database as ODB and DEF, one self-contained SDC for each
mode, and a Liberty timing abstract for each mode and corner. The six timing abstracts are
also committed under `views/`. They are generated files: `make handoff` on the final
database writes them, and after a new final database they are copied from
`build/handoff/` again. The sign-off command's rebuilt check compares the two copies.
`make abstract-check` times each abstract in a one-instance wrapper against the flat block
at every port budget, and is shown to fail on an abstract with one arc changed. The
integration notes describe the views, the clocks, resets and scan chains the SoC must
provide, and what the abstracts estimate. `make signoff` builds the views and runs the
abstract check too. The committed abstracts are those of the seventeenth run's final
database, on which the abstract check passed all 56 port groups (tolerance 1.5 ps) and the
sign-off run's rebuilt check passed 6 of 6. The abstracts carry no on-chip
variation derate (doc/integration.rst gives the margin that the SoC must keep).

## Tools

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off (`signoff run signoff/mondulkiri_sbd.toml`) |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, placement, clock trees, routing, timing, hand-off views |
| Verilator 5 | the testbench, through `signoff` |
| Icarus Verilog | four-state reset check, scan shift, zone-switch test on the netlist |
| Python 3 with pytest and NumPy | reference model and its tests, layout scripts |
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
| `scripts/` | own checks, hand-off views and layout measurements |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface and integration notes, design review |
| `views/` | timing abstracts for the SoC, generated by `make handoff` |
| `runs/` | table of runs and the records of runs that decided something |

The RTL is frozen. Later RTL changes need a reason from a run record, a review row or a
failing test; the sixteenth run's record gives the last ones.
