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
