Power and area recovery
=======================

Release 1.1 (the eighth route) met every limit. This job keeps its RTL (b5a7723), die, pins, grid and
limits, and takes power and cells out of the layout at their cause. Power is at TT on the workload's
activity, as sign-off's power step measures it.

Baseline
--------

``make power-report`` reads sign-off's per-instance power table of the eighth route and groups it.
Sign-off adds the specification's figure for each SRAM (2.5 mW a combiner bank, 1.0 mW an estimator
memory, 14.5 mW in all) to what the SRAMs' Liberty already states, so its 74.0 mW counts the SRAMs
twice. With the SRAMs at the specification's figures the block draws 54.1 mW.

.. code-block:: text

   group                     cells  internal switching  leakage    total  mW
   SRAMs                         7    18.597     0.356    0.902   19.855
   clock gates                 174     0.085     0.026    0.000    0.111
   clock tree buffers         2746     3.767     3.439    0.016    7.222
   registers                 14804     8.312     1.153    0.047    9.513
   hold buffers               7448     0.409     0.196    0.001    0.605
   port buffers                363     0.042     0.086    0.000    0.128
   taps, fill and decap     181597     0.000     0.000    0.000    0.000
   repair buffers            14014     2.153     4.370    0.054    6.577
   other logic              107138     8.806     6.447    0.226   15.479

   leakage by flavour: LVT 0.067, RVT 0.009, SLVT 0.269, SRAM 0.902 mW
   sign-off power:                             73.990 mW
     SRAMs by their Liberty:                   19.855 mW
     SRAMs by the specification's figures:     14.500 mW (added by sign-off)
     everything but the SRAMs:                 39.635 mW
   block with the SRAMs at the specification's figures:   54.135 mW

The clock tree's switching power includes the register and SRAM clock pins, which load its nets. A
register's own clock-pin energy is part of its internal power and is not split out by the table. The
logic outside the SRAMs draws 39.6 mW, so the target is 35.6 mW. Leakage is 0.35 mW of it, so a
threshold-voltage recovery can save little; the clock network (7.3 mW), the registers (9.5 mW) and
the repair buffers' own internal power (2.2 mW) are the large items besides the datapath.

Registers clocked without work
------------------------------

From sign-off's activity on the workload, most datapath registers are clocked 89.7% of cycles and
their outputs toggle in 13 to 22% of them. The exception is the tracker: 676 of its registers sit on
the free clock, and their outputs toggle in 0.8% of cycles on average (0.82 mW, with
``tracker.context_gain`` alone at 0.11 mW). Gating them would take an RTL change to the tracker's
pipeline, with enables that the RTL does not have today; it is not part of this job.

Tree-stage trials
-----------------

Each trial ran the tree stage alone on the eighth route's placement (4 threads). Power is estimated
at the tree stage with the eighth route's workload activity (names that still exist keep theirs),
TT libraries and placement parasitics; on the eighth route this estimate read 39.60 mW for the logic
outside the SRAMs, against sign-off's 39.64 mW.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold cells
     - Setup WNS (ps) / TNS (ns) / endpoints
     - Logic power without SRAMs (mW)
     - Notes
   * - eighth route (the flow of release 1.1)
     - 7,164 ``BUFx2``
     - -29.4 / -3.97 / 313
     - 39.60
     - clock tree 7.51 mW, of which the builder's 886 dummy loads
   * - leaf buffers ``BUFx4``, no dummy loads
     - 7,812
     - -75.6 / -24.9 / 1,072
     - 38.32
     - clock tree 6.12 mW
   * - leaf buffers ``BUFx8``
     - 7,290
     - -45.8 / -7.64 / 443
     - 39.53
     - clock tree 7.19 mW
   * - leaf buffers ``BUFx4``
     - 7,830
     - -90.9 / -19.9 / 691
     - 39.17
     - clock tree 7.00 mW
   * - no dummy loads (leaf buffers ``BUFx12``)
     - 7,550
     - -57.5 / -15.0 / 816
     - 38.68
     - clock tree 6.62 mW
   * - hold repair with the ``HB`` delay cells
     - 5,257 ``HB4xp67``
     - -29.4 / -4.16 / 313 before hold repair, -30.3 after
     - 39.34
     - hold cells 0.63 -> 0.34 mW
   * - chains re-stitched by leaf
     - 4,264 ``BUFx2``
     - -39.6 / -1.33 / 142
     - not measured
     - scan links between leaves of one gate 4,334 -> 1,090, buffered 2,988 -> 382

The leaf buffers' size moves the tree's power by 0.3 to 0.5 mW, and the dummy loads by 0.87 mW, but
every tree built with smaller leaves or without dummy loads ended the stage's repair 16 to 61 ps worse
in setup. The builder balances its leaves by their load; a ``BUFx4`` or ``BUFx8`` leaf's delay follows
its load far more than a ``BUFx12``'s, and without the dummy loads light leaves run early. We kept the
builder's tree. The dummy loads were first left out on the strength of the ``BUFx4`` pair above
(-75.6 against -90.9 ps); the ninth route's first tree stage, with ``BUFx12`` leaves, stood at
-81.2 ps and -26.6 ns when it was stopped, and they went back in.

Scan chains by clock leaf
~~~~~~~~~~~~~~~~~~~~~~~~~

On the eighth route 4,334 scan links ran between two leaves of one clock gate and took 3,069 hold
buffers, because placement stitched the chains before the gates' nets were split into leaves. The tree
stage now orders each gate group's flops by leaf, and the leaves by clock arrival at SS, latest first
(``flow/scan_restitch.tcl``). Chain lengths and each group's place in the chains stay, and the stage
writes the new order for the scan shift simulation. On the trial::

    scan_restitch: 14794 flops in 16 chains, 111 buffers in their links
    scan_restitch: 109 link buffers removed (BUFx6f_ASAP7_75t_L 91 BUFx12f_ASAP7_75t_R 14 BUFx16f_ASAP7_75t_R 4)
    scan links before: 9905 within one leaf, 4693 between leaves of one gate (2354 launching earlier than they capture), 180 between gates
    scan links after: 13470 within one leaf, 1135 between leaves of one gate (0 launching earlier than they capture), 173 between gates

Links between gates got worse for hold (65 to 162 buffers), because each gate group now ends on its
earliest leaf and the next begins on its latest. The removed link buffers were mostly placement's
long-wire repair, so the script runs the design repair again (106 buffers in 34 nets on the trial).
Setup before the stage's repair fell from -90.0 to -166.4 ps and took 1,094 setup buffers against 466,
which we have not traced. The scan shift simulation on the trial's tree-stage netlist passed on all
16 chains, and both damaged chain files failed.

Hold delay cells
~~~~~~~~~~~~~~~~

The platform bars every ``*xp*`` cell, and with them the ``HB`` delay cells. Freed for the hold repair
alone (the setup repair runs first, with the bar in place), the repair picks ``HB4xp67``. Most hold
fixes need one cell either way, so the count fell by a quarter, not by half, and the cells' power by
half. One endpoint whose setup slack could not take an ``HB4xp67`` stayed at 4.2 ps after the main
repair and was mended in the class repair.

SRAM input hold
~~~~~~~~~~~~~~~

On the eighth route combiner bank 2 closed fast hold at +2.2 ps only because the ECO stage moved its
clock path one flavour faster. Split path by path (fast corner, worst input of each SRAM, routed
before the ECO against the tree stage):

.. list-table::
   :header-rows: 1

   * - SRAM
     - Slack change (ps)
     - Clock skew
     - Writers' branch
     - SRAM side
     - Data wires
   * - bank 0
     - -23.1
     - -16.0
     - -23.0
     - +5.8
     - -5.3
   * - bank 1
     - -19.0
     - -16.6
     - -23.0
     - +5.2
     - -1.8
   * - bank 2
     - -23.9
     - -19.0
     - -22.6
     - +2.4
     - -3.4
   * - bank 3
     - -20.5
     - -12.1
     - -22.6
     - +9.3
     - -8.0
   * - bank 4
     - -23.6
     - -13.5
     - -22.6
     - +7.9
     - -9.6
   * - even estimator
     - -7.3
     - -5.7
     - -10.7
     - +3.8
     - +0.3
   * - odd estimator
     - -13.6
     - -2.7
     - -10.9
     - +7.0
     - -10.6

The loss arises in the writers' clock branch, behind ``combiner.out_gate``: its long nets were
estimated at 1.5 to 2 times their extracted capacitance (``clknet_0_combiner.out_clk`` 10.4 against
5.3 fF over the same 60.5 um), so the gate's delay fell from 27.0 to 19.8 ps once routed. The SRAM's
own repeaters moved by 2 to 3 ps. A uniform clock-wire capacitance of 0.137 fF/um (the extracted mean
above the leaves) took back only 7.4 of bank 2's 19.0 ps, so the estimate was left alone. The worst loss
from global route to routed among SRAM inputs within 40 ps of their limit was 27.1 ps, and the SRAM
inputs are now repaired at 30 ps (``HOLD_SLACK_MARGIN_SRAM``), through a hold uncertainty on the SRAM
clock pins that exceeds the clock's own by 10 ps while the stages repair. A false path on every other
endpoint would have served as well, but ``unset_path_exceptions`` then also removed the constraints'
own hold exceptions between the two clocks (a test on the eighth route's tree stage ended at -198 ps).
On the eighth route's tree stage the class took 91 hold cells for 133 inputs.

Sizes and threshold voltages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

OpenROAD's ``repair_timing -recover_power`` on the eighth route's global-route database, with a 30 ps
setup margin, resized 5,572 cells for -0.14 mW and took setup TNS from -0.79 to -109.9 ns (6,092
endpoints); at 50% it saved 0.04 mW for -10.0 ns. It is not used.

The ECO stage now moves data-path cells to a slower flavour of the same size on the routed database
(``flow/recover.tcl``), which needs no new wire: cells with at least 30 ps of setup slack at SS, in
rounds of 4,000 from the most slack down, each round undone where it takes setup at SS or hold at
either corner below its value before, and a cell moved back when its output slew passes three quarters
of its limit. On the eighth route's routed database with a 30 ps guard it moved 18,734 cells (10,238
L to R, 3,720 SL to L, 4,776 SL to R), saved 0.49 mW at TT (internal 42.17 to 41.82, switching 16.07
to 16.02, leakage 1.25 to 1.15 mW), and took the SLVT share from 15.80% to 10.01%, with setup +3.2 to
+3.9 ps and hold +2.2 ps unchanged. The timer of that session went wrong twice after some ten thousand
swaps (setup read near -1.2 ns on paths that held no moved cell, while a new session timed the same
database as before); reading the parasitics again cleared it each time, so the script does that once
a round when it happens, and stops the stage if the timing ends below its floors. With a 50 ps guard the
same database gave 15,067 cells and 0.35 mW (SLVT 11.62%), so the flow keeps 30 ps.

Ninth route
-----------

The ninth route is a clean rebuild: ``make signoff RECORD=--record`` from a fresh clone with an empty
build folder, 8 threads, on the frozen RTL. Synthesis, floorplan and placement ran at commit 6d064e9
and are byte-identical to the eighth route's (``3_place.odb`` and the placement's chain file have the
same MD5); their inputs are unchanged at the final commit, so those stages hash equal there. The tree
stage and everything after ran at the final flow. The first tree stage, which still left out the dummy
loads, was stopped during its setup repair (above).

Tree stage, 37 min (the eighth route's took 14; the setup repair ran 6,700 iterations against 2,900)::

    scan_restitch: 14794 flops in 16 chains, 111 buffers in their links
    scan_restitch: 109 link buffers removed (BUFx6f_ASAP7_75t_L 91 BUFx12f_ASAP7_75t_R 14 BUFx16f_ASAP7_75t_R 4)
    hold_class: 13470 scan inputs within one clock leaf left out of the 20 ps hold repair, for one of 10 ps after it
    hold_class: 7 SRAM clock pins take a hold uncertainty of 18.0 ps (clock 8.000 ps), for a margin of 30 ps on their inputs
        final |      45 |    5706 |     1094 |     34 |   581 |    +0.5% |  -39.587 |   -30204.6 |    -1332.7 |    142 | lane0.product3\[1\]\[71\]$_DFF_P_/D
    hold_class: repaired 13470 scan inputs within one clock leaf at 10 ps, 7 hold buffers added

The stage left 2,609 hold cells (2,601 ``HB4xp67`` and 8 ``BUFx2``) against the eighth route's 7,164.
By class (``make hold-report``, tree stage): functional between gated branches 1,461, scan links
between leaves of one gate 377, gated to free 241, scan links between gates 103, SRAM inputs 75, from
input ports about 210. Its power estimate for the logic outside the SRAMs is 39.46 mW (eighth route
39.60): hold cells 0.63 to 0.20 mW, repair buffers 6.34 to 6.62 mW, since the setup repair after the
re-stitch took 628 more buffers.

Global routing ended without overflow (M2 43.4%, M3 37.1%, M7 0.2% of capacity), 835.2 mm, in 1 h 2 min.
Its repair left setup at -60.4 ps (TNS -0.89 ns on 43 endpoints; the eighth route -50.2 ps and -0.79 ns)
and placed 142 hold buffers (eighth route 283); the class repair needed none::

    post_grt: after setup repair 122 slew and 0 capacitance violations, worst slew slack -101.9 ps
    hold_class: repaired 13470 scan inputs within one clock leaf at 10 ps, 0 hold buffers added
    post_grt: after slew repair (margin 5%) 0 slew and 0 capacitance violations, worst slew slack 18.6 ps, 2 cells added
    worst slack max -60.39
    worst slack min 10.03

The worst setup path at global route is the tree stage's: ``estimator.est_lane0[29]`` to
``lane0.product3[1][71]``, 24 SLVT cells, launched through the builder's delay buffer ``delaybuf_25_clk``
(64.8 ps) on the estimator gate's branch at 527.8 ps and captured at 437.2 ps (estimated wires, SS).
Only the clock can help that path after routing, so the ECO stage gained a capture-branch step beside
its launch-branch step: a clock buffer on a failing path's capture branch, below the point it shares
with the launch branch, moves one flavour slower if the slow corner's TNS falls and neither the worst
setup nor the worst hold gets worse.

Detailed routing, with the rails' V1 arrays out, went from 29,497 violations after its first pass to
2,854, 1,585, 32 and 0, in 1 h 41 min (the eighth route 1 h 19 min) at a peak of 30.7 GB. Wire:
620.7 mm (eighth route 618.8), 1,307,991 vias, M7 1.4 mm.

The first ECO stage took setup from -22.1 to +0.1 ps at SS with 58 data cells and 6 launch-branch clock
cells (the capture step then had no failing path, as it looked only below zero), and left hold at
+5.8 ps at FF with no SRAM-clock swap (the SRAM inputs' margin held). The recovery then stopped the
stage::

    eco: clock round 1, 6 failing endpoints, 13 clock cells tried, 6 kept, worst setup 0.1 ps
    eco: 0 SRAM clocks with an input below 2 ps hold at the fast corner, 0 cells swapped
    recover: round 1, 4000 tried from 1000000000.0 to 293.6 ps slack, 0 kept, 1 back for the cell guard, 3999 for the round guard, setup 0.1 ps, hold slow 8.8 fast 5.8 ps
    Error: eco.tcl, 645 recover: timing after recovery below its floors, setup 0.1 ps, hold slow 8.8 fast 5.8 ps

Its setup floor was the larger of the start and the ECO's 3 ps margin, which no round can meet when the
repairs end below the margin, and its end check stopped the stage as it should. The floor is now the
setup the repairs left, and the capture-branch step works to the 3 ps margin, keeping a swap that
improves the worst setup or the TNS (commit ed45052). The ECO stage and the finish stage were then run
again in the same build folder.

The second ECO stage, with its own extraction::

    eco: clock round 1, 6 failing endpoints, 13 clock cells tried, 6 kept, worst setup 0.1 ps
    eco: capture clock round 1, 4 failing endpoints, 11 clock cells tried, 3 kept, worst setup 8.7 ps
    eco: 0 SRAM clocks with an input below 2 ps hold at the fast corner, 0 cells swapped
    eco: after  slow setup worst      8.7 ps, total       0.0 ps
    eco: after  fast hold  worst      5.8 ps, total       0.0 ps

Setup closes at +8.7 ps at SS and hold at +5.8 ps at FF before the recovery, on the stage's own
extraction, against +3.2 and +2.2 ps on the eighth route. Three capture-branch buffers moved one
flavour slower, and no SRAM clock needed a swap.

The recovery kept its first round (3,998 cells) and then stopped, so it moved far fewer cells than on
the eighth route's database (18,728)::

    recover: round 2 below its guard with no swapped cell on a failing path, setup 8.03 ps, parasitics read again
    recover: round 2 below its guard, setup 8.03 ps, hold slow 23.77 fast 5.79 ps, 3988 cells back
    recover: 3998 cells slower, R 92008 L 28488 SL 21753, SLVT 15.29%, stop: round 2 kept no swap

Final netlist of that ECO stage: 142,249 cells (eighth route 146,687), hold cells 2,598 ``HB4xp67``,
150 ``BUFx2`` and 2 ``BUFx4`` (2,750 against 7,448), SLVT share 15.29% (15.80%).

First sign-off run
------------------

``make signoff RECORD=--record`` in the same build folder (every stage hashed equal, so only sign-off,
the project's own checks beside it and the power report ran): SIGNOFF PASS, 28 checks pass, 36 min.
Setup +8.8 ps at SS, hold +5.8 ps at FF, 73.67 mW, of which 39.31 mW outside the SRAMs (``make
power-report``), clock slew 45.6 ps at TT, port skew 38.5 ps, worst data slew 288.4 ps at SS, static
drop 1.38% (9.63 mV, VSS). This database was not released: the recovery below replaced its ECO stage.

Recovery: the side inputs
-------------------------

The round that went back whole was timed again in a session of its own on the ECO stage's database
(the same 2,000 cells of most slack moved one flavour slower, the ECO's extraction read): setup fell
from 8.75 to 8.13 ps there too, so it was no timer fault. The path (``tracker.imag_queue[0][8]`` to
``tracker.product_imag_low[24]``) holds no moved cell and no moved load, but its ``AOI21x1`` (``_140771_``)
has a side input driven by a moved cell: the timer gives an output pin the worst slew of all its input
arcs, so the slower side input raised the output slew from 42.8 to 45.8 ps and cost the cells after it
0.6 ps. The round guard now counts every cell on a net of any pin of a failing path's cells (commit
f2a453b), so that a round gives back only the cells that act on the path. A round that still has to go
back whole is retried at half the batch, down to 250 cells. A first trial of the retry alone, with the
guard as before, halved the batch three times on the same 8.03 ps and then read -504.7 ps, a timer fault
that re-reading the parasitics clears; it was stopped.

The ECO stage of f2a453b, run again in the ninth route's build folder (24 min, 8 threads; a trial at 4
threads had given the same swaps)::

    recover: round 1, 4000 tried from 1000000000.0 to 294.9 ps slack, 3866 kept, 1 back for the cell guard, 133 for the round guard, setup 8.8 ps, hold slow 23.8 fast 5.8 ps
    recover: round 2, 4000 tried from 739.3 to 169.6 ps slack, 3985 kept, 10 back for the cell guard, 5 for the round guard, setup 8.8 ps, hold slow 23.8 fast 5.8 ps
    recover: round 3, 4000 tried from 284.0 to 113.7 ps slack, 3910 kept, 90 back for the cell guard, 0 for the round guard, setup 9.0 ps, hold slow 23.8 fast 5.8 ps
    recover: round 4 below its guard with no swapped cell on a failing path, setup -1019.06 ps, parasitics read again
    recover: round 4, 4000 tried from 165.6 to 86.0 ps slack, 3578 kept, 421 back for the cell guard, 1 for the round guard, setup 8.9 ps, hold slow 23.8 fast 5.8 ps
    ...
    recover: round 10, 3800 tried from 37.2 to 30.0 ps slack, 4 kept, 3796 back for the cell guard, 0 for the round guard, setup 9.1 ps, hold slow 23.8 fast 5.8 ps
    recover: 18564 cells slower, R 103803 L 24079 SL 14367, SLVT 10.10%, stop: round 11 kept no swap
    recover: worst output slew of a moved cell below 240.0 ps, 0 slew and 0 capacitance violations

The repairs before it gave the same swaps as before (67 data cells, 6 launch-branch and 3
capture-branch clock cells; the three clock steps now share one procedure). From round 4 on, after some
12,000 swaps, the first timing of each round read -1 ns or worse on paths that no swap touched; reading
the parasitics again cleared it every time, and each round ended at or above its floors. 18,564 cells
moved (L to R 10,329, SL to R 4,615, SL to L 3,620), the SLVT share fell from 15.29% to 10.10%, and
setup ended at +9.1 ps, hold at +5.8 ps.

Second sign-off run (release candidate)
----------------------------------------

``make signoff RECORD=--record`` in the same build folder, at commit f2a453b (ECO and finish stages
redone, every earlier stage hashing equal): SIGNOFF PASS, 28 checks pass, sign-off 31 min; the
project's own checks beside it pass. ``make power-report``:

.. code-block:: text

   group                     cells  internal switching  leakage    total  mW
   SRAMs                         7    18.597     0.359    0.902   19.857
   clock gates                 174     0.086     0.026    0.000    0.111
   clock tree buffers         2746     3.756     3.441    0.016    7.212
   registers                 14804     8.317     1.167    0.047    9.532
   hold buffers               2750     0.096     0.096    0.000    0.192
   port buffers                363     0.039     0.088    0.000    0.128
   taps, fill and decap     181339     0.000     0.000    0.000    0.000
   repair buffers            14274     2.119     4.427    0.044    6.591
   other logic              107138     8.544     6.418    0.142   15.104

   leakage by flavour: LVT 0.060, RVT 0.010, SLVT 0.180, SRAM 0.902 mW
   sign-off power:                             73.228 mW
     SRAMs by their Liberty:                   19.857 mW
     SRAMs by the specification's figures:     14.500 mW (added by sign-off)
     everything but the SRAMs:                 38.870 mW
   block with the SRAMs at the specification's figures:   53.370 mW

Release run and views
---------------------

``signoff run signoff/sapodilla_eq.toml --release --out build/signoff-release`` from commit 538fe95 (its
``runs/signoff.csv`` is the second sign-off run's), on the same database, 30 min::

    PASS  gatesim      24 of 24 items passed, 844 s
    PASS  routing      6 of 6 items passed, 1776 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sapodilla_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its gate-level runs of the final netlist give RE to LLR 18 cycles (20 under backpressure, limit 20) and
DMRS to phasor 41 (42, limit 44). ``make views`` (14 min) timed from the views alone::

    timing_func_fast.rpt:worst slack               5.8 ps
    timing_func_slow.rpt:worst slack               9.1 ps
    timing_shift_fast.rpt:worst slack               7.8 ps
    timing_shift_slow.rpt:worst slack            5403.7 ps
    supply shapes on M8 and M9: 82241, 0 outside every pin and obstruction
    PASS: abstract of sapodilla_eq

Rebuild from one checkout
-------------------------

A second clean rebuild, ``make route`` from a fresh clone of commit 9fdb69f with an empty build folder
(8 threads), then ``make finish`` after the checkout moved to commit 878d464 (the ECO stage of f2a453b;
no earlier stage's inputs differ between the two), repeated the ninth route: ``3_place.odb`` and
``4_cts.odb`` byte-identical; global route's log line for line equal but for run times (its database
differs in bytes, so the route stage's hash differs and the stage ran); detailed routing
29,497 / 2,854 / 1,585 / 32 / 0, 620,727 um and 1,307,991 vias as before, in 1 h 21 min at 30.7 GB; the
ECO stage's log lines and swap list equal; ``6_final.v`` and ``6_final.def`` byte-identical to release
1.2's (the GDS differs in bytes). ``make signoff RECORD=--record`` on this rebuild at commit e6da247
ended SIGNOFF PASS (28 checks), its own checks pass, and the ``runs/signoff.csv`` it wrote equals
release 1.2's in every figure; its power report gives 38.870 mW outside the SRAMs, as before.

Before and after
----------------

Release 1.1 is the eighth route's sign-off; the ninth route's columns are its two sign-off runs above.
Power is sign-off's at TT on the workload, grouped by ``make power-report``; hold cells by class are
the tree stage's (``make hold-report``); routing time and memory are the detailed route's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth route (release 1.1)
     - Ninth route, first ECO stage
     - Ninth route, ECO of f2a453b (release 1.2)
   * - sign-off power (mW)
     - 73.99
     - 73.67
     - 73.23
   * - everything but the SRAMs (mW); target 35.6
     - 39.64
     - 39.31
     - 38.87 (-1.9%)
   * - block with the SRAMs at the specification's figures (mW)
     - 54.14
     - 53.81
     - 53.37
   * - clock tree buffers + clock gates (mW)
     - 7.22 + 0.11
     - 7.21 + 0.11
     - 7.21 + 0.11
   * - registers (mW)
     - 9.51
     - 9.53
     - 9.53
   * - hold buffers (mW)
     - 0.61
     - 0.19
     - 0.19
   * - repair buffers (mW)
     - 6.58
     - 6.70
     - 6.59
   * - other logic (mW)
     - 15.48
     - 15.44
     - 15.10
   * - leakage outside the SRAMs: SLVT / LVT / RVT (mW)
     - 0.269 / 0.067 / 0.009
     - 0.256 / 0.065 / 0.009
     - 0.180 / 0.060 / 0.010
   * - hold cells, tree stage + global route; final netlist
     - 7,164 + 284; 7,448
     - 2,609 + 142; 2,750
     - 2,750
   * - hold cells by class, tree stage: scan links between leaves of one gate / between gated branches / SRAM inputs
     - 3,022 / 2,564 / 13
     - 377 / 1,461 / 75
     - as the first
   * - cells in the final netlist, SLVT share
     - 146,687, 15.80%
     - 142,249, 15.29%
     - 142,249, 10.10%
   * - cell area (um2)
     - 19,480.8
     - 19,253.1
     - 19,253.1
   * - setup at SS (ps); at global route
     - +3.2; -50.2
     - +8.8; -60.4
     - +9.1; -60.4
   * - hold at FF (ps)
     - +2.2, after an SRAM-clock swap
     - +5.8, no SRAM-clock swap
     - +5.8
   * - clock slew at TT (ps), limit 60
     - 45.0
     - 45.6
     - 45.6
   * - worst data slew (ps), limit 320
     - 286.5 (FF), 277.9 (SS)
     - 288.4 (SS), 272.3 (FF)
     - 288.4 (SS), 275.1 (FF)
   * - port skew (ps), limit 50.85
     - 31.2
     - 38.5
     - 38.5
   * - static drop, worst rail
     - 1.43% (10.0 mV)
     - 1.38% (9.63 mV)
     - 1.38% (9.66 mV)
   * - wire: global route (mm), detailed route (mm), vias
     - 835.5, 618.8
     - 835.2, 620.7, 1,307,991
     - as the first
   * - detailed routing time, peak memory
     - 1 h 19 min, 30.9 GB
     - 1 h 41 min, 30.7 GB
     - as the first

The recovery's target for the logic outside the SRAMs, 35.6 mW, is missed: 38.87 mW is 1.9% below
release 1.1. Hold cells (2,750, target 4,000), setup (+9.1 ps against +3.2), hold (+5.8 ps against
+2.2) and the SLVT share (10.10% against 15.8%) meet theirs, and every sign-off limit passes. Port
skew rose from 31.2 to 38.5 ps (limit 50.85): the worst port register is
``estimator.gen_bypass[7].stored[70]``, clocked 38.5 ps before the mean at SS. Its own clock path is
the same before and after the ECO stage and arrives within 3.4 ps of the eighth route's (373.2 against
369.8 ps at SS, read with ``report_checks -format full_clock_expanded`` on both final databases), but the
mean moved: the ECO's capture-branch step took ``clkbuf_1_0_0_clk``, a first-level buffer of the ``clk``
tree, from ``BUFx8_ASAP7_75t_L`` to ``_R`` (34.5 to 43.5 ps at SS), which clocks half the registers
about 9 ps later. The step guards setup and hold, not port skew. Comparing the clock cells of
``5_3_fillcell.odb`` and ``6_final.odb`` gives the nine clock swaps of the stage: launch branches
``estimator.estimate_gate.gate`` (R to L), three ``estimator.estimate_clk`` buffers and two
``tracker.queue_clk`` buffers (L to SL); capture branches ``clkbuf_1_0_0_clk``,
``clkbuf_leaf_4_lane0.gates[3].gate.gated_clk`` and ``clkbuf_3_7__f_tracker.product_clk`` (L to R).
What is left is the datapath (15.1 mW), the registers, clocked on 90% of cycles (9.5 mW), the clock tree
(7.3 mW) and placement's repair buffers (6.6 mW); the next lever is RTL enables for the tracker's 676
free-running registers (0.82 mW and their leaves), which this job did not take.
