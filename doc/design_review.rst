Design review
=============

The plan of Sapodilla-EQ was reviewed twice against the requirements and fixed before the RTL was
written. The first review worked cases through ordinary operation (R), limits, errors and mode changes
(L), and the budgets (B). The second review worked the fixed plan again (S). Each fix is part of the
design specification and the interface specification. The change of the supply grid to straps on M9
alone was reviewed the same way, by one reviewer with the requirements and the grid (G), and so were
the SRAMs' early clocks and the hold margin by class (C), the power and hold recovery of release 1.2
(D), and the resynchronization rule of release 1.3, by one reviewer with the requirements and the
changed interface specification (E). The E rows name the runs of the ECO's second configuration by
their case (``lost_slot`` and so on).

The checks named in the last column are these:

- twelve bench runs, named by their plusarg: ``workload``, ``backpressure`` (seed 3), ``new_block``,
  ``repetitions``, ``k0_sweep``, ``first_slot``, ``tag_error``, ``register_traffic``,
  ``reset_compute``, ``reset_register``, ``reset_min_length`` (seed 5, random start) and
  ``reset_transfer``. ``first_slot`` covers the slot number wrapping past 255, changes of the start
  symbol, gaps of 4 and 6 slots, the same source twice in a row, ``nsym`` of 1 and ``llr_scale`` of 0.
- the model test in ``tests/model``, which runs R1 and the model's properties on the reference model
- the formal proof of the register file in ``tests/formal``
- the four-state check in ``tests/xcheck``, an Icarus run that no control output is unknown after
  reset. It fails when the compute reset is skipped.
- the unit test of each module in ``tests/unit``
- the trial placement recorded under ``runs/``

On commit 216e5e6 sign-off's mutants check catches 27 of 30 mutants in the full draw and 16 of 20 in
control logic, so both bars are met. Seven survivors remain. The bench has no test for any of them,
and each is now caught by a unit test in ``tests/unit``, which the mutants check does not run. Each
mutation was made by hand in a copy of the RTL, and the unit test was run on that copy, where it fails,
and on the RTL, where it passes.

- The LS value saturating at 2046 instead of 2047 is caught by the estimator unit test, whose slot of
  full-scale DMRS values drives the LS product into saturation. It reports 705 word mismatches.
- An inverted clock on the gate of bypass register 5 makes the register take its word half a cycle
  early. Data symbol 1 reads the bypass registers long after their write edge, so no top-level port
  sees this. The estimator's bypass test reads each of the nine registers in its write cycle, where it
  must return the previous symbol's word, and one edge later, where it must return the new word. With
  the mutation, pair 5 returns the new word in its write cycle.
- The inverted carry term of the tracker's prefix adder is at distance 2 and bit 3 of the adder that
  forms ``sum_real``. It flips the carry into bit 4 unless bits 3:2 generate one, so most partial sums
  of the real correlation are off by 16, which is small beside the correlation of large subband sums.
  The tracker unit test, which includes subband sums of small amplitude, reports 90 phasor read
  errors.
- Without its reset term, the estimator's interpolation gate (``words_gate``) keeps the previous
  symbol's words through a reset. The first slot after a reset rewrites all nine bypass registers
  before data symbol 1 reads them, so no top-level port sees this. The estimator's bypass test resets
  the unit for 16 cycles after three DMRS symbols, with the DMRS input at zero, and reads the bypass
  registers, which must hold zero words. With the mutation all nine hold a word of the previous symbol.
- Without its reset term, the gate of descriptor queue entry 1 keeps a queued descriptor through a
  reset. Only the jump request fields show it, since they load from entry 1 while ``rst`` is high. The
  estimator takes them only with ``jump_start``, and the first jump after a reset comes from entry 0,
  so no top-level port sees this. The ingest reset test resets the unit in mid slot with the
  descriptor input at zero and checks that the jump request, slot and port fields stay zero for 16
  cycles. With the mutation ``jump_c_init`` and ``jump_k0`` keep the queued descriptor's values.
- Without its reset, the tracker's ``capture_valid`` follows ``sb_valid`` through a reset. This shows
  only when a reset of a single edge falls while ``sb_valid`` is high, because the estimator clears
  ``sb_valid`` at the first reset edge. The tracker reset test applies such a reset during a subband
  stream and checks that no phasor is written afterwards. With the mutation one phasor is written.
- With its condition stuck at 1, the ingest's ``ctx_rv`` follows the head descriptor in every cycle,
  so it changes when a slot ends and the next descriptor becomes the head. The combiner reads it only
  at its slot start, a few cycles after the first data pair, and in the bench the head has not
  changed by then. The ingest unit test now checks in every logged cycle that the slot context changes
  only at a first data pair. It reports 1059 failures at each SBG.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - Source 0 at +100 Hz turns 0.63 rad between its slots. A phasor of that whole angle rotated slots
       that were already referenced to their own DMRS by a further 0.25 rad, and noise-free 64QAM
       points were decided wrongly. The loop was open, and a gain taken from the correlation's
       magnitude weighted slots by the fourth power of the channel.
     - The tracker turns the cross-slot angle over 28 symbols into a phase step per symbol, with a
       closed PI loop. The phasor of data symbol d is exp(-j step d), written per data symbol. The
       gain is the inverse noise power from the DMRS residual, inverted by the CORDIC in linear mode.
     - model test in ``tests/model``: two sources at +100 Hz and 0 Hz, combined EVM no worse than one
       slot's. Bench ``workload`` with a +100 Hz source.
   * - R2
     - high
     - An allocation starting at CRB 20 needs c(1840) of the Gold sequence at its first DMRS RE. A fixed
       jump of 1600 gave c(1600), so each LS value was turned by a random multiple of 90 degrees.
     - The descriptor carries ``k0`` and the jump is 1600 + 12 ``k0``. The interface gives the
       descriptor lead of 200 cycles, and a late descriptor holds ``re_ready`` low.
     - bench ``k0_sweep`` (``k0`` of 0, 20 and 259, and a late descriptor)
   * - R3
     - medium
     - With mapping type A and the DMRS in symbol 2, data symbol 1 came first and was equalized with
       the other source's estimates, then added into the combine in each slot of the block.
     - The scope is mapping type B of 13 symbols with the DMRS first, stated in the interface. A data
       symbol ahead of its DMRS is a tag error with a stated outcome.
     - bench ``tag_error``
   * - R4
     - low
     - At 16 repetitions the weight sum reaches 1,048,560 of 1,048,575, and the largest count combined
       was not stated.
     - The accumulators (20-bit weight, 22-bit numerator) are sized for 16 repetitions at the largest
       possible slot weight of 65,535, so the weight sum cannot saturate before the 17th. With 12-bit
       inputs a slot weight reaches at most 38,345, so at full scale the weight sum saturates first,
       at the 28th repetition. The sums are clamped past saturation.
     - bench ``repetitions`` (28 full-scale slots, saturated sums checked bit for bit), model test
       (weight saturates after 27 repetitions)
   * - L1
     - high
     - Yosys and the platform's gate map tie the ICG test pin to 0. In shift a gated register clocked
       only when its enable happened to be 1, so chains dropped bits. A gate on the enable alone also
       kept a synchronously reset register from resetting.
     - ICG wrappers instantiated in the RTL, with SE on ``scan_en`` and the enable ORed with the unit's
       reset. Synthesis infers none.
     - bench ``reset_compute`` (reset with the gated units idle), ``tests/xcheck``. Shift through the
       chains is not covered yet, since scan is stitched only at placement.
   * - L2
     - high
     - A new block's first slot of 10 data symbols left symbols 11 and 12 of the old block in the SRAMs,
       and the next repetition added onto them. A reset in mid-block or at power-up left the sums
       undefined. The tracker's first reference was 0, whose vectoring angle is arbitrary.
     - A 12-bit symbol mask in the combiner, cleared by a reset and by a new block, with a cleared
       symbol read as zero. A reference-valid bit per source in the tracker.
     - bench ``new_block`` (10-symbol first slot, then a 12-symbol repetition), bench
       ``reset_compute`` (reset in mid-block), bench ``workload`` (first slot of each source)
   * - L3
     - medium
     - A compute reset just after the ``clk`` side raised its acknowledge cut it to a pulse that
       ``reg_clk`` caught only sometimes. Otherwise the access was performed twice, so the outcome
       depended on the phase of the clocks.
     - The ``clk``-side handshake flops are reset by ``reg_rst_n`` synchronized into ``clk``. A request
       waits through a compute reset and is performed once after it.
     - bench ``reset_transfer`` (compute reset in each cycle of a register transfer), bench
       ``reset_compute``
   * - L4
     - medium
     - ``rst_n`` fell just after an edge while ``re_ready`` stayed high for the next one, so the front
       end retired a pair that the reset then dropped. A descriptor lost this way shifted all later
       slots.
     - Each ready and ``llr_valid`` is its flop ANDed with the raw reset, and that path is bounded with
       ``set_max_delay`` and a reason. With S3, a lost descriptor drops only its own slot.
     - bench ``reset_transfer`` with 200 resets. 112 compute resets fall at 56 ``clk`` offsets into a
       ``GAIN_INIT`` write and an ``ID`` read, before the first slot. 44 register-port resets and 44
       resets of both, each of minimum length, fall at 22 offsets into an ``RF_PHASOR`` write and read,
       which meets every ``reg_clk`` edge from the rise of ``cfg_req`` to the fall of ``cfg_ack`` at
       phases spread over the ``clk`` period. 14 of the register-port and 14 of the combined resets
       meet RE pairs, LLRs or a queued descriptor in flight. Each access after a reset reads back the
       cut write or the reset values, and every LLR is checked.
   * - L5
     - medium
     - With ``llr_ready`` low for 4 cycles at the FIFO head the latency read 21 and queued pairs about
       35, so each backpressure run failed the latency check.
     - Latency is counted without output stall cycles, and slots cut by a reset are left out. The
       input credit (pairs accepted and not yet transferred, limit 18 of a 20-entry FIFO) bounds it
       at 20 under backpressure.
     - bench ``backpressure`` with the latency assertion on, which reaches exactly 20
   * - B1
     - high
     - The step after the MRC (round, a 16x12 complex product with the phasor, round, a 16x12 gain
       product) took about 1,925 ps of cell delay at SS in LVT against about 1,700 ps in two cycles.
       In SLVT it left about 140 ps for wires.
     - The lane forms c = gain x phasor from the register-file output beside the MRC, so one complex
       product follows the MRC sum. The model uses the same order.
     - unit test of the lane, bit-exact against the model's order; placed timing of the split lane
       in ``runs/`` (-5.3 ps at placement, lanes included, in the first route)
   * - B2
     - medium
     - The 51,000 cells are counted as placed, and placement adds 1,700 to 4,200 hold buffers at the
       836 SRAM inputs, about 2,200 scan hold buffers and the clock tree. A reset on each flop added
       about 8,000 gates. The cell area was also low, which moved the outline from 240 x 120 um to
       about 254 x 127 um.
     - Cells are counted at synthesis and after the first placement with repair. No SBG in range comes
       near 51,000, so SBG is 8 and the planned size is corrected to the measured count. Only control
       state is reset. The combiner has one 128-bit read register. The outline is derived from the
       measured cell area.
     - trial placement in ``runs/`` (121,308 cells at synthesis at SBG 16); first route in ``runs/``
       (130,338 cells at synthesis at SBG 8, 10,673 hold buffers after the tree)
   * - S1
     - high
     - The lanes conjugated a phasor that already is the correction, which doubled the drift. A source
       drifting by 0.05 rad per symbol left data symbol 12 off by 1.2 rad. The weight was also
       multiplied by the conjugated phasor.
     - c = gain x phasor without conjugate, and the weight is multiplied by the gain only.
     - bench ``workload`` (+100 Hz source), model test of R1
   * - S2
     - medium
     - The tracker correlated slots of one source whose allocations start at another CRB or symbol.
       Their sums have no phase relation, so the measured step and the loop state were wrong.
     - ``k0`` and ``start_symbol`` are stored with each source's reference, and a change makes the
       slot a first slot.
     - bench ``k0_sweep``, bench ``first_slot`` (start-symbol changes)
   * - S3
     - high
     - A compute reset emptied the descriptor queue while the front end went on with its slots. Later
       slots waited for a descriptor that never came, or used the descriptor of another slot.
     - ``re_tag`` carries the low four slot bits. After a compute reset the ingest accepts and drops
       pairs until a DMRS pair 0 matches the head descriptor's slot.
     - bench ``reset_compute``
   * - S4
     - medium
     - The first slot of a source used the configured initial gain instead of its own noise, so it
       entered the combine at the wrong ratio. In the stated case the combine lost 4.8 dB.
     - A first slot starts its noise filter from the slot's DMRS residual and writes its inverse as the
       gain. The configured gain is used only when that residual is zero.
     - bench ``workload`` (first slots of each source), bench ``new_block``, bench ``first_slot``
   * - S5
     - high
     - ``cfg_req`` was synchronized while address and data came straight from the host, so a write
       could be performed before its data had arrived in ``clk``.
     - The fields are captured in ``reg_clk`` flops, the captured request is synchronized, and the
       held data's crossing is bounded with ``set_max_delay``.
     - bench ``reset_transfer``, bench ``register_traffic``, unit test of the register port
   * - S6
     - high
     - Resets asserted asynchronously reached handshake flops whose neighbours kept running, which
       could lose a handshake state or perform a false write.
     - Both edges of each reset pass two flops of the receiving clock before synchronous logic uses
       them. The raw reset only gates the port handshakes.
     - bench ``reset_min_length``, bench ``reset_compute``, bench ``reset_register``,
       ``tests/xcheck``
   * - G1
     - high
     - The supply grid put vertical straps on M7, which took 16.1% of its tracks, so signals did not
       have M1 to M7 to themselves. The later grid with straps on M9 alone was reviewed in its turn.
       Its hand-off abstract dropped the stacks' 20,043 pads on M8, because a shape counted as held by
       any strap outline whatever its layer, so a chip's M8 wiring over the block would short to them.
     - Straps on M9 alone, 1.6 um at 8 um pitch per net, reached by single-cut stacks from the rails
       and the SRAMs' M4 rows. The abstract keeps a pad as an obstruction unless a strap of its own
       layer holds it.
     - floorplan check (no supply strap on M3 to M7, bad case with one M7 strap), views check (every
       M8 and M9 supply shape in a pin or obstruction of its layer), ``make grid-trials``
   * - G2
     - medium
     - With a 2 um halo on the SRAM grid, pdngen made no stack where a strap entered a neighbouring
       SRAM's halo. 33 VSS rails reached their first stack 8 um in, and three SRAM supply columns had
       none, so their rows drew up to 39 uA through single stacks elsewhere.
     - The SRAM grid keeps no halo. The rows already stop 2 um from each SRAM.
     - floorplan check (a stack under every same-net strap that a rail or SRAM row crosses for 0.2 um
       or more, bad case with an M9 strap without stacks)
   * - G3
     - low
     - The VSS rails in the channel between combiner banks 1 and 2 start 36 nm past the end of a VSS
       strap, so their first stack is 7.2 um in. This is the worst point of the drop estimate, about
       2.3 mV by hand against a budget of 18.9 mV.
     - None. Any strap offset leaves a rail end of up to one strap pitch somewhere, and the drop is
       small.
     - sign-off ``ir`` on the final layout
   * - G4
     - low
     - The M9 straps meet the chip only from the Pad layer, where the kit's generated V9 via breaks the
       V9 width and spacing rules, and a strap fed only at its ends adds about 12 mV.
     - The integration notes state the connection, an explicit V9 array and the feed along each strap.
     - integration notes, Power
   * - C1
     - medium
     - The SRAM clock's lead over the registers has no upper bound, and the 218 ps read delay does not
       scale with the corner. The even estimator SRAM leads the free mean by 167 ps at SS. A register
       that captures its read data on the latest free leaf (527.8 ps) would miss hold at SS by about
       22 ps with OCV on the SRAM arc, while the same path has +54 ps at FF.
     - None in the flow. The tree stage's and global route's hold repair work at SS and FF alike, so
       such a path takes buffers, not a miss. In the tree-stage trial reads into other branches took 43
       buffers (2 chains for SS).
     - sign-off hold at SS on the final layout, ``make hold-report``
   * - C2
     - low
     - The lead is taken against the SRAM's nearest free leaf at SS, not against its writers at FF. A
       writer on the earliest gated branch (48.9 ps below the free mean) would leave a lead of about
       51 ps and miss FF hold at the SRAM input by about 3 ps before repair.
     - None. The combiner SRAMs' writers sit 4 ps from the free mean, and the tree-stage trial left
       13 hold buffers on SRAM inputs, against 1,788 before.
     - ``make hold-report`` (SRAM input class), sign-off hold at FF
   * - C3
     - low
     - The 10 ps margin for scan links within one leaf rests on their 9.6 ps worst gap between the tree
       stage and the routed hold where the path keeps its cells. Where a later stage changes them (a
       buffer on the ``QN`` net at global route, a faster flop from the ECO stage) the gap reached
       15.2 ps, and such a link starting at 15 ps would end at -0.2 ps.
     - The plan names the two later guards: global route repairs the class again at 10 ps on its own
       parasitics, and the ECO stage undoes any swap that takes fast hold below 2 ps.
     - sign-off hold at FF on the eighth route, whose scan inputs carry the class
   * - D1
     - high
     - The routed clocks behind clock gates come earlier than estimated (23 to 28 ps on the SRAM
       writers' branches of the eighth route), but only SRAM inputs get the larger margin. A link from
       a gated group into the free group, which the leaf order makes launch from the gate's earliest
       leaf, repaired to 20 ps would end at -3 to -8 ps.
     - None in the flow. On the eighth route every endpoint but the SRAM inputs kept the 20 ps margin
       and sign-off's worst fast hold was +2.2 ps, on an SRAM input. On the ninth route, with the new
       chain order, sign-off's worst fast hold is +5.8 ps, again on an SRAM input (combiner bank 0's
       write data), so no such link ended lower.
     - sign-off hold at FF on the ninth route
   * - D2
     - medium
     - The SRAM clock's lead is still taken against the nearest free leaf, not the writers (as C2). With
       routed writers 23 to 28 ps earlier, a writer on an early branch would lead the SRAM by 52 to 57 ps.
     - The SRAM inputs' 30 ps margin covers the measured loss (27.1 ps worst from global route); the
       tap is not chosen from the writers.
     - ``make hold-report`` (SRAM input class), sign-off hold at FF
   * - D3
     - medium
     - A move to a slower flavour slows the cell's output edge, so a driver 25 to 30% below its slew
       limit with 30 ps of setup slack would pass the recovery's setup and hold guards and fail
       sign-off's slew check.
     - The recovery moves a cell back when its output slew exceeds three quarters of the limit, undoes
       a round that adds a slew or capacitance violation, and stops the stage if any is left. On the
       ninth route it moved 18,564 cells with no violation added, and sign-off's worst data slew is
       288.4 ps against the limit of 320.
     - the ECO stage's log, sign-off ``electrical`` on the ninth route
   * - D4
     - medium
     - Clock slew is reported at TT on register pins, while the requirements ask for a measurement at
       every corner and mode on every clock-tree pin.
     - The requirements ask for that only where the SDC limits clock-path slew, and the constraints set
       no such limit. Sign-off's ``clocks`` check bounds the register clock slew at 60 ps.
     - sign-off ``clocks`` on the ninth route
   * - D5
     - low
     - The plan gave 14,811 registers on ``clk`` and 14,736 flops on chains 1 to 15, which leaves 69
       flops apparently off the chains.
     - Not a fault of the design. The final netlist has 15,168 scan flops, all on the chains (the tree
       stage's re-stitch stops if one is missing or repeated), and 10 ``DFFHQN`` synchronizer stages.
       The plan's sentence now counts flops.
     - ``make scan-shift`` on the final netlist, the re-stitch's own checks
   * - E1
     - high
     - Slots 16 numbers apart carry one tag. With D5 and D21 queued and slot 5 lost, slot 21's DMRS
       pair 0 matches the head and is equalized with D5, and a schedule of that period keeps doing so.
     - None in the block, because ``re_tag`` holds four bits of the slot number and the ports are
       frozen. The specification states the condition (consecutive slots 1 to 7 numbers apart, modulo
       16) and that the front end must apply a compute reset after a lost slot in other schedules.
     - ``lost_sixteen`` (the stated outcome), ``lost_many`` (21 consecutive slots, no stale use)
   * - E2
     - high
     - After a compute reset the front end went on with D10 and D11 while the bus still sent slot 1
       from its DMRS pair 0, whose descriptor the reset had cleared. Its lead of 7 over D10 dropped a
       descriptor whose slot was still to come, and with three descriptors held this repeats.
     - A front end obligation from release 1.3: after a compute reset no pair of a slot whose
       descriptor was sent before the reset, unless that descriptor is sent again.
     - ``lost_reset`` (resets during recovery, within the obligation)
   * - E3
     - medium
     - A DMRS pair 0 corrupted to the second's tag starts the second's slot on the wrong pair, and its
       next pair abandons it, so the second's slot is lost as well.
     - None. Confirming the start on pair 1 would hold the head's pair 0 and undo a start, which needs
       new registers. The specification lists the case.
     - ``lost_wrong``
   * - E4
     - medium
     - In the first text every pair ahead of the head dropped a descriptor, so a stray slot with no
       descriptor, tag 8, ahead of slot 3 dropped D3 to D7.
     - Only a DMRS pair 0, or a pair of the second's slot, drops the head. A stray slot costs at most
       the head.
     - ``lost_two`` (stray slot ahead of the head), ingest unit test
   * - E5
     - medium
     - With the queue full, D4 is accepted at the same edge as slot 4's DMRS pair 0, which then drops
       D3 and is dropped itself.
     - The descriptor was not accepted before its DMRS pair 0, so the requirement does not ask for that
       slot. The specification now says that such a descriptor is not yet in the queue for the pair.
     - ``lost_late``
   * - E6
     - medium
     - A slot started from the second waits about 150 cycles for its Gold jump, and is counted late
       although its descriptor was on time.
     - None. A second jump in parallel needs a second copy of the jump state (75 registers). The
       specification states the wait and the count. The latency bounds are unaffected.
     - ``lost_slot``, gate-level latency figures
   * - E7
     - medium
     - The text said that a late descriptor costs time and nothing else, but a DMRS pair 0 that arrives
       with the queue empty is dropped, so such a slot is lost.
     - The text now limits the first statement to the time between slots and states the second.
     - ``lost_late``
   * - E8
     - medium
     - After a drop the combine starts afresh, and the next slot's redundancy version becomes the one
       being combined, which the LLR tag does not show.
     - None in the ECO. A tag error does the same in release 1.2, and ``STATUS.tag_errors`` shows the
       restart. The specification says so.
     - no run with differing redundancy versions after a drop
   * - E9
     - low
     - ``tag_errors`` counts both tag errors and drops, and descriptors cleared by a compute reset are
       not counted.
     - Kept, because every dropped descriptor is counted once and no register is added. The
       specification states both.
     - every new run reads ``STATUS``
   * - E10
     - low
     - Eight places of the first text allowed two readings: the empty queue in resynchronization, a
       descriptor at the same edge, a DMRS pair 0 that is a tag error in a slot, the meaning of
       ``slot``, whether a dropped descriptor is the last slot of its source for the tracker, counts at
       a compute reset, the second's jump after a start from the second, and the Where requests meet
       row.
     - Each is now stated in the specification.
     - ``lost_cut_dmrs``, ``lost_cut_data``, ``lost_late``, ``lost_reset``
   * - E11
     - low
     - A head that waits for its jump between slots counts late, and if the next pair then starts the
       second, that slot counts late too.
     - Two slots, each counted once, as the specification states.
     - no run

The register file's write-through on all three read ports and the rule that W1 wins over W0, which the
tracker and the register port rely on, are proved by k-induction with SymbiYosys (smtbmc and z3) in
``tests/formal``.
