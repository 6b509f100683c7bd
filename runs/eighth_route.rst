Eighth route
============

The seventh route closed with 13,962 hold buffers at the tree stage and 749 more at global route,
nearly a tenth of its 153,940 cells. This run takes the two largest classes of those buffers at
their cause and is again a clean rebuild: ``make signoff RECORD=--record`` from a fresh clone with an
empty build folder, 8 threads, on the frozen RTL (b5a7723, SBG 8).

Hold buffers by class before the change
---------------------------------------

From ``make hold-report`` on the seventh route's tree stage (fast corner, estimated wires; a chain of
buffers is classed by the worst hold path through its ends):

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Skew p50 (ps)
     - Cause
   * - scan link, same leaf
     - 5,663
     - 0.3
     - 20 ps hold margin on links with 15 to 20 ps of slack
   * - scan link, same gate, other leaf
     - 2,925
     - 3.6
     - hold margin
   * - functional, between two gated branches
     - 2,307
     - 31.7
     - branch offsets
   * - SRAM inputs
     - 1,788
     - 105
     - SRAM clocks 50 to 73 ps after their writers, 50 ps SRAM hold
   * - from input ports
     - 531
     -
     - input minimum delay of 0
   * - the rest
     - 748
     -
     -

Hold margin by class
--------------------

A scan link within one leaf has clocks within 1 ps at both ends, so only the margin asks for its
buffers. The 20 ps margin stands for the gap between the tree stage's estimated wires and the routed
ones. On the fifth route (routed hold against its estimate, path by path) that gap was at most 9.6 ps
for these links where the path kept its cells (9,530 links, 99.9% within 6.3 ps). Where a later stage
changed the path's cells, by a buffer on the ``QN`` net for its functional loads or a faster flop from
the ECO stage, it reached 15.2 ps. Links between two leaves of one gate lost up to 18.6 ps even with the
same cells, so they keep the full margin.

``flow/hold_class.tcl`` takes the ``SI`` pins of the same-leaf links out of the hold checks
(``set_false_path -hold -to``) while the tree stage's and global route's own repair runs, and puts them
back and repairs them at ``HOLD_SLACK_MARGIN_SAME_LEAF`` (10 ps) after it. The exception lives only in
that session and is removed before the stage writes its constraints. The global-route repair catches
the paths whose cells change after the tree stage, and the ECO stage undoes any swap that takes fast
hold below 2 ps.

SRAM clocks ahead of their writers
----------------------------------

The SRAMs' inputs want 50 ps of hold in their typical-only views, and the combiner SRAMs' clocks came
after the registers that write them. Their leaf buffers were fed from a net two levels above the leaf
of the nearest free register, 160 to 220 um away without a repeater. The tree stage in
``flow/post_cts.tcl`` now walks from that leaf to the root and feeds the leaf buffer, through a tap
buffer beside the source's driver and repeaters at most 50 um apart, from the deepest net that lets
the SRAM clock lead the leaf by ``SRAM_CLOCK_LEAD`` (100 ps at SS). Each stage is taken as 40 ps in
that choice. The read data leave an SRAM 218 ps after its clock, so the read side needs no hold
buffers for it.

Tree-stage trials
-----------------

Each trial ran the tree stage alone on the seventh route's placement (4 threads, about 16 to 20 min).
Figures after the stage's repair, at estimated wires. The seventh route's own tree stage ran at 8 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers
     - Setup WNS (ps) / TNS (ns) / endpoints
     - Notes
   * - seventh route
     - 13,962
     - -29.4 / -3.34 / 288
     - hold left at -22.0 ps on ``estimator.odd_memory`` ``wd_in[20]``
   * - margin by class
     - 8,963
     - -29.4 / -3.34 / 288
     - 9,905 same-leaf links repaired at 10 ps, none needed a buffer; hold met at 20 ps elsewhere
   * - and SRAM source one net below the clock port, repeaters from it
     - 7,708
     - -29.4 / -4.12 / 318
     - that net is the clock port buffer's (102 ps), since the builder's five-buffer delay chain sits
       below it; SRAM clocks 138 to 266 ps ahead, and 674 new hold buffers on reads into
       gated registers, 454 of them at SS
   * - and source chosen by arrival, first repeater on a wire from the tree net
     - 7,478
     - -37.1 / -9.63 / 640
     - about 290 um of wire and five buffer inputs hung on ``clknet_0_clk_regs`` slowed the free
       registers against the gated branches
   * - and a tap buffer beside the source's driver (the flow now)
     - 7,164
     - -29.4 / -3.97 / 313
     - SRAM clocks lead the free mean by 87 to 107 ps (the even estimator SRAM by 167 ps); free mean
       497.4 ps against 496.4, branch offsets -48.9 to +21.3 ps against -47.9 to +22.3

By class on the last trial: same-leaf scan links 0, SRAM inputs 13, scan links between leaves of one
gate 3,022, functional between gated branches 2,564, from input ports about 580.

.. code-block:: text

   hold_class: 9905 scan inputs within one clock leaf left out of the 20 ps hold repair, for one of 10 ps after it
   [INFO RSZ-0032] Inserted 7164 hold buffers.
   hold_class: repaired 9905 scan inputs within one clock leaf at 10 ps, 0 hold buffers added

Stages
------

Synthesis, floorplan and placement repeated the seventh route: the floorplan and placed databases
are byte-identical to it (``cmp``). The tree stage at 8 threads wrote a database byte-identical to the
last trial above at 4 threads, in 14 min: setup -29.4 ps on 313 endpoints, 7,164 hold buffers.

Global routing ended without overflow (M2 42.8%, M3 37.7%, M7 0.3% of capacity), 835.5 mm, in 52 min.
Its hold repair at 20 ps placed 283 buffers (seventh route 749) and the same-leaf class took one more::

    hold_class: repaired 9905 scan inputs within one clock leaf at 10 ps, 1 hold buffers added
    post_grt: after slew repair (margin 5%) 0 slew and 0 capacitance violations, worst slew slack 18.8 ps, 16 cells added
    worst slack max -50.21
    worst slack min 10.70

Detailed routing, with the rails' V1 arrays out, went from 28,518 violations after the first pass to
2,870, 1,534, 13 and 0, in 1 h 19 min at a peak of 30.9 GB. Wire: 618.8 mm (seventh route 630.9),
1,324,950 vias, M7 1.5 mm. The netlist has 146,687 cells after global route, against 153,926 in the
seventh route's.

ECO and a hold miss at an SRAM
------------------------------

The ECO stage's swaps took setup at SS from -17.0 to +3.2 ps (38 cells, 6 of them launch-branch clock
cells), but its own extraction showed hold at FF at -3.1 ps before any swap, on three inputs of combiner
bank 2::

    eco: before fast hold  worst     -3.1 ps, total       -5.6 ps

    -3.05  combiner.banks[2].memory.macro/wd_in[5]   from combiner.out_lane0_num_i[5]
    -1.44  combiner.banks[2].memory.macro/wd_in[56]  from combiner.out_lane0_weight[12]
    -1.09  combiner.banks[2].memory.macro/wd_in[59]  from combiner.out_lane0_weight[15]

These inputs had been repaired to 20 ps on estimated wires at the tree stage and at global route, so
their routed hold lay at least 23 ps below the estimate, more than the 17.8 ps seen for data and SRAM
inputs on the fifth route. We did not split that loss between the SRAM's clock path and the data path.
The SRAM clock's lead is the cheaper lever (design review C2), so the ECO stage now moves the tap, repeaters and leaf buffer of such an SRAM's clock one flavour faster and keeps
the swap only if the worst hold rises and setup holds. On this route's database::

    eco: SRAM clock 2, 3 cells one flavour faster, kept, worst hold -3.1 -> 2.2 ps, worst setup 3.2 -> 3.2 ps

The first sign-off run of this database, started before the fix, had passed 17 checks and failed its
slack check (34 of 36 items) when it was stopped, with routing, drc, IR and the remaining checks not
yet finished. The ECO stage, the finish stage and the whole sign-off run were then repeated with the
fix, in the same build folder (``make signoff RECORD=--record`` at commit 67fdb24, where every stage
before the ECO hashes equal).

Sign-off
--------

``SIGNOFF PASS sapodilla_eq: 28 passed``, nothing pending; the project's own checks in the same
command pass. Figures from the run (``runs/signoff.csv``), against the seventh route:

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh route
     - Eighth route
   * - setup, SS (ps)
     - +3.2
     - +3.2 (``demapper0.low_i3[22]``)
   * - hold, FF (ps)
     - +5.8 (SRAM address pin)
     - +2.2 (combiner bank 2 ``wd_in[5]``, estimate)
   * - hold on scan links within one leaf, FF (ps)
     - not measured
     - +9.6 worst of 9,905 (``tracker.error_est[15]``)
   * - hold buffers, tree stage + global route
     - 13,962 + 749
     - 7,164 + 284
   * - cells in the final netlist, SLVT share
     - 153,940, 15.00%
     - 146,687, 15.80%
   * - port skew, SS (ps, limit 50.85)
     - 32.2
     - 31.2
   * - register clock slew, TT (ps, limit 60)
     - 41.0
     - 45.0
   * - data slew (ps, limit 320)
     - 273.6
     - 286.5 at FF, 277.9 at SS
   * - static IR drop
     - 1.54%
     - 1.43% (10.0 mV, VSS)
   * - power, TT (mW, estimate)
     - 74.6
     - 74.0
   * - wire (mm)
     - 630.9
     - 618.8

The routed hold of the same-leaf scan links, at least +9.6 ps at FF with 8 ps uncertainty, sits where
the class margin put it, so the 10 ps margin's guard (design review C3) held on this route.

Hold buffers by class on the final database
-------------------------------------------

From ``make hold-report`` (fast corner, sign-off's SPEF; the last column counts buffers added after
the tree stage):

.. code-block:: text

   Hold buffers named holdN: 7448 in 6232 chains
     from the earlier stage (hold_tree.csv): 7164, added since: 284, earlier ones gone: 0
   end              launch/capture                 buffers chains skew_p50  later
   scan neighbour   clk same gate, other leaf        3069   3021      3.7     33
   functional       clk gate to other gate           2661   1990     31.4     98
   scan neighbour   clk free, other leaf              461    297     14.5     39
   functional       clk gated to free                 435    343     60.4     59
   functional       from port desc_data               272    136        -      0
   SRAM input       clk gated to free                  26     26     -3.1     12

Scan links within one leaf carry none, and SRAM inputs 26 (1,788 on the seventh route).

Clock tree
----------

From ``make clock-report`` (SS) at the tree stage and on the final database:

.. code-block:: text

   tree stage:  free registers: 963 on 49 leaves, insertion 330.0 to 527.8, mean 497.4
                gate offsets from the free mean: -48.9 to +21.3, mean -12.1
                port registers: 432, insertion 457.0 to 519.7, mean 480.1
   final:       free registers: 963 on 49 leaves, insertion 298.3 to 468.3, mean 449.7
                gate offsets from the free mean: -50.2 to +22.2, mean -11.6
                port registers: 432, insertion 402.9 to 461.1, mean 430.5
                SRAM clocks from the free mean: -97.6 to -79.5 ps (combiner), -151.4 and -90.3 ps (estimator)

The lowest free-register insertion in both lines is the even estimator SRAM's clock, which the report
counts with the free leaves.

Gated branch balance (trial, not in the flow)
---------------------------------------------

Between gated branches the tree builder leaves offsets of -48.9 to +21.3 ps from the free mean at SS
(-40.4 to -1.6 ps at FF), and 2,564 hold buffers sit on functional paths between two gated branches.
One more trial on the flow above put ``BUFx4`` stages in front of the clock pin of every gate whose
registers came more than 10 ps before the mean of all gated registers, measured in the tree stage's
own session (midpoint of the early and late arrival, which there spans SS and FF). The target came
out at 387.9 ps, and 32 branches took 43 buffers.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Hold buffers
     - Between gated branches
     - Setup WNS (ps) / TNS (ns) / endpoints
   * - the flow (above)
     - 7,164
     - 2,564 (skew p50 31.1 ps)
     - -29.4 / -3.97 / 313
   * - early branches delayed
     - 6,852
     - 2,305 (skew p50 28.0 ps)
     - -49.4 / -0.52 / 24

The delay took 312 hold buffers and most of the failing endpoints away, but the worst setup path got
20 ps worse: ``lane0.product3`` is captured by a branch that was left alone and launched by lane 0's
gates, four of which were delayed. The routed-database ECO closed 18 ps on the seventh route, so this
change was not taken into the flow. A balance that keeps setup would have to weigh each pair of
branches by its paths' slack in both directions, which this trial did not do.

Release run and views
---------------------

``signoff run signoff/sapodilla_eq.toml --release`` from commit beecca8, on this database with that
commit's ``runs/signoff.csv``, 25 min::

    PASS  gatesim      24 of 24 items passed, 631 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sapodilla_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views`` (12 min, beside the release run) timed the views alone: func +3.2 ps at SS and +2.2 ps at FF, shift
+5,401.5 ps and +9.6 ps, equal to sign-off. The abstract check passed with 82,241 supply shapes on M8
and M9, none outside a pin or obstruction.
