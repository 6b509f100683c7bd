Runs
====

Each run that decided something has a record beside this table. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 30 ps uncertainty. Figures that rest on the SRAMs' typical-only
timing views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Core (um)
   * - :doc:`trial_placement`
     - a8508ed, SBG 16
     - detailed placement with repair
     - -202.7
     - -132.1
     - not timed
     - not routed
     - not routed
     - 139,944 placed (121,308 synthesized)
     - 301.86 x 150.93
   * - :doc:`pipelined_placement`
     - 216e5e6, SBG 8
     - detailed placement with repair
     - -51.9
     - -6.2
     - not timed
     - not routed
     - not routed
     - 139,744 placed (130,338 synthesized)
     - 306.18 x 153.09
   * - :doc:`trial_cts`
     - 216e5e6, SBG 8
     - clock tree with setup and hold repair
     - -188.2
     - -46.2
     - -101.7 after 14,767 hold buffers
     - not routed
     - not routed
     - 155,211 after the tree
     - 306.18 x 153.09
   * - :doc:`pipelined_placement` (CI, full repair)
     - 350af28, SBG 8
     - detailed placement with repair of every endpoint
     - -7.7
     - -0.07
     - not timed
     - not routed
     - not routed
     - 139,754 placed (130,338 synthesized)
     - 306.18 x 153.09
