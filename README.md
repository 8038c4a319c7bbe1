# Ionian-RMSC

Ionian-RMSC is the dual-exposure RGBW remosaic engine of a phone camera ISP.
It takes row-interleaved long and short exposures in 256-site stripes,
matches the two exposures block by block with eight SAD matchers, merges the
white sites into 16-bit linear white, rebuilds the color sites from the
current color sites and the previous output frame (fetched over AXI4), and
sends RAW16 Bayer. It is one flat ASAP7 block at 1.125 GHz with an AHB-Lite
control port at 400 MHz, about 80,000 cells and seven fakeram macros.

<img src="runs/floorplan_run21.png" width="480" alt="final placement by unit, run 21">

The picture shows the final placement of run 21, the release run of
release 1.1, with the seven macros named and the cells colored by unit. The
routed layout is in `runs/layout_run21.png`.

The documents are in `doc/`: the specification with the floorplan and
clocking (`spec.rst`), the interface (`interface.rst`), the design review
(`design_review.rst`), the verification plan (`verification.rst`) and the
integration notes (`integration.rst`). Runs are recorded in `runs/`.

## Status

The design is **signed off** at its level as release 1.1, which takes
power out of the clock network of release 1.0 at the same frequency,
outline and function. Run 21 is its release run, one `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of commit b44f79a beside the
project, into an empty build folder (see `runs/release_run18_run21.rst`).
The sign-off command ended with SIGNOFF PASS under its release bars, with
both power goals met and its figures within 2% of those recorded from run
18, and every project script passed. Run 21's final DEF and netlist equal
run 18's.

The RTL is frozen at commit ed7e6cd (see the specification, *RTL freeze*).
Synthesis with scan gives 79,912 cells and 21,991 flops in 17,690 um2 with
the macros, which fill 48.1% of the frozen core of 234.90 x 156.60 um. The
die is 238.14 x 158.76 um (37,807 um2). A later RTL change needs a reason
from a report, a review finding or a failing test.

The figures below come from run 21 at commit b44f79a, with release
1.0's run 15 beside them. Power and IR drop rest on the fakerams'
typical-only views and are estimates.

| target | specification | measured, release 1.1 | release 1.0, run 15 | state |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C with 5% OCV | 889 ps | setup WNS +32.6 ps | +29.3 ps | met |
| hold at SS and FF, both modes | 0 ps, and 8 ps of margin for flat timing | paths inside the block +13.5 ps at SS and +8.5 ps at FF; input ports +34.8 ps at SS and +11.1 ps at FF | block +18.7 and +8.0 ps; ports +1.5 ps at FF | met |
| hclk | 2.5 ns | met at every corner, over 800 ps of setup slack | same | met |
| tracker loop in one cycle, no exception | 889 ps | worst tracker endpoint +236.0 ps, ratio register +301.0 ps at SS; hold +11.0 ps at FF; no exception touches the loop (`runs/tracker_run21.txt`) | +240.5 and +310.9 ps | met |
| throughput | 990 sites per 1000 cycles | 1000 (bench, workload run) | 1000 | met |
| bench bit-exact against the model | all runs | 12 of 12 runs on the RTL, and on both netlists from four start states (gatesim) | same | met |
| coverage | 90% lines and branches | 99.5% lines, 99.3% branches | same | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | same | met |
| outline | 1.5:1 at 48% utilization | core 234.90 x 156.60 um, 48.1% after synthesis with scan, 50.8% after routing | 51.9% | met |
| SLVT share | at most 35% of cells | 12.3% after routing | 12.2% | met |
| register clock-pin slew at TT | 60 ps, and 55 ps in release 1.1 | 45.3 ps, every tree cell LVT | 49.0 ps | met |
| port-register skew, from the mean arrival | 30 ps | core_clk 27.4, 24.7 and 22.9 ps at SS, TT and FF; hclk 10.5, 7.7 and 6.1 ps; both modes | core_clk 22.3, 17.0 and 13.3 ps | met |
| clock insertion, core_clk and hclk | balanced by the top level | 379.5 and 160.0 ps at SS, 273.1 and 113.9 at TT, 214.2 and 87.7 at FF | 387.6 and 162.7 ps at SS | given in the integration notes |
| DRC, LVS | clean | DRC and LVS pass, 0 router markers | same | met |
| reserved M7 tracks | one in three free | 1,241 of 3,721 blocked in the block, open in the abstract, no signal wire on them in the GDS | same | met |
| hand-off views | GDS, LEF, netlist, SPEF, SDC, Liberty | all twelve built by `make views`, consistency check passed | same | met |
| static IR drop | 3% per rail | 1.95%, an estimate | 1.96% | met |
| clock network power on the workload at TT | at most 6.0 mW in release 1.1 | 5.02 mW, an estimate | 8.19 mW | met |
| standard-cell power (clock, sequential and combinational) | at most 23.0 mW in release 1.1 | 22.74 mW, an estimate | 25.89 mW | met |
| power on the workload | none given | 70.9 mW, an estimate | 74.0 mW | n/a |

Skew, insertion, slew and power figures are the sign-off command's. The
power targets are goals in `signoff/rmsc.toml`, which the command judges.
The project's clock report (`runs/clocks_run21.txt`) reads the same
database with the flow's extraction and holds the port-register skew to
30 ps and the clock-pin slew at TT to 55 ps in `make signoff`. The hold
figures split the command's hold endpoints by whether the path starts at a
register or at an input port. The design is flat, so there is one level and
no flat-timing script across a hierarchy.

What stays open or weak:

- The worst hold path inside the block keeps 8.5 ps at FF against the
  8 ps margin. The ECO aims at 8.5 ps since sign-off's extraction read one
  path 0.08 ps lower than its own, and nothing in the flow fails on a hold
  margin under 8 ps before sign-off.
- The worst core_clk port register is now one of best select's winner
  registers, 27.4 ps after the mean at SS, since the buffer ahead of the
  result gate delays its whole tree. It is within the 30 ps of the
  specification with less margin than release 1.0's 22.3 ps.
- Hold repair after the tree added more buffers than in release 1.0, 6,700
  hold buffers in all against 6,588, 0.38 mW (`runs/release_run18_run21.rst`).
- The tree's trunk has no non-default rule, and the clock gates stay where
  placement put them. Both were tried at global route, runs 19 and 20
  (`runs/release_run18_run21.rst`), and neither was taken into the release.
  The rule on the trunk made hold before repair worse, and its detailed
  route had twice the violations and memory of the release's in its first
  pass and was stopped. Gates at the centre of their registers, with the
  four widest cloned, saved 272 cells and the buffer ahead of the result
  gate, but raised the clock network's estimate by 0.10 mW. Neither was
  routed or signed off, and the cloned netlist was not checked for
  equivalence.
- One mutant of the control draw survives, the AXI port's stale-burst
  count, since it only moves an ARVALID earlier, which the interface allows
  (verification plan, *Mutants*). The read-back margin mutant survives the
  command's draw but is proved equivalent by our own proof.
- Power and IR drop are estimates, since the fakeram macros have typical
  views only. Their 48.12 mW is left out of the power targets, since their
  Liberty charges every clock edge whatever the enable.
- The specification's port-register skew of 30 ps is met, but the sign-off
  limit that judges it is 5% of the period, 44.45 ps.

## Release 1.1

Release 1.1 is commit b44f79a. Its RTL and bench are those of release 1.0.
Its tree stage sizes every clock tree buffer to its load instead of using
BUFx12 throughout and drops the tree builder's dummy loads, a buffer ahead
of best select's result gate returns part of the skew that its paths lost,
the ECO times each corner and mode in a session of its own with 8.5 ps as
its hold target, and the flow times the shift mode with the clock gates
passing the clock, as sign-off does. It carries the figures recorded from
run 18, the same flow from the ECO stage on run 17's routed database. Run
21 is its release run, one `make signoff SIGNOFF_FLAGS=--release` from a
clean clone into an empty build folder in 120 minutes, and it gave
SIGNOFF PASS with nothing in `signoff/pending`. The open items are those
listed under *Status*.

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
lock,design,bench,coverage,mutants`, the equivalence proof of the read-back
margin mutant, the flow from synthesis through global
placement and scan stitching with the floorplan check, `signoff run --early`
on the stitched database, and the four-state reset simulation. It passed on
a fresh clone of commit 2ba9125 with an empty HOME in 16 minutes.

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
| `make signoff` | all of the above, the whole sign-off and the project's own checks; `SIGNOFF_FLAGS=--release` for a release |

`build/` holds everything built and is not committed. Each stage reruns only
when the content of its inputs changes.
