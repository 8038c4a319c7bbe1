# Ionian-RMSC

Ionian-RMSC is the dual-exposure RGBW remosaic engine of a phone camera ISP.
It takes row-interleaved long and short exposures in 256-site stripes,
matches the two exposures block by block with eight SAD matchers, merges the
white sites into 16-bit linear white, rebuilds the color sites from the
current color sites and the previous output frame (fetched over AXI4), and
sends RAW16 Bayer. It is one flat ASAP7 block at 1.125 GHz with an AHB-Lite
control port at 400 MHz, about 80,000 cells and seven fakeram macros.

<img src="runs/floorplan_run31.png" width="480" alt="final placement by unit with the spare groups, run 31">

The picture shows the final placement of run 31, the release run of
release 1.5, with the seven macros named, the cells colored by unit and the
104 spare groups in white. The routed layout is in `runs/layout_run31.png`.

The documents are in `doc/`: the specification with the floorplan and
clocking (`spec.rst`), the interface (`interface.rst`), the design review
(`design_review.rst`), the verification plan (`verification.rst`) and the
integration notes (`integration.rst`). Runs are recorded in `runs/`.

## Status

The design is **signed off** at its level as release 1.5. Run 32 is its
release run: one `make signoff SIGNOFF_FLAGS=--release` from a clean clone
of commit aa1dbc9 beside the project into an empty build folder, 8 threads,
165 minutes. It built the layout, the views and the reports, passed every
project script (scan shift through 16 chains, four-state simulation, layout
check with the spare plan, reserved M7 tracks, six clock reports) and gave
SIGNOFF PASS with 30 checks passed and nothing open, the record check
included (`runs/release_run32.rst`). Its layout, views and clock reports
equal those of run 31, the first release run, built from a clean clone of
commit f5b54cb (`runs/release_run30_run31.rst`). The sign-off command
refuses to record and release in one run, so run 31 recorded its figures
(`runs/signoff.csv`) in a run of its own on its build, and run 32 is
compared with them. Nothing that the build reads changed after f5b54cb, and
the commits after aa1dbc9 change only documents, run records and proofs.

Release 1.5 is a new layout of the RTL with release 1.3's FRAME_START
function and the mends of five faults that tests at the block's ports found
in every earlier release. The outline, floorplan, spare plan, flow and
targets are release 1.2's. Each mend has a test of its own in the bench,
and the run record (`runs/release_run30_run31.rst`) gives the fault that
each test found before the mends:

| unit | mend | test, in run |
|---|---|---|
| configuration crossing | the core side's acknowledge is high in reset and rises only with a capture | `config_reset`, in `core_reset` |
| status crossing | the `hclk` side's acknowledge does the same through an AHB reset | `status_reset`, in `ahb_reset` |
| pixel input | `pix_ready` stays low while a bundle is due at a first word, and the crossing holds its capture while a first word may pass the pins | `enable_capture`, in `ahb_reset` |
| AXI port | only the AXI reset clears `axi_rready` | `rready_reset`, in `core_reset` |
| AXI port | the raw `aresetn` gates `axi_arvalid` at the pin | `arvalid_reset`, in `axi_reset` |

The figures below come from run 31 at commit f5b54cb, which run 32
repeats, with release 1.2's run 23 beside them. Power and IR drop rest on
the fakerams' typical-only views and are estimates.

| target | specification | release 1.5, run 31 | release 1.2, run 23 | state |
|---|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C with 5% OCV | 889 ps | setup WNS +32.5 ps, shift +137.5 ps | +31.7 and +143.2 ps | met |
| hold at SS and FF, both modes | 0 ps, and 8 ps of margin for flat timing | +8.5 ps at FF, +15.9 ps at SS | +8.5 and +12.9 ps | met |
| hclk | 2.5 ns | met at every corner | same | met |
| tracker loop in one cycle, no exception | 889 ps | worst tracker endpoint +288.7 ps at SS, hold +8.6 ps at FF; no exception touches the loop | +275.5 ps, +9.5 ps | met |
| throughput | 990 sites per 1000 cycles | 1000 (bench, workload run) | 1000 | met |
| bench bit-exact against the model | all runs | 12 of 12 runs, with the five tests of the mends, on the RTL and both netlists | 12 of 12 | met |
| coverage | 90% lines and branches | 99.74% lines, 99.46% branches | 99.5% and 99.3% | met |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; seeds 2 to 6 as release 1.4 | 29 of 30, 19 of 20 | met |
| outline | 1.5:1 at 48% utilization | core 234.90 x 156.60 um, 48.0% at the floorplan, 51.6% after routing | 51.3% | met |
| spare cells | about 2% of release 1.1's cell area, within about 20 um of every cell | 104 groups, 2,496 cells, 282.0 um2, largest distance 11.82 um | same | met |
| SLVT share | at most 35% of cells | 12.1% after routing | 12.2% | met |
| register clock-pin slew at TT | 55 ps | 43.6 ps, every tree cell LVT | 41.9 ps | met |
| port-register skew, from the mean arrival | 30 ps | core_clk 29.7, 22.0 and 16.6 ps at SS, TT and FF; hclk 16.9, 12.3 and 9.8 ps; both modes | core_clk 24.0, 16.0 and 10.2 ps | met |
| clock insertion, core_clk and hclk | balanced by the top level | 387.0 and 159.9 ps at SS, 278.4 and 113.4 at TT, 218.3 and 87.2 at FF | 398.3 and 159.4 ps at SS | given in the integration notes |
| DRC, LVS | clean | DRC and LVS pass, 0 router markers | same | met |
| reserved M7 tracks | one in three free | 1,241 of 3,721 blocked in the block, open in the abstract, no signal wire on them in the GDS | same | met |
| hand-off views | GDS, LEF, netlist, SPEF, SDC, Liberty | all twelve built by `make views`, consistency check passed | same | met |
| static IR drop | 3% per rail | 1.95%, an estimate | 1.95% | met |
| clock network power on the workload at TT | at most 6.0 mW | 4.94 mW, an estimate | 5.08 mW | met |
| standard-cell power (clock, sequential and combinational, spares included) | at most 23.0 mW | 22.71 mW, an estimate | 22.88 mW | met |
| power on the workload | none given | 70.8 mW, an estimate | 71.0 mW | n/a |

Skew, insertion, slew and power figures are the sign-off command's. The
power targets are goals in `signoff/rmsc.common.toml`, which the command
judges. The project's clock report (`runs/clocks_run31.txt`) reads the same
database with the flow's extraction and holds the port-register skew to
30 ps and the clock-pin slew at TT to 55 ps in `make signoff`. The design
is flat, so there is one level and no flat-timing script across a
hierarchy.

What stays open or weak:

- The figures in `runs/signoff.csv` were recorded from run 31's build,
  and run 32 is the same layout byte for byte, so the record check shows
  that the build repeats and not how far the figures may move. Run 30, a
  development build in the working tree, routed differently from the same
  global route (27,188 and 27,150 violations after the first pass), and we
  did not find why.
- The five new tests have known limits (verification plan, *What is not
  checked*): `enable_capture` relies on the clock phases repeating at the
  rated periods, `status_reset` checks RATIO only while the ratio is steady,
  `config_reset` checks the fetch addresses and not the output data, and
  `rready_reset` checks that every owed beat is taken before the reset
  ends, not the timing of each beat.
- The hold ECO's fix pass buffers only the functional mode's misses after
  its route, and shift-mode hold after the route is left to sign-off, as
  before. A fix pass that itself left a path below 8 ps would fail the
  stage.
- Two survivors of the pixel input, the stage A clock gate held open and
  bit 10 of the write gate's margin, have no test but are proved
  equivalent on `rmsc_pix_in`. The stage A proof compares the write
  request, descriptor and fetch only while valid, and checks of the three
  readers show that they take nothing else. Which registers load from
  stage A, `band_info` and `fetch` was read from the RTL, and the stripe
  buffer's check relies on the kit macro ignoring its pins without an
  enable. The margin proof assumes the read column at or behind the
  written column, which two checks of the window and the pixel input
  show, each assuming the other's bound in the cycle before. The two
  clock gates without their reset force are proved only for valid
  transfers, the infill's proof assumes how `rmsc_axi_rd` holds its tile
  flags, and the macro wrappers' proofs assume from the RTL that the
  readers take a word two cycles after its read. In `registers` and
  `limits` the read-back shows the vectors of a later band where it showed
  those of an earlier one. VECTOR reads that start at the eighth to
  eleventh `hclk` edge after a core reset are not read, and the
  FRAME_COUNT hold after a core reset rests on the specification's quiet
  time (verification plan, *Mutants* and *What is not checked*).
- The interface does not say when the first burst may start after a core
  reset, so the stale-burst survivor of the AXI port stands as allowed.
- The spare flops' clock pins are tied low, so they are on no scan chain
  and the shift simulation does not run through them. An ECO that uses one
  joins its clock pin to the nearest leaf and, if it must shift, its scan
  pins to a chain in metal.
- The DECAP cells have no Liberty view, so their leakage is not in the
  power figures. Power and IR drop are estimates, since the fakeram macros
  have typical views only, and their power is left out of the power
  targets, since their Liberty charges every clock edge whatever the
  enable.
- The core_clk port-register skew at SS is 29.7 ps against the
  specification's 30 ps (release 1.2 had 24.0 ps), on
  `u_pix_in/pin_data[21]`, so it keeps almost no margin. The sign-off limit
  that judges it is 5% of the period, 44.45 ps, which is looser than the
  specification. The tree stage's log of run 31 shows the cause. The port
  balance gave that register, alone on its leaf at +21.2 ps, a buffer one
  level up that moved it only to +21.1 ps, then hung buffers for four other
  late leaves on `clknet_3_2_0_core_clk_regs`, the net that feeds its
  leaf's driver, and ended with it at +24.9 ps; the balance makes one pass
  and does not look again. On run 31's tree database with placement
  estimates, taking those four buffers out moves the register from +22.4
  to +18.9 ps, so their load on that net accounts for 3.5 ps
  (`scripts/port_balance_trace.tcl`, run in openroad with BUILD set to
  run 31's build folder). Routing added the rest. A second balance pass
  over the port registers would catch it; it is not in the flow, since it
  would change the layout.

## Release 1.5

Release 1.5 changes the RTL for the first time since the freeze, for the
five mends in the table above, and lays it out anew from synthesis. Its
RTL, model, bench and cases hold release 1.3's FRAME_START function
directly, so one configuration, `signoff/rmsc.toml`, is built and signed
off. Release 1.3's metal-only ECO on release 1.2's layout is no longer
built. Its patches and scripts (`eco/`, `flow/eco.mk`, `flow/eco_metal.tcl`
and its other stage scripts, `signoff/rmsc-eco.toml` and
`tests/faults/eco_*.patch`) stay in the tree outside the build and CI, and
they run at commit bf3571b.

The flow is release 1.2's with one change in the hold ECO's route, which
stopped twice in run 30, the development run (`runs/release_run30_run31.rst`).
Its detailed route found pins without an access point on three nets that it
had not touched, and it then lost hold on paths whose wires the router had
moved. The route now takes the listed nets from the start and retries on a
new one, and a second pass buffers the endpoints that the first leaves
below the ECO's hold target and routes once more. The documents say what
the mended design does after each reset and at a frame start, and they
close nine places where they were false or left an outcome open.

The five tests run inside the twelve runs that the sign-off command
allows, after the main test of the run for their reset, and each also runs
alone under its own name. The six mutant draws of release 1.4 give the
same scores on release 1.5's RTL and bench (verification plan, *Mutants*),
and the eleven planted FRAME_START faults and the eight equivalence proofs
now run on the project's own RTL.

## Release 1.4

Release 1.4 strengthened the regression bench and changed nothing of the
design. Its layouts were release 1.2's, signed off by `signoff/rmsc.toml`,
and release 1.3's ECO on it, signed off by `signoff/rmsc-eco.toml`. The
RTL, the model's function, the constraints, the flow's edits and both
layouts stayed as released, and make checked both layouts against committed
digests, release 1.2's cells in `eco/release_1.2.digest` and release 1.3's
cells, wires and vias in `eco/release_1.3.digest`. These checks run at
commit bf3571b.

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

Release 1.3 added the status event FRAME_START, bit 3 of STATUS and of
IRQ_ENABLE, set when the pixel input takes the first word of a frame
(interface, *Registers*; specification, *Status events*). It was made as a
metal-only ECO on release 1.2's routed database, so its base layers were
release 1.2's: every cell, fill and decap kept its name, master, place and
orientation, and only wires and vias on M1 to M5 changed (specification,
*Release 1.3 ECO*). The rest of this section describes the tree at commit
bf3571b, where these scripts still run.

The frozen RTL, base flow, bench and cases stayed as they were, and
`signoff/rmsc.toml` still signed off release 1.2's layout. The change lives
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
simulation. On release 1.5 it passed in CI at commit 24f2d2e in 31
minutes, and again at commit eab3414 from a clean clone with an empty HOME,
8 threads, in 31 minutes. The proofs of the two pixel-input survivors and
the five checks that they rely on came after that. `make ci-equiv` now runs
its fifteen proofs two at a time and took 15 minutes, and `make ci` with
them passed from a clean clone of commit 1b3bb2b with an empty HOME in 34
minutes, beside run 32's routing and sign-off.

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

Release 1.3's ECO scripts and patches stay in the tree outside the build
and CI (see *Release 1.5*), as does `scripts/bench_diff.sh`, which compares
release 1.4's bench with release 1.3's through `eco/apply.sh`. They run at
commit bf3571b.

`build/` holds everything built and is not committed. Each stage reruns only
when the content of its inputs changes.
