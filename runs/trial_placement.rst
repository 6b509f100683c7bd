Trial placement at SBG 16
=========================

The first full-size run took the complete RTL of commit a8508ed (SBG 16) through synthesis, floorplan,
scan swap, global placement, scan stitching and detailed placement with repair at the slow corner
(``make place``, 8 threads). Synthesis used Yosys without ABC (``SYNTH_ARGS = -noabc``) and an empty adder
map, as the flow notes recommend for ASAP7 multipliers.

Cell count
----------

The synthesized netlist holds 121,308 cells in 15,905 um2 (14.1% LVT, 70.6% RVT, 15.3% SLVT), and
139,944 cells after placement with repair, taps excluded. That is 2.7 times the planned 51,000 as
placed. The lanes (about 16,700 cells each, 15 multipliers), the demappers (14,500 each) and the tracker
with its CORDIC (19,200) are each two to three times the plan's estimates, and 15,200 flops alone take
30% of the plan's count. Each SBG step is worth about 980 cells (tracker 420, register file 560), so no
SBG in range reaches the planned size. We set SBG to 8, the end of the range nearest 51,000, and the
planned size is corrected to the measured count. Nothing was padded or cut.

Outline
-------

52% starting utilization of 15,905 um2 of cells and 7,745 um2 of macros gives a 2:1 core of
301.86 x 150.93 um (die 306.18 x 155.25 um). Utilization after placement with repair is 58.1%.

Timing
------

Placed timing at SS (0.63 V, 100 C), 5% derates, 30 ps setup uncertainty, ideal clocks:

.. code-block:: text

   worst slack max -202.7
   tns max -132100
   lane1.product5[0][28]   -202.7   lane1.product3[0][47]   -201.8

An earlier placement of the same RTL, read in an own STA session with placement parasitics, grouped
1,354 failing endpoints by unit: estimator 400, tracker 332, lanes 309, demappers 199, combiner 109,
ingest 5. The causes, each a stage that holds more than one multiply's worth of logic:

- tracker: a 4:1 operand multiplexer in front of a 17x17 product (-236 ps, already SLVT), two CORDIC
  iterations per stage (-156 ps), the correlation accumulate (-155 ps)
- lanes: the estimate arriving through the estimator's bypass multiplexer into the eight MRC products
  (-205 ps), the 16x13 complex product with its sums (-206 ps)
- demappers: the 22x13 normalizing product (-193 ps), the LLR sums (-168 ps)
- combiner: multiplexer, 22-bit add and saturation after the SRAM read register (-169 ps)
- estimator: squares and residual sums (-159 ps), the weight into the SRAM write data (-152 ps)
- ingest: the subband index computed from the raw tag input after its 407 ps budget (-88 ps)

The crossings, reset gating and port paths meet (``llr_valid`` +174 ps, ``cfg_ack`` +2.2 ns).

Picture
-------

.. image:: trial_placement.png

Flops are coloured by unit. The register file (violet, far west) sits beside the register port instead
of between the lanes, the tracker fills the south-west, the LLR FIFO lies under the LLR pins in the
north-east with the demappers below it, and the combiner's cells use only the first SRAM channel.

Fix
---

The multiply stages are split in the RTL within the two latency budgets (RE path at most 19 cycles
against the FIFO credit, phasor path at most 44), and the register file gets a placement region
between the lanes. Not run: congestion analysis and global routing, the clock tree, and the grid's M8
straps, which pdngen refused (PDN-0179) in this run.
