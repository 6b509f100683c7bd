Sapodilla-EQ interface
======================

``sapodilla_eq`` takes PDSCH resource elements (REs) from the front end two subcarriers at a time, with
one descriptor per slot, and returns 6-bit LLRs for the LDPC input buffer. It equalizes each slot from
its own DMRS, tracks phase and gain per transmission point, and combines repetitions of a transport
block before demapping. A host programs it through a request and acknowledge register port on a separate
clock.

This document gives what is seen at the ports and registers. The internal structure and the
arithmetic of the reference model are in the design specification.


Ports
-----

The streaming ports are on ``clk``. Budgets are the external input and output delays that the
constraints apply at each port, on its clock. Each input is assumed to be driven by a
``BUFx2_ASAP7_75t_R`` and each output is loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 10 6 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Edge
     - Notes
   * - ``clk``
     - in
     - 1
     -
     -
     - west
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - west
     - compute reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     -
     - west
     - register port clock, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     -
     - west
     - register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - reg_clk
     - 2.5 ns
     - west
     - four-phase request
   * - ``cfg_write``
     - in
     - 1
     - reg_clk
     - 2.5 ns
     - west
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - reg_clk
     - 2.5 ns
     - west
     - byte address, bits 1:0 ignored
   * - ``cfg_wdata``
     - in
     - 32
     - reg_clk
     - 2.5 ns
     - west
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - reg_clk
     - 2.5 ns
     - west
     - acknowledge, forced low while ``reg_rst_n`` is low
   * - ``cfg_rdata``
     - out
     - 32
     - reg_clk
     - 2.5 ns
     - west
     - read data, valid while ``cfg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - west
     - 1 in scan shift, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - west
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - see notes
     -
     - west
     - chain 0 on ``reg_clk``, chains 1 to 15 on ``clk``
   * - ``scan_out``
     - out
     - 16
     - see notes
     -
     - west
     - as ``scan_in``
   * - ``desc_valid``
     - in
     - 1
     - clk
     - 458 ps
     - north
     -
   * - ``desc_ready``
     - out
     - 1
     - clk
     - 458 ps
     - north
     - forced low while ``rst_n`` is low
   * - ``desc_data``
     - in
     - 68
     - clk
     - 458 ps
     - north
     - slot descriptor
   * - ``re_valid``
     - in
     - 1
     - clk
     - 407 ps
     - north
     -
   * - ``re_ready``
     - out
     - 1
     - clk
     - 407 ps
     - north
     - forced low while ``rst_n`` is low
   * - ``re_tag``
     - in
     - 16
     - clk
     - 407 ps
     - north
     - RE pair tag
   * - ``re_lane0_data``
     - in
     - 48
     - clk
     - 407 ps
     - north
     - even subcarrier 2m
   * - ``re_lane1_data``
     - in
     - 48
     - clk
     - 407 ps
     - north
     - odd subcarrier 2m+1
   * - ``llr_valid``
     - out
     - 1
     - clk
     - 509 ps
     - north
     - forced low while ``rst_n`` is low
   * - ``llr_ready``
     - in
     - 1
     - clk
     - 509 ps
     - north
     -
   * - ``llr_tag``
     - out
     - 16
     - clk
     - 509 ps
     - north
     - LLR tag
   * - ``llr_lane0_data``
     - out
     - 48
     - clk
     - 509 ps
     - north
     - LLRs of subcarrier 2m
   * - ``llr_lane1_data``
     - out
     - 48
     - clk
     - 509 ps
     - north
     - LLRs of subcarrier 2m+1

The clock periods are in the clock table of the design specification.

Pin order
~~~~~~~~~

The north edge holds 298 pins in this order from west to east:

#. ``desc_valid``, ``desc_ready``, ``desc_data[0]`` to ``desc_data[67]``
#. ``re_valid``, ``re_ready``, ``re_tag[0]`` to ``re_tag[15]``
#. ``re_lane0_data[0]`` to ``[47]``, then ``re_lane1_data[0]`` to ``[47]``
#. ``llr_valid``, ``llr_ready``, ``llr_tag[0]`` to ``llr_tag[15]``
#. ``llr_lane0_data[0]`` to ``[47]``, then ``llr_lane1_data[0]`` to ``[47]``

Within a data bus the bit order is antenna 0 before antenna 1, I before Q, LSB first, which is the
plain index order of the lane formats below. The handshake and tag pins of each interface sit at its
west end.

The west edge holds 113 pins in this order from north to south: ``clk``, ``rst_n``, ``reg_clk``,
``reg_rst_n``, ``cfg_req``, ``cfg_write``, ``cfg_addr[0:7]``, ``cfg_wdata[0:31]``, ``cfg_ack``,
``cfg_rdata[0:31]``, ``test_mode``, ``scan_en``, ``scan_in[0:15]`` and ``scan_out[0:15]``.


Handshakes
----------

The three streaming interfaces use valid and ready on ``clk``. A transfer happens at a rising edge of
``clk`` where valid and ready are both 1. Nothing else is a transfer.

- The front end may raise or drop ``desc_valid`` and ``re_valid`` in any cycle. Gaps are allowed
  anywhere in a slot.
- ``re_ready`` and ``desc_ready`` are registered. They do not depend on the valid in the same cycle.
- Once ``llr_valid`` is high, it stays high with ``llr_tag`` and both LLR lanes unchanged until the
  transfer. Only a compute reset takes it down earlier.
- The decoder may hold ``llr_ready`` low for any number of cycles. The block then stops taking data
  pairs once its output buffer and pipeline are full, and loses nothing.

Reset gating
~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. ``re_ready``, ``desc_ready`` and
``llr_valid`` are each the output of a flop ANDed with the raw ``rst_n``, and ``cfg_ack`` is its flop
ANDed with the raw ``reg_rst_n``. So no streaming transfer happens at an edge where ``rst_n`` is low,
and ``cfg_ack`` is low while ``reg_rst_n`` is low.

The path from ``rst_n`` to the three gated outputs is bounded at one ``clk`` period, including their
output budget, and the path from ``reg_rst_n`` to ``cfg_ack`` at one ``reg_clk`` period. A fall of
``rst_n`` at least one ``clk`` period before an edge therefore stops all transfers at that edge. A transfer at the edge just after a closer fall may still happen, and the reset then drops it
with everything else in flight.


Descriptor
----------

One descriptor describes one slot. It is presented on ``desc_data``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Bits
     - Field
     - Meaning
   * - 30:0
     - ``c_init``
     - initial value of the second m-sequence (x2) of the slot's DMRS Gold sequence, as in
       3GPP TS 38.211, section 5.2.1
   * - 39:31
     - ``k0``
     - first CRB of the 16-RB allocation, 0 to 259
   * - 47:40
     - ``slot``
     - slot number modulo 256
   * - 48
     - ``source``
     - transmission point (TCI state), 0 or 1
   * - 50:49
     - ``rv``
     - redundancy version
   * - 51
     - ``new_block``
     - 1 when the slot carries the first repetition of a new transport block
   * - 53:52
     - ``modulation``
     - 0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
   * - 57:54
     - ``nsym``
     - data symbols in the slot, 1 to 12
   * - 61:58
     - ``start_symbol``
     - OFDM symbol of the slot that carries the DMRS, 0 to 13
   * - 67:62
     - ``llr_scale``
     - unsigned LLR scale

The block holds up to two descriptors in a queue, the head and the second. ``desc_ready`` is high when
the queue has room. The descriptor of a slot leaves the queue when the slot's last data pair is
accepted, or when the slot is abandoned after a tag error. From release 1.3 the head also leaves the
queue when the RE bus shows that its slot was lost (see Resynchronization).

``start_symbol`` is not range-checked. The block only compares it, together with ``k0`` and ``slot``,
against the last slot of the same source to decide whether the phase reference carries over (see the
tracker in the design specification).

Front end obligations
~~~~~~~~~~~~~~~~~~~~~

- Descriptors are sent in the order of their slots, one per slot.
- The descriptor of a slot must be accepted at least 200 cycles before the slot's DMRS pair 0 is
  offered. The block needs this lead to advance the DMRS sequence to the slot's ``k0``.
- Every slot whose descriptor was sent must be sent in full, with ``nsym`` data symbols and the
  descriptor's slot number in its tags.

Between slots, a late descriptor costs time and nothing else. ``re_ready`` is held low at DMRS pair 0
until the sequence is in place, and ``STATUS.late_descriptors`` counts the slot once. A slot counts as
late when its DMRS pair 0 is offered, with its descriptor in the queue, before its DMRS sequence is in
place. A pair offered while the queue is empty therefore counts only if it is still offered once its
descriptor has entered the queue. A descriptor accepted less than 200 cycles ahead whose jump is done
in time is not counted. Note that with slots of one data symbol (192 cycles) the two-entry queue
cannot take the next descriptor 200 cycles ahead, so a short stall at DMRS pair 0 is expected there.


RE bus
------

The allocation is PDSCH mapping type B of 13 symbols with the DMRS in its first symbol, 16 RBs
(192 subcarriers) wide, with DMRS configuration type 1 on the even comb. Each cycle carries one RE
pair: subcarrier 2m on lane 0 and subcarrier 2m+1 on lane 1, for pair index m from 0 to 95.

Lane format (both lanes, 48 bits, 12-bit signed two's complement each):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - 11:0
     - antenna 0, I
   * - 23:12
     - antenna 0, Q
   * - 35:24
     - antenna 1, I
   * - 47:36
     - antenna 1, Q

During the DMRS symbol all DMRS REs are on lane 0, and lane 1 is ignored.

RE tag
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - pair
     - pair index m, 0 to 95
   * - 10:7
     - symbol
     - 0 for the DMRS symbol, d for data symbol d (1 to 12)
   * - 11
     - dmrs
     - 1 only in symbol 0
   * - 15:12
     - slot
     - low four bits of the slot number

Slot sequence
~~~~~~~~~~~~~

A slot on the RE bus is the DMRS symbol (pairs 0 to 95 in order), then data symbols 1 to ``nsym``,
each with pairs 0 to 95 in order. Each data pair produces one LLR transfer. DMRS pairs produce none.

The block checks each offered pair against the pair it expects:

- Between slots it expects DMRS pair 0 of the slot at the head of the descriptor queue (symbol 0,
  dmrs 1, pair 0, that slot's tag). With the queue empty, or the head's DMRS sequence not yet in
  place, ``re_ready`` is low.
- Within a slot it expects the next pair of the sequence above, with the slot's tag.

A pair whose tag differs in any field is a tag error. A data symbol that comes before its slot's DMRS
is a tag error of this kind. On a tag error:

- the pair is dropped and ``STATUS.tag_errors`` increments,
- a slot in progress is abandoned and its descriptor leaves the queue (a head that had not started
  stays, unless from release 1.3 the pair drops it as under Resynchronization),
- a slot abandoned after its DMRS symbol stays the last slot of its source for the tracker, and one
  abandoned inside its DMRS symbol leaves the source's next slot a first slot,
- the combine starts afresh, so the next slot combines from zero,
- the block enters resynchronization.

Resynchronization
~~~~~~~~~~~~~~~~~

The block resynchronizes after a tag error and after a compute reset. In this state each offered
pair is accepted. A DMRS pair 0 whose slot tag equals the low four bits of the head descriptor's
``slot`` starts that slot. If the matching pair is accepted before the head's DMRS sequence is in
place, it waits inside the block with ``re_ready`` low until the sequence is ready. The slot is then
counted as late, and nothing is lost. A DMRS pair 0 that arrives with the queue empty is accepted and
dropped, so a slot whose descriptor comes after its DMRS pair 0 is lost. ``re_ready`` is also low
while the output credit is used up.

What happens to the other pairs depends on the release.

Releases up to 1.2
^^^^^^^^^^^^^^^^^^

Every other pair is dropped without being counted. The block resynchronizes only on the slot at the
head of the queue. If that slot does
not arrive, for example because its DMRS pair 0 was the failing pair of a short slot, the following
slots are dropped until their tag repeats 16 slots later, and the stale descriptor is then used. The
front end must apply a compute reset after it has sent a slot out of line with its descriptors.

From release 1.3
^^^^^^^^^^^^^^^^

Every other pair is also compared with the head and with the second descriptor, counting forward
modulo 16. The lead of a pair over a descriptor is its slot tag minus the low four bits of the
descriptor's ``slot``, modulo 16. A lead of 1 to 7 means that the pair's slot comes after the
descriptor's. A descriptor accepted at the same edge as the pair is not yet in the queue for it.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Offered pair
     - Outcome
   * - DMRS pair 0 with lead 0 over the head
     - starts the head's slot, as above
   * - DMRS pair 0 with lead 0 over the second and a lead other than 0 over the head
     - the head is dropped and the second's slot starts
   * - other DMRS pair 0 with a lead of 1 to 7 over the head, or a lead other than 0 over the head
       and of 1 to 7 over the second
     - the head is dropped, and so is the pair
   * - any other pair with lead 0 over the second and a lead other than 0 over the head
     - the head is dropped, and so is the pair
   * - any other pair, or any pair with the queue empty
     - dropped, and the queue is kept

Only the first pair of a slot, or a pair of the second's slot, drops a descriptor. A stray slot that
has no descriptor therefore costs at most the head.

A pair that is a tag error between slots is judged by the same table in the same cycle. A DMRS
pair 0 that is a tag error in a slot abandons that slot as before, and starts the second's slot if
its tag equals the second's. So the slot after one that was cut short starts on its own DMRS pair 0.
A tag error between slots that also drops the head, and a pair that drops the head in
resynchronization, each count once in ``STATUS.tag_errors`` and start the combine afresh, as any tag
error does. The next slot's redundancy version then becomes the one being combined. At most one
descriptor leaves the queue per pair, and the queue can take the next descriptor in the cycle after.
A dropped descriptor never reaches the tracker, so the last slot of its source stays the one before.

The Gold jump of the second descriptor runs only once it is at the head, unless the head's slot had
started, because the jump's state is held until its slot starts. A slot started from the second
descriptor therefore waits inside the block with ``re_ready`` low until its DMRS sequence is in
place, up to about 150 cycles, and is counted as late although its descriptor was on time. Where
the second's jump is already done, because the slot before it had started and was cut short, the
slot starts one cycle later and is not late. The latency bounds are not affected, and from the
next slot on the block accepts one pair per cycle again.

With this rule, after one lost, cut-short or out-of-line slot the block equalizes the next slot
whose descriptor was accepted before its DMRS pair 0 and whose pairs arrive in order, without a
compute reset, and a descriptor is used only for the slot of its own number. The rule relies on
two conditions:

- ``slot`` is a running slot count modulo 256, not the slot within a frame, and consecutive slots
  on the RE bus are 1 to 7 slot numbers apart, modulo 16.
- After a compute reset the front end sends no pair of a slot whose descriptor it sent before the
  reset, unless it sends that descriptor again. The queue is emptied by the reset, and a whole
  slot of an older descriptor, arriving after the reset, can otherwise drop a newer one.

These cases still lose a slot or need a compute reset:

- A DMRS pair 0 whose tag is corrupted to a lead of 1 to 7 over the head, or over the second, drops
  the head while its slot is still to come. That slot is lost and counted.
- A DMRS pair 0 whose tag is corrupted to the second's tag starts that slot on the wrong pair. The
  next pair is then a tag error, and the second's slot is lost too.
- A descriptor accepted at the same edge as its slot's DMRS pair 0, or after it, loses that slot.
- Two lost slots in a row leave both descriptors in the queue, and ``desc_ready`` stays low until a
  pair of a later slot drops the head. That slot is lost as well unless the front end applies a
  compute reset first.
- Where consecutive slots are 8 or more numbers apart, modulo 16, a lost slot's descriptor can stay
  at the head. A slot exactly 16 numbers (or a multiple) after a lost one carries the lost slot's tag
  and is equalized with the lost slot's descriptor, because the tag holds only four bits of the slot
  number. The front end must apply a compute reset after a lost slot in such a schedule.

Descriptors cleared by a compute reset are not counted, in either release.


LLR bus
-------

Each data pair gives one LLR transfer, in the order in which the pairs were accepted. Lane 0 carries
the LLRs of subcarrier 2m and lane 1 those of 2m+1. LLR k (k from 0 to 7) sits at bits
``[6k+5:6k]`` as a 6-bit signed value. A positive LLR means that bit value 0 is more likely.

The bits follow the modulation mapping of 3GPP TS 38.211, section 5.1. LLRs beyond the modulation's
bit count are 0.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Modulation
     - LLRs used
     - Zero
   * - QPSK
     - 0, 1
     - 2 to 7
   * - 16QAM
     - 0 to 3
     - 4 to 7
   * - 64QAM
     - 0 to 5
     - 6, 7
   * - 256QAM
     - 0 to 7
     -

LLR tag
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - 6:0
     - pair
     - pair index m, 0 to 95
   * - 10:7
     - symbol
     - data symbol d, 1 to 12
   * - 11
     - bypass
     - 1 when the slot's redundancy version differs from the one being combined
   * - 15:12
     - slot
     - low four bits of the slot number

A transfer without the bypass flag carries the LLRs of the combined sum of the current transport
block up to this slot. A bypass transfer carries the LLRs of its own slot alone, for the HARQ buffer
downstream, and leaves the sums unchanged.

Combining
~~~~~~~~~

- The combine starts afresh with a slot whose ``new_block`` is 1, and after a compute reset or a tag
  error. Its redundancy version becomes the one being combined.
- A later slot with another redundancy version is a bypass slot. ``STATUS.bypass_slots`` counts it at
  its first data pair, so a slot abandoned in its DMRS symbol is not counted.
- A data symbol that no earlier slot of the block has written starts from zero, so a repetition with
  more data symbols than the first slot is correct.
- At least 16 repetitions are combined without saturation, whatever the input. With full-scale
  input the weight sum saturates first, at the 28th repetition. Past saturation the sums are
  clamped.


Latency and throughput
----------------------

- With ``llr_ready`` high and the descriptors on time, the block accepts one RE pair per cycle.
- The latency of a data pair is counted in ``clk`` cycles from the edge of its acceptance to the edge
  of its LLR transfer, leaving out the cycles in which ``llr_valid`` is high and ``llr_ready`` is low.
  It is at most 20 cycles. Slots cut by a reset are left out.
- The phasor latency of a slot is counted from the edge at which its last DMRS pair is accepted to the
  last register-file write of the entries for its data symbol 1. It is at most 44 cycles. The block
  reports the largest value it has seen in ``PHASOR_LAT``.


Register port
-------------

The port is a four-phase handshake on ``reg_clk``:

#. The host sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``.
#. The block performs the access once and raises ``cfg_ack``. For a read, ``cfg_rdata`` is valid
   while ``cfg_ack`` is high.
#. The host drops ``cfg_req``.
#. The block drops ``cfg_ack``.

The host must hold ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable from the rise of ``cfg_req``
to the rise of ``cfg_ack``, and must not raise ``cfg_req`` again before ``cfg_ack`` is low. The block
takes the fields once, on the first ``reg_clk`` edge at which it sees the request.

Register map
~~~~~~~~~~~~

All registers are 32 bits wide at byte addresses. Bits not listed read 0. Addresses not listed read 0
and ignore writes. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5A9E0001
     -
   * - 0x04
     - ``GAIN_INIT``
     - RW
     - 0x00000100
     - [11:0] ``init_gain``
   * - 0x08
     - ``LOOP``
     - RW
     - 0x00000241
     - [3:0] ``kp_shift``, [7:4] ``ki_shift``, [11:8] ``nf_shift``
   * - 0x0C
     - ``STATUS``
     - RO, a write clears
     - 0
     - [7:0] ``tag_errors``, [15:8] ``late_descriptors``, [23:16] ``bypass_slots``
   * - 0x10
     - ``PHASOR_LAT``
     - RO, a write clears
     - 0
     - [7:0] largest phasor latency seen, in cycles
   * - 0x14
     - ``RF_GAIN``
     - RW
     - 0
     - [11:0] gain for register-file writes
   * - 0x18
     - ``RF_GAIN_READ``
     - RO
     - 0
     - [11:0] gain of the entry read last through ``RF_PHASOR``
   * - 0x80 + 4e
     - ``RF_PHASOR(e)``
     - RW
     -
     - [11:0] phasor I, [23:12] phasor Q of register-file entry e

- The three ``STATUS`` counters saturate at 255. A write of any data clears all three.
- From release 1.3 ``tag_errors`` also counts every descriptor dropped in resynchronization (see
  Resynchronization). A pair that is a tag error and drops a descriptor counts once.
- ``PHASOR_LAT`` keeps the largest phasor latency since its last clear. A write of any data clears it.
- A write to ``RF_PHASOR(e)`` writes entry e with phasor I and Q from ``cfg_wdata[11:0]`` and
  ``cfg_wdata[23:12]`` and the gain from ``RF_GAIN``. The entry keeps them until the tracker's next
  write of entry e, which writes the tracker's own phasor and gain.
- A read of ``RF_PHASOR(e)`` returns the phasor of entry e and copies the gain of entry e, read in the
  same cycle, into ``RF_GAIN_READ``.
- Entry e belongs to source s and subband b (24 subcarriers) with e = s x SBG + b, where SBG, the
  number of subbands per source, is 8. So e runs from 0 to 15 and ``RF_PHASOR`` spans 0x80 to 0xBC.
  The window holds at most 32 entries (SBG up to 16). Phasors are Q1.11 (2047 is just under 1.0) and
  the gain is unsigned.
- Register-file entries are not reset. The tracker writes the entries of a source at that source's
  next slot.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

The tracker takes ``GAIN_INIT`` and ``LOOP`` once per slot, in the cycle after the slot's DMRS pair 0
is accepted, also when that pair then waits inside the block for its DMRS sequence (see
Resynchronization). It uses these values for the whole slot. A write applies to every slot whose
DMRS pair 0 is accepted after ``cfg_ack`` rises. It reaches the configuration registers no earlier
than the third ``clk`` edge after ``cfg_req`` rises, so it never applies to a slot whose DMRS pair 0
was accepted before ``cfg_req`` rose. For a slot accepted in between, the order is free.
``RF_GAIN`` applies to the next write of ``RF_PHASOR``.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - The tracker and the register port write one register-file entry in the same cycle
     - The register port's data is written. The tracker's data for that entry is lost.
   * - A register-file entry is read in the cycle in which it is written
     - The read returns the new data. This holds for the register port's read and for the lanes.
   * - The register port writes an entry of the source whose slot is streaming
     - The lanes use the written value from the cycle of the write. The tracker overwrites the
       entry, phasor and gain, at the next data symbol of that subband, or at the source's next slot.
       Both lanes switch from the old to the written value at one pair, which is free, and keep it
       until the tracker overwrites the entry.
   * - The register port reads entries while the tracker writes them
     - Each read returns the entry as it is in the cycle of the read. Phasor and gain of one read come
       from the same cycle.
   * - ``GAIN_INIT`` or ``LOOP`` is written during traffic
     - See Configuration timing.
   * - A write to ``STATUS`` or ``PHASOR_LAT`` meets a counted event or a new latency in the same
       cycle
     - The event is kept. The counter restarts at 1, and a new latency becomes the value. Because
       the cycle of the clear is not visible at the ports, an event between the rise of ``cfg_req``
       and the rise of ``cfg_ack`` may be cleared or counted.
   * - A descriptor arrives late
     - ``re_ready`` is low at DMRS pair 0 until the block is ready. Nothing is lost.
   * - A data symbol arrives before its DMRS, or a tag disagrees with the descriptor
     - Tag error, as under Slot sequence.
   * - The RE bus moves on to a later slot while the head's slot never arrived, or arrived cut short
     - Up to release 1.2 the later slots are dropped. From release 1.3 the head is dropped and
       counted, and the second descriptor's slot starts on its DMRS pair 0, as under
       Resynchronization.
   * - A descriptor is offered while the queue is full
     - ``desc_ready`` is low and rises after a descriptor leaves the queue.
   * - A streaming transfer is offered while ``rst_n`` is low
     - No transfer. See Reset gating for the edge at which ``rst_n`` falls.
   * - A register access is open during a compute reset
     - It waits and is performed once after the reset, then acknowledged.
   * - A register access is open when ``reg_rst_n`` falls
     - It is performed once or not at all, and ``cfg_ack`` stays low.
   * - A request is raised while ``rst_n`` is low, or in the first cycle after either reset ends
     - It is performed once after the block leaves reset.


Resets
------

Both resets are active low and may be asserted asynchronously. Their release may be asynchronous too.
Because the block resets synchronously, ``clk`` must run during ``rst_n``, and both clocks must run
during ``reg_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - pipeline and everything in flight, descriptor queue, LLR output buffer, the tracker's phase
       references of both sources, the combine state
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (20 ns)
     - the register port's handshake on both clocks, ``GAIN_INIT``, ``LOOP``, ``RF_GAIN``,
       ``RF_GAIN_READ``, ``STATUS``, ``PHASOR_LAT``

The two resets can be asserted and released in any order. Each transfer that is offered after a
reset ends is taken once the block raises its ready or acknowledge.

Compute reset alone
~~~~~~~~~~~~~~~~~~~

- The RE pairs in flight and the LLRs not yet transferred are dropped. ``llr_valid`` goes low.
- The descriptor queue is emptied. Up to release 1.2 the front end need not resend descriptors,
  since slots whose descriptors were lost are dropped in resynchronization. From release 1.3 it must
  not send a pair of such a slot unless it sends the slot's descriptor again (see
  Resynchronization).
- The block resynchronizes (see Resynchronization).
- The next slot of each source is a first slot for the tracker, and the next slot starts a new combine.
- Configuration, status, register-file contents and the register port are kept. An open register
  access waits and is performed once after the reset.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

- ``cfg_ack`` is low and the handshake returns to idle on both clocks. An access that the reset cuts
  is performed once or not at all. The host must drop ``cfg_req`` while ``reg_rst_n`` is low and
  repeat the access, or read back, if it needs the outcome.
- ``GAIN_INIT``, ``LOOP``, ``RF_GAIN``, ``RF_GAIN_READ``, ``STATUS`` and ``PHASOR_LAT`` return to
  their reset values. The tracker uses the reset configuration from the next slot, as under
  Configuration timing.
- The datapath keeps running. No RE pair, descriptor or LLR is lost, and register-file contents are
  kept.


Test pins
---------

In functional operation ``test_mode`` and ``scan_en`` must be 0. In scan shift both are 1 and both
clocks run at the shift period. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds the
``reg_clk`` flops and chains 1 to 15 the ``clk`` flops. The synchronizer flops are in no chain, so in
test mode the internal resets follow ``rst_n`` and ``reg_rst_n`` directly, without the
synchronizers.
