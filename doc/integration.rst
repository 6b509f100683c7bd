Sapodilla-EQ integration
========================

The modem carries one instance of ``sapodilla_eq`` on the URLLC carrier. It is a flat hard block with
seven SRAM macros inside and one supply pair (VDD and VSS). The die is 310.50 x 157.41 um (0.0489 mm2)
with a core of 306.18 x 153.09 um, fixed at RTL freeze. The front
end and the LDPC input buffer connect on the north edge, and the clocks, resets, register host and
scan on the west edge.

This note lists what the chip must provide and what it gets. Port-level rules are in the interface
specification and the internals in the design specification.


Clocks
------

- ``clk`` is the compute clock at 983.04 MHz, eight times the sample rate. The front end and the
  decoder must run their interfaces on the same clock, since the streaming ports are synchronous to it.
- ``reg_clk`` is the register port clock at 200 MHz. Its phase and source are free, as the block
  treats it as asynchronous to ``clk``.
- In scan shift both clocks run at the shift period, with ``scan_en`` and ``test_mode`` at 1.

The periods and uncertainties are in the clock table of the design specification. Both clocks must
run whenever either reset is asserted, because the block resets synchronously.


Resets and sequencing
---------------------

Both resets are active low and may be asserted and released asynchronously. Each passes through a
two-flop synchronizer into every domain it clears, and the minimum lengths below cover those two
edges and at least one edge of synchronous reset (see Resets in the interface and the design
specifications).

.. list-table::
   :header-rows: 1
   :widths: 16 26 20 38

   * - Reset
     - Minimum low time
     - Clocks that must run
     - Clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ``clk``
     - the datapath and everything in flight, the descriptor queue, the LLR output, tracking and
       combine state
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (20 ns)
     - ``clk`` and ``reg_clk``
     - the register port's handshake, ``GAIN_INIT``, ``LOOP``, ``RF_GAIN``, ``RF_GAIN_READ``,
       ``STATUS``, ``PHASOR_LAT``

Sequencing follows these rules:

- The two resets can be asserted and released in any order.
- ``test_mode`` must be 0 whenever the block runs functionally, because in test mode the internal
  resets bypass their synchronizers.
- The host must drop ``cfg_req`` while ``reg_rst_n`` is low.
- A fall of ``rst_n`` at least one ``clk`` period before an edge stops every streaming transfer at
  that edge. A transfer at the edge just after a closer fall may still take place, and the reset then
  drops it with the rest of the data in flight (see Reset gating in the interface specification).

At power-up:

#. Start both clocks.
#. Hold ``rst_n`` and ``reg_rst_n`` low for at least their minimum lengths. They can be released in
   any order.
#. Program the registers (see below).
#. Send the first descriptors, then the first slot.

During operation each reset can be applied alone:

- A compute reset drops the slot in progress and the LLRs not yet transferred, and empties the
  descriptor queue. The front end continues with its next descriptors and slots, and the block
  resynchronizes on the first slot whose descriptor it holds. The next slot of each source starts the
  phase tracking and the combine afresh. The register port keeps working.
- A register-port reset returns the configuration to its reset values and clears the status. The
  datapath keeps running. The host must repeat the register programming afterwards.

Up to release 1.2 the front end must apply a compute reset if it has sent a slot out of line with its
descriptors, and from release 1.3 only in the cases listed under Resynchronization in the interface
specification.


Pins and budgets
----------------

The north edge holds the descriptor, RE and LLR buses, west to east, in the front end's and decoder's
bit order. The west edge holds the clocks, resets, register port and scan pins. The order and counts
are under Pin order in the interface specification, and the pin file used by the flow is part of the
hand-off. North pins are planned on M5 and west pins on M4.

The chip's paths to and from each port must fit the budgets of the port table in the interface
specification, with the driver and load assumed there (a ``BUFx2_ASAP7_75t_R`` on every input and
10 fF on every output). ``rst_n`` and ``reg_rst_n`` are asynchronous and carry no budget.
``test_mode`` and ``scan_en`` are static in each mode.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 7 7 10 11 11

   * - Group
     - Ports
     - Edge
     - Layer
     - Pins
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``desc_``
     - ``desc_valid``, ``desc_data[67:0]`` in, ``desc_ready`` out
     - north
     - M5
     - 70
     - ``clk``
     - 458
     - 458
   * - ``re_``
     - ``re_valid``, ``re_tag[15:0]``, ``re_lane0_data[47:0]``, ``re_lane1_data[47:0]`` in,
       ``re_ready`` out
     - north
     - M5
     - 114
     - ``clk``
     - 407
     - 407
   * - ``llr_``
     - ``llr_ready`` in, ``llr_valid``, ``llr_tag[15:0]``, ``llr_lane0_data[47:0]``,
       ``llr_lane1_data[47:0]`` out
     - north
     - M5
     - 114
     - ``clk``
     - 509
     - 509
   * - ``cfg_``
     - ``cfg_req``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]`` in, ``cfg_ack``,
       ``cfg_rdata[31:0]`` out
     - west
     - M4
     - 75
     - ``reg_clk``
     - 2500
     - 2500
   * - ``scan_``
     - ``scan_in[15:1]`` in, ``scan_out[15:1]`` out (chains 1 to 15)
     - west
     - M4
     - 30
     - ``clk``
     - 305.1
     - 305.1
   * - ``scan_``
     - ``scan_in[0]`` in, ``scan_out[0]`` out (chain 0)
     - west
     - M4
     - 2
     - ``reg_clk``
     - 1500
     - 1500
   * - clocks
     - ``clk``, ``reg_clk``
     - west
     - M4
     - 2
     -
     -
     -
   * - resets
     - ``rst_n``, ``reg_rst_n``
     - west
     - M4
     - 2
     - async
     -
     -
   * - test
     - ``test_mode``, ``scan_en``
     - west
     - M4
     - 2
     - static
     -
     -

Every budget is the maximum external delay, and the minimum is 0 ps. The functional budgets of the
scan ports are 0.3 of their clock's period (0.3 x 1017 ps and 0.3 x 5000 ps). In scan shift every
synchronous port has 4000 ps in and out (see Scan below).

The budgets count from the mean clock arrival at the block's registers on the port's clock, not from
the clock port. The constraints place each port delay at that arrival, so the block's own clock
insertion delay lies outside the budget.

The raw resets have bounds of their own instead of budgets. Their delay counts from the clock edge at
the port, and the path from ``rst_n`` to ``re_ready``, ``desc_ready`` and ``llr_valid``, including
their output budget, must fit one ``clk`` period. The path from ``reg_rst_n`` to ``cfg_ack`` must fit
one ``reg_clk`` period.

The pin order is as follows, with 298 pins on the north edge and 113 on the west edge:

- North, west to east: ``desc_valid``, ``desc_ready``, ``desc_data[0]`` to ``[67]``, then
  ``re_valid``, ``re_ready``, ``re_tag[0]`` to ``[15]``, ``re_lane0_data[0]`` to ``[47]``,
  ``re_lane1_data[0]`` to ``[47]``, then ``llr_valid``, ``llr_ready``, ``llr_tag[0]`` to ``[15]``,
  ``llr_lane0_data[0]`` to ``[47]``, ``llr_lane1_data[0]`` to ``[47]``.
- West, north to south: ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, then ``cfg_req``,
  ``cfg_write``, ``cfg_addr[0]`` to ``[7]``, ``cfg_wdata[0]`` to ``[31]``, ``cfg_ack``,
  ``cfg_rdata[0]`` to ``[31]``, then ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[15]``,
  ``scan_out[0]`` to ``[15]``.

Within a data bus the bits run antenna 0 before antenna 1, I before Q, LSB first.


Front end and decoder
---------------------

The front end must:

- send one descriptor per slot, in slot order, at least 200 cycles before the slot's DMRS pair 0 (see
  Descriptor in the interface specification),
- send each slot as mapping type B of 13 symbols, DMRS first, with the tags and order under Slot
  sequence in the interface specification,
- put the slot number's low four bits in ``re_tag`` and ``nsym`` data symbols in each slot.

A late descriptor stalls ``re_ready`` and loses nothing. A pair that breaks the sequence is dropped
as a tag error and counted in ``STATUS``.

The decoder must:

- take LLR transfers in order, and may hold ``llr_ready`` low for any time,
- treat a positive LLR as bit value 0 being more likely,
- keep a transfer with the bypass flag as the LLRs of that slot alone, under its redundancy version,
- treat a transfer without the flag as the combined LLRs of the transport block up to that slot,
  which replace those of earlier repetitions of the same RE.

The RE-to-LLR latency and its counting are under Latency and throughput in the interface
specification.


Register programming
--------------------

After ``reg_rst_n`` is released:

#. Read ``ID`` and check for 0x5A9E0001.
#. Write ``LOOP`` and ``GAIN_INIT`` if the reset values do not suit the carrier.
#. Start traffic.

During traffic the host can read ``STATUS`` and ``PHASOR_LAT`` at any time, and a write to either
clears it for a new count. A change of ``LOOP`` or
``GAIN_INIT`` applies from the next slot. The register file is written by the tracker at each slot and
needs no programming. Writing it through ``RF_GAIN`` and ``RF_PHASOR`` is meant for test, and the
tracker overwrites such entries at the source's next data symbol or slot.

Each access is a four-phase handshake. The host must hold the address and data from the rise of
``cfg_req`` until ``cfg_ack`` rises, and must drop ``cfg_req`` while ``reg_rst_n`` is low.

Register map
~~~~~~~~~~~~

The registers are 32 bits wide at byte addresses. The bit fields and the rules for each access are
under Register map in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x5A9E0001
     - block identification
   * - 0x04
     - ``GAIN_INIT``
     - RW
     - 0x00000100
     - gain used while a subband's filtered noise power is zero
   * - 0x08
     - ``LOOP``
     - RW
     - 0x00000241
     - shifts of the phase loop and the noise filter
   * - 0x0C
     - ``STATUS``
     - RO, a write clears
     - 0
     - counts of tag errors, late descriptors and bypass slots, each saturating at 255
   * - 0x10
     - ``PHASOR_LAT``
     - RO, a write clears
     - 0
     - largest phasor latency seen, in ``clk`` cycles
   * - 0x14
     - ``RF_GAIN``
     - RW
     - 0
     - gain written with each ``RF_PHASOR`` write
   * - 0x18
     - ``RF_GAIN_READ``
     - RO
     - 0
     - gain of the entry read last through ``RF_PHASOR``
   * - 0x80 + 4e
     - ``RF_PHASOR(e)``
     - RW
     - not reset
     - phasor of register-file entry e, 0 to 15 at SBG 8 (0x80 to 0xBC)

Addresses not listed read 0 and ignore writes.


Power
-----

The SRAMs and the logic share the block's VDD and VSS. The SRAMs' M4 supply pins are tied to the
block's grid by stacked vias, so the chip connects nothing to them directly. The block's supply pins
are its vertical M9 straps, 1.6 um wide at 8 um pitch per net, which run the height of the core. M8
holds only the landing pads of the stacks below the straps, and the chip must keep its own M8 off
the block.

The chip's grid connects to the straps from the Pad layer. The kit's generated V9 via (0.032 um cuts
at 0.078 um pitch) breaks the V9 width and spacing rules, so the chip must place explicit V9 arrays,
for example 16 cuts of 0.04 um at 0.097 um pitch across each strap. The block's drop figures assume
that every strap is fed along its length. Fed only at its north and south ends, a strap adds about
12 mV per rail at the measured power.

All power figures are estimates. The SRAMs are taken at 2.5 mW per ``fakeram_256x128`` and 1.0 mW
per ``fakeram7_128x64``, 14.5 mW for the seven, and these figures rest on typical-only views. The
logic and clock tree are estimated at 12 mW for the planned 51,000 cells, which is low for the
measured count. The block's grid is planned for 30 mW, with a drop under 16.2 mV per rail (see Power
grid in the design specification). The power on the workload run and the
static drop on the final layout replace these figures in the runs record. Drops add across levels, so the chip's drop down to the block's
M9 straps must fit the chip's budget less the block's measured drop.


Scan
----

The block has 16 scan chains. Chain 0 is on ``reg_clk`` and chains 1 to 15 on ``clk``, and the
synchronizer flops are in none. The chip's test controller drives ``scan_in``, reads ``scan_out`` and
holds ``scan_en`` and ``test_mode`` at 1 during shift. In test mode the internal resets follow
``rst_n`` and ``reg_rst_n`` directly, without their synchronizers, so ``test_mode`` must be 0 in
functional operation.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 22 22

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk`` period
     - ``reg_clk`` period
   * - functional (``func``)
     - 0
     - 0
     - 1.017 ns
     - 5.0 ns
   * - scan shift (``shift``)
     - 1
     - 1
     - 10 ns
     - 10 ns

The chains are stitched by location after global placement and ordered again by clock leaf once the
clock tree is built. The chain order is a build result, written beside the final netlist, and the
lengths follow the build. On the current build they are:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chains
     - Clock
     - Flops per chain
     - Flops
   * - 0
     - ``reg_clk``
     - 58
     - 58
   * - 1 to 15
     - ``clk``
     - 1,007 to 1,008
     - 15,110
   * - all 16
     -
     -
     - 15,168

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and each scan port has a buffer of its own. The
shift clock is 100 MHz on both clocks, so a full load through the longest chain takes
1,008 x 10 ns = 10.08 us. The constraints take the two shift clocks from separate tester pins, so they
need not be related.

In shift mode every synchronous port has a budget of 4000 ps in and out, counted from the mean clock
arrival as in functional mode. ``scan_en`` must change only while both clocks are stopped, between
shift and capture, because its paths to the clock gates' test enable are not timed at speed.


Known limits
------------

- The ``RF_PHASOR`` window holds at most 32 entries, which covers SBG up to 16 of the architecture's
  range of 8 to 24. The block is built at SBG 8 (16 entries). A build above SBG 16 would need the
  window moved.
- The SRAMs have typical-only timing views. Every timing and power figure that rests on them is an
  estimate.
- The hold margin at the fast corner is thin (see the runs record).
- The SPEF is at the kit's single, nominal RC corner and stands for both the SS and the FF corner (see
  Parasitics below).
- A descriptor must be accepted at least 200 cycles before its slot's DMRS pair 0. A later one can
  stall ``re_ready`` at DMRS pair 0, and a slot that waits there is counted in ``STATUS``. With slots
  of one data symbol (192 cycles) the two-entry queue cannot take the next descriptor that early, so
  a short stall is expected there.
- ``llr_ready`` low stops the input. At most 20 pairs are accepted and not yet transferred, so under
  backpressure ``re_ready`` drops and the RE-to-LLR latency, counted without output stall cycles,
  stays within 20 cycles.
- Up to release 1.2, after a slot sent out of line with its descriptors, the block can drop the
  following slots until their tag repeats 16 slots later and then use a stale descriptor. The front
  end must apply a compute reset in that case. From release 1.3 the block drops the lost slot's
  descriptor and resumes at the next slot (interface specification, Resynchronization), provided
  consecutive slots are 1 to 7 slot numbers apart, modulo 16. A slot tag corrupted on the bus can
  still cost the slot that follows it.
- ``start_symbol`` is not range-checked.
- At least 16 repetitions are combined without saturation. With full-scale input the weight sum
  saturates at the 28th, and the sums are clamped past that.
- The tracker's phase step is unambiguous for frequency offsets within 500 Hz either way, at 30 kHz
  subcarrier spacing with the DMRS of one source 1 ms apart.
- Register-file entries are not reset. Entries written through ``RF_PHASOR`` are overwritten by the
  tracker at the source's next data symbol or slot.
- The block's drop figures assume that every M9 strap is fed along its length (see Power).


Hand-off views
--------------

The views are made from the final database (``6_final.odb``) and the files the finish stage wrote
with it: the merged GDS, the netlist and the SPEF. ``make views`` runs the flow up to the finish
stage if it is not current, writes the views into ``build/views/`` and then checks them. ``VIEWS=DIR``
puts them in another folder, and ``make views-check VIEWS=DIR`` checks a folder again without
rebuilding it. The views are built, not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``sapodilla_eq.gds``
     - final layout, with the cells merged in
   * - ``sapodilla_eq.v``
     - final netlist, scan stitched, without fill and tap cells
   * - ``sapodilla_eq.lef``
     - abstract: signal pins, the VDD and VSS pins, obstructions
   * - ``sapodilla_eq.pins``
     - pin placement, as ``place_pin`` commands
   * - ``sapodilla_eq_slow.lib``, ``sapodilla_eq_fast.lib``
     - timing model of the block in the ``func`` mode at the SS and FF corners
   * - ``sapodilla_eq_rc_nominal.spef``
     - parasitics of the final layout at the nominal RC corner
   * - ``func.sdc``, ``shift.sdc``
     - constraints of each mode, every value resolved; ``shift.sdc`` holds ``test_mode`` and the scan
       flops' SE at 1 and leaves the clock gates' SE free, so every register has a clock
   * - ``timing_MODE_CORNER.rpt``
     - setup at SS and hold at FF of each mode, timed from the views, with the number of endpoints and
       chain links that have a slack
   * - ``abstract_check.rpt``, ``sdc_readback_MODE_CORNER.rpt``
     - results of the checks on the abstract and the constraints

Abstract
~~~~~~~~

The signal pins sit on the block edge, on M4 (west) and M5 (north). The supply pins carry every
VDD and VSS strap on M8 and M9, read from the database's supply wires (the grid has straps on M9
only). M1 to M7 are obstructed over the whole core. The stacks' pads on M8 are obstructions of that
layer, and every supply shape on M8 and M9 lies inside a pin or an obstruction of its own layer. The view is OpenROAD's bloated abstract with its supply pins and its M8 and M9
obstructions replaced in this way.

Parasitics
~~~~~~~~~~

The finish stage extracts with OpenRCX, using model 0 of the kit's rules. The rules hold that one
model and no minimum or maximum set, so the SPEF is at the kit's single, nominal RC corner and
stands for both the SS and the FF corner. The hold figures at FF therefore carry nominal wires.
Should the flow write a SPEF for one corner (``6_final_slow.spef`` or ``6_final_fast.spef``), the
views copy it under that corner's name and time that corner with it.

Timing models
~~~~~~~~~~~~~

Each Liberty file is written by ``write_timing_model`` in an OpenROAD session that loads that
corner's libraries alone, so that the fast model carries fast delays only. The model is of the
``func`` mode. It is written from the mode's resolved constraints without the driving cell on the
clock ports, since the writer adds a clock port's driver to every arc. The other ports keep the
interface's buffer, and the derates of the constraints are in the arcs.

The SRAMs have typical-only Liberty (fakeram), which the flow reads at both corners. Every figure
that rests on them, in the models and in the timing reports, is an estimate.

Constraints
~~~~~~~~~~~

The committed constraints call a helper of the sign-off tool to place the port delays at the mean
clock arrival of the registers. The views carry them as sign-off reads them, with the tree built and
the mode's settings applied, written back by OpenSTA with every value resolved and the clocks
propagated. Each port delay that counts from the mean clock arrival names as its reference pin the
register clock pin nearest that mean at both corners. The files read alone, without the helper, in
OpenSTA with the view netlist, and they hold for the block with its own netlist and parasitics. At
chip level the Liberty models stand for the block.

Checks
~~~~~~

After building, and on every ``make views-check``, the following is checked from the views alone,
and the target fails if any check fails or cannot be made:

- The abstract lists every pin of the pin file, the VDD and VSS pins have as many M8 and M9 shapes as
  the database has straps and at least one on M9, the obstructions of M1 to M7 cover the core, and
  every supply shape of the database on M8 and M9 lies inside a pin or obstruction of its layer.
- For each mode, OpenSTA reads the kit's Liberty of the corner (the flow's lists with the SRAMs),
  the view netlist, the SPEF and the mode's SDC. Every driver that has a load must be annotated.
  Setup is timed at SS and hold at FF, and each report gives the worst slack, the TNS, the number of
  failing endpoints and the worst path of each group. A negative slack fails.
- Each SDC is written back from that session and must give the same clocks, port delays and
  exceptions as the view.

``make views-check-bad`` builds a folder with a SPEF cut short between two nets halfway through, no
``shift.sdc`` and the abstract writer's unmodified output, and an abstract without its M8
obstructions, and passes only if the check fails on each of them.

Timing, power, area and drop figures come from the runs record in ``runs/``, which gives each run's
stage, WNS, TNS, hold, overflow, DRC count and area.
