# Ionian-RMSC

Ionian-RMSC is the dual-exposure RGBW remosaic engine of a phone camera ISP.
It takes row-interleaved long and short exposures in 256-site stripes,
matches the two exposures block by block with eight SAD matchers, merges the
white sites into 16-bit linear white, rebuilds the color sites from the
current color sites and the previous output frame (fetched over AXI4), and
sends RAW16 Bayer. It is one flat ASAP7 block at 1.125 GHz with an AHB-Lite
control port at 400 MHz, about 80,000 cells and seven fakeram macros.

<img src="runs/layout_run6.png" width="480" alt="routed block, run 6">

The documents are in `doc/`: the specification with the floorplan and
clocking (`spec.rst`), the interface (`interface.rst`), the design review
(`design_review.rst`), the verification plan (`verification.rst`) and the
integration notes (`integration.rst`). Runs are recorded in `runs/`.

## Status

The design is **signed off** at its level: run 7 ended with SIGNOFF PASS (29 checks passed, none open, and lock, frozen, antenna, rebuilt and levels not applicable), and the project's own checks passed. One target of the architecture stays open, the 30 ps of port-register skew, which the sign-off command judges at 5% of the period (see the table).

The RTL is frozen at commit ed7e6cd (see the specification, *RTL freeze*).
Synthesis with scan gives 79,912 cells and 21,991 flops in 17,690 um2 with
the macros, which fill 48.1% of the frozen core of 234.90 x 156.60 um. The
die is 238.14 x 158.76 um (37,807 um2). A later RTL change needs a reason
from a report, a review finding or a failing test.

The figures below come from run 7, which is `make signoff` on a clean
checkout of commit da4962b (RTL of ed7e6cd), recorded in
`runs/signoff_run6.rst`.

| target | specification | measured | state |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C with 5% OCV | 889 ps | setup WNS +26.0 ps | met |
| hold at SS and FF | 0 ps | +8.3 ps at SS, +0.13 ps at FF, both modes | met |
| hclk | 2.5 ns | met at every corner | met |
| tracker loop in one cycle, no exception | 889 ps | +316.4 ps after routing, 1 LVT, 3 RVT and 8 SLVT cells on the worst path (`runs/tracker_run7.txt`) | met |
| throughput | 990 sites per 1000 cycles | 1000 (bench, workload run) | met |
| bench bit-exact against the model | all runs | 12 of 12 runs on the RTL, and on both netlists from four start states (gatesim) | met |
| coverage | 90% lines and branches | 99.5% lines, 99.3% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | met |
| outline | 1.5:1 at 48% utilization | core 234.90 x 156.60 um, 48.1% after synthesis with scan, 53.7% after routing | met |
| SLVT share | at most 35% of cells | 11.1% after routing | met |
| register clock-pin slew at TT | 60 ps | 59.5 ps, on the leaf that the ECO stage moved to SLVT | met |
| port-register skew | 30 ps | 35.7 ps at SS, 27.7 at TT, 25.3 at FF, from the mean arrival; the sign-off limit is 44.45 ps | open at SS |
| DRC, LVS | clean | DRC and LVS pass, 0 router markers | met |
| reserved M7 tracks | one in three free | 1,241 of 3,721 blocked in the block, open in the abstract, no signal wire on them in the GDS | met |
| static IR drop | 3% per rail | 1.95%, an estimate on typical-only SRAM views | met |
| power on the workload | none given | 73.0 mW, an estimate on typical-only SRAM views | n/a |

The design is flat, so there is one level and no flat-timing script across
a hierarchy. The SDC sets no clock-path slew limit, so the project's layout
check has no clock-slew item, and the sign-off command's own register
clock-pin slew check stands. `signoff/pending` is empty, and `runs/signoff.csv` holds the figures of
the run with `--record` on run 6, which run 7 matched within 2%. The lock
check does not apply in a checkout outside the project's own folder, and CI
runs it.

The port-register skew target of the architecture is tighter than the
sign-off limit and is missed at the slow corner by 5.7 ps. The register
that sets it, a matcher's update-stage register on a port path, is clocked
36 ps after the mean, and a tree that balances the port registers alone
would need a new clock-tree run. The clock slew margin is 0.5 ps, and power
and IR drop are estimates, since the fakeram macros have typical views only.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator, Icarus Verilog and KLayout, as found on the
project's machines. Python 3 runs the reference model and its tests.

## Building and testing

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's tests, `signoff run signoff/rmsc.toml --only
lock,design,bench,coverage,mutants`, the flow from synthesis through global
placement and scan stitching with the floorplan check, `signoff run --early`
on the stitched database, and the four-state reset simulation.

| target | what it builds |
|---|---|
| `make synth` | ORFS synthesis at the slow corner |
| `make place` | floorplan, power grid, scan, placement and repair, with reports and a picture |
| `make cts route final gds` | clock trees, routing and ECO, final database and GDS |
| `make views` | abstract LEF, Liberty per corner, netlist, SPEF and SDC |
| `make signoff` | the whole sign-off and the project's own checks |

`build/` holds everything built and is not committed. Each stage reruns only
when the content of its inputs changes.
