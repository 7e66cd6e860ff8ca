# Campbellite-CHN

Campbellite-CHN is the channelizer of a satellite payload processor. It splits
one complex beam into eight channels with a three-level tree of complementary
frequency-response-masking splitters, computed by one time-shared engine with
eight multiply lanes and eight SRAMs. It is hardened as a flat macro on IHP
SG13G2 at 133 MHz: an L-shaped block with two clocks, full scan and clock
gating, placed four times by the chip.

![Routed layout](doc/images/routed.png)

The picture shows the routed block on its 1668 x 1112 um outline. The
north-east notch is kept empty for the down-converter. The model banks lie
on the south edge and on the north edge of the west leg, the two masking
macros stand as columns on the west edge, and the coefficient macros sit
under the notch and on the east edge. The TopMetal1 supply straps run north
to south.

Release 1.0 of the block is signed off. The RTL is frozen, apart from one
change with a reason from a report (a copy of the first-tap select register
for each accumulator). `make signoff` from a clean clone of commit
`974d732` (run route-9) built the block from RTL to a routed, streamed GDS
and its hand-off views, and `signoff run` ended `SIGNOFF PASS` for
`campbellite_chn` with `signoff/pending` empty. Our own checks pass too:
scan shift through all eight chains, four-state after reset, clock spread,
utilisation and throughput. What stays open is listed under Release 1.0.

## Targets and results

| Target | Requirement | Measured | Where |
|---|---|---|---|
| Throughput | one input per 256/LANES cycles, one channel sample per 128/LANES | LANES = 8: 32 and 16 cycles | bench run `workload`, `make throughput` |
| Bit-exact against the model | every channel sample | all twelve bench runs, on RTL and on the final netlist | sign-off checks `bench` and `gatesim` |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 100% of lines, 99.7% of branches; 29 of 30 and 20 of 20 | sign-off checks `coverage` and `mutants` |
| Size | about 32,000 cells | 32,446 cells after synthesis, 38,143 placed in the final block without fill | `make synth`, sign-off check `size`, route-9 |
| Compute clock | 7.518 ns at slow, 1.08 V, 125 C, 5% OCV | worst setup slack +0.141 ns | sign-off check `slack`, route-9 |
| Hold | every corner, both modes | +0.035 ns, at fast | sign-off check `slack`, route-9 |
| Clock pins | 150 ps of slew at typical; port registers within 500 ps of the mean | worst 94 ps; port registers within 218 ps | sign-off check `clocks`, route-9 |
| Slew, capacitance, fanout | the Liberty limits | met; worst SRAM input 0.353 ns against 0.595 ns at slow | sign-off check `electrical`, route-9 |
| Clock spread | our bar: 0.5 ns on `clk`, 0.3 ns on `cfg_clk` | 0.452 ns and 0.008 ns at slow | `make clock-tree`, route-9 |
| Starting utilisation | 52% of the area macros and halos leave free | 51.7%, and 60.9% in the final block | `make utilization`, route-9 |
| Outline | L, bounding box 1.5:1, notch 40% x 45% | 1668 x 1112 um, notch 667.2 x 500.4 um | `flow/campbellite_chn/setup.tcl`, sign-off check `goals` |
| Routing | no overflow at global route, clean detailed route | 0 overflow at 29.4% usage; 0 router violations | `make grt`, sign-off check `routing`, route-9 |
| DRC and LVS | clean | clean | sign-off checks `drc` and `lvs`, route-9 |
| Power and IR drop | drop within 3% on each rail | 40.1 mW on the workload at typical; worst drop 1.66 mV (0.14%) | sign-off checks `power` and `ir`, route-9 |
| Hand-off views | each Liberty view within 20 ps of the flat block | worst 4.1 ps | `make check-views`, route-9 |

Every figure of the routed block comes from route-9: `make signoff` in a
clean clone of commit `974d732`, recorded in `runs/signoff.csv` and in the
run record Closure of the column floorplan. The runs behind the design are
recorded in `runs/`, with short excerpts of route-9's sign-off in
`runs/excerpts/`. The picture above is route-9's final database, drawn by
`flow/lib/picture.tcl` (`reports/6_final.png`).

## Release 1.0

Release 1.0 is the commit that carries this section. Its flow, constraints,
RTL and sign-off record are those of `974d732`; the release commit adds
only documents and run records, which no build step reads (run record
Release 1.0).

Signed off, on route-9 (`make signoff` from a clean clone of `974d732`):
every check of `signoff run signoff/campbellite_chn.toml`, which ended
`SIGNOFF PASS campbellite_chn: 30 passed`, and `signoff run --release` on
the same build, which ended `SIGNOFF PASS campbellite_chn: 30 passed`. `make views` built the GDS,
the L-shaped LEF, both netlists, the SDC of each mode, and SPEF and Liberty
at the slow, typical and fast corners, and `make check-views` passed. Our
own scripts passed: clock spread, utilisation, throughput, scan shift
through all eight chains, and four-state after reset. The integration notes
(`doc/integration.rst`) give route-9's figures.

Open:

- Repeatability. The tree stage's `optimize_mirroring` can end in either of
  two databases from the same input, one register apart (1,574,398.7 or
  1,574,398.5 um of wire, three runs each of six); it does not follow the
  thread count. Route-9 took the same one as route-8 and repeated it byte
  for byte to the final database; route-10, a clean clone of the first
  commit with these records, took it too and repeated every sign-off
  figure. A build that takes the other one has not
  been run to sign-off, and its figures can differ from those above.
- Thin margins, all met: `clk` spread 0.452 ns against our 0.5 ns bar, hold
  +0.035 ns at fast, setup +0.141 ns at slow (route-9).
- Not checked by sign-off, by its own notes: layer density in the DRC,
  glitch power, and the insides of the SRAMs, which are the kit's black
  boxes. The release run left out the kit's extra DRC rules, which the
  normal run on the same build ran and passed (run record Release 1.0).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the top is `campbellite_chn` |
| `tb/` | The self-checking testbench, twelve runs |
| `model/` | Bit-exact Python model, its tests, and the generator of `tests/cases/` |
| `tests/cases/` | Bench vectors (generated by `model/gen_cases.py`) and a deliberately broken job list |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | The Tcl flow library (`lib/`) and the block's setup, floorplan and clock files |
| `scripts/` | Job-list check, floorplan check, simulations and the test runner |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `doc/` | Plan (the specification), interface, design review, integration notes |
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
the routed block as sign-off does, repairs timing and electrical limits and
routes it again, in up to three rounds. `make views`
writes the hand-off views (GDS, LEF, netlist, SDC, and SPEF and Liberty at
each corner, every Liberty view in its own session on its own corner's
SPEF). `make check-views` holds them to the block's settings and each
Liberty view to the flat block's own timing in OpenSTA, within 20 ps, and
`make integration-figures` prints the figures of the integration notes.

`make signoff` rebuilds everything, runs `signoff run
signoff/campbellite_chn.toml` whole, and then the project's own checks, and
writes `build/signoff/summary.txt`. In route-9, on 8 threads, the flow took
50 minutes from synthesis to GDS, 28 of them in the ECO's two rounds, and
the whole `make signoff` (flow, views and every check) took 68 minutes.

## Checks of our own

`signoff` does not trace scan chains, run a four-state simulation, or
measure the clock spread, utilisation by the plan's definition and
throughput, so the project has short scripts for them. Each one's failure on
a damaged input is part of `make test` or of its `-damaged` target.
`make clock-tree` reports the earliest and latest register of each clock at
each corner, `make utilization` runs the floorplan check on the final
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
