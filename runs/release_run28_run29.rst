=====================================================
Release 1.4, the stronger bench, runs 28 and 29
=====================================================

Release 1.4 changes the bench, its cases and the release 1.3 patches of
both, and nothing of the design. The RTL, the model's function, the
constraints, the flow's edits and both layouts stay as released, and make
now checks the ECO's final database against release 1.3's digest of cells,
wires and vias as well as the base against release 1.2's digest of cells
(``runs/flow_run26_run27.rst``). Run 28 made the ECO stage's retry run for
the first time, and run 29 is the release run of commit bf3571b. Both used
8 threads.

Mutant draws
============

Release 1.3's bench met the bars of the mutant draw at the default seed,
but not at seeds 2, 4 and 6. We ran the default draw and seeds 2 to 6 on
both configurations before changing anything (``signoff run CONFIG --only
mutants --seed N -j 7``, commit 744f9f9), then again after the bench
changes (commit 15039fc, whose bench and cases the release keeps). The two
configurations drew the same mutants with the same verdicts at every seed,
and none fell in the FRAME_START logic. The default seed after the change
comes from run 29's sign-off, on both configurations, since we stopped
that draw in the second series to leave the machine to run 28.

=======  ==========================  ==========================
seed     before (all, control)       after (all, control)
=======  ==========================  ==========================
default  29 of 30, 19 of 20          29 of 30, 19 of 20
2        23 of 30, 17 of 20          27 of 30, 20 of 20
3        27 of 30, 19 of 20          28 of 30, 20 of 20
4        24 of 30, 15 of 20          27 of 30, 18 of 20
5        28 of 30, 19 of 20          30 of 30, 19 of 20
6        24 of 30, 19 of 20          27 of 30, 20 of 20
=======  ==========================  ==========================

The draws before the change left 37 survivors on each configuration, 33
of them distinct in place and change. The verification plan (*Mutants*)
lists each with its answer:

=============================================  =====
answer                                         count
=============================================  =====
caught by a new stimulus or check in a run     19
proved equivalent by our own proof             5
valid transfers proved equal, the rest free    2
allowed by the interface                       4
no legal transfer reaches it                   1
no test and no proof                           2
=============================================  =====

Four causes account for most of the catches. No run held the input inside a
band, stalled the output at the start, let a frame end with CTRL.ENABLE 0,
or queued two fetches behind a slow fabric, so the pixel input's and the
window's hold logic never acted. No case had long white sites below 256 or
a frame of one band and one stripe. No run read a VECTOR or FRAME_COUNT in
the first cycles after a core reset, where the crossings' quiet times act.
And no run made a SEQ burst, an IDLE of another size in another slave's
wait state, or frames of nine or one band.

Four of the proofs are new (``ratio_saturation``, ``load_stage``,
``short_read_any``, ``tile_read_write``), and two more prove that the clock
gates without their reset force change no valid transfer (``best_reset``,
``quad_reset``). Each was seen to fail on a bad input committed beside it.
The stage A gate and the margin bit of the pixel input have neither a test
nor a proof, and the plan says what a proof of each would need.

Bench diff
==========

``runs/bench_diff_1.4.txt`` is written by ``scripts/bench_diff.sh`` from
``git diff`` against release 1.3. No check, case or run was removed and no
tolerance was widened. The frozen bench gains 400 lines, 19 new failing
checks and 11 new tasks, and the patched bench 679 lines and 38 checks:

=============  ============================================================
run            added
=============  ============================================================
``stalls``     an input hold inside band 0, an output stall at the start,
               then a core reset and the case again on a slow fabric
``frames``     a frame end with CTRL.ENABLE 0 and a next frame's word
``resets``     VECTOR reads at the first seven ``hclk`` edges after a core
               reset
``registers``  a write after a waited byte-sized IDLE, a SEQ burst, 16
               vectors read twice, frames of nine and one band, FRAME_COUNT
               held after a core reset; case ``registers`` gains a tie band
``limits``     case ``limits`` gains a dark frame of one band
six runs       FRAME_START against W1C writes of bit 3 (patched bench)
three runs     FRAME_START near each reset (patched bench)
=============  ============================================================

One change reads less of a case than before. The vector memory keeps the
last four bands of a frame, so the tie band of ``registers`` and the dark
frame of ``limits`` write vectors over band 13 of ``registers`` and band 0
of frame 1 of ``limits``. Both runs still read all 256 vectors, and the
outputs of those bands are still compared site by site.

The eleven faults planted in the FRAME_START logic are kept in
``tests/frame_start``. ``make ci-frame-start`` caught all eleven::

  clean bench: 12 runs pass
  clear_wins: caught, test=frames fail, test=workload fail, test=stalls,seed=1 fail, ...
  pending_lost: caught, test=errors fail, test=core_reset fail, test=axi_reset fail, test=ahb_reset fail
  frame-start: PASS, 11 of 11 faults caught

and a patch that changes only a comment gives ``comment_only: MISSED`` and
``frame-start: FAIL``.

Run 28, the retry
=================

Run 28 ran ``make build/rmsc-eco/5_3_eco.odb`` at commit bffd1d6, with the
ECO recipe of bf3571b that keeps each attempt's log, in a scratch clone
whose ``eco/access_nets.txt`` kept only its comment lines, on a copy of run
25's base build. The first attempt lost the pin access of the untouched
register input that run 24 found, listed its net and stopped, and make ran
the stage again::

  eco_metal access nets routed again: 0
  Error: eco_metal.tcl, 526 eco_metal retry: u_cdc_config/transfer_reg\[84\]$_DFF_P_/D has no access point, its net register_config\[84\] is listed for the next run
  stage eco_metal 779.58 s
  eco_metal access nets routed again: 1
  eco_metal drc_markers 0
  stage eco_metal 782.36 s

The second attempt's ``5_3_eco.odb`` is byte for byte run 25's. The two
attempts took 26 minutes.

Run 29, the release run
=======================

Run 29 is one ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
of commit bf3571b beside the project into an empty build folder, with no
other large job on the machine. It took 169 minutes, from 06:59 to 09:49,
project scripts included. The base flow gave release 1.2's layout again, and the ECO stage
found the same start digest, used the same 28 spares and routed the same
nets with 0 markers, so make's new final check passed::

  eco_metal start digest matches release 1.2: sha256 0daed8f5...1197c0 cells 227184
  eco_metal drc_markers 0
  eco_final wires built:       sha256 6350a3ca...964ced nets 91178 wire_entries 8700804 special_shapes 97523
  eco_final wires release 1.3: sha256 6350a3ca...964ced nets 91178 wire_entries 8700804 special_shapes 97523
  eco_final digest matches release 1.3
  SIGNOFF PASS rmsc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS rmsc-eco: 31 passed; not applicable: antenna, rebuilt, levels

The wire digest of the base's final database, written afterwards from a
copy with ``flow/eco_final_check.tcl``, is run 25's as well, so the base
rerun through ``flow/route_checks.tcl`` moved nothing:

==============  ======================================  ======================================
digest          run 25                                  run 29
==============  ======================================  ======================================
base cells      ``0daed8f5...1197c0``, 227,184 cells    ``0daed8f5...1197c0``, 227,184 cells
base wires      ``4347958c...30f2d``, 91,150 nets       ``4347958c...30f2d``, 91,150 nets
ECO cells       ``0daed8f5...1197c0``, 227,184 cells    ``0daed8f5...1197c0``, 227,184 cells
ECO wires       ``6350a3ca...964ced``, 91,178 nets      ``6350a3ca...964ced``, 91,178 nets
==============  ======================================  ======================================

Of the sign-off command's figures, all 188 of ``signoff/rmsc.toml`` and 178 of
``signoff/rmsc-eco.toml`` equal run 25's. The others are set by the bench.
The simulation time of the twelve runs varies with the machine's load, the
patched bench's coverage rose, and its W1C writes of FRAME_START in the
workload moved the ECO's power by about 0.1 uW. Both record checks passed
(18 of 18), and the faults check of the ECO configuration caught its three
faults, the new final digest among them.

=====================================  ======================  ======================
figure                                 run 25                  run 29
=====================================  ======================  ======================
setup WNS at SS, func                  +31.7 ps                +31.7 ps
hold at FF                             +8.44 ps                +8.44 ps
wire length                            450,345 um              450,345 um
mutants, default seed, both configs    29 of 30, 19 of 20      29 of 30, 19 of 20
coverage, frozen bench                 99.55%, 99.33%          99.55%, 99.33%
coverage, patched bench                99.55%, 99.33%          99.74%, 99.46%
twelve runs, frozen bench              5.05 s                  4.18 s
twelve runs, patched bench             3.80 s                  7.77 s
standard-cell power, ECO               22.73196 mW             22.73183 mW
power on the workload, ECO             70.85600 mW             70.85587 mW
=====================================  ======================  ======================

Every project script of ``make signoff`` passed on both layouts, the scan
shift through 16 chains, the four-state simulation, the layout checks, the
reserved tracks and the clock reports among them.


What failed or went unchecked
=============================

- Two survivors of the pixel input, the stage A clock gate held open and
  bit 10 of the write gate's margin, have neither a test nor a proof.
  Their proofs fail at the pixel input's ports (``EQUIV FAIL stage_a_gate``
  at step 7, ``EQUIV FAIL gate_margin`` at step 13), where the first
  differs only with its valid low and the second needs the window's read
  column as a bound.
- The proofs of the two clock gates without their reset force cover valid
  transfers only. The infill's proof assumes how ``rmsc_axi_rd`` holds its
  tile flags, and the macro wrappers' proofs assume from the RTL that the
  readers take a word two cycles after its read. Whether ``bay_data``
  differs in cycles without a transfer was not simulated.
- The bad inputs of the new proofs mostly fail the induction and not with
  a trace, since the ``ports`` job's 12 to 24 cycles reach no valid site,
  winner or tile word. With the merged ``run.sh`` all eleven bad inputs end
  in ``EQUIV FAIL`` (``engine_empty`` and ``load_stage_bad`` by a trace,
  ``ratio_saturation_bad``, ``best_enable``, ``quad_always``,
  ``quad_reset_untiled`` and ``tile_read_bad`` by the induction,
  ``best_reset_strict``, ``short_read_bad``, ``stage_a_gate`` and
  ``gate_margin`` by a trace).
- The read-back of ``registers`` and ``limits`` shows the vectors of the
  new band where it showed those of an earlier one, as described above.
- A VECTOR read at the eighth ``hclk`` edge after a core reset is not
  checked, since the interface's "within 8 cycles" leaves that edge open
  and the RTL serves it at some clock phases. The FRAME_COUNT hold after a
  core reset rests on the specification's quiet time, not the interface.
- ``make ci`` was not run on commit bf3571b or later before landing. Its
  parts ran one by one: the function checks in run 29, ``make
  ci-frame-start`` and ``make ci-equiv`` on this machine, and the flow
  through placement is release 1.3's.
- The checks of ``tests/equiv`` for bad inputs copy most of their proofs'
  checks, and ``duplicates`` lists those pairs.
- ``flow/detail_route.tcl`` still counts its markers in lines of its own,
  since a change there reruns the base from its detailed route.
