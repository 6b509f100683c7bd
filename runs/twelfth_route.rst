Twelfth route
=============

The twelfth route is release 1.3's layout after two repairs of the tracker and one of the flow: the
RTL of commit 0610120 (SBG 8), in which each estimator subband keeps its own slot's source and
settings, and the flow of commit e330587, which holds the port registers near their mean clock
arrival. A first run reached the ECO stage's extraction and was then lost with its build folder. The
figures below are from a second run of every stage, from an empty build folder at commit afce70d and 8
threads (``make finish``, then ``make signoff RECORD=--record``). Its placed database is the first run's, byte for byte, and
the tree and global-route figures below are the same in both. The slew stage of commit 4e96036, a
placement and routing ECO between the ECO stage and finish, then split two scan-enable nets whose data
slew was over the kit's limit; the layout as it stands, and its sign-off, are under Slew stage below.

Why the eleventh route missed the port skew
-------------------------------------------

Sign-off's clocks check holds every register on a timed path from an input port or to an output port
within 5% of the period (50.85 ps) of the mean clock arrival of all of them. On the eleventh route it
read 70.2 ps at SS. Read from that route's tree-stage database with ``flow/port_registers.tcl``,
which finds the same 440 port registers of ``clk`` that sign-off counts, the cause was twofold:

- In the functional mode the first flop of each scan chain is a port register through ``scan_in``
  and the last one through ``scan_out``. The tree stage's re-stitch orders each gate group's flops by
  leaf, latest leaf first, and keeps every group's place in the chains, so it put the ends of chains 1
  and 2 on the tracker's pipeline registers, whose gated branches were clocked 61 to 74 ps before the
  mean.
- Free leaves near the pins, holding the LLR FIFO's pointers and the ingest's control registers
  (``ingest.dmrs_last``, which takes ``re_tag``, among them), lay 33 to 58 ps after the mean. Their
  leaf buffers sat up to 137 um from a ``BUFx8`` branch buffer with 150 ps of input slew.

The tree stage now ends every chain on a free flop whose leaf lies near the mean of the functional
port registers (``flow/scan_restitch.tcl``), upsizes the branch and leaf buffers of a late free leaf
and moves a free port register to a nearer leaf (``flow/port_leaves.tcl``). Global route's first step
gives a free leaf still more than 30 ps late an input one or two levels higher up its tree
(``flow/pre_grt.tcl``).

Synthesis to global route
-------------------------

Synthesis gave 131,029 cells with the seven SRAMs and 15,168 scan flops (16 chains: 58 flops on
``reg_clk``, 1,007 or 1,008 on each ``clk`` chain), and a starting utilization of 52.42% on the
outline fixed at RTL freeze, within the floorplan check's 0.5 points of 52%. The placed database is
the same, byte for byte, as the one that CI places from the same commit (``3_5_place_dp`` sha1
7f9980ffb9e5...).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Worst endpoint
   * - placement (estimated wires, ideal clocks)
     - -4.1
     - -0.04
     - not timed
     -
   * - tree
     - -11.7
     - -0.03 (6 endpoints)
     - repaired
     - ``tracker.product_imag_low[25]``
   * - global route
     - -31.1
     - -0.25
     - +11.7
     - ``tracker.product_real_low[25]``
   * - eleventh route, tree and global route
     - -3.0, -10.1
     - -0.003, -0.07
     - +11.3
     - ``tracker.cordic.stage[7].value[57]``

Global routing ended without overflow (M2 43.9%, M3 37.1%, M7 0.63%) with 843.6 mm of wire, and 228
hold buffers were added there.

Port registers at the slow corner on estimated wires, as the stages printed them (``clk``; bound 50.85
ps):

.. list-table::
   :header-rows: 1

   * - Step
     - Port registers
     - Mean arrival
     - Farthest from the mean
   * - tree, before the port steps
     - 411 (without the chain ends)
     - 502.7 ps
     - +65.9 ps, ``llr_output.llr_valid_reg``
   * - tree, after upsizing 8 buffers and the re-stitch
     - 441 (chain ends within 3 ps of the mean)
     - 500.8 ps
     - +65.3 ps, ``llr_output.llr_valid_reg``
   * - global route, after 7 late leaves moved up (placement estimate)
     - 441
     - 550.4 ps
     - +67.5 ps, ``ingest.desc_ready_reg``
   * - global route database, global-route parasitics
     - 441
     - 519.2 ps
     - -31.1 to +40.0 ps, ``llr_output.llr_tag[9]``

The last line was read from the written global-route database with its global routes' parasitics
(a probe, not a flow step). The placement estimate of the step before it put
``ingest.desc_ready_reg`` at +67.5 ps, and global-route parasitics put it at +38.0 ps. The latest registers left are the LLR tag and the
ingest's data registers behind their own clock gates, which the flow does not move.

Detailed route and ECO stage
----------------------------

Detailed routing took 6,882 s in the second run (5,106 s in the first) and ended
with no violation after its seventh pass (31,335, 3,280, 1,981, 36, 3, 3, then 0) in both runs, at a
peak of 31.6 GB. Extracted, the routed database missed setup by 11.3 ps at SS and fast-corner hold by
2.7 ps, and the ECO stage's threshold-voltage swaps met setup in four rounds::

    eco: before slow setup worst    -11.3 ps, total     -19.2 ps
    eco: before fast hold  worst     -2.7 ps, total      -2.7 ps
    eco: round 1, 5 failing endpoints, 11 cells swapped, 0 undone for hold, worst setup -1.3 ps
    eco: round 4, 1 failing endpoints, 2 cells swapped, 0 undone for hold, worst setup 6.9 ps
    eco: 1 clock drivers over 55 ps at the slow corner, 1 swapped, worst register clock slew now 53.9 ps
    eco: 16 cells swapped, stop: setup met with 3 ps margin

Its power recovery then moved 6,751 data cells one flavour slower, which also took the fast-corner
hold from -2.7 to +2.1 ps by the stage's own timer, and left 12.56% of the
138,492 standard cells SLVT (14.28% before)::

    eco: recovered slow setup worst      7.1 ps, total       0.0 ps
    eco: recovered slow hold  worst     18.8 ps, total       0.0 ps
    eco: recovered fast hold  worst      2.1 ps, total       0.0 ps
    recover: 6751 cells slower, R 96040 L 25059 SL 17393, SLVT 12.56%, stop: round 3 kept no swap

The stage's timer counted 49 pins over the kit's slew limit before the recovery and after it (the
recovery may add none); they are the pins that sign-off's electrical check reports below. From an empty build folder to the GDS the second
run took 3 h 57 min at 8 threads.

Sign-off before the slew stage
------------------------------

The locked bench's configuration ran first, beside the project's own checks, and ended SIGNOFF FAIL
with 27 checks passing and one failing, electrical, which was not then in ``signoff/pending``. Run
again after the resynchronization configuration, with the miss listed, it ended SIGNOFF OPEN: 27
checks pass (gatesim 24 of 24, mutants 26 of 30 and 16 of 20, coverage 99.2% of lines and 96.7% of
branches, drc, lvs, equiv, ir 1.27%, power 73.3 mW), electrical is open, and every figure equals the
first run's. The
port skew of ``clk`` passes at every corner, and every register on a port path lies within the
bound::

    pass port_skew/func/SS/clk: 0.049605 ns (at most 0.05085), ingest.data_lane1[25]$_DFF_P_/CLK
        at 0.3853, mean 0.4349; 0 of 441 port registers over
    pass port_skew/func/TT/clk: 0.036525 ns (at most 0.05085), ingest.data_lane1[25]$_DFF_P_/CLK
        at 0.2834, mean 0.32; 0 of 441 port registers over
    pass port_skew/func/FF/clk: 0.030277 ns (at most 0.05085), ingest.desc_ready_reg$_SDFF_PP0_/CLK
        at 0.2862, mean 0.2559; 0 of 441 port registers over

The margin at SS is 1.2 ps. The farthest register is ``ingest.data_lane1[25]``, 49.6 ps before the
mean, behind the ingest's own clock gate, whose branch the tree stage's port steps do not move. No
register is over the bound, so neither the ends of chains 1 and 2 nor ``ingest.dmrs_last`` is. On ``reg_clk`` the port registers lie within 4.6 ps of their mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Twelfth route
     - Eleventh route
   * - setup at SS, func
     - +7.1 ps
     - +14.8 ps
   * - hold at FF, func and shift
     - +3.3 ps (a chain link into ``tracker.linear_mantissa[4]``)
     - +10.7 ps
   * - setup at SS, shift
     - +5,091.2 ps
     - +5,020.0 ps
   * - port skew of ``clk``, SS / TT / FF
     - 49.6 / 36.5 / 30.3 ps (limit 50.85 ps)
     - 70.2 / 53.6 ps at SS / TT, under the limit at FF
   * - clock slew at TT
     - 46.8 ps
     - 41.7 ps
   * - data slew at SS / FF (limit 320 ps)
     - **356.5 / 360.3 ps, 38 / 49 pins over**
     - 287.5 / 268.9 ps
   * - static IR drop
     - 1.27% (VSS; estimate)
     - 1.50%
   * - power at TT, workload
     - 73.3 mW (38.9 mW outside the SRAMs; estimate)
     - 72.4 mW (38.0 mW)
   * - cells placed, cell area
     - 138,492, 19,095 um2
     - 137,278, 18,957 um2
   * - wire
     - 629.9 mm
     - 627.3 mm

The slew check fails on the loads of two scan-enable nets that the placement stage's repair built:
``net27414`` (85 loads, among them 36 SE pins of the tracker's reference registers and two buffer
inputs, from the BUFx10 ``place27418``) and ``net27631`` (95 loads, SE pins of the LLR FIFO's entries,
from the BUFx24 ``place27635``)::

    fail slew/func/SS: 38 pins over; worst tracker.state[12].reference[48]$_DFF_P_/SE 0.3565 ns (at most 0.32)
    fail slew/func/FF: 49 pins over; worst tracker.state[12].reference[48]$_DFF_P_/SE 0.3603 ns (at most 0.32)

A trial step in the ECO stage moved the driver of every net with a pin over the limit one flavour
faster. It moved both drivers to SLVT and removed no violation: their output slew was then 113 and 51 ps
while the buffer input ``place27417/A`` on ``net27414`` still read 348 ps behind 10.8 fF of wire, so the
slew builds up along the routed wire of a net with many loads, not at its driver. The step was not
kept, and the ECO stage and finish ran again without it; the sign-off figures above are of that
database, and the second configuration's run gave the same slew figures. The miss stands in
``signoff/pending``. A bound of 24 loads on every design repair of the flow, built once from an empty
build folder, gave a layout that missed hold at TT and FF (worst -16.3 ps at FF, ``lane0.lead_tag[8]``
to ``combiner.mask[2]``, 5 of 31,275 endpoints) and a wire length of 644.5 mm, and in a trial of the
same flow placement's setup read -24.0 ps against -4.1 ps here, its repair driving 24 loads of
datapath operand nets from ``BUFx2`` cells; the bound is not in the flow. The split of each of the
two nets with a buffer among its loads, by a placement and routing ECO on the routed database, was
not run.

With the slew miss listed in ``signoff/pending``, the resynchronization configuration ran on the
same database and ended SIGNOFF OPEN: 28 checks pass, among them faults (the fault that puts back
release 1.2's resynchronization is caught by ``lost_dmrs``), mutants (29 of 30 and 15 of 20),
gatesim (24 of 24, every resynchronization run on the synthesized and the final netlist) and clocks
(the same port skew figures), and electrical is open with the same 38, 37 and 49 pins. Its figures
equal the locked bench configuration's (setup +7.095 ps, hold +3.274 ps, 73.26 mW, 629,904 um of
wire). The project's own checks (``make own-checks``) passed on the final database and netlist: the
model tests, the four-state X check, the register-file proof, the unit tests, the four cut-slot runs
of ``tests/bench/run.py`` (``lost_cut_dmrs_end``, ``lost_cut_config``, ``lost_cut_loop``,
``lost_cut_dmrs_inflight``, each BENCH PASS on the RTL), the floorplan check (52.42%, no listed miss)
with its bad cases, the scan shift through all 16 chains of the final netlist with both bad chain files
failing, and the SLVT share (12.56% of 138,492 cells).

Rebuild from a clean checkout
-----------------------------

The flow was built once more from a clean checkout at commit 2df53dc, whose flow, Makefile and
constraints equal those of commit afce70d, with ``make signoff`` at 8 threads and an empty build
folder. The placed database is the same byte for byte (``3_5_place_dp`` sha1 7f9980ffb9e5...), global
route added 228 hold buffers, detailed routing ended with no violation after the same seven passes
(31,335, 3,280, 1,981, 36, 3, 3, then 0) in 5,160 s at a peak of 30.9 GB, and the ECO stage printed
the same lines (16 cells swapped; recovery to setup +7.1 ps and fast hold +2.1 ps by its own timer; 49
slew pins). From the empty build folder to the GDS it took 3 h 21 min. Both configurations ended
SIGNOFF OPEN on electrical alone, the slew miss listed in ``signoff/pending`` (38, 37 and 49 pins at
SS, TT and FF; worst 356.5 ps at SS): the locked bench's with 28 checks passing, the
resynchronization configuration's with 29 (faults among them). In each, slack passed 36 of 36 items
(setup +7.095 ps at SS, hold +3.274 ps at FF in func and shift mode, a chain link into
``tracker.linear_mantissa[4]``), clocks passed with the port skew of ``clk`` at 49.6 ps at SS, and
the record check passed 18 of 18 figures against ``runs/signoff.csv`` (wire 629.9 mm, power 73.265
mW, 138,492 cells). The project's own checks passed beside the first run, and ``make power-report``
gave 38.887 mW outside the SRAMs, with its two bad cases failing.

Slew stage
----------

The slew stage (``make slew``, commit 4e96036) runs on the ECO stage's database. It extracts it
(``flow/extract.tcl``) and lists, with the timer's own slew check at the slow and the fast corner, every
pin within 3% of its limit or over it (310.4 ps against the kit's 320 ps): 50 pins at slow and 77 at
fast, on two nets. Each of those nets has its loads split by halves of their bounding box into parts of
at most 12, each part behind a new ``BUFx4f`` at its centre (``flow/slew_repair.tcl``)::

    slew: net27414                  85 loads, worst 360.3 ps, driver place27418 (BUFx10_ASAP7_75t_L), 8 buffers
    slew: net27631                  95 loads, worst 325.7 ps, driver place27635 (BUFx24_ASAP7_75t_L), 8 buffers
    slew: 2 nets split with 16 buffers

Both nets are scan-enable nets, held constant by case analysis in both sign-off modes, so no timed path
runs through the new buffers; the scan shift through every chain of the final netlist uses them. Only
the 16 buffers were legalized (every other cell locked), and the 18 touched nets were routed again by
an incremental global route and a detailed route of the routed database (``flow/slew_route.tcl``): 104
router violations after the first pass, 15, 6, then 0 after the fourth, no antenna violation, 30
minutes at 8 threads and a peak of 28.4 GB. On the new extraction ``flow/slew_check.tcl`` found no pin
over its limit; the worst data slew is 309.6 ps at slow (``_193560_/C``, on a net the stage did not
touch) and 302.9 ps at fast (an SE pin of the LLR FIFO on a scan-enable net under the bound), with setup
+7.1 ps at slow and hold +2.2 ps at fast by the stage's own timer, as before it. ``make
slew-check-bad`` runs the same check on the ECO stage's database before the repair and fails as
required, with 38 pins over at slow and 49 at fast (worst 356.5 and 360.3 ps). The whole stage took 36
minutes.

A trial of the stage at 6 threads in a scratch build folder gave the same repaired database byte for
byte as the flow's run at 8 threads (sha1 edaf53fd...), and the ECO stage, run again for the stage's
new output name, wrote the same database as before (sha1 d3321686...). A clean checkout at commit
372b72b, built through the route stage at 8 threads from an empty build folder, gave the same filled
routed database as this build (``5_3_fillcell``, sha1 63fa7b61...), which is the ECO stage's input;
the ECO and slew stages were not run in that checkout.

Sign-off after the slew stage
-----------------------------

With the slew row taken out of ``signoff/pending``, both configurations ran on the repaired layout
with ``--record``, one after the other. A first run of the locked bench's configuration, started while
the row was still listed, was stopped after its electrical check failed on that row, which no pin
matched any more; it gave no verdict. The resynchronization configuration then ended SIGNOFF PASS with 29
checks passing (faults among them: release 1.2's resynchronization is caught), and the locked bench's configuration, run again from its start, ended SIGNOFF PASS with 28 (gatesim 24
of 24, mutants 26 of 30 and 16 of 20, coverage 99.2% of lines and 96.7% of branches, drc, lvs, equiv,
ir 1.27%, power 73.3 mW; 38.887 mW outside the SRAMs by ``make power-report``).
Electrical passes at every corner in both modes::

    pass slew/func/SS: 0 pins over; worst _193560_/C 0.3096 ns (at most 0.32)
    pass slew/func/TT: 0 pins over; worst _193560_/C 0.2949 ns (at most 0.32)
    pass slew/func/FF: 0 pins over; worst llr_output.gen_entry[13].stored[13]$_DFF_P_/SE 0.3029 ns (at most 0.32)

Slack passes 36 of 36 items (setup +7.143 ps at SS, ``tracker.reference_queue[0][8]`` to
``tracker.product_real_low[25]``; hold +3.295 ps at FF in func and shift mode, the chain link into
``tracker.linear_mantissa[4]``), and clocks 16 of 16, with the port skew of ``clk`` at 49.6, 36.5 and
30.3 ps at SS, TT and FF (0 of 441 port registers over) and clock slew 46.8 ps at TT. Wire is 630.0
mm, power 73.265 mW and cell area 19,097 um2. The project's own checks passed beside the runs: the
four cut-slot runs each BENCH PASS, the floorplan check (52.42%) with its bad cases, the scan shift
through all 16 chains of the final netlist with both bad chain files failing, and the SLVT share
(12.56% of 138,508 cells). ``make views`` wrote the hand-off views of this database; timed from the
views alone, func mode has setup +7.1 ps at SS and hold +3.3 ps at FF, and shift mode +5,090.4 ps and
+3.3 ps, with 15,168 of 15,168 chain links timed in each.

Not run
-------

The ECO and slew stages in a clean checkout. Run from commit 176b7ce, the ``--release`` run of each
configuration ended SIGNOFF PASS: the locked bench's with 29 checks (record 18 of 18), the
resynchronization configuration's with 30 (record and faults among them).
