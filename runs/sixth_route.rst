Sixth route
===========

This run took the frozen RTL (b5a7723, SBG 8) from the fifth route's placed database, whose stage
hashes equal those of this commit's synthesis, floorplan and placement, through a new tree stage,
global route, detailed route, ECO and finish, then the whole sign-off run and the project's own checks
(``make signoff RECORD=--record``, 8 threads). It carries three flow changes, each from a miss of
:doc:`fifth_route`.

Leaf buffers at their sinks
---------------------------

The fifth route's only clock-slew miss (63.5 ps at TT against 60) was a leaf whose buffer the tree
builder had left beside its clock gate, 56 um from twelve flops that lie within 10 x 10 um. On that
run's tree-stage database 73 of the 1,314 leaves had a register more than 30 um from its buffer, up to
64 um, although the builder's clusters span at most 25 um. ``flow/post_cts.tcl`` now moves each such
buffer to the centroid of its sinks and legalizes before timing repair, so that the long wire loads
one buffer input in place of the registers::

    leaf buffer clkbuf_4_13__f_combiner.out_clk of clknet_4_13__leaf_combiner.out_clk moved 57.6 um to its 17 sinks (farthest was 60.8 um)
    leaf buffers moved to their sinks: 73

With estimated wires at TT, the worst register clock slew on a leaf fell from 59.8 to 51.0 ps. The
tree stage otherwise repeated the fifth route: setup -29.4 ps on 288 endpoints after repair (fifth
route -29.7 ps, 276) and 13,962 hold buffers (13,896). After routing, the ECO stage found no clock
driver above 55 ps at SS (worst register clock slew 49.5 ps) against five in the fifth route, and
sign-off's clock slew passed at every corner.

Global and detailed routing
---------------------------

Global routing ended without overflow, 853.5 mm, setup -51.1 ps on 55 endpoints after repair (TNS
-0.91 ns) and 749 hold buffers, in 56 min (fifth route: -51.0 ps, 132 endpoints, 901 buffers).

The rails' V1 arrays now leave the database while the router runs (:doc:`route_memory`). Detailed
routing took its database from 29,711 violations after the first pass to none after the fourth, in
1 h 20 min for the stage (4.7 min of pin access). The process peaked at 31.7 GB, against 44.6 GB in
the fifth route. Wire: 630.8 mm, 1,364,860 vias, M7 1.4 mm.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after
     - Time
     - Router's peak
   * - 0
     - 29,711
     - 22.4 min
     - 29.2 GB
   * - 1
     - 2,734
     - 29.7 min
     - 31.0 GB
   * - 2
     - 1,420
     - 14.5 min
     - 31.0 GB
   * - 3
     - 17
     - 6.3 min
     - 31.0 GB
   * - 4
     - 0
     - 0.4 min
     - 31.0 GB

The ECO stage's threshold-voltage swaps (62 cells) then took setup at SS from -19.4 to +4.0 ps with
hold at FF at +7.2 ps (``5_4_eco.rpt``).

First sign-off run
------------------

The whole run on that database ended SIGNOFF FAIL with 25 checks passing. Clock slew and routing
passed, so both rows of ``signoff/pending`` failed as rows with nothing under them and were removed.
The new miss was electrical slew on one scan-enable net::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 111 pins over; worst tracker.state[2].loop_state[17]$_DFF_P_/SE 0.4676 ns (at most 0.32)

The net drives 92 ``tracker.state[*].loop_state`` flops, 16 loop clock gates and four buffers from
one ``BUFx6f`` over 99 um. In the fifth route the same driver fed 74 pins, among them a ``BUFx5``
(``place35063``) for the other 49. The global-route stage's setup repair removed that buffer in this
run (its ``UnbufferMove``), and no later step repairs slew. No flavour or size of the driver reaches
the limit on the routed wires (STA with the final SPEF at SS):

.. list-table::
   :header-rows: 1

   * - Driver
     - Slew at the worst pin
   * - ``BUFx6f`` LVT (as routed)
     - 467.6 ps
   * - ``BUFx6f`` SLVT
     - 439.8 ps
   * - ``BUFx12f`` SLVT
     - 372.6 ps
   * - ``BUFx24`` SLVT
     - 345.8 ps

So the net needs a buffer and new wires. We tried this as a second step of the ECO stage (commit
3fb7b4e): extract the routed database, run ``repair_design`` on the extracted wires, legalize only the
cells it adds or resizes with every other cell locked, destroy their nets' wires, route them again
(incremental global route, then the detailed router with the rails' V1 arrays out) and extract again
before the swaps. ``repair_design`` inserted two buffers in that one net, legalization moved them by
1.2 um at most, and three nets lost their wires. The detailed router then reworked the whole die
rather than the three nets::

    [INFO DRT-0199]   Number of violations = 1299.        (first pass, 22.2 min)
    [INFO DRT-0199]   Number of violations = 1246.        (second pass)
    [ERROR DRT-1231] Pin tracker.capture_last$_DFF_P_/SI does not have access point
    Error: eco_repair.tcl, 78 DRT-1231

It stopped in its third pass after 58 min at a peak of 38.3 GB and wrote no database. The pin it
stopped on belongs to a net that the step had not touched. The step was taken out of the flow again
(commit c61927f), so the final database below is the one of the first sign-off run, rebuilt by the
swap-only ECO stage. The row stays in ``signoff/pending`` with its figure, and the attempts so far
are the driver sizes above and this reroute.

The cause lies in the global-route stage. ``SKIP_BUFFER_REMOVAL = 1`` there would keep its setup
repair from merging buffered nets, and a slew repair after that repair would catch what it leaves.
Neither was tried in this run, because each needs a new global and detailed route (about 2 h 20 min).

Final sign-off
--------------

The whole run on the rebuilt database (``make signoff RECORD=--record``, 22 min, routing the longest
check) ended::

    OPEN  electrical   7 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF OPEN sapodilla_eq (not signed off): 27 passed; open: electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds this run's figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - This run
     - Fifth route
   * - setup at SS (func)
     - +4.0 ps
     - +0.4 ps
   * - hold at FF
     - +7.2 ps
     - +7.6 ps
   * - register clock slew at TT
     - 41.5 ps of 60
     - 63.5 ps
   * - data slew at SS
     - 468 ps of 320 on one net (open)
     - met
   * - port skew (clk, SS)
     - 35.9 ps of 50.85
     - 35.5 ps
   * - static drop
     - 1.53% (10.7 mV)
     - 1.42% (9.9 mV)
   * - power on the workload (TT)
     - 74.6 mW
     - 74.6 mW
   * - cells in the final netlist
     - 153,926
     - 153,917
   * - hold buffers (tree stage and global route)
     - 13,962 + 749
     - 13,896 + 901
   * - M7 tracks under supply shapes
     - 3.4%
     - 3.4%
   * - detailed routing, peak and time
     - 31.7 GB, 1 h 20 min
     - 44.6 GB, 1 h 25 min

The gate-level runs of the bench on the final and the synthesized netlists pass (gatesim 24 of 24), so
both latency bounds hold on the routed netlist: 18 cycles RE to LLR (20 under backpressure, limit 20)
and 41 cycles DMRS to phasor (42, limit 44). The rise of the drop by 0.11 points was not traced.

``make views`` built the hand-off set from this database in 11 min and passed its checks. Timed from
the views alone: func +4.0 ps at SS and +7.2 ps at FF, shift +5,405.4 ps and +8.0 ps, equal to
sign-off. All 82,241 supply shapes of M8 and M9 lie in a pin or an obstruction of their layer.

.. image:: sixth_route_routing.png

Release run
-----------

``signoff run signoff/sapodilla_eq.toml --release`` on the same database, from commit 88844ff with
this run's ``runs/signoff.csv`` and the one row of ``signoff/pending`` in place, took 27 min and
ended::

    FAIL  electrical   7 of 13 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF FAIL sapodilla_eq (not signed off): 28 passed; failed: electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults

The release bars admit no open row, so release 1.0 is not made. The electrical row has had one attempt
at a fix, the slew repair with reroute above, beside the driver sizes that were timed.

Hold buffers and the routed hold
--------------------------------

By class the tree stage placed nearly the fifth route's buffers (``make hold-report``): 5,636 on scan
links within one leaf (5,648), 2,918 on scan links within one gate (2,892), 2,307 between gated
branches (2,310) and 1,788 on SRAM inputs (1,734). The leaf moves changed the tree little where hold
is concerned.

The flow repairs hold at the tree stage and at global route with a 20 ps margin over estimated wires.
``make hold-estimate`` now measures how far that estimate lies from the routed hold. It times every
register D and SI pin and every SRAM input at the fast corner alone, on the fifth route's tree-stage
database (placement parasitics, clock wires on M5) and on its final database with the sign-off SPEF,
and compares the endpoints whose worst hold path keeps the same cells and cell types in both
(26,987 of 30,337). ``hold_compare.py`` writes the tables below (``hold_estimate.txt``).

.. list-table:: Routed minus estimated hold slack at FF (ps)
   :header-rows: 1

   * - Endpoints
     - Count
     - Min
     - 1%
     - Median
     - Near the margin (estimate under 50 ps): worst, 0.1%
   * - scan input, launch and capture on one leaf
     - 9,530
     - -9.6
     - -3.1
     - -0.3
     - 9.6, 6.3
   * - scan input, other leaf or port
     - 4,490
     - -42.6
     - -14.9
     - -0.2
     - 28.5, 20.4
   * - data and SRAM inputs
     - 12,967
     - -52.7
     - -14.2
     - -0.5
     - 17.8, 13.7

No endpoint has negative routed hold. Launch and capture clocks both arrive about 23 ps earlier on
the routed database than the estimate says, and the two mostly cancel. The largest losses are on long
paths with plenty of slack (``demapper0.scale1[4]/D``, 148.6 ps estimated, 95.9 routed).

Timed again with its 13,896 hold buffers taken out (``hold_unrepaired.tcl``), the tree stage has
6,257 same-leaf scan links below 20 ps of estimated slack and none below 10 ps.

So a 10 ps margin would be enough for scan links within one leaf, whose routed hold lies at most
9.6 ps below the estimate, though with only 0.4 ps to spare. At the tree stage it would have asked for
none of the buffers on those links. The other classes need the 20 ps margin, which
the flow applies to every endpoint alike: ``repair_timing`` takes one margin, and case analysis on
``scan_en`` does not separate the SI checks (fifth route). A margin by class would need the same-leaf
links repaired in a step of their own at both the tree stage and global route. It is not in the flow.

Not checked: the slow corner (no hold buffer was needed there), and the 3,350 endpoints whose path
changed between the two stages, which are the ones the global-route repair caught. The split by leaf
uses the clock net at both ends, so its set differs from the hold report's classes.

The reroute ECO on the fifth route
----------------------------------

Before this run, the fifth route's M3 corner spacing was taken to the router on that database: the
wire of ``net44812`` was destroyed and the detailed router run again on the rest (4 threads, the rails'
V1 arrays out). The router did not limit itself to the one net. Its first pass worked every part of
the die and reported 512 violations at 30%, 1,168 at 80%, and 30 GB at 90% after 40 min. It was
stopped there, to leave the memory to this run's detailed route, and gave no database. The corner
spacing did not recur in this run's new route.

Open
----

- Electrical slew of one scan-enable net (row of ``signoff/pending``). The fix belongs in the
  global-route stage and needs a new route.
- The hold margin by class (above) is not in the flow, and the combiner SRAMs' late clocks still cost
  about 1,700 hold buffers.
- This run started from the fifth route's placement. Its stage hashes equal those of a clean
  checkout, but no run from an empty build folder was made with this flow.
