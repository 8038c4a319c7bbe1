# Ionian-RMSC

Ionian-RMSC is the dual-exposure RGBW remosaic engine of a phone camera ISP.
It takes row-interleaved long and short exposures in 256-site stripes,
matches the two exposures block by block with eight SAD matchers, merges the
white sites into 16-bit linear white, rebuilds the color sites from the
current color sites and the previous output frame (fetched over AXI4), and
sends RAW16 Bayer. It is one flat ASAP7 block at 1.125 GHz with an AHB-Lite
control port at 400 MHz, about 80,000 cells and seven fakeram macros.

<img src="runs/floorplan_run12.png" width="480" alt="final placement by unit, run 12">

The picture shows run 12's final placement with the seven macros named and
the cells colored by unit. The routed layout is in `runs/layout_run12.png`.

The documents are in `doc/`: the specification with the floorplan and
clocking (`spec.rst`), the interface (`interface.rst`), the design review
(`design_review.rst`), the verification plan (`verification.rst`) and the
integration notes (`integration.rst`). Runs are recorded in `runs/`.

## Status

The design is **signed off** at its level with margin. Run 12 is one `make
signoff` from a clean clone of commit d998022 beside the project, into an
empty build folder. The sign-off command passed every check but `record`,
whose recorded cell area still came from run 6, and every project script
passed. `signoff run --record` on the same build renewed
`runs/signoff.csv`, and `signoff run --release` on that build at commit
0e52187, which carries the renewed file, ended with SIGNOFF PASS: 30 checks
passed, nothing open, and frozen, antenna, rebuilt and levels not applicable
(see `runs/signoff_run12.rst`).

The RTL is frozen at commit ed7e6cd (see the specification, *RTL freeze*).
Synthesis with scan gives 79,912 cells and 21,991 flops in 17,690 um2 with
the macros, which fill 48.1% of the frozen core of 234.90 x 156.60 um. The
die is 238.14 x 158.76 um (37,807 um2). A later RTL change needs a reason
from a report, a review finding or a failing test.

The figures below come from run 12 at commit d998022. Power and IR drop
rest on the fakerams' typical-only views and are estimates.

| target | specification | measured, run 12 | state |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C with 5% OCV | 889 ps | setup WNS +24.0 ps | met |
| hold at SS and FF | 0 ps | +3.0 ps at SS, +1.05 ps at FF, both modes | met |
| hclk | 2.5 ns | met at every corner, over 800 ps of setup slack | met |
| tracker loop in one cycle, no exception | 889 ps | worst tracker endpoint +240.5 ps, ratio register +310.9 ps at SS; hold +8.2 ps at FF; no exception touches the loop; 333 RVT, 93 LVT and 138 SLVT cells in the tracker, 2 RVT, 3 LVT and 7 SLVT on the worst ratio path (`runs/tracker_run12.txt`) | met |
| throughput | 990 sites per 1000 cycles | 1000 (bench, workload run) | met |
| bench bit-exact against the model | all runs | 12 of 12 runs on the RTL, and on both netlists from four start states (gatesim) | met |
| coverage | 90% lines and branches | 99.5% lines, 99.3% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | met |
| outline | 1.5:1 at 48% utilization | core 234.90 x 156.60 um, 48.1% after synthesis with scan, 51.8% after routing | met |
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
report (`runs/clocks_run12.txt`) reads the same database with the flow's
extraction and holds the port-register skew to 30 ps in `make signoff`. The
design is flat, so there is one level and no flat-timing script across a
hierarchy.

What stays open or weak:

- One mutant of the control draw survives, the AXI port's stale-burst
  count, since it only moves an ARVALID earlier, which the interface allows
  (verification plan, *Mutants*). The read-back margin mutant survives the
  command's draw but is proved equivalent by our own proof.
- FF hold is met by 1.05 ps, and the worst setup path loses 68 ps to skew
  between two gated trees (`runs/paths_run12.rst`).
- Power and IR drop are estimates, since the fakeram macros have typical
  views only.

## Release 1.0

Release 1.0 is commit 0e52187. Its RTL, constraints and flow are those of
commit d998022, which run 12 built from a clean clone, and it adds the
figures recorded from run 12. The release bars of the sign-off command
(`signoff run signoff/rmsc.toml --release`) passed on run 12's build checked
out at 0e52187 beside the project, so the lock check applied. Nothing is in
`signoff/pending`.

One step of the release procedure is still open. The release run is meant to
be a single `make signoff SIGNOFF_FLAGS=--release` from a clean clone of the
release commit, started early in a session. Run 12 was started without
`--release`, and the release bars were then applied to its build in a second
run of the command. The open items of the design are those listed under
*Status*.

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
a fresh clone of commit ffdc4dd with an empty HOME in 17 minutes.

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
| `make signoff` | all of the above, the whole sign-off and the project's own checks; `SIGNOFF_FLAGS=--release` for a release |

`build/` holds everything built and is not committed. Each stage reruns only
when the content of its inputs changes.
