# Ionian-RMSC

Ionian-RMSC is the dual-exposure RGBW remosaic engine of a phone camera ISP.
It takes row-interleaved long and short exposures in 256-site stripes,
matches the two exposures block by block with eight SAD matchers, merges the
white sites into 16-bit linear white, rebuilds the color sites from the
current color sites and the previous output frame (fetched over AXI4), and
sends RAW16 Bayer. It is one flat ASAP7 block at 1.125 GHz with an AHB-Lite
control port at 400 MHz, about 80,000 cells and seven fakeram macros.

<img src="runs/floorplan_run23.png" width="480" alt="final placement by unit with the spare groups, run 23">

The picture shows the final placement of run 23, the release run of
release 1.2, with the seven macros named, the cells colored by unit and the
104 spare groups in white. The routed layout is in `runs/layout_run23.png`.

The documents are in `doc/`: the specification with the floorplan and
clocking (`spec.rst`), the interface (`interface.rst`), the design review
(`design_review.rst`), the verification plan (`verification.rst`) and the
integration notes (`integration.rst`). Runs are recorded in `runs/`.

## Status

The design is **signed off** at its level as release 1.4, which keeps the
layouts of release 1.3, the metal-only ECO that adds the FRAME_START status
event, and of release 1.2 under it, and strengthens the regression bench.
Run 29 is its release run, one `make signoff SIGNOFF_FLAGS=--release` from
a clean clone of commit bf3571b beside the project into an empty build
folder. It rebuilt release 1.2's layout with its digest of cells and run
25's digest of wires, and signed it off again (SIGNOFF PASS,
`signoff/rmsc.toml`), then built the ECO on it with release 1.3's digest of
cells, wires and vias and signed that off (SIGNOFF PASS,
`signoff/rmsc-eco.toml`). Every figure that the bench does not set equals
run 25's (see *Release 1.4* and `runs/release_run28_run29.rst`).

Release 1.2, which the table below describes, adds spare
cells and decap to the base layers of release 1.1 at the same RTL,
function, frequency, outline and targets, so that a late functional fix can
be made in metal alone. Run 23 is its release run, one `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of commit 1adf753 beside the
project, into an empty build folder (see `runs/release_run22_run23.rst`).
The sign-off command ended with SIGNOFF PASS under its release bars, with
both power goals met and its figures within 2% of those recorded from run
22, and every project script passed, the layout check of the spare plan
among them.

The RTL is frozen at commit ed7e6cd (see the specification, *RTL freeze*).
Synthesis with scan gives 79,912 cells and 21,991 flops in 17,690 um2 with
the macros, which fill 48.1% of the frozen core of 234.90 x 156.60 um. The
die is 238.14 x 158.76 um (37,807 um2). A later RTL change needs a reason
from a report, a review finding or a failing test.

The figures below come from run 23 at commit 1adf753, with release 1.1's
run 21 beside them. Release 1.3's are in *Release 1.3*, and release 1.4
gives them again (*Release 1.4*). Power and IR drop rest on the fakerams' typical-only
views and are estimates.

| target | specification | measured, release 1.2 | release 1.1, run 21 | state |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C with 5% OCV | 889 ps, and at least +29 ps of setup in release 1.2 | setup WNS +31.7 ps | +32.6 ps | met |
| hold at SS and FF, both modes | 0 ps, and 8 ps of margin for flat timing | paths inside the block +12.9 ps at SS and +8.5 ps at FF; input ports +22.1 ps at SS and +9.4 ps at FF | block +13.5 and +8.5 ps; ports +34.8 and +11.1 ps | met |
| hclk | 2.5 ns | met at every corner, over 800 ps of setup slack | same | met |
| tracker loop in one cycle, no exception | 889 ps | worst tracker endpoint +275.5 ps, ratio register +295.2 ps at SS; hold +9.5 ps at FF; no exception touches the loop (`runs/tracker_run23.txt`) | +236.0 and +301.0 ps | met |
| throughput | 990 sites per 1000 cycles | 1000 (bench, workload run) | 1000 | met |
| bench bit-exact against the model | all runs | 12 of 12 runs on the RTL, and on both netlists from four start states (gatesim) | same | met |
| coverage | 90% lines and branches | 99.5% lines, 99.3% branches | same | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | same | met |
| outline | 1.5:1 at 48% utilization | core 234.90 x 156.60 um, 48.1% after synthesis with scan, 51.3% after routing | 50.8% | met |
| spare cells | about 2% of release 1.1's cell area, within about 20 um of every cell | 104 groups, 2,496 cells, 282.0 um2 (2.0%), pitch 19.575 x 17.400 um, largest distance 11.82 um | none | met |
| decap in the fill | DECAP cells where they fit | 75,508 decap cells, 15,352.0 um2 | none | met |
| SLVT share | at most 35% of cells | 12.2% after routing | 12.3% | met |
| register clock-pin slew at TT | 60 ps, and 55 ps since release 1.1 | 41.9 ps, every tree cell LVT | 45.3 ps | met |
| port-register skew, from the mean arrival | 30 ps | core_clk 24.0, 16.0 and 10.2 ps at SS, TT and FF; hclk 11.5, 8.3 and 6.6 ps; both modes | core_clk 27.4, 24.7 and 22.9 ps | met |
| clock insertion, core_clk and hclk | balanced by the top level | 398.3 and 159.4 ps at SS, 285.8 and 113.6 at TT, 223.7 and 87.5 at FF | 379.5 and 160.0 ps at SS | given in the integration notes |
| DRC, LVS | clean | DRC and LVS pass, 0 router markers | same | met |
| reserved M7 tracks | one in three free | 1,241 of 3,721 blocked in the block, open in the abstract, no signal wire on them in the GDS | same | met |
| hand-off views | GDS, LEF, netlist, SPEF, SDC, Liberty | all twelve built by `make views`, consistency check passed | same | met |
| static IR drop | 3% per rail | 1.95%, an estimate | 1.95% | met |
| clock network power on the workload at TT | at most 6.0 mW since release 1.1 | 5.08 mW, an estimate | 5.02 mW | met |
| standard-cell power (clock, sequential and combinational, spares included) | at most 23.0 mW since release 1.1 | 22.88 mW, an estimate | 22.74 mW | met |
| power on the workload | none given | 71.0 mW, an estimate | 70.9 mW | n/a |

Skew, insertion, slew and power figures are the sign-off command's. The
power targets are goals in `signoff/rmsc.toml`, which the command judges.
The project's clock report (`runs/clocks_run23.txt`) reads the same
database with the flow's extraction and holds the port-register skew to
30 ps and the clock-pin slew at TT to 55 ps in `make signoff`. The hold
figures split the command's hold endpoints by whether the path starts at a
register or at an input port. The design is flat, so there is one level and
no flat-timing script across a hierarchy.

What stays open or weak:

- Release 1.4: two survivors of the pixel input, the stage A clock gate
  held open and bit 10 of the write gate's margin, have neither a test nor
  a proof. The two clock gates without their reset force are proved only
  for valid transfers, the infill's proof assumes how `rmsc_axi_rd` holds
  its tile flags, and the macro wrappers' proofs assume from the RTL that
  the readers take a word two cycles after its read. In `registers` and
  `limits` the read-back now shows the vectors of the new band where it
  showed those of an earlier one. A VECTOR read at the eighth `hclk` edge
  after a core reset is not checked, since the interface's "within 8
  cycles" leaves that edge open, and the FRAME_COUNT hold after a core
  reset rests on the specification's quiet time (verification plan,
  *Mutants* and *What is not checked*; `runs/release_run28_run29.rst`).
- Release 1.3: the pending-event flop's scan link leaves its own leaf and
  takes two spare buffers, and its standard-cell power is measured on the
  patched bench's workload, not release 1.2's
  (`runs/release_run24_run25.rst`, *What failed or went unchecked*).
- The standard-cell power of 22.88 mW keeps only 0.12 mW below its goal of
  23.0 mW. Against release 1.1 it grew by 0.14 mW, mostly in hold buffers
  (7,546 against 6,700) and in a clock tree one level deeper. Both are
  traced in `runs/review_hold_tree.rst`: most of the new buffers sit on two
  infill paths whose capturing clock gates came out later, and the register
  tree hangs one level lower behind a longer delay chain. A base respin
  would change them, which releases 1.3 and 1.4 leave alone.
- The spare flops' clock pins are tied low, so they are on no scan chain
  and the shift simulation does not run through them. An ECO that uses one
  joins its clock pin to the nearest leaf and, if it must shift, its scan
  pins to a chain in metal.
- The DECAP cells have no Liberty view, so their leakage is not in the
  power figures.
- The worst hold path inside the block keeps 8.5 ps at FF against the
  8 ps margin, and the worst input port 9.4 ps. The ECO aims at 8.5 ps on
  the block's paths and 11 ps on paths from input ports, since sign-off's
  extraction read paths up to 2.1 ps lower than its own, and the ECO route
  stage now fails when its own hold after routing is under 8 ps.
- `runs/signoff.csv` holds the figures of run 22, recorded before the fix of
  its clock skew. Run 23 lies within 2% of them.
- Survivors of the mutant draws that the interface allows stand, the AXI
  port's stale-burst count among them, and those that our own proofs show
  equivalent still count as survivors in the command's draw (verification
  plan, *Mutants*).
- Power and IR drop are estimates, since the fakeram macros have typical
  views only. Their 48.12 mW is left out of the power targets, since their
  Liberty charges every clock edge whatever the enable.
- The specification's port-register skew of 30 ps is met, but the sign-off
  limit that judges it is 5% of the period, 44.45 ps.

## Release 1.4

Release 1.4 strengthens the regression bench and changes nothing of the
design. Its layouts are release 1.2's, signed off by `signoff/rmsc.toml`,
and release 1.3's ECO on it, signed off by `signoff/rmsc-eco.toml`. The
RTL, the model's function, the constraints, the flow's edits and both
layouts stay as released, and make checks both layouts against committed
digests, release 1.2's cells in `eco/release_1.2.digest` and release 1.3's
cells, wires and vias in `eco/release_1.3.digest`.

Release 1.3's bench missed the bars of the sign-off command's mutant draw
at seeds 2, 4 and 6, and release 1.4's meets them at the default seed and
at seeds 2 to 6 on both configurations (verification plan, *Mutants*).
Most survivors are now caught by new stimulus or checks in the twelve
existing runs, two needed a new frame or band in a case, and the rest are
proved equivalent by our own proofs in `tests/equiv`, are allowed by the
interface, or stand without a proof, each listed in the plan. The eleven
faults planted in the FRAME_START logic are kept as fault tests (`make
ci-frame-start`), and the release 1.3 bench now checks the event against
W1C writes of its bit in six more runs and near each reset.
`runs/bench_diff_1.4.txt` lists the checks added since release 1.3, by
run, from `scripts/bench_diff.sh`.

Release 1.4 is commit bf3571b, and run 29 is its release run (169
minutes for both configurations). Its layouts and every figure that the
bench does not set equal run 25's. Power and IR drop are estimates on the
fakerams' typical-only views.

| target | held to | release 1.4, run 29 | release 1.3, run 25 |
|---|---|---|---|
| base layout | release 1.2's cells | digest 0daed8f5, 227,184 cells; wires as run 25 (4347958c) | same |
| ECO layout | release 1.3's cells, wires and vias | digest 0daed8f5 and 6350a3ca, checked by make | same, not checked by make |
| sign-off | SIGNOFF PASS under the release bars | both configurations | same |
| figures the bench does not set | equal to run 25's | 188 of 188 and 178 of 178 | n/a |
| mutants at the default seed | 26 of 30, 14 of 20 | 29 of 30, 19 of 20, both configurations | same |
| mutants at seeds 2 to 6 | 26 of 30, 14 of 20 | 27 to 30 and 18 to 20 (verification plan, *Mutants*) | 23 to 28 and 15 to 19, seeds 2, 4 and 6 missed |
| coverage, frozen and patched bench | 99.5% and 99.3% | 99.55% and 99.33%; 99.74% and 99.46% | 99.55% and 99.33% for both |
| twelve runs together | 40 s | 4.2 s and 7.8 s | 5.1 s and 3.8 s |
| FRAME_START faults | each caught | 11 of 11 (`make ci-frame-start`) | caught once, not kept |
| own equivalence proofs | each passes, each fails on a bad input | 8 pass, 11 bad inputs fail | 1 |
| ECO standard-cell power | 23.0 mW | 22.732 mW on the patched workload | 22.732 mW |

The routed layout of run 29 is in `runs/layout_run29.png`, and the record of
runs 28 and 29 in `runs/release_run28_run29.rst`.

## Release 1.3

Release 1.3 adds the status event FRAME_START, bit 3 of STATUS and of
IRQ_ENABLE, set when the pixel input takes the first word of a frame
(interface, *Registers*; specification, *Status events*). It is made as a
metal-only ECO on release 1.2's routed database, so its base layers are
release 1.2's: every cell, fill and decap keeps its name, master, place and
orientation, and only wires and vias on M1 to M5 change (specification,
*Release 1.3 ECO*).

The frozen RTL, base flow, bench and cases stay as they are, and
`signoff/rmsc.toml` still signs off release 1.2's layout. The change lives
in `eco/` as patches of the RTL, model, bench and cases, which
`eco/apply.sh` applies to a copy in `build/rmsc-eco/src`. The ECO stage
(`flow/eco_metal.tcl`) starts from release 1.2's final database, checks it
against the committed digest `eco/release_1.2.digest`, maps the new logic by
hand onto 28 spare cells in four groups, joins the five spare flops to
clock leaves and scan chains, and routes only the touched nets on M2 to M5.
`signoff/rmsc-eco.toml` signs it off with the same locked limits and goals,
the frozen items of release 1.2 and goals of no cell added, removed, moved
or resized. `make signoff` builds and signs off both. Before the ECO's
sign-off starts, make compares its final database with release 1.3's
committed digest `eco/release_1.3.digest`, which covers every cell and every
net's wires and vias, the supply nets included, and stops on any difference.

Release 1.3 is commit fc082d5, and run 25 is its release run (160 minutes
for both). Its figures, from the sign-off command on run 25, are these
(power and IR drop are estimates on the fakerams' typical-only views).

| target | held to | release 1.3, run 25 | release 1.2, run 23 |
|---|---|---|---|
| cells added, removed, moved, resized | none | none; 28 spares used (5 SDFH, 23 gates) | n/a |
| masks | M6 to M9 and the base layers unchanged | frozen check passed; routes differ on V1 to M5 in 78 nets | n/a |
| setup WNS at SS, func and shift | +29 ps | +31.7 and +143.2 ps | same |
| hold at SS, TT and FF, both modes | 8 ps | +12.89, +11.02 and +8.44 ps; ECO paths +13.4 ps or more at FF | +12.9, +11.0, +8.50 |
| port-register skew at SS, TT, FF | 30 ps | core_clk 23.9, 15.9, 10.1 ps; hclk 11.5, 8.3, 6.5 ps | 24.0, 16.0, 10.2; 11.5, 8.3, 6.6 |
| clock-pin slew at TT | 55 ps | 41.9 ps | 41.9 ps |
| clock network and standard-cell power | 6.0 and 23.0 mW | 5.05 and 22.73 mW on the patched workload | 5.08 and 22.88 mW |
| SLVT, IR drop, router markers | 35%, 3%, 0 | unchanged cells, 1.95%, 0 | 12.2%, 1.95%, 0 |
| bench, coverage, mutants | bit-exact, 990 sites, 90%, 26 of 30 and 14 of 20 | 12 of 12 runs, 1000, 99.5% lines, 29 of 30 and 19 of 20 | same |
| equivalence | the patched RTL | 21,996 registers and 103 outputs proved | the frozen RTL |
| LEF and pins | identical to 1.2 | identical, byte for byte | n/a |

The ECO nets over the placement are in `runs/eco_nets_run25.png`, the
routed metals in `runs/layout_run25.png`, and excerpts of the frozen,
equivalence and crossing reports in `runs/eco_reports_run25.txt`. The
trace of release 1.2's hold buffers and deeper tree, which release 1.3
cannot change, is in `runs/review_hold_tree.rst`.

## Release 1.2

Release 1.2 is commit 1adf753. Its RTL and bench are those of releases 1.0
and 1.1. A stage after global placement adds 104 fixed groups of 24 spare
cells (two scan flops, a clock gate, NAND, NOR, inverters, buffers, AOI,
OAI, XOR and AO22, every input tied low and every output open), the fill
after routing takes the kit's DECAP cells where they fit, and the layout
and floorplan checks hold the spare plan (specification, *Floorplan*, *ECO
capacity*). The tree stage buffers best select's result gate before it
restitches the scan chains, so that no chain ends on a delayed winner
register, and the ECO aims higher on hold paths from input ports and fails
on a hold margin under 8 ps after its route. The two trial switches of
release 1.1 are gone from the flow. Run 23 is its release run, one `make
signoff SIGNOFF_FLAGS=--release` from a clean clone into an empty build
folder in 107 minutes, and it gave SIGNOFF PASS with nothing in
`signoff/pending`. The integration notes, *ECO capacity*, say what the top
level can rely on for a metal-only ECO.

The first build of release 1.2, commit 0c59fb8 with its development run 22,
failed the sign-off clocks check, with a winner register at the end of a
scan chain 48.6 ps after the mean arrival at SS.

## Release 1.1

Release 1.1 is commit b44f79a, and it still builds from that commit. Its
RTL and bench are those of release 1.0.
Its tree stage sizes every clock tree buffer to its load instead of using
BUFx12 throughout and drops the tree builder's dummy loads, a buffer ahead
of best select's result gate returns part of the skew that its paths lost,
the ECO times each corner and mode in a session of its own with 8.5 ps as
its hold target, and the flow times the shift mode with the clock gates
passing the clock, as sign-off does. It carries the figures recorded from
run 18, the same flow from the ECO stage on run 17's routed database. Run
21 is its release run, one `make signoff SIGNOFF_FLAGS=--release` from a
clean clone into an empty build folder in 120 minutes, and it gave
SIGNOFF PASS with nothing in `signoff/pending` (`runs/release_run18_run21.rst`).
Its open items were the 27.4 ps of port-register skew on a winner register
and the two trial switches that no run had used, which release 1.2 closes,
and the ECO's hold margin, which nothing in the flow enforced before
sign-off.

The first build of release 1.1, commit 1590e58 with its release run 17,
also gave SIGNOFF PASS, but left one scan path at 7.92 ps of hold at FF,
0.08 ps short of the margin (`runs/release_run16_run17.rst`). Commit
b44f79a raises the ECO's hold target, renews the recorded figures and
changes nothing else.

## Release 1.0

Release 1.0 is commit 3b7dbef, and it still builds from that commit. Its RTL is the frozen RTL of ed7e6cd, its
flow adds hold buffers in the ECO stage to the flow of run 12, and it
carries the figures recorded from run 14, the same flow on run 12's routed
database. Run 15 is its release run, one `make signoff
SIGNOFF_FLAGS=--release` from a clean clone into an empty build folder, and
it gave SIGNOFF PASS with nothing in `signoff/pending`. Its open items were
the scan-in ports' 1.5 ps of hold at FF, which release 1.1 closes, and the
74 ps of skew on its worst setup path (`runs/paths_run15.rst`).

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog and KLayout, as found on the
project's machines. Python 3 runs the reference model and its tests.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's tests, `signoff run signoff/rmsc.toml --only
lock,design,bench,coverage,mutants`, the eleven faults planted in the
FRAME_START logic against the bench (`make ci-frame-start`), our
equivalence proofs of the surviving mutants (`make
ci-equiv`), the flow from synthesis through global placement and scan
stitching with the floorplan check and the spare plan's fault test,
`signoff run --early` on the stitched database, and the four-state reset
simulation. It passed on a fresh clone of commit fc082d5 with an empty
HOME in 19 minutes, before release 1.4 added the planted faults and seven
of the proofs. On release 1.4 its parts ran one by one and passed (the
function checks in run 29, `make ci-frame-start` and `make ci-equiv`), but
`make ci` as a whole was not run before the release landed.

| target | what it builds |
|---|---|
| `make synth` | ORFS synthesis at the slow corner |
| `make place` | floorplan, power grid, scan, placement and repair, with reports and a picture |
| `make cts route final gds` | clock trees with scan restitching and port balance, routing and ECO, final database and GDS |
| `make timing` | final timing by mode, with the worst paths by clock |
| `make views` | GDS, abstract LEF, netlist with scan, SPEF at SS, TT and FF, SDC by mode, Liberty at SS, TT and FF and a shift model, and their check |
| `make tracker` | the tracker's sign-off report, with its exception check |
| `make clocks` | insertion, port-register skew and clock-pin slew by mode and corner |
| `make picture` | the floorplan by unit and the routed picture |
| `make clock-power` | the clock trees by level, power by cell group and the hold buffers by the pin they protect, with the activity of the last sign-off run |
| `make signoff` | sign-off of the layout with the tracker report, views, pictures, clocks and the project's checks; `SIGNOFF_FLAGS=--release` for a release |

The RTL, model, bench and cases now hold release 1.3's FRAME_START function
directly, and one configuration, `signoff/rmsc.toml`, is built and signed
off. Release 1.3's ECO on release 1.2's layout is no longer built. Its
patches and scripts (`eco/`, `flow/eco.mk`, `flow/eco_metal.tcl` and the
ECO's other stage scripts, `signoff/rmsc-eco.toml` and
`tests/faults/eco_*.patch`) stay in the tree outside the build and CI, and
they run at commit bf3571b.

`build/` holds everything built and is not committed. Each stage reruns only
when the content of its inputs changes.
