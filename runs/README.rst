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
   * - :doc:`clock_tree_study`
     - 216e5e6, SBG 8
     - three clock trees on one placed database, no repair
     - -184.7 (stock tree)
     - -70.4
     - -115.4 before repair
     - not routed
     - not routed
     - as placed
     - 306.18 x 153.09
   * - :doc:`first_route` (with regions)
     - 216e5e6, SBG 8
     - clock tree with repair, global route stopped
     - -23.9 after the tree
     - -0.14
     - 13,277 hold buffers
     - 914 after two iterations, not converged
     - not routed
     - as placed plus tree and buffers
     - 306.18 x 153.09
   * - :doc:`first_route`
     - 216e5e6, SBG 8
     - global route with repair; detailed routing stopped in its second pass (29,548 violations, 45 GB)
     - -38.8 at global route
     - -0.59
     - -39.0 at FF on 2 endpoints, 10,673 hold buffers after the tree
     - 0
     - 38,992 after the first pass
     - 151,486 after global-route repair (130,338 synthesized)
     - 306.18 x 153.09
   * - :doc:`clock_tree_study` (leaves within 25 um)
     - 216e5e6, SBG 8
     - global route with repair
     - -38.1 at global route
     - -1.84
     - met at FF (+19.4), 9,413 + 802 hold buffers
     - 0
     - not routed
     - 149,089 after global-route repair (130,338 synthesized)
     - 306.18 x 153.09
   * - :doc:`second_route`
     - 216e5e6, SBG 8
     - global route with M2 and M3 adjusted, then detailed routing (see the record for where it stopped)
     - -41.8 at global route
     - -0.19
     - met at FF at global route, 9,413 + 748 hold buffers
     - 0
     - 4 after the ninth pass (M3 spacing to the supply's via stacks); stopped in the sixteenth
     - 149,196 after global-route repair (130,338 synthesized)
     - 306.18 x 153.09
   * - :doc:`third_route`
     - b5a7723, SBG 8
     - detailed routing (seven passes), finish, GDS, whole sign-off run (SIGNOFF FAIL, 4 checks)
     - -39.0 extracted (sign-off)
     - -0.74
     - met at every corner, +5.1 ps (sign-off)
     - 0
     - 7 in the router's report; sign-off routing: 4 M3 spacings to the supply's via stacks
     - 154,207 in the final netlist (130,190 synthesized)
     - 306.18 x 153.09
   * - :doc:`fourth_route`
     - b5a7723, SBG 8
     - floorplan to GDS with single-cut grid vias, scan port buffers and the tree's branch registers
       moved; detailed routing, threshold-voltage ECO, finish, whole sign-off run (SIGNOFF PASS)
     - +2.1 extracted (sign-off)
     - 0
     - met at every corner, +0.8 ps (sign-off)
     - 0
     - 0 in the router's report and in sign-off's routing and drc checks
     - 153,889 in the final netlist (130,190 synthesized)
     - 306.18 x 153.09
   * - :doc:`fifth_route`
     - b5a7723, SBG 8
     - clean rebuild from synthesis with the supply straps on M9 alone; detailed routing,
       threshold-voltage ECO, finish, whole sign-off run (SIGNOFF FAIL on clock slew at TT and one M3
       corner spacing, both in signoff/pending)
     - +0.4 extracted (sign-off)
     - 0
     - met at every corner, +7.6 ps (sign-off)
     - 0
     - 0 in the router's report; sign-off routing: 1 M3 corner spacing
     - 153,917 in the final netlist (130,189 synthesized)
     - 306.18 x 153.09
   * - :doc:`sixth_route`
     - b5a7723, SBG 8
     - tree stage to GDS from the fifth route's placement, with leaf buffers moved to their sinks, the
       rails' V1 arrays out for the router and a slew repair with reroute in the ECO stage; whole
       sign-off run (SIGNOFF OPEN on one scan-enable net's slew, in signoff/pending)
     - +4.0 extracted (sign-off)
     - 0
     - met at every corner, +7.2 ps (sign-off)
     - 0
     - 0 in the router's report and in sign-off's routing and drc checks
     - 153,926 in the final netlist (130,189 synthesized)
     - 306.18 x 153.09
   * - :doc:`seventh_route`
     - b5a7723, SBG 8
     - clean rebuild: synthesis to GDS from an empty build folder, with a slew repair after the
       global-route stage's setup repair; whole sign-off run (SIGNOFF PASS, nothing pending)
     - +3.2 extracted (sign-off)
     - 0
     - met at every corner, +5.8 ps (sign-off)
     - 0
     - 0 in the router's report and in sign-off's routing and drc checks
     - 153,940 in the final netlist (130,189 synthesized)
     - 306.18 x 153.09
   * - :doc:`eighth_route`
     - b5a7723, SBG 8
     - clean rebuild with the hold margin by class and the SRAM clocks ahead of their writers; the ECO
       stage, finish and the whole sign-off run redone with the ECO's SRAM-clock step (SIGNOFF PASS,
       nothing pending)
     - +3.2 extracted (sign-off)
     - 0
     - met at every corner, +2.2 ps (sign-off); 7,448 hold buffers
     - 0
     - 0 in the router's report and in sign-off's routing and drc checks
     - 146,687 in the final netlist (130,189 synthesized)
     - 306.18 x 153.09
   * - :doc:`power_recovery` (ninth route, release 1.2)
     - b5a7723, SBG 8
     - clean rebuild with the chains re-stitched by leaf, hold delay cells, the SRAM input margin and the
       ECO stage's power recovery; sign-off twice (SIGNOFF PASS both), the second after the recovery's
       round guard counted side inputs (ECO of f2a453b); release run of 538fe95
     - -60.4 at global route; +9.1 at sign-off
     - -0.89 at global route; 0 at sign-off
     - +5.8 ps at FF (sign-off, an SRAM input: estimate); 2,750 hold cells
     - 0
     - 0 (router and sign-off)
     - 142,249 in the final netlist (130,189 synthesized), SLVT 10.10%; 38.87 mW outside the SRAMs
     - 306.18 x 153.09
   * - :doc:`functional_eco` (release 1.3 as an ECO, not released)
     - b5a7723 with the resynchronization patch (``eco/``)
     - functional ECO on the ninth route's final database: 81 gates, 138 nets rerouted by the ECO and
       369 by the router's later passes, 10 Vt swaps; sign-off of both ECO configurations (27 checks
       pass each; frozen, goals and, in the second, mutants fail)
     - +9.1 at sign-off
     - 0 at sign-off
     - +5.8 ps at FF (sign-off, an SRAM input: estimate)
     - 0
     - 0 (router and sign-off)
     - 142,330 in the final netlist (130,687 synthesized)
     - 306.18 x 153.09
   * - :doc:`tenth_route` (release 1.3, trial)
     - ccf8206, SBG 8
     - every stage to GDS from an empty build folder; sign-off's timing checks only (``--only``); the RTL
       changed after its tree stage (the slot fields' gate enable)
     - -47.0 at the tree stage; -47.8 at global route; +5.3 at sign-off
     - -0.57 at global route; 0 at sign-off
     - +0.03 ps at FF (sign-off, a chain link)
     - 0
     - 0 (router)
     - 142,885 in the final netlist (131,791 synthesized), SLVT 9.74%
     - 306.18 x 153.09
   * - :doc:`eleventh_route` (release 1.3)
     - 2321682, SBG 8
     - every stage to GDS from an empty build folder, detailed route restarted once from global route;
       sign-off of both configurations, each failing only the port skew of ``clk`` (chain ends on
       early tracker branches), which is in ``signoff/pending``
     - -3.0 at the tree stage; -10.1 at global route; +14.8 at sign-off
     - -0.07 at global route; 0 at sign-off
     - +10.7 ps at FF (sign-off, a chain link)
     - 0
     - 0 (router and sign-off)
     - 137,278 in the final netlist (131,912 synthesized), SLVT 9.14%; 38.03 mW outside the SRAMs
     - 306.18 x 153.09
   * - :doc:`twelfth_route` (release 1.3 with the tracker's cut-slot repair)
     - 0610120, SBG 8
     - every stage to GDS from an empty build folder at commit afce70d, the route stage's database
       again from clean checkouts at commits 2df53dc and 372b72b; the slew stage (commit 4e96036)
       split two scan-enable nets on the routed database; sign-off of both configurations: SIGNOFF
       PASS (28 and 29 checks), data slew 309.6 ps at SS with no pin over, port skew 49.6 ps at SS
     - -11.7 at the tree stage; -31.1 at global route; -11.3 before the ECO stage; +7.1 at sign-off
     - -0.25 at global route; 0 at sign-off
     - +3.3 ps at FF (sign-off, a chain link)
     - 0
     - 0 (router and sign-off)
     - 138,508 in the final netlist (131,029 synthesized), SLVT 12.56%; 38.89 mW outside the SRAMs
     - 306.18 x 153.09
