# Ionian-RMSC

Ionian-RMSC is the dual-exposure RGBW remosaic engine of a phone camera ISP.
It takes row-interleaved long and short exposures in 256-site stripes,
matches the two exposures block by block with eight SAD matchers, merges the
white sites into 16-bit linear white, rebuilds the color sites from the
current color sites and the previous output frame (fetched over AXI4), and
sends RAW16 Bayer. It is one flat ASAP7 block at 1.125 GHz with an AHB-Lite
control port at 400 MHz, about 80,000 cells and seven fakeram macros.

<img src="runs/layout_route5.png" width="480" alt="routed block, route run 5">

The documents are in `doc/`: the specification with the floorplan and
clocking (`spec.rst`), the interface (`interface.rst`), the design review
(`design_review.rst`), the verification plan (`verification.rst`) and the
integration notes (`integration.rst`). Runs are recorded in `runs/`.

## Status

The design is **not signed off**. The RTL, bench and placement figures come
from commit fea611d. The routed figures come from route run 5 (RTL of commit
df1107e, unchanged since), and its whole sign-off run (`runs/signoff_run5.rst`) passed 25 checks and
failed rtl, routing, slack, electrical and record. The open items stand in
`signoff/pending`.

| target | specification | measured | state |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C with 5% OCV | 889 ps | setup WNS -5.8 ps on 2 endpoints after routing (route run 5) | open |
| hold at SS and FF | 0 ps | -0.5 ps slow, -1.3 ps fast on 4 endpoints (route run 5) | open |
| hclk | 2.5 ns | setup WNS +822 ps after routing (route run 5) | met |
| tracker loop in one cycle, no exception | 889 ps | +305.6 ps after routing, 3 LVT and 9 SLVT cells on the worst path (`runs/tracker_route5.txt`) | met |
| throughput | 990 sites per 1000 cycles | 1000 (bench, workload run) | met on the RTL |
| bench bit-exact against the model | all runs | 12 of 12 runs on the RTL, and on both netlists from four start states (gatesim) | met |
| coverage | 90% lines and branches | 99.5% lines, 99.3% branches | met |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | met |
| outline | 1.5:1 at 48% utilization | core 234.90 x 156.60 um, die 238.14 x 158.76 um, 48.2% after synthesis with scan | met |
| SLVT share | at most 35% of cells | 11.8% after routing (route run 5) | met |
| port-register skew | 30 ps | within 19.2 ps of the mean (route run 5) | met |
| DRC, LVS | clean | DRC and LVS pass; the router's check shows 2 M4 spacing markers (sign-off of route run 5) | open |
| reserved M7 tracks | one in three free | 1,241 of 3,721 blocked in the block and open in the abstract | met |
| static IR drop | 3% per rail | 1.97%, an estimate on typical-only SRAM views (sign-off of route run 5) | met |

The design is flat, so there is one level and no flat-timing script across a
hierarchy. RTL freeze is not yet declared: the sign-off run still calls for
one RTL change (see `signoff/pending`).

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
