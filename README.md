# Campbellite-CHN

Campbellite-CHN is the channelizer of a satellite payload processor. It splits
one complex beam into eight channels with a three-level tree of complementary
frequency-response-masking splitters, computed by one time-shared engine with
eight multiply lanes and eight SRAMs. It is hardened as a flat macro on IHP
SG13G2 at 133 MHz: an L-shaped block with two clocks, full scan and clock
gating, placed four times by the chip.

![Routed layout of release 1.1.1](doc/images/routed.png)

The picture shows the routed block of release 1.1.1 on its 1668 x 1112 um
outline, from run r6. The north-east notch is kept empty for the
down-converter. The model banks lie on the south edge and on the north edge
of the west leg, the two masking macros stand as columns on the west edge,
and the coefficient macros sit under the notch and on the east edge. The
TopMetal1 supply straps run north to south.

## Status

| Release | Built by commit | State |
|---|---|---|
| 1.1.1 (the STOP mend, laid out anew, with the SATURATED ECO) | `5321e93` | signed off, repeatable build, current |
| 1.1 (1.0.1 with the SATURATED ECO) | `6d23884` | signed off, repeatable build; superseded by 1.1.1, whose RTL mends a lost frame after STOP |
| 1.2 (power and area recovery) | not built | deferred; its attempts are in the run record Release 1.2 |

Release 1.1.1 mends a frame lost after STOP (release notes, Release
1.1.1). Its RTL is laid out anew by `main`'s flow, attempt H5's (run
record Release 1.2) with the output register and the output FIFO's free
count held at the stream-out pins during global placement and a repair
round at the end of the ECO stage, and the SATURATED ECO is applied to the
new base by its script of release 1.1, which stays in use.

Two `make signoff` runs from two clean clones of `5ea14e3`, r6 and r7, side
by side on 8 threads each, wrote the same databases, DEF and netlists for
the base and the ECO. `signoff run --record` on r6 made the record, which
`5321e93` commits. `make signoff` on both builds at `5321e93`, whose ECO
stages ran again for a reworked round driver and a comment and wrote the
same databases, ended `SIGNOFF PASS campbellite_chn: 30 passed` and
`SIGNOFF PASS campbellite_chn_sat: 31 passed` in both runs.

`signoff/pending` lists what our own scripts find open: the `clk` register
spread of 0.565 ns at slow against our bar of 0.5 ns, and release 1.2's bars
for hold cells (640; r6 has 1,009) and input hold in the views (0.5 ns; r6
has 0.666 ns on `m_axis_tready` at slow, 0.672 ns with the ECO), which stay
in force while release 1.2 is deferred. Release 1.1 is rebuilt from
`6d23884`.

Not checked by sign-off, by its own notes: layer density, glitch power and
the insides of the SRAMs, which are the kit's black boxes.

## Targets and results

Release 1.1.1 figures are r6's, for the base block and, where they differ,
for the ECO configuration (base / ECO). Release 1.1 figures are final-1's.

| Target | Requirement | Release 1.1.1 | Release 1.1 |
|---|---|---|---|
| Throughput | one input per 256/LANES cycles, one channel sample per 128/LANES | LANES = 8: 32 and 16 cycles | the same |
| Bit-exact against the model | every channel sample | every bench run, on RTL and the final netlist | the same |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 100%, 99.7%; 29 of 30 and 20 of 20 | the same |
| Size | about 32,000 cells | 32,452 / 32,627 after synthesis, 32,964 / 33,446 placed | 32,646 and 38,554 |
| Compute clock | 7.518 ns at slow, 1.08 V, 125 C, 5% OCV | setup +0.222 / +0.223 ns | +0.129 ns |
| Hold | every corner, both modes | +0.060 / +0.059 ns, at fast | +0.082 ns |
| Clock pins | 150 ps of slew at typical; port registers within 500 ps of the mean | 112 / 109 ps; 181 / 182 ps | 95 ps; 107 ps |
| Slew, capacitance, fanout | the Liberty limits | met | met |
| Clock spread | our bar: 0.5 ns on `clk` registers, 0.3 ns on `cfg_clk` | missed: 0.565 / 0.559 ns; 0.011 ns at slow | 0.293 and 0.012 ns |
| Utilisation | 52% at the start, of the area that macros and halos leave free | 51.6%, and 55.8% / 56.2% final | 61.3% final |
| Outline | L, bounding box 1.5:1, notch 40% x 45% | 1668 x 1112 um, notch 667.2 x 500.4 um | the same |
| Routing | no overflow at global route, clean detailed route | 0 overflow; 0 router violations | 0 router violations |
| DRC and LVS | clean | clean | clean |
| Power and IR drop | drop within 3% on each rail | 36.6 / 36.7 mW on the workload at typical; 1.75 mV | 40.3 mW; 1.29 mV |
| Hand-off views | each Liberty view within 20 ps of the flat block | `make check-views` passed | passed |
| ECO bounds | at most 510 cells added, none moved, at most 1,500 nets routed again | 480 added, 0 moved, 1,117 routed again | 446, 0 and 1,054 |
| Hold cells | release 1.2's bar of 640, ours | missed: 1,009 | 1,287 |
| Input hold in the views | release 1.2's bar of 0.5 ns, ours | missed: 0.666 / 0.672 ns on `m_axis_tready` at slow | 1.0 to 1.6 ns |

The picture above is release 1.1.1 from r6, drawn by `flow/lib/picture.tcl`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the top is `campbellite_chn` |
| `tb/` | The self-checking testbench |
| `model/` | Bit-exact Python model, its tests, and the generator of `tests/cases/` |
| `tests/cases/` | Bench vectors (generated by `model/gen_cases.py`) and a deliberately broken job list |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | The Tcl flow library (`lib/`) and the block's setup, floorplan and clock files |
| `scripts/` | Job-list check, floorplan check, simulations and the test runner |
| `eco/saturation_flag/` | The SATURATED ECO (since release 1.1): the RTL, model, bench, case and four-state patches, the ECO script and its settings; it is applied to every base build, so no ECO script is retired |
| `signoff/` | Sign-off configurations of the base block (`campbellite_chn.toml`) and of the ECO (`campbellite_chn_sat.toml`), the specification's locked limits, and the pending list |
| `doc/` | Plan (the specification), interface, design review, integration notes, release notes |
| `runs/` | The runs table and a record of each run that decided something |

## Building and testing

The tools come with the machine: Yosys (with `read_slang`), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the
sign-off command `signoff`, which the project needs and which alone decides
sign-off. Python 3 needs `numpy` and `pytest`.

The test command is

    make test

It runs the model's tests, the job-list check (and its failure on a broken
list), the bench, coverage and mutants through `signoff`, the flow through
placement, the floorplan check (and its failure on a damaged database),
`signoff run --early` on the placed database, and the project's own scan
shift simulation through all eight chains and four-state simulation after
reset (each also run once on a damaged input, where it must fail). It ends with a line
`test: N passed, N failed`.

Stages of the flow are `make synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `eco` and `finish`. Each saves its database in
`build/flow/campbellite_chn/` and reruns only when the content of its inputs
changes. `THREADS` pins the thread count (default 8). The ECO stage extracts
the routed block as sign-off does, balances the clock tree on the
extraction, repairs timing and electrical limits and routes again the nets
that it changed, in up to three rounds, each in a session of its own, and,
when none of them ends clean, a fourth that only repairs and routes. `make
views`
writes the hand-off views (GDS, LEF, netlist, SDC, and SPEF and Liberty at
each corner, every Liberty view in its own session on its own corner's
SPEF). `make check-views` holds them to the block's settings and each
Liberty view to the flat block's own timing in OpenSTA, within 20 ps, and
`make integration-figures` prints the figures of the integration notes.

`make ECO=saturation_flag finish` builds the SATURATED ECO from the
base's final database, and `make ECO=saturation_flag views` (and every other
target above) works on it. `make signoff` rebuilds everything, runs `signoff
run signoff/campbellite_chn.toml` whole and the project's own checks, then
the same for the ECO with `signoff/campbellite_chn_sat.toml`, and
writes `build/signoff/summary.txt`. CI also runs the bench, coverage and
mutants of the patched copy, and its four-state simulation. `make
repeat-STAGE` runs one stage several times from one input database and
hashes what each run writes, and `scripts/stage_hashes.sh` hashes a build's
stage outputs for comparing builds. In r6, on 8 threads beside r7, the
whole `make signoff` took 94 minutes.

## Checks of our own

`signoff` does not trace scan chains, run a four-state simulation, or
measure the clock spread, utilisation by the plan's definition and
throughput, so the project has short scripts for them. Each one's failure on
a damaged input is part of `make test` or of its `-damaged` target.
`make clock-tree` reports the earliest and latest register of each clock at
each corner with the SRAM clock lead, `make hold-cells` counts the final
netlist's hold cells by class, `make port-hold` reads the largest hold
requirement of any input in the slow and fast views, `make utilization` runs the floorplan check on the final
block, and `make throughput` reads the cycle counts of the bench's
`workload` run. `make scan-sim` writes the netlist
from the placed database, traces each chain from `scan_in[i]` to
`scan_out[i]`, and shifts a walking one and a PRBS-15 pattern through all
eight chains at gate level in Icarus. `make four-state-sim` runs Icarus on
the RTL and checks that no control output is unknown after reset. Icarus
cannot read the job-list package's array parameters, so that run simulates
the RTL as elaborated by the synthesis front end (Yosys with `read_slang`,
before mapping), which is more pessimistic about unknown selects than a
simulation of the source would be.
