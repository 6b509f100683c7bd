Pipelined RTL at SBG 8
======================

The second full run took commit 216e5e6 through placement (``make place``, 8 threads, ``-noabc``
synthesis as before) after three changes: the multiply stages that failed in the trial placement were
split in the RTL, SBG moved from 16 to 8, and the register file and the two lanes got placement
regions north of the estimate SRAMs. The power grid gained M7, M8 and M9 straps.

Timing
------

The repair at placement started from 1,221 failing endpoints and left 307:

.. code-block:: text

   [INFO RSZ-0094] Found 1221 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1304 instances: 118 up, 0 up match, 0 down, 1186 VT
   worst slack max -51.9
   tns max -6181.1

.. list-table::
   :header-rows: 1

   * - Unit
     - Trial placement (ps)
     - This run (ps)
     - Failing endpoints now
   * - lanes
     - -206
     - -51.9
     - 179
   * - demappers
     - -193
     - -49.7
     - 68
   * - tracker
     - -236
     - -32.5
     - 53
   * - ingest
     - -88
     - -17.3
     - 4
   * - estimator
     - -159
     - -6.6
     - 3
   * - combiner
     - -169
     - met
     - 0

The worst slack is 5.1% of the period. What is left sits in the lanes' 12x12 MRC products
(``product3``, -52 ps), the halves of the split products (``high5``, ``low5``, ``c_low_i2``, about
-45 ps) and the demapper's split normalizing product (``high_i3``, -50 ps). The placement repair is
capped at 10% of the failing endpoints and 300 iterations, since it ran past 20 minutes uncapped for
little gain. The RE latency grew from 16 to 18 cycles and the phasor latency from 37 to 41, both
within their limits (bench, commit 216e5e6).

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - Count
     - Trial, SBG 16
     - This run, SBG 8
   * - cells at synthesis
     - 121,308
     - 130,338
   * - cell area at synthesis (um2)
     - 15,905
     - 16,492
   * - cells after placement with repair, taps excluded
     - 139,944
     - 139,744
   * - core (um)
     - 301.86 x 150.93
     - 306.18 x 153.09
   * - utilization, start and placed
     - 51.9%, 58.1%
     - 52.1%, 56.5%
   * - SLVT share at synthesis, placed
     - 15.3%, 10.3%
     - 15.5%, 10.5%

The pipeline registers added about 9,000 cells and SBG 8 took about 7,800 away. The placed count stays
2.7 times the planned 51,000, so SBG stays at 8, the end of its range nearest the planned size. An
experiment with Yosys's own ABC pass enabled (``SYNTH_ARGS`` empty) gave 112,523 cells but placed at
-264.8 ps against -202.7 ps on the multiplier paths, so ``-noabc`` stays.

Scan
----

14,814 flops are stitched into 16 chains by location: chain 0 holds the 58 reg_clk flops and chains 1
to 15 hold 982 or 983 clk flops each. The synchronizer stages stay off the chains. No shift simulation
has been run on these chains yet.

Power grid
----------

pdngen drops every via stack that passes through a layer holding a grid strap, so M8 straps alone left
all rails unconnected (PDN-0179 in the trial run). The grid now has M7 straps (0.544 um, 8 um pitch
per net), M8 (2.0 um, horizontal) and M9 (2.0 um, vertical, the block pins), with cut pitches set on
every connection from M6 up, and a macro grid that joins the SRAMs' M4 supply rows to M7.
``check_power_grid`` is clean on VDD and VSS, and every SRAM supply row has its via. The M7 straps
take about 16% of the M7 tracks. Static IR drop has not been analysed.

Picture
-------

.. image:: pipelined_placement.png

Lane 0 (red), the register file (violet) and lane 1 (orange) sit in a row north of the two estimate
SRAMs. The tracker fills the west, the register port the west edge, the ingest the north-west under
the descriptor and RE pins, the LLR FIFO the north-east under the LLR pins with the two demappers below
it, and the combiner the pin channel between banks 1 and 2.

Repair of every endpoint
------------------------

The cap was then lifted. A repair of every failing endpoint on this placed database reached -8.8 ps
with 3 failing endpoints in 4.5 minutes on 3 threads, so the flow now repairs all endpoints
(commit 350af28). The CI run of that commit, from an empty build folder, placed at:

.. code-block:: text

   worst slack max -7.7
   tns max -73.4
   lane0.product3[1][47]   -7.7   lane1.product3[0][71]   -4.8   demapper0.high_i3[23]   -4.6

The placement repair took 346 seconds there, and the whole flow part of CI 34 minutes. What is left
is the lanes' 12x12 MRC products and the demapper's split normalizing product, by under 8 ps.

Not run
-------

Congestion and global routing, the clock tree, hold, IR drop, and a same-RTL run without the regions.
