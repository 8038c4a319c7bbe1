# Ionian-RMSC

Ionian-RMSC is the dual-exposure RGBW remosaic engine of a phone camera ISP.
It takes row-interleaved long and short exposures in 256-site stripes,
matches the two exposures block by block with eight SAD matchers, merges the
white sites into 16-bit linear white, rebuilds the color sites from the
current color sites and the previous output frame (fetched over AXI4), and
sends RAW16 Bayer. It is one flat ASAP7 block at 1.125 GHz with an AHB-Lite
control port at 400 MHz, about 80,000 cells and seven fakeram macros.

<img src="runs/floorplan_run15.png" width="480" alt="final placement by unit, run 15">

The picture shows the final placement of run 15, the release run, with the
seven macros named and the cells colored by unit. The routed layout is in
`runs/layout_run15.png`.

The documents are in `doc/`: the specification with the floorplan and
clocking (`spec.rst`), the interface (`interface.rst`), the design review
(`design_review.rst`), the verification plan (`verification.rst`) and the
integration notes (`integration.rst`). Runs are recorded in `runs/`.

## Status

The design is **signed off** at its level. Run 15 is the release run, one
`make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit 3b7dbef
beside the project, into an empty build folder. The sign-off command ended
with SIGNOFF PASS under its release bars, and every project script passed
(see `runs/release_run13_run15.rst`).

The RTL is frozen at commit ed7e6cd (see the specification, *RTL freeze*).
Synthesis with scan gives 79,912 cells and 21,991 flops in 17,690 um2 with
the macros, which fill 48.1% of the frozen core of 234.90 x 156.60 um. The
die is 238.14 x 158.76 um (37,807 um2). A later RTL change needs a reason
from a report, a review finding or a failing test.

The figures below come from run 15 at commit 3b7dbef. Power and IR drop
rest on the fakerams' typical-only views and are estimates.

| target | specification | measured, run 15 | state |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C with 5% OCV | 889 ps | setup WNS +29.3 ps | met |
| hold at SS and FF | 0 ps | paths inside the block +18.7 ps at SS and +8.0 ps at FF; scan-in ports +1.5 ps at FF against their budget; both modes | met |
| hclk | 2.5 ns | met at every corner, over 800 ps of setup slack | met |
| tracker loop in one cycle, no exception | 889 ps | worst tracker endpoint +240.5 ps, ratio register +310.9 ps at SS; hold +8.2 ps at FF; no exception touches the loop; 333 RVT, 93 LVT and 138 SLVT cells in the tracker, 2 RVT, 3 LVT and 7 SLVT on the worst ratio path (`runs/tracker_run15.txt`) | met |
| throughput | 990 sites per 1000 cycles | 1000 (bench, workload run) | met |
| bench bit-exact against the model | all runs | 12 of 12 runs on the RTL, and on both netlists from four start states (gatesim) | met |
| coverage | 90% lines and branches | 99.5% lines, 99.3% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | met |
| outline | 1.5:1 at 48% utilization | core 234.90 x 156.60 um, 48.1% after synthesis with scan, 51.9% after routing | met |
| SLVT share | at most 35% of cells | 12.2% after routing | met |
| register clock-pin slew at TT | 60 ps | 49.0 ps, every tree cell LVT, no Vt swap | met |
| port-register skew, from the mean arrival | 30 ps | core_clk 22.3, 17.0 and 13.3 ps at SS, TT and FF; hclk 14.2, 11.2 and 9.4 ps; both modes | met |
| clock insertion, core_clk and hclk | balanced by the top level | 387.6 and 162.7 ps at SS, 282.5 and 117.8 at TT, 224.5 and 93.1 at FF | given in the integration notes |
| DRC, LVS | clean | DRC and LVS pass, 0 router markers | met |
| reserved M7 tracks | one in three free | 1,241 of 3,721 blocked in the block, open in the abstract, no signal wire on them in the GDS | met |
| hand-off views | GDS, LEF, netlist, SPEF, SDC, Liberty | all twelve built by `make views`, consistency check passed | met |
| static IR drop | 3% per rail | 1.96%, an estimate | met |
| power on the workload | none given | 74.0 mW, an estimate | n/a |

Skew and insertion figures are the sign-off command's. The project's clock
report (`runs/clocks_run15.txt`) reads the same database with the flow's
extraction and holds the port-register skew to 30 ps in `make signoff`. The
hold figures split the command's hold endpoints by whether the path starts
at a register or at an input port. The design is flat, so there is one
level and no flat-timing script across a hierarchy.

What stays open or weak:

- The scan-in ports keep only 1.5 ps of hold at FF against their budget,
  where the paths inside the block keep 8 ps for flat timing at the top
  level. The chains' first registers sit on a late leaf of a gated tree, and
  the ECO stage, which times SS and FF in one session, read these paths at
  +14.7 ps (`runs/release_run13_run15.rst`).
- One mutant of the control draw survives, the AXI port's stale-burst
  count, since it only moves an ARVALID earlier, which the interface allows
  (verification plan, *Mutants*). The read-back margin mutant survives the
  command's draw but is proved equivalent by our own proof.
- The worst setup path loses 74 ps to skew between two gated trees
  (`runs/paths_run15.rst`).
- Power and IR drop are estimates, since the fakeram macros have typical
  views only.
- The specification's port-register skew of 30 ps is met, but the sign-off
  limit that judges it is 5% of the period, 44.45 ps.

## Release 1.0

Release 1.0 is commit 3b7dbef. Its RTL is the frozen RTL of ed7e6cd, its
flow adds hold buffers in the ECO stage to the flow of run 12, and it
carries the figures recorded from run 14, the same flow on run 12's routed
database. Run 15 is its release run, one `make signoff
SIGNOFF_FLAGS=--release` from a clean clone into an empty build folder, and
it gave SIGNOFF PASS with nothing in `signoff/pending`. The open items are
those listed under *Status*.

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
a fresh clone of commit 3b7dbef with an empty HOME in 13 minutes.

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
