==========================
Whole sign-off, route run 5
==========================

We ran ``signoff run signoff/rmsc.toml -D build=build/route5`` on the
routed copy of route run 5 (RTL of commit df1107e), with the sign-off
configuration of commit 9ebd378 plus the listed crossings, constant outputs
and the planted fault. It is not a run of ``make signoff`` from a clean
checkout, which is still to come. It took about 35 minutes on 12 cores.

25 checks passed, among them bench, gatesim, coverage, mutants, equiv,
crossings, structure, placement, grid, power, ir, drc, lvs, clocks, sdc,
constrained, exceptions, goals and faults. Five did not::

  FAIL  electrical   slew/func/SS: 70 pins over; worst u_window/long_log[1].u_log2/_450_/A 1.018 ns (at most 0.32)
  FAIL  slack        setup/func/SS: -0.005848 ns, matcher[5].u_matcher/best_cost[10] to u_best/winner_short[67]; 2 of 44457 endpoints
                     hold/func/FF: -0.000846 ns, u_best/winner_offset[2] to u_vec_mem/u_vectors/u_macro/wd_in[2]; 4 endpoints
  FAIL  rtl          12 of 21889 registers' next states differ from the RTL: u_window.bus_offset_base, u_pix_in.u_tracker.ratio[0..10]
  FAIL  routing      rules/Metal_Spacing/M4: 2 at the rd_out[0] pins of the upper stripe macros
  ERROR record       runs/signoff.csv has no row for rmsc

The slew misses sit on one TIELO that drives 100 pins, which repair leaves
alone, and the clock-tree stage now spreads tie fan-out first. The setup
miss is the best select's compare feeding its own operand mux, a path that
the RTL can register. The rtl miss comes from three constant low bits of a
gated register, which synthesis removes while the RTL keeps its start value.
The routing markers come from stacked macros that abut.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup / hold slack (ns)
     - -0.0058 / -0.0008
   * - clock latency, skew (ns)
     - 0.389, 0.120
   * - port-register skew (ns)
     - 0.044 against the mean
   * - register clock-pin slew at typical (ps)
     - 37.5
   * - static IR drop
     - 1.97% (13.8 mV), an estimate since the macro power is assumed
   * - power on the workload (mW)
     - 72.9, of which 48.1 in the macros, an estimate on typical-only SRAM views
   * - utilization
     - 52.7%
