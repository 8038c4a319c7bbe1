=====================
Ionian-RMSC run table
=====================

Each row is one run of the flow on the full design. WNS and TNS are core_clk
setup at the slow corner with 5% OCV and the specification's uncertainty,
hold is the worst hold slack (ideal clocks before the tree), and overflow is
the global-route overflow. The records beside this file explain the runs
that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place 1
     - 029cc45
     - detailed placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,609 synthesized
     - ``place_run1_run2.rst``
   * - place 2
     - df1107e
     - detailed placement
     - -0.1
     - -0.1
     - 15.8
     - 0
     - n/a
     - 17,947 with macros
     - ``place_run1_run2.rst``
   * - tree 1
     - 029cc45
     - clock tree (global route stopped)
     - +2.4
     - 0
     - -84.7
     - stopped
     - n/a
     - 14,613
     - ``tree_run1_run2.rst``
   * - tree 2
     - 029cc45
     - detailed route, stopped at fill
     - +5.0
     - 0
     - +4.7
     - 0
     - 2
     - 14,760
     - ``tree_run1_run2.rst``
   * - tree 3
     - 029cc45
     - clock tree, before repair (stopped)
     - -92.5
     - -774
     - -91.9
     - n/a
     - n/a
     - 13,801
     - ``tree_run3_run4.rst``
   * - tree 4
     - 029cc45
     - clock tree
     - -26.3
     - -118
     - -28.1
     - n/a
     - n/a
     - 14,691
     - ``tree_run3_run4.rst``
   * - route 5
     - df1107e
     - GDS and views (ECO not applied)
     - -5.8
     - -9.6
     - -1.3
     - 0
     - 2
     - 14,670
     - ``route_run5.rst``
   * - sign-off 5
     - df1107e
     - whole sign-off on route run 5
     - -5.8
     - -9.6
     - -0.8
     - 0
     - 2
     - 14,671
     - ``signoff_run5.rst``
   * - run 6
     - ed7e6cd
     - make signoff from a clean checkout
     - +26.0
     - 0
     - +0.1
     - 0
     - 0
     - 15,051
     - ``signoff_run6.rst``
   * - run 7
     - ed7e6cd
     - make signoff from the ECO stage of run 6, SIGNOFF PASS
     - +26.0
     - 0
     - +0.1
     - 0
     - 0
     - 15,051
     - ``signoff_run6.rst``
   * - tree 8
     - ed7e6cd
     - ECO stage, from run 7's placement
     - +20.8
     - 0
     - +0.3
     - 0
     - 0
     - 14,364
     - ``tree_run8_run11.rst``
   * - tree 9
     - ed7e6cd
     - clock tree, from run 7's placement
     - +7.3
     - 0
     - -6.0
     - n/a
     - n/a
     - 14,235
     - ``tree_run8_run11.rst``
   * - tree 10
     - ed7e6cd
     - clock tree, from run 7's placement (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``tree_run8_run11.rst``
   * - tree 11
     - ed7e6cd
     - clock tree, from run 7's placement
     - +7.3
     - 0
     - -6.0
     - n/a
     - n/a
     - 14,229
     - ``tree_run8_run11.rst``
   * - run 12
     - ed7e6cd
     - make signoff from a clean clone of d998022
     - +24.0
     - 0
     - +1.1
     - 0
     - 0
     - 14,363
     - ``signoff_run12.rst``
   * - run 13
     - ed7e6cd
     - make signoff --release from a clean clone of 0e52187, stopped in sign-off
     - +24.0 (flow)
     - 0
     - +1.9 (flow)
     - 0
     - 0
     - 14,355 (flow)
     - ``release_run13_run15.rst``
   * - run 14
     - ed7e6cd
     - make signoff from the ECO stage on run 12's build, hold buffers
     - +29.3
     - 0
     - +1.5
     - 0
     - 0
     - 14,371
     - ``release_run13_run15.rst``
   * - run 15
     - ed7e6cd
     - make signoff --release from a clean clone of 3b7dbef, SIGNOFF PASS
     - +29.3
     - 0
     - +1.5
     - 0
     - 0
     - 14,371
     - ``release_run13_run15.rst``
   * - run 16
     - ed7e6cd
     - make signoff --record from synthesis of run 15, sized clock tree, ECO by corner and mode
     - +32.6
     - 0
     - +7.9
     - 0
     - 0
     - 13,984
     - ``release_run16_run17.rst``
   * - run 17
     - ed7e6cd
     - make signoff --release from a clean clone of 1590e58, SIGNOFF PASS
     - +32.6
     - 0
     - +7.9
     - 0
     - 0
     - 13,984
     - ``release_run16_run17.rst``
   * - run 18
     - ed7e6cd
     - make signoff --record from the ECO stage of run 17, ECO hold target 8.5 ps
     - +32.6
     - 0
     - +8.5
     - 0
     - 0
     - 13,987
     - ``release_run18_run21.rst``
   * - run 19
     - ed7e6cd
     - rule on the clock trunk, global route; detailed route stopped in its first pass
     - +15.7
     - 0
     - +9.8
     - 0
     - n/a
     - 13,970
     - ``release_run18_run21.rst``
   * - run 20
     - ed7e6cd
     - clock gates cloned and at their registers, global route
     - +15.4
     - 0
     - +5.8
     - 0
     - n/a
     - 13,942
     - ``release_run18_run21.rst``
   * - run 21
     - ed7e6cd
     - make signoff --release from a clean clone of b44f79a, SIGNOFF PASS
     - +32.6
     - 0
     - +8.5
     - 0
     - 0
     - 13,987
     - ``release_run18_run21.rst``
   * - run 22
     - ed7e6cd
     - make signoff --record from an empty build folder at 0c59fb8, spare groups and decap; failed the clocks check
     - +32.6
     - 0
     - +7.4
     - 0
     - 0
     - 14,368
     - ``release_run22_run23.rst``
   * - run 23
     - ed7e6cd
     - make signoff --release from a clean clone of 1adf753, SIGNOFF PASS
     - +31.7
     - 0
     - +8.5
     - 0
     - 0
     - 14,332
     - ``release_run22_run23.rst``
   * - run 24
     - ed7e6cd with the FRAME_START patch
     - ECO stage and sign-off of ``rmsc-eco.toml`` by hand on a copy of run 23's build at bc94369 to d3fd4bb, three layouts; the last passed in three ``--only`` parts with ``--record``
     - +31.7
     - 0
     - +8.4
     - 0
     - 0
     - 14,332
     - ``release_run24_run25.rst``
   * - run 25
     - ed7e6cd with the FRAME_START patch
     - make signoff --release from a clean clone of fc082d5, SIGNOFF PASS for release 1.2's layout and for the release 1.3 ECO
     - +31.7
     - 0
     - +8.4
     - 0
     - 0
     - 14,332
     - ``release_run24_run25.rst``
   * - run 26
     - ed7e6cd with the FRAME_START patch
     - ECO stage, final and the new final layout check on a copy of run 25's build at 8fdec56; the base rerun from its ECO stage was killed for memory; ECO databases byte for byte run 25's
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 14,332
     - ``flow_run26_run27.rst``
   * - run 27
     - ed7e6cd with the FRAME_START patch
     - ECO stage at 744f9f9 with ``eco/access_nets.txt`` empty, on a copy of run 25's base build; three attempts killed for memory in the detailed route, retry not reached
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,332
     - ``flow_run26_run27.rst``
   * - run 28
     - ed7e6cd with the FRAME_START patch
     - ECO stage at bffd1d6 with ``eco/access_nets.txt`` empty, on a copy of run 25's base build; the first attempt listed ``register_config[84]``, make ran the stage again, and its database is run 25's byte for byte
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 14,332
     - ``release_run28_run29.rst``
   * - run 29
     - ed7e6cd with the FRAME_START patch
     - make signoff --release from a clean clone of bf3571b, SIGNOFF PASS for release 1.2's layout and for the release 1.3 ECO, both digests unchanged
     - +31.7
     - 0
     - +8.4
     - 0
     - 0
     - 14,332
     - ``release_run28_run29.rst``
   * - run 30
     - f5b54cb, the RTL with FRAME_START and the five mends
     - development run to sign-off in the working tree; the ECO route stopped on three pins without access and then on its hold margin (6.86 ps at FF), both mended in the flow; the sign-off command was stopped by memory after slack, power, equivalence, LVS and crossings had passed
     - +31.0 (flow)
     - 0
     - +8.5 (flow)
     - 0
     - 0
     - 14,225 (flow)
     - ``release_run30_run31.rst``
   * - run 31
     - f5b54cb, the RTL with FRAME_START and the five mends
     - make signoff from a clean clone of f5b54cb built the layout and passed every project script; the command refused --release with --record, so on that build the figures were recorded in a run of their own and signoff --release gave SIGNOFF PASS
     - +32.5
     - 0
     - +8.5
     - 0
     - 0
     - 14,262
     - ``release_run30_run31.rst``
   * - run 32
     - f5b54cb, the RTL with FRAME_START and the five mends
     - one make signoff --release from a clean clone of aa1dbc9 (build inputs equal to f5b54cb's), SIGNOFF PASS against run 31's recorded figures; layout, views and clock reports equal to run 31's
     - +32.5
     - 0
     - +8.5
     - 0
     - 0
     - 14,262
     - ``release_run32.rst``
