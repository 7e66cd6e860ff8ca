# Campbellite-CHN

Campbellite-CHN is the channelizer of a satellite payload processor. It splits
one complex beam into eight channels with a three-level tree of complementary
frequency-response-masking splitters, computed by one time-shared engine with
eight multiply lanes and eight SRAMs. It is hardened as a flat macro on IHP
SG13G2 at 133 MHz: an L-shaped block with two clocks, full scan and clock
gating, placed four times by the chip.

![Routed layout of release 1.1](doc/images/routed.png)

The picture shows the routed block of release 1.1 on its 1668 x 1112 um
outline. The north-east notch is kept empty for the down-converter. The
model banks lie on the south edge and on the north edge of the west leg,
the two masking macros stand as columns on the west edge, and the
coefficient macros sit under the notch and on the east edge. The TopMetal1
supply straps run north to south. The 446 cells of the release 1.1 ECO are
spread through the engine's rows and do not show at this scale.

## Release 1.1

Release 1.1 adds STATUS bit 5, SATURATED, which reads 1 once any rounding
stage of the write-back has limited a result that is written, until the host
writes 1 to it or `rst_n` clears it (interface specification, section
Saturation flag). The block was already placed by the chip, so the change
is a functional ECO on release 1.0's final database. Release 1.0's RTL,
constraints, block scripts and sign-off record are unchanged, and `make`
still rebuilds release 1.0 (section Release 1.0 below). The RTL, model,
bench, case and four-state changes are patches in `eco/saturation_flag/`,
which `make ECO=saturation_flag` applies to a copy under `build/eco/`.
`eco/saturation_flag/eco.tcl` copies the new registers' fan-in cones from
the patched RTL's synthesis into the base's final database, places only the
new cells, puts each new flop on an ungated clock leaf and into a scan
chain of its own, and routes only the nets it touched (run record Release
1.1: the SATURATED ECO).

Release 1.1 is not signed off: one sign-off item of each configuration
stands in `signoff/pending`. Run release-1.1 is `make signoff` in a clean
clone of commit `2417e90`, with an empty build folder and 8 threads, brought
to commit `4566983` (the sign-off record of the ECO and the ECO script with
one parser for its violation counts) before its ECO items started. It built
release 1.0 from RTL, then the ECO, and ran each sign-off configuration
whole with our own scripts on both, in 100 minutes. Every check passed but
one: `record`, whose `excepted_endpoints` figure must equal the recorded
one. Its tree stage took the other of the two databases that
`optimize_mirroring` gives from the same input (release 1.0, open items), so
1,894 endpoints lie under timing exceptions where route-9 had 1,882, and the
ECO on it 1,900 where sat-3 had 1,888. Release 1.0's record stays as it
was, and both items are listed in `signoff/pending`. With them listed,
`signoff run` on the same build ends `SIGNOFF OPEN` for both. Our own
scripts passed on both databases: clock spread, utilisation, throughput,
scan shift through all eight chains with the new chain lengths (582, 582
and 581 flops), and four-state after reset with SATURATED known (run record
Release 1.1: the SATURATED ECO).

The ECO against release 1.0's database, as sign-off's `frozen` check
counts it, with the bounds that the ECO plan set before the first run:

| Frozen figure | Bound | Release 1.1 |
|---|---|---|
| Cells added | at most 510 | 446 |
| Cells moved, removed or resized | none | none |
| Nets routed again | at most 1,500 | 1,045 |
| Pins, pin order, outline, placement | unchanged | unchanged |

The same run's two databases, release 1.0 as its clean checkout built it
and the ECO on it:

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Setup slack at slow (ns) | +0.191 | +0.189 |
| Hold slack at fast (ns) | +0.080 | +0.078 |
| Placed cells | 38,206 | 38,652 |
| Cell area (um2) | 596,112 | 599,841 |
| Registers | 4,157 | 4,159 |
| Wire (m) | 1.870 | 1.889 |
| clk spread at slow (ns) | 0.395 | 0.393 |
| Utilisation, final | 61.0% | 61.4% |
| Power on the workload, typical (mW) | 40.1 | 40.2 |
| Worst IR drop (mV) | 1.62 | 1.62 |
| Clock slew at clock pins, typical (ps) | 101 | 101 |
| Router and DRC violations | 0 | 0 |


## Targets and results

| Target | Requirement | Measured | Where |
|---|---|---|---|
| Throughput | one input per 256/LANES cycles, one channel sample per 128/LANES | LANES = 8: 32 and 16 cycles | bench run `workload`, `make throughput` |
| Bit-exact against the model | every channel sample | every bench run (eleven in release 1.1, the three `lmix` cases in one run, and `saturation`), on RTL and on the final netlist | sign-off checks `bench` and `gatesim` |
| Coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 mutants | 100% of lines, 99.7% of branches; 29 of 30 and 20 of 20 | sign-off checks `coverage` and `mutants` |
| Size | about 32,000 cells | 32,646 cells after synthesis, 38,652 placed in the final block without fill | `make synth`, sign-off check `size`, release-1.1 |
| Compute clock | 7.518 ns at slow, 1.08 V, 125 C, 5% OCV | worst setup slack +0.189 ns | sign-off check `slack`, release-1.1 |
| Hold | every corner, both modes | +0.078 ns, at fast | sign-off check `slack`, release-1.1 |
| Clock pins | 150 ps of slew at typical; port registers within 500 ps of the mean | worst 101 ps; port registers within 214 ps | sign-off check `clocks`, release-1.1 |
| Slew, capacitance, fanout | the Liberty limits | met | sign-off check `electrical`, release-1.1 |
| Clock spread | our bar: 0.5 ns on `clk`, 0.3 ns on `cfg_clk` | 0.393 ns and 0.011 ns at slow | `make clock-tree`, release-1.1 |
| Starting utilisation | 52% of the area macros and halos leave free | 51.7%, and 61.4% in the final block | `make utilization`, release-1.1 |
| Outline | L, bounding box 1.5:1, notch 40% x 45% | 1668 x 1112 um, notch 667.2 x 500.4 um | `flow/campbellite_chn/setup.tcl`, sign-off check `goals` |
| Routing | no overflow at global route, clean detailed route | 0 overflow at global route (release 1.0); 0 router violations | `make grt`, sign-off check `routing`, release-1.1 |
| DRC and LVS | clean | clean | sign-off checks `drc` and `lvs`, release-1.1 |
| Power and IR drop | drop within 3% on each rail | 40.2 mW on the workload at typical; worst drop 1.62 mV (0.14%) | sign-off checks `power` and `ir`, release-1.1 |
| Hand-off views | each Liberty view within 20 ps of the flat block | within 20 ps (`make check-views` passed) | `make check-views`, release-1.1 |

Every figure of the routed block comes from run release-1.1, release 1.1's
database, and is recorded with the run in the run record Release 1.1: the
SATURATED ECO and in `runs/runs.csv`. The global-route figure is release
1.0's stage, which release 1.1 does not repeat. The picture above is the
same database, drawn by `flow/lib/picture.tcl` (`reports/6_final.png`).
The runs behind the design are recorded in `runs/`, with short excerpts of
route-9's sign-off in `runs/excerpts/`.

## Release 1.0

Release 1.0 is commit `7383a0b`. Its flow, constraints,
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
through all eight chains, and four-state after reset. Route-9's figures
were setup +0.141 ns, hold +0.035 ns, `clk` spread 0.452 ns and 38,143
placed cells. Run release-1.1 rebuilt release 1.0 from a clean clone and
took the other tree-stage database, with setup +0.191 ns, hold +0.080 ns,
spread 0.395 ns and 38,206 cells, and every check but `record`. The findings
F7 to F9 on route-9 are recorded for a recovery release (run record Release
1.0 findings F7, F8 and F9). F8 shows that 0.452 ns, not the ECO's 0.503
ns, is route-9's spread, so that target stays met.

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
- The `record` check of each configuration can pass only on the outcome of
  `optimize_mirroring` that it was recorded from. Both items stand in
  `signoff/pending` for run release-1.1, which took the other one.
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
| `eco/saturation_flag/` | Release 1.1: the RTL, model, bench, case and four-state patches, the ECO script and its settings |
| `signoff/` | Sign-off configurations of release 1.0 and of release 1.1 (`campbellite_chn_sat.toml`), the specification's locked limits, and the pending list |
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

`make ECO=saturation_flag finish` builds release 1.1 from release 1.0's
final database, and `make ECO=saturation_flag views` (and every other
target above) works on it. `make signoff` rebuilds everything, runs `signoff
run signoff/campbellite_chn.toml` whole and the project's own checks, then
the same for release 1.1 with `signoff/campbellite_chn_sat.toml`, and
writes `build/signoff/summary.txt`. CI also runs the bench, coverage and
mutants of the patched copy, and its four-state simulation. In route-9, on 8 threads, the flow took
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
