Third route
===========

This run took the frozen RTL (b5a7723, SBG 8) from the global-route database of :doc:`second_route`
(M2 0.50 / M3 0.40, grid vias with a cut pitch from M2 to M7) through detailed routing with a fixed end
of seven passes (``DETAILED_ROUTE_END_ITERATION``, commit add6f13, ``make route``, 8 threads). Beside
it, a trial of single-cut grid vias was run from the floorplan to global routing (6 threads, a build
of its own).

Single-cut vias from M2 to M7 (trial to global route)
------------------------------------------------------

:doc:`second_route` traced the last routing violations to the M3 pads of the supply's via stacks: with
``-cut_pitch {0.34 0.08}`` on the whole M2-to-M7 connection, V2 and V3 have two cuts and each M3 pad
lies across about ten M3 tracks at every crossing of an M7 strap with a rail. The trial gives that
connection ``-max_columns 1 -max_rows 1`` in place of the cut pitch (``flow/pdn.tcl``), so every via of
the stack below M7 has one cut; the connections from M7 up keep their cut pitches. It ran
``make grt`` from the floorplan on the same synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Global route, M2 0.50 / M3 0.40
     - Cut pitch from M2 to M7 (:doc:`second_route`)
     - Single cuts from M2 to M7 (trial)
   * - M3 tracks before adjustment (router's resource table)
     - 1,802,722
     - 1,971,022 (+9.3%)
   * - M5 tracks before adjustment
     - 1,478,260
     - 1,599,996 (+8.2%)
   * - placement and tree stages
     - tree repair -55.0 ps on 791 endpoints, 14,186 hold buffers
     - the same figures (-55.017 ps, 791, 14,186): the vias do not change placement
   * - overflow, wire length
     - 0, 860 mm
     - 0, 853 mm
   * - setup after the global-route repair (global-route parasitics, SS)
     - -67.0 ps, TNS -5.83 ns, 381 endpoints
     - -65.1 ps at the repair's end
   * - hold buffers added at global route (FF, 20 ps margin)
     - 775
     - 1,203
   * - time at 6 threads beside the detailed route
     -
     - global route 40.8 min; floorplan to global route 1 h 22 min

The M3 and M5 figures for the cut pitch are from the global route of RTL 216e5e6 on the same outline
and grid (``5_1_grt.log`` of :doc:`second_route`; the log of b5a7723's own global route was overwritten
by a restarted stage). The single cuts give the router about 9% more M3 and 8% more M5 before the
adjustment, and the global route is otherwise alike. The grid's drop and the deck's via rules on the
single cuts have not been judged: that needs a routed GDS.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (8 threads)
     - :doc:`second_route` (RTL 216e5e6)
   * - 0
     - 32,184
     - 33.7 min
     - 30,043
   * - 1
     - 6,224
     - 46.9 min
     - 5,284
   * - 2
     - 4,522
     - 35.4 min
     - 3,893
   * - 3
     - 186
     - 23.9 min
     - 174
   * - 4
     - 24
     - 5.0 min
     - 29
   * - 5, 6
     - 11, 7
     - 0.8 min, 10.5 min
     - 19, 19

The stage took 2 h 45 min with pin access and wrote its database after the seventh pass, as set; the
router's peak was 46.2 GB (the machine has 47 GB and a swap file, of which up to 5 GB was used while the
single-cut trial ran beside it). Its report (``5_route_drc.rpt``) lists 7 violations: 4 M3 spacings
between signal wires and VSS, at the M3 pads of the supply's via stacks as before, and 3 rechecks on one
net that the last pass did not revisit. Antenna check: no violation. Fill and the finish stage followed
(``make finish``; the GDS merge, which ORFS's ``do-finish`` leaves out, was run by hand and is now part of
the stage).

The congestion map of the final database shows a red column at every M7 strap, over the whole core:
these are the columns of M3 and M5 tracks that the two-cut pads of the via stacks take.

.. image:: third_route_congestion.png

.. image:: third_route_routing.png

.. image:: third_route_layout.png

Whole sign-off run
------------------

``make signoff RECORD=--record`` on the finished database (commit add6f13 with the finish stage's GDS
merge; 28 minutes for the command, then the project's own checks). The figures went to
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, size, structure, placement, bench, design, crossings, coverage, equiv, lvs, parasitics,
         corners, grid, gatesim (24 of 24), macros, power, drc, rtl, mutants, ir, constrained, sdc,
         exceptions, goals
   FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[11], scan_out[2]
   FAIL  slack        fail setup/func/SS: -0.039001 ns (at least 0), tracker.reference_queue[0][2]$_DFF_P_/QN
                      to tracker.product_imag_low[25]$_DFF_P_/D; 56 of 30572 endpoints miss, by 0.743 ns in all
   FAIL  clocks       fail port_skew/func/SS/clk: 0.074279 ns (at most 0.05085), demapper0.valid[4]$_SDFF_PP0_/CLK
                      fail slew/func/TT: 132.2 ps (at most 60), combiner.bank5[2]$_DFF_P_/CLK; 17 of 14804 pins over
                      (and port_skew at TT and FF, slew in shift mode at TT)
   FAIL  routing      fail rules/Metal_Spacing/M3: 4 (VSS and net35073, net35118, net35138 and 1 more)
   SIGNOFF FAIL sapodilla_eq (not signed off): 24 passed; failed: routing, slack, clocks, electrical

Figures of the run: setup slack -39.0 ps, hold slack +5.1 ps, 61,462 timed endpoints, 635,968 um of
wire, 20,024 um2 of cells, 74.7 mW. Hold is met at every corner in both modes. The drc check ran the
deck on 103 of the die's 512 windows (its own sampling) and found nothing it judges; the routing check
found the 4 M3 spacings that the router's report gives. The SRAMs have typical-only timing views, so
paths through them, the power and the drop are estimates.

The worst setup path (``timing/func/SS/setup.rpt``): launch clock at the flop 445.5 ps (behind the
tracker queue's clock gate, ``tracker.queue_gate``), capture clock 369.8 ps, so the path loses 75.7 ps to
skew before its 28.7 ps of reconvergence credit; the data path is the tracker's 26-bit product.

The project's own checks on the final netlist, in the same command: model, four-state X check,
register-file proof and unit tests pass; the floorplan and pin check passes and its flipped-macro case
fails as it must; the scan shift passes through all 16 chains of ``6_final.v`` and both bad chain files
fail; the SLVT share is 14.92% of 154,207 cells (LVT 19.67%, RVT 65.41%).

Each failing item has a row in ``signoff/pending`` with its figure.

ECO stage, first run
--------------------

``make eco`` with sign-off's parasitics of this run (``ECO_SPEF_SLOW``, ``ECO_SPEF_FAST``), 8 threads.
With them the stage read the slack that sign-off read (setup -39.0 ps, TNS -0.727 ns; hold +5.1 ps). It
listed the 5 nets of the router's 7 violations and 9 ports whose nets reach cells other than one buffer
(``cfg_rdata[24,26,29,31]``, whose tie cells drive the port directly, ``scan_in[11]`` and
``scan_out[0,2,5,7]``; sign-off's check names only ``scan_in[11]`` and ``scan_out[2]``), and gave each port
a buffer. Setup repair on the locked placement resized 214 cells and cloned one, bringing setup to
-2.8 ps on 2 endpoints. 761 nets lost their wires. The detailed route's first pass then stopped after
18 minutes (45 GB) with DRT-1231 on two pins that it had not been asked to touch:

.. code-block:: text

   [ERROR DRT-1231] Pin estimator.smooth_stats\[1\]\[9\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin estimator.gen_bypass\[5\].stored\[35\]$_DFF_P_/SE does not have access point

The stage wrote nothing. ``flow/eco_pins.txt`` now names these pins, and the stage destroys the wires of
their nets with the others before it routes.

ECO stage, second run
---------------------

The same stage with the two pins' nets destroyed as well (763 nets). Repair came to the same -2.8 ps.
The detailed route's first pass ended with 2,939 violations (26.2 min, 47.8 GB peak, with swap), the
second with 1,365 (24.4 min); the third stopped with DRT-1231 on another pin that the stage had not
touched:

.. code-block:: text

   [ERROR DRT-1231] Pin tracker.state\[10\].loop_state\[1\]$_DFF_P_/D does not have access point

The stage wrote nothing, so the recorded sign-off run stands for the routed block. The pin is added to
``flow/eco_pins.txt``, but listing pins one run at a time costs about 50 minutes a run and has not
converged: the first pass of the ECO's route puts about 3,000 violations back into a design that had 7,
and pins beside the moved and resized cells lose their access. Not tried yet: destroying the wires of
every net on the cells next to each changed cell, or moving the repairs and the port buffers ahead of
detailed routing.
