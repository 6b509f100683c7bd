Sapodilla-EQ design
===================

Sapodilla-EQ equalizes and combines PDSCH repetitions from two transmission points on the URLLC carrier
of the handset modem. It is one flat block, ``sapodilla_eq``, in ASAP7, closed at 1017 ps on the
compute clock (983.04 MHz, eight times the 122.88 Msps sample rate). It holds seven SRAM macros and,
as measured at SBG 16, about 121,000 cells at synthesis (see Units).

Each slot is equalized against its own DMRS. Per source and per subband, a tracker measures the phase
drift from one slot of the source to its next and the noise power of the estimate, so that the
equalized symbols of all repetitions add coherently with maximum-ratio weights before demapping. The
ports, handshakes, tags, registers and the outcome of each collision at a port are given in the
interface specification.


Slot and data flow
------------------

A slot is one DMRS symbol and up to 12 data symbols of 16 RBs, 96 RE pairs each, in 96 cycles a
symbol. Slots alternate between source 0 and source 1.

#. The ingest checks each pair's tag against the descriptor at the head of its queue (see Slot
   sequence in the interface specification). It sends DMRS pairs to the estimator and data pairs to
   the lanes.
#. During the DMRS symbol the estimator descrambles the DMRS, forms least-squares (LS) estimates,
   smooths them across frequency and interpolates the odd subcarriers. It writes each subcarrier's
   estimate and weight to the estimate SRAM of its lane, and streams per-subband estimate sums and
   residual noise to the tracker.
#. The tracker correlates each subband's sum with the sum of the same source's previous slot, turns
   the angle into a phase step per symbol with a PI loop, and writes one phasor and gain per source
   and subband into the register file for each data symbol.
#. During the data symbols each MRC lane combines the two antennas with the slot's own estimate,
   applies the phasor and gain of its subband, and forms the slot's weight.
#. The combiner adds the slot's numerator and weight to the running sums of the transport block in
   five SRAMs.
#. Normalization divides the sum by its weight, and the max-log demapper forms 2 to 8 LLRs per RE,
   scaled by the combined weight and the descriptor's ``llr_scale``.

The slot's own estimate stays the phase reference. The phasor only removes the drift from the DMRS to
each data symbol, which differs between the sources, so the two sources' slots add in phase.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 22 44 14

   * - Unit
     - Module
     - Job
     - Cells (plan)
   * - ingest
     - ``eq_ingest``
     - port registers, two-entry descriptor queue, tag check, slot sequencer, resynchronization
     - 1,500
   * - channel estimator
     - ``eq_channel_estimator``
     - Gold sequence with its jump, LS, smoothing, interpolation, weight, subband sums and residual,
       first-symbol bypass registers
     - 7,000
   * - MRC lane (two)
     - ``eq_mrc_lane``
     - eight real 12x12 products, phasor and gain products, slot weight
     - 2 x 7,000
   * - register file
     - ``eq_phasor_regfile``
     - 2 x SBG entries of 36 bits, three read and two write ports, write-through
     - 6,000
   * - tracker
     - ``eq_tracker``, ``eq_cordic``
     - per-subband references and loop state, correlation, PI loop, noise filter, shared CORDIC
     - 9,000
   * - combiner
     - ``eq_combiner``
     - bank mapping, read register, accumulate, write-back, symbol mask, combine RV
     - 3,000
   * - normalization and demapper (two)
     - ``eq_demapper``
     - reciprocal, normalizing product, max-log metrics, LLR scaling
     - 2 x 4,000
   * - LLR output
     - ``eq_llr_output``
     - LLR FIFO, output register, input credit
     - 3,000
   * - register port
     - ``eq_register_port``
     - ``reg_clk`` side, handshake crossing, configuration and status registers
     - 2,000

The plan added up to about 53,500 cells at synthesis and 51,000 as placed. The trial placement of
commit a8508ed at SBG 16 measured 121,308 cells at synthesis (15,905 um2) and 139,944 after placement
with repair. The lanes (about 16,700 cells each), the demappers (14,500 each) and the tracker with its
CORDIC (19,200) are two to three times their estimates, and the 15,200 flops alone are 30% of the
planned count. The planned size is corrected to the measured count. Nothing was padded or cut to
reach it.

SBG, the number of subbands per source, can be set from 8 to 24 and leaves throughput alone. Each
step of 1 is worth about 980 cells (tracker about 420, register file about 560), so no SBG in range
comes near 51,000. We use SBG 8, the end of the range nearest it. A subband is then 12 pairs (24
subcarriers) and the register file holds 16 entries. The register window of the interface holds at
most 32 entries, so an SBG above 16 would also need that window moved.

Only control state is reset (valid bits, counters, pointers, state machines and configuration).
Datapath flops, SRAMs and the register file are not, which saves about one gate per flop.


Pipeline
--------

The RE path does not stall. Each stage carries a valid bit, and a data pair is accepted only while the
LLR output's credit allows it (see LLR output below). Backpressure from ``llr_ready`` therefore stops
the input and nothing else. Edges are counted from the capture of the accepted pair in the port
registers (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Edges
     - Unit
     - Work
   * - 0
     - ingest
     - port registers for the pair and its tag, register-file entry from a table indexed by registered
       state (head source and expected pair)
   * - 1 to 2
     - estimator, register file
     - estimate SRAM read (or the first-symbol bypass registers), estimate registered after the bypass
       multiplexer at edge 2, register-file read registered at the lane inputs
   * - 2 to 7
     - MRC lane
     - MRC products, antenna sum and round to 16 bits, with ``c`` = gain x phasor formed beside them,
       product with ``c`` as split partial products, complex sums, round to 18 bits
   * - 7 to 8
     - combiner
     - SRAM read, read register after the bank multiplexer, add, write-back
   * - 8 to 16
     - demapper
     - eight stages, listed below
   * - 17
     - LLR output
     - FIFO and output register
   * - 18
     - port
     - transfer

The ingest looks up the register-file entry in a table indexed by registered state and never from
``re_tag``, because a subband index computed from the raw tag after its 407 ps input budget failed
placed timing. The lane's lead valid at edge 5 starts the combiner's SRAM read at lead + 1, and the
sum is written back at lead + 4, so a word is read 3 cycles before it is written.

The demapper takes its operands and the scale into registers at edge 8 and then has eight stages:

#. normalization shift and mantissa
#. reciprocal table of 2048 entries
#. 22x13 normalizing product, split in two registered halves
#. sum of the two halves
#. shift by the exponent and round
#. max-log metrics
#. metric x gain as two 12x7 partial products
#. add, round and clamp to 6 bits

A pair accepted at edge 0 is in the output register after edge 17 and transfers at edge 18 when
``llr_ready`` is high, so the latency is 18 cycles against the limit of 20 (counted as under Latency
and throughput in the interface specification).

Each stage is planned to fit one 1017 ps cycle at SS. After about 30 ps of uncertainty and 60 to
80 ps each for setup and clock-to-output, a stage has roughly 750 ps of logic before wires. That is
one 12x12 signed product (partial products and compression) or one carry-propagate add of up to about
24 bits with a little multiplexing. No product is followed by an add or by a rounding in the same
cycle, and the outputs of each unit are registered.

LLR output
~~~~~~~~~~

The LLR FIFO has 20 entries of 112 bits (two LLR lanes and the tag), followed by the output register.
The credit counts the pairs accepted and not yet transferred. ``credit_ok`` is registered and allows
an accept while the count is below 18, which is the depth less two for the ingest's ready register.
This sustains one pair per cycle for nominal latencies up to 18 cycles. Under backpressure a pair
waits behind at most 19 others, so its latency, counted without output stall cycles, stays within
20.

Phasor path
~~~~~~~~~~~

The tracker's work for data symbol 1 of a slot must be in the register file soon after the DMRS
symbol ends (see Latency and throughput in the interface specification). Subbands finish in order
while the DMRS symbol streams in, so only the last one or two are in flight after the last DMRS pair.
From that pair the path is:

#. LS, smoothing, interpolation, subband sums and residual of the last subband, up to the
   estimator's ``sb_last``, 8 cycles
#. correlation with the previous slot's sums, in four phases. The operands are loaded into shift
   queues at ``sb_valid``, and each 17x18 product is split in two registered partial products.
#. normalization of the correlation
#. CORDIC vectoring, 10 cycles
#. step measurement and PI update
#. CORDIC rotation for data symbol 1, 10 cycles
#. register-file write

The testbench measures a phasor latency of 41 cycles, and 42 in the backpressure run, against the
limit of 44. The first data pair of each subband in symbol 1 comes 85 or more cycles after the last
DMRS pair of that subband, so its entry is in place before it is read.


Arithmetic
----------

Each narrowing rounds half up and saturates, and the RTL is bit-exact against the reference model,
which is the reference for all formats. Products and sums ahead of a narrowing are exact. Two
helpers describe the narrowings::

    rs(x, s, w) = clamp((x + 2^(s-1)) >> s, -2^(w-1), 2^(w-1) - 1)    (s = 0: no shift)
    ru(x, s, w) = clamp((x + 2^(s-1)) >> s, 0, 2^w - 1)

Here ``>>`` is an arithmetic shift (floor). The other formats in the datapath are 12-bit I and Q,
12-bit estimates, Q1.11 phasors (2047 is just under 1.0) and 6-bit LLRs.

Channel estimator
~~~~~~~~~~~~~~~~~

The DMRS sequence is the Gold sequence of 3GPP TS 38.211, section 5.2.1, with ``x1`` started from its
fixed state and ``x2`` from the descriptor's ``c_init``. Because the sequence counts from CRB 0, DMRS RE
m of the allocation (subcarrier 2m, lane 0) uses global index ``g = 6 k0 + m``::

    sI = 1 - 2 c(2g)        sQ = 1 - 2 c(2g + 1)

So both m-sequences are advanced by ``1600 + 12 k0`` positions before pair 0 (at most 4,708 for
``k0`` of 259), and by two positions per DMRS pair after it. The jump engine advances both by 32
positions a cycle and then by 2 for the remainder. A jump takes 51 cycles at ``k0`` of 0, 66 at 20,
150 at 259 and 159 at the worst ``k0`` (253 and 258), which is inside the descriptor lead of 200
cycles (see Descriptor in the interface specification). The jump of the next slot runs while the
current slot's data symbols stream in. Until it is done, the ingest holds ``re_ready`` low at DMRS
pair 0. In resynchronization a matching DMRS pair 0 can be accepted earlier, and it then waits in the
port registers with ``re_ready`` low. Nothing is lost either way. The ingest counts a slot in
``late_descriptors`` when, before its jump is done:

- between slots, its own DMRS pair 0 (the head's expected tag, with the head valid) is offered. A
  pair offered while the queue is empty is counted once its descriptor has entered the queue, if the
  pair is still offered then.
- its DMRS pair 0 is accepted and waits in the port registers, in resynchronization or when the slot
  starts from the second descriptor.

For each antenna a, the descrambled pilot, the LS estimate and the smoothed estimate of pair m are::

    pI = yI sI + yQ sQ          pQ = yQ sI - yI sQ                      (14 bits, exact)
    ls[m] = rs(181 p, 8, 12)                                            (181/256 ~ 1/sqrt 2)
    sm[m] = rs(ls[m-1] + 2 ls[m] + ls[m+1], 2, 12)   with ls[-1] = ls[0], ls[96] = ls[95]

Note that ``p`` needs 14 bits, because ``y`` at -2048 in both components with both signs negative
gives 4096. Each component is handled alike. The estimate of subcarrier 2m (lane 0, address m) is
``sm[m]``. The odd subcarrier 2m+1 (lane 1, address m) is interpolated::

    h = rs(sm[m] + sm[m+1], 1, 12)    for m < 95
    h = sm[95]                        for m = 95

The weight of the subcarrier is the estimate's power over both antennas::

    wt = ru(h0I^2 + h0Q^2 + h1I^2 + h1Q^2, 8, 16)

The estimate SRAM word of lane L at address m holds ``h0I`` [11:0], ``h0Q`` [23:12], ``h1I`` [35:24],
``h1Q`` [47:36] and ``wt`` [63:48].

The writes trail the DMRS input by D = 10 cycles. The first reads of data symbol 1 would meet the last
writes, so the estimator keeps the words of pairs 0 to 8 of each lane in bypass registers as well, and
symbol 1 reads those pairs from them. A macro does not see a read and a write in the same cycle. The
estimate outputs are registered after the bypass multiplexer, at edge 2. The squares of the weight
and the residual noise sums are kept in carry-save form until their final add.

For the tracker, pair m belongs to subband ``b(m) = floor(m SBG / 96)`` (12 pairs at SBG 8). Per
subband and antenna the estimator forms the exact sum of the smoothed estimates and the residual
noise::

    S_b,a = sum over m in b of sm_a[m]                  (17 bits signed per component)
    r_a[m] = ls_a[m] - sm_a[m]                          (13 bits, exact)
    N_b = ru(sum over m in b, a and both components of r^2, 6, 16)

Tracker
~~~~~~~

The tracker keeps, per source s, ``ref_valid``, ``ref_slot`` (8 bits), ``ref_k0`` (9 bits),
``ref_start`` (4 bits) and ``loop_init``. Per source and subband it keeps the previous slot's sums R
(4 x 17 bits), the phase step ``est`` and the loop integrator ``integ`` (16-bit signed each, in units
of 2^-20 of a full turn), the filtered noise ``nf`` (16-bit unsigned) and the gain of the tracker's
last phasor write to the entry (12 bits). Angles are 16-bit binary angles, with a full turn of 2^16.

A slot of source s is a first slot when any of these holds:

- ``ref_valid[s]`` is 0 (after a compute reset, or after a slot of s was abandoned inside its DMRS
  symbol),
- ``slot - ref_slot[s]`` is not 2 modulo 256,
- ``k0`` differs from ``ref_k0[s]``,
- ``start_symbol`` differs from ``ref_start[s]``.

The last two are there because a slot with another first CRB or DMRS symbol has no phase relation to
the stored sums. In a first slot, for each subband:

- R takes ``S_b`` and ``nf`` takes ``N_b``, the slot's own residual,
- ``est`` and ``integ`` are cleared and ``loop_init[s]`` is set, so the next measurement starts the
  loop,
- all its data symbols get the phasor (2047, 0) and the gain ``inv(nf)``.

``ref_valid``, ``ref_slot``, ``ref_k0`` and ``ref_start`` then take the slot's values. The gain of a
first slot therefore comes from its own DMRS, and the configured ``init_gain`` is used only when that
residual is zero.

In a following slot, for each subband, the correlation with the previous slot is taken and
normalized to 16 bits::

    C = sum over a of conj(R_a) S_a                     (exact, complex)
    k = smallest value in 0..24 with C_I >> k and C_Q >> k both in 16-bit signed range
    x = C_I >> k        y = C_Q >> k
    theta = cordic_vector(x, y)                         (16-bit binary angle)
    meas = rs(theta x 37449, 16, 16)                    (37449 ~ 2^20 / 28)

The DMRS symbols of one source are 28 symbols apart, so ``meas`` is the phase step per symbol. At
30 kHz subcarrier spacing they are 1 ms apart, and the step is unambiguous for offsets within
500 Hz either way. The PI loop then closes on ``meas``::

    loop_init[s] = 1:   est = meas, integ = 0
    otherwise:          err = meas - est                                     (17 bits)
                        integ = clamp16(integ + (err >> ki_shift))
                        est = clamp16(est + (err >> kp_shift) + integ)      (new integ)

The shifts are arithmetic and do not round. The noise filter and the gain follow::

    nf = clamp(nf + ((N_b - nf) >> nf_shift), 0, 65535)      (17-bit signed difference)
    gain = inv(nf) = init_gain          if nf = 0
                   = min(4095, f(nf))    otherwise, f(nf) ~ 2^16 / nf

``f`` is the linear mode of the CORDIC (see CORDIC below). R then takes ``S_b``, and
``loop_init[s]`` is cleared after the slot. The gain is the inverse noise power, so the combine is
maximum-ratio across slots, and the weight carries the combined SNR into the LLR scale.

The phasor of data symbol d (1 to ``nsym``) corrects the drift since the DMRS::

    phi = -((est x d + 8) >> 4)          wrapped to 16 bits, a binary angle
    (pI, pQ) = cordic_rotate(phi)         Q1.11, angle 0 gives (2047, 0)

The register-file entry ``e = s SBG + b`` holds ``pI`` [11:0], ``pQ`` [23:12] and the gain [35:24].
The entries of data symbol 1 for all subbands are written within the phasor latency limit. Entry
(s, b) for symbol d+1 is written after the lanes' last read of subband b in symbol d and before their
first read of subband b in symbol d+1. We plan to write it when the ingest passes the first pair of
subband b+1 of symbol d, and the last subband's entry with pair 0 of symbol d+1. These rewrites take
the gain from the tracker's own copy and never read the register file. A register-port write of an
entry (``RF_PHASOR`` with ``RF_GAIN``) therefore holds only until the tracker's next write of that
entry. The tracker also measures the phasor latency of each slot for ``PHASOR_LAT``.

The tracker copies ``init_gain`` and the three shifts into registers of its own in the cycle after
the slot's DMRS pair 0 is accepted (``slot_config_take``), also when the ingest holds the slot start
for its jump, and uses the copies for the whole slot. A register-port write reaches the
configuration registers no earlier than the third ``clk`` edge after ``cfg_req`` rises, so a write
whose request rose after the acceptance never applies to that slot. After a register-port reset
alone, the reset configuration applies from the next slot.

The last subbands of a slot leave the estimator up to 7 cycles after the next slot's DMRS pair 0, and
then pass the tracker's pipeline for about 40 more. Each of them is processed with its own slot's
source, first-slot and loop-start flags, ``init_gain`` and shifts. The ingest keeps a slot parity that
turns with each slot start, the estimator carries the source and the parity of every DMRS pair down to
its subband result, and the tracker keeps these values for the two newest slots by parity and carries
them with the subband to the loop update. A descriptor enters the queue only once the slot two before
it has left, and its Gold jump takes at least 50 cycles, so the older slot's values are never replaced
while its subbands arrive. A slot counts as abandoned
inside its DMRS symbol when the next slot starts before its DMRS pair 95 was accepted.

CORDIC
~~~~~~

One pipelined CORDIC serves the tracker in three modes: vectoring for the correlation angle, rotation
for the phasors and linear for the inverse noise. It runs 14 iterations in 9 stages and takes one
operation per cycle, with 10 cycles from input to output. The first 4 stages have one iteration each.
Each of the other 5 has two iterations and one carry-propagate add, because the two directions of the
second iteration are summed while the sign of the first is found.

Internally x and y are 20-bit and z is 18-bit signed values. In vectoring and rotation z is an angle
with a full turn of 2^18. Each mode sets a start value of (x, y, z), runs iterations 0 to 13 and
narrows the result from the values after iteration 13. Iteration i is::

    d = +1 if y < 0 (vectoring, linear) or z >= 0 (rotation), else d = -1
    x' = x - d (y >> i)                 (linear: x' = x)
    y' = y + d (x >> i)
    z' = z - d a(i)
    a(i) = round(2^18 atan(2^-i) / 2 pi)        vectoring and rotation (32768 down to 5)
    a(i) = 2^(16 - i)                           linear

After each iteration x' and y' are wrapped to 20 bits and z' to 18 bits (two's complement).

Vectoring, ``theta = cordic_vector(x0, y0)`` for 16-bit signed x0 and y0, returns the binary angle of
(x0, y0) in any quadrant. A vector in the left half-plane is first turned by a half turn, and its bits
are inverted instead of negated to keep an adder out of the first stage::

    x0 >= 0:   (x, y, z) = (4 x0, 4 y0, 0)
    x0 < 0:    (x, y, z) = (-4 x0 - 1, -4 y0 - 1, -2^17)
    theta = (z + 2) >> 2                wrapped to 16 bits

Rotation, ``(pI, pQ) = cordic_rotate(phi)`` for a 16-bit binary angle phi (signed), starts from the
inverse of the CORDIC gain K. An angle in the left half-plane, where bits 15 and 14 differ, is turned
by a half turn, and the start is negated::

    K = product over i = 0..13 of sqrt(1 + 2^-2i)  (about 1.6468)
    c = round(2^17 / K) = 79594
    phi[15] = phi[14]:   (x, y, z) = (c, 0, 4 phi)
    otherwise:           (x, y, z) = (-c, 0, 4 phi2)      phi2 = phi xor 0x8000, as 16-bit signed
    pI = rs(x, 6, 12)        pQ = rs(y, 6, 12)

So angle 0 gives (2047, 0). Linear, ``f(nf)`` for a nonzero filtered noise, divides by the noise
after normalizing it to a 16-bit mantissa::

    e = floor(log2 nf)                  (0 to 15)
    mant = nf << (15 - e)               (2^15 to 2^16 - 1)
    (x, y, z) = (8 mant, 2^18, 0)
    f(nf) = rs(z, e, 18)                (about 2^16 / nf)

Per slot and subband the tracker issues one vectoring, one linear and 12 rotations. At SBG 8 a
subband finishes every 12 cycles of the DMRS symbol and needs three issues, and during a data symbol
the 8 rotations for the next symbol take 8 of its 96 cycles, so one CORDIC is enough.

MRC lane
~~~~~~~~

Each lane takes the RE's two antennas ``y0``, ``y1``, the estimate word (``h0``, ``h1``, ``wt``) and
the register-file entry (``pI``, ``pQ``, gain)::

    mI = h0I y0I + h0Q y0Q + h1I y1I + h1Q y1Q          (conj(h0) y0 + conj(h1) y1, 26 bits)
    mQ = h0I y0Q - h0Q y0I + h1I y1Q - h1Q y1I
    mrc16 = rs(m, 10, 16)
    c = rs(gain x p, 11, 13)                            (per component, no conjugate)
    num = rs(mrc16 x c, 12, 18)                         (complex product, exact before rounding)
    wslot = ru(wt x gain, 12, 16)

The phasor already is the correction exp(-j step d), so it is used as it is. Conjugating it would
double the drift instead of removing it. The weight takes the gain only, because the phasor has unit
magnitude. ``c`` is formed from the register-file output while the MRC products are computed, so only
one complex product follows the MRC sum.

Combiner
~~~~~~~~

The combiner keeps the running numerator and weight of each RE of the block in five ``fakeram_256x128``
macros (1,152 words, 16 RBs by 12 data symbols)::

    w = 96 (d - 1) + m          bank = w mod 5          address = w div 5 (at most 230)

A word holds lane 0 in bits [63:0] and lane 1 in [127:64]. Per lane, bits [21:0] are the numerator I,
[43:22] the numerator Q and [63:44] the weight (unsigned 20 bits). The bank and address are kept as
running counters checked against the tags. Reads and writes are at most two words apart, so they
do not meet in one bank. The one 128-bit read register sits after the bank multiplexer, since one bank
is read per cycle.

A 12-bit symbol mask marks the data symbols that hold sums of the current block. It is cleared by a
compute reset, by a tag error and at the first data pair of a slot with ``new_block`` set. Bit d-1 is
set when the slot's symbol d has been written back. A pair of symbol d reads zero when bit d-1 was
clear at the start of that symbol. A first slot with fewer symbols, or a reset in mid-block, leaves no
old sums in the combine.

The combine RV is set to the slot's ``rv`` at the first data pair of a slot that has ``new_block`` set,
or that is the first after a reset or tag error (mask clear and no RV held). A slot with another
``rv`` is a bypass slot. It neither reads nor writes the SRAMs, the slot's ``num`` and ``wslot`` go to
the demapper, and its LLRs carry the bypass flag. The sums are::

    numI' = rs(numI + num I, 0, 22)       numQ' alike
    w' = ru(w + wslot, 0, 20)

The accumulators are sized for 16 repetitions at the largest possible slot weight of 65,535. The
weight sum reaches 16 x 65,535 = 1,048,560 of 1,048,575, so it cannot saturate before the 17th, and
16 x 2^17 fits the 22-bit numerator. With 12-bit inputs the smoothed estimate reaches at most about
(2047, 848) per antenna and a slot weight at most 38,345, so at full scale the weight sum saturates
first, at the 28th repetition. Past saturation the sums are clamped. The demapper gets the new sums
of each lane.

Normalization and demapper
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each RE of the lane, with weight ``w`` and numerator ``num``::

    w = 0:  all LLRs are 0
    e = floor(log2 w)                                     (0 to 19)
    mant = w << (11 - e)   if e <= 11,   w >> (e - 11)   otherwise  (truncating, 2048 to 4095)
    r = floor(2^23 / mant)                                (13 bits, 2048 to 4096)
    xhat = rs(num x r, e, 12)                             (per component, Q2.10, 1.0 = 1024)

The metrics follow the Gray mapping of 3GPP TS 38.211, section 5.1, with ``xI`` and ``xQ`` the two
components of ``xhat``. They are exact and then taken through ``rs(., 0, 12)``:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Modulation
     - Metrics
   * - QPSK
     - b0 = xI, b1 = xQ
   * - 16QAM
     - A2 = 648. b0, b1 as QPSK, b2 = A2 - abs(xI), b3 = A2 - abs(xQ)
   * - 64QAM
     - A4 = 632, A2 = 316. b0, b1 as QPSK, b2 = A4 - abs(xI), b3 = A4 - abs(xQ),
       b4 = A2 - abs(A4 - abs(xI)), b5 alike with xQ
   * - 256QAM
     - A8 = 628, A4 = 314, A2 = 157. b0, b1 as QPSK, b2 = A8 - abs(xI), b3 = A8 - abs(xQ),
       b4 = A4 - abs(A8 - abs(xI)), b5 alike with xQ, b6 = A2 - abs(A4 - abs(A8 - abs(xI))),
       b7 alike with xQ

The constants are the decision thresholds of the normalized constellations at 1.0 = 1024 (for
example 2/sqrt 10 x 1024 = 648). The LLRs are scaled by the combined weight and the descriptor's
scale::

    G = ru(w x llr_scale, 10, 12)
    LLR_k = rs(metric_k x G, 14, 6)


Register file
-------------

The register file holds 2 x SBG entries of 36 bits in flops, without reset. It sits between the two
lanes, next to the tracker's corner.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Port
     - User
     - Behaviour
   * - R0
     - lane 0
     - combinational from the flops with write-through, registered at the lane input
   * - R1
     - lane 1
     - as R0
   * - R3
     - register port
     - combinational with write-through
   * - W0
     - tracker
     - one entry per cycle
   * - W1
     - register port
     - one entry per cycle, wins over W0 on the same entry

A read of an entry written in the same cycle returns the new data. Each entry has a clock gate,
enabled by a W0 or W1 hit. The tracker reads nothing from the register file, because it keeps its own
copy of each entry's gain.


Register port
-------------

The ``reg_clk`` side captures ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` in ``reg_clk`` flops on the
edge at which it first sees ``cfg_req`` high with ``cfg_ack`` low, and then raises a request
flop. Only that flop crosses into ``clk``, through a two-flop synchronizer. The captured fields cross
as held data, qualified by the synchronized request, so an access cannot be performed before its
data has arrived. No ``clk`` flop takes a held field but under the access itself (a clock gate or an
enable that follows the synchronized request): the register file's read port R3 decodes its index
from the held address without a register, so that no flop samples the address while it changes. The
access is done once in ``clk``, and a ``clk``-side acknowledge flop crosses back
through two flops into ``reg_clk``, where ``cfg_rdata`` is captured as held data and ``cfg_ack``
raised.

The ``clk``-side handshake flops, the configuration registers and the status counters are reset by
``reg_rst_n`` synchronized into ``clk``, not by ``rst_n``. A compute reset alone therefore cannot cut
an acknowledge short or repeat an access. While the compute domain is in reset, a pending access
waits and is performed once afterwards.


Resets
------

- ``rst_n`` passes through two ``clk`` flops, for both edges, and becomes ``rst`` (active high,
  synchronous) for the ``clk``-domain control flops.
- ``reg_rst_n`` passes through two ``reg_clk`` flops for the ``reg_clk`` side, and through two ``clk``
  flops for the ``clk``-side handshake, configuration and status.
- No flop has an asynchronous reset. In functional operation a raw reset reaches only the
  synchronizers and the gates of the port handshakes (see Reset gating in the interface
  specification).
- In test mode (``test_mode`` at 1) the internal resets follow the pins directly. ``rst`` is
  ``~rst_n`` and both register-port resets are ``~reg_rst_n``, because the synchronizer stages are
  not on the scan chains. In functional operation ``test_mode`` must be 0.

The minimum lengths of the interface cover the synchronizer (two edges) and at least one edge of
synchronous reset in each domain that the reset clears. The clock gate of a unit is forced on by its
reset, so a gated unit resets even while idle. ``reg_rst_n`` at its minimum gives the ``clk`` side
about 20 edges.

A compute reset alone drops everything in flight, empties the descriptor queue, puts the ingest into
resynchronization, clears ``ref_valid`` of both sources and the combiner's mask and RV, and empties
the LLR FIFO. A register-port reset alone returns the handshake to idle and the configuration and
status to their reset values, while the datapath keeps running.


Clocks and test
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Clock
     - Mode
     - Period
     - Notes
   * - ``clk``
     - func
     - 1.017 ns
     - compute, everything but the ``reg_clk`` side of the register port
   * - ``reg_clk``
     - func
     - 5.0 ns
     - register port, asynchronous to ``clk``
   * - both
     - shift
     - 10.0 ns
     - scan shift, ``scan_en`` and ``test_mode`` at 1

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. No clock group is declared between
the two functional clocks. Each path between them is a synchronizer input or held data, and each is
bounded with ``set_max_delay`` of one ``clk`` period, ignoring clock latency, with no hold check. Held
data is captured no later than the request that qualifies it and is read two synchronizer cycles
after that request rises, so this bound keeps it stable when it is read. The raw reset paths have
the bounds given under Reset gating in the interface specification, and the reset inputs of the
synchronizers are bounded at one ``clk`` period.

Clock gating
~~~~~~~~~~~~

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the ``clock_gate`` wrapper, instantiated in the RTL
per unit and per wide register group (about 16 flops or more with one enable). The wrapper's enable is
the group's enable ORed with the unit's synchronous reset, and its test enable (SE) is ``scan_en``.
Planned gates are the estimator, each lane's stage groups, the tracker's per-subband state, each
register-file entry, each LLR FIFO entry, the combiner and demappers, and the configuration registers.

Synthesis infers no clock gates. Yosys and the platform's gate map tie the test pin to 0, which would
make a gated register shift only when its enable happens to be 1. A gate on the enable alone would
also keep a synchronously reset register from resetting.

Scan
~~~~

Full scan covers all flops but the synchronizer stages (``sync_stage1`` and ``sync_stage2``), which
stay out so that each stage feeds only the next one. There are 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. Chain 0 holds the ``reg_clk`` flops (under 100) and chains 1 to 15 share the
``clk`` flops. The trial placement at SBG 16 had 15,200 flops, about 1,000 a chain, so a shift through
the longest chain takes about 10 us at 10 ns. Chains are stitched by location after global
placement, which keeps scan wires short, and the scan hold buffers are added in repair.

In ``func`` both clocks run at their functional periods with ``scan_en`` and ``test_mode`` at 0. In
``shift`` both run at 10 ns with ``scan_en`` and ``test_mode`` at 1. The shift constraints hold
``test_mode`` and the scan flops' SE pins at 1 by case analysis and leave the clock gates' SE out of it,
because OpenSTA passes no clock through a gate whose SE is held at 1. A scan shift simulation on the final netlist runs through each chain.

As built at SBG 8 there are 15,168 scan flops. Chain 0 holds the 58 ``reg_clk`` flops and chains 1 to
15 hold 1,007 or 1,008 ``clk`` flops each, so a shift through the longest chain takes 10.08 us. Each scan
port has a buffer of its own. Chains are stitched in clock-group order at placement, when a clock
gate's registers still share one net. Once the tree is built, the tree stage orders the flops of each
gate group by leaf, and the leaves by their clock arrival at SS, latest first, keeping every chain's
length and every group's place in the chains. A link between two leaves of one gate then launches no
earlier than it captures, and most links join flops of one leaf. Each chain's two ends are then
taken from free flops near the port registers' mean clock arrival (Clock tree, below). The stage
writes the final chain order, which the scan shift simulation reads.

A scan link from the ``QN`` of one ``SDFH`` to the ``SI`` of the next has only 15 to 20 ps of hold
slack at FF, so the flow's hold margin of 20 ps would buffer nearly every link. That margin covers the
gap between the estimated wires of the tree stage and the routed ones. For links between two flops of
one leaf the gap was at most 9.6 ps on the fifth route (routed hold against its estimate, path by path),
while links between two leaves of one gate lost up to 18.6 ps. The links within one leaf are therefore
repaired with a margin of 10 ps, in a step of their own after the tree stage's and global route's
repair, and every other endpoint keeps 20 ps. Where a later stage changes such a path's cells the gap
reached 15.2 ps. Two guards cover that: global route repairs the class again on its own parasitics,
and the ECO stage undoes any threshold-voltage swap that takes fast-corner hold below 2 ps.

SRAM inputs want 50 ps of hold, and their writers sit behind clock gates whose nets the tree stage
estimates at 1.5 to 2 times their extracted capacitance. On the eighth route the writers' clocks
therefore arrived 23 to 28 ps earlier routed than estimated, and the worst SRAM input lost 27.1 ps
from global route. SRAM inputs are repaired at 30 ps, by a hold uncertainty on the SRAM clock pins that
exceeds the clock's own by 10 ps while the stages repair.

Hold is repaired with the platform's ``HB`` delay cells (barred elsewhere with every ``*xp*`` cell),
which give a link the delay of one to three ``BUFx2`` in one cell.

Clock tree
~~~~~~~~~~

The tree builder makes the ``clk`` and ``reg_clk`` trees from ``BUFx12``, ``BUFx8`` and ``BUFx4``
with leaf clusters of at most 25 um. Clock wires are estimated on M5. On the ninth route (release
1.2), ``clk`` reaches its registers (14,736 scan flops and the synchronizer stages) through 172 of the
174 clock gates. At the tree stage (SS, estimated wires) the 963 free
registers see insertion delays of 408 to 570 ps, and the means of the gated branches lie between
48 ps below and 22 ps above the free registers' mean. Registers that the builder leaves on a net that
also drives its buffers are moved to the nearest leaf below. The builder also leaves some leaf buffers
where their branch splits, beside the clock gate, up to 64 um from their registers. A leaf buffer
with a register more than 30 um away, outside any 25 um cluster, is therefore moved to the centroid
of its sinks before timing repair (73 of 1,314 leaves on the sixth route). The long wire then loads
one buffer input in place of the registers. On the sixth route the worst register clock slew at TT
was 41.5 ps against the limit of 60 ps. The port registers must stay within
50.85 ps of their mean clock arrival, which bounds how far a branch with port registers may drift.
The tree stage holds them near that mean at SS on estimated wires. In the functional mode each scan
chain's first and last flops are port registers too (through ``scan_in`` and ``scan_out``), so every
chain begins and ends on a free flop whose leaf lies near the mean of the functional port registers,
the one nearest its scan port. The branch and leaf buffers of a free leaf with a port register more
than 15 ps after the mean are upsized to ``BUFx16f`` where that brings it earlier, and a free port
register still more than 15 ps from the mean moves to a free leaf within 6 ps of it and 40 um away.
Before global routing, a free leaf still more than 30 ps late takes its input one or two levels higher
up its tree, whichever brings it nearest the mean. Gated branches keep the builder's balance.


Physical plan
-------------

Outline
~~~~~~~

The outline is a 2:1 rectangle at 52% starting utilization, counting cells and macros over the core.
The plan's estimate of 9,000 um2 of cells gave a core of about 254 x 127 um. The outline is fixed at
RTL freeze (commit 216e5e6, SBG 8) from that RTL's synthesized cell area of 16,669.5 um2, counted in
the floorplan before the scan swap. The register-port change that sign-off's crossings check called
for (commit b5a7723, now the frozen RTL) synthesizes to 16,644.0 um2, 52.0% of the same core, so the
outline stands. With the macros::

    5 x 16.72 x 84   = 7,022.4 um2      (fakeram_256x128)
    2 x 16.72 x 21.6 =   722.3 um2      (fakeram7_128x64)
    total              7,744.7 um2

    core area = (16,669.5 + 7,744.7) / 0.52 = 46,950 um2
    height = sqrt(46,950 / 2) = 153.2 um     width = 306.4 um

Rounded to whole rows (0.27 um) and sites (0.054 um), the core is 306.18 x 153.09 um (567 rows) at
52.1%. With a 2.16 um margin on each side the die is 310.50 x 157.41 um, or 0.0489 mm2.

Floorplan
~~~~~~~~~

::

     north: desc | RE lane 0 | RE lane 1 | LLR lane 0 | LLR lane 1
     +--------------------------------------------------------------+
     | ingest, estimator   | MRC lanes 0 and 1 | normalization and  |
     |                     | register file     | demapper, LLR FIFO |
     |---------------------|  between lanes    |--------------------|
     | tracker, CORDIC     | estimate SRAMs    | 5 combiner SRAMs   |
     | register port, CDC  | (2 x 16.7 x 21.6) | (16.7 x 84 each),  |
     |                     |                   | pins to channels   |
     +--------------------------------------------------------------+
     west: clocks, resets, register port, scan

- Data moves west to east along the north half, from the RE pins to the LLR pins. The memories lie
  south of the logic that uses them.
- The five combiner SRAMs stand upright along the south edge of the east part, flush with the core
  edge. Their pins are all on one edge on M4, so none is rotated by 90 degrees. Two mirrored pairs (MY
  on the west, R0 on the east) face a shared pin channel each, and the fifth (R0) has a separate
  channel on its west side. Each channel is planned at about 8 um, which leaves room for about five hold
  buffers per SRAM input. The row is about 106 um wide and 84 um high.
- The two estimate SRAMs stand upright at the south edge under the lanes, as a mirrored pair with
  their pins facing a shared channel below the register file.
- The register file is expected between the two lanes, since its read ports R0 and R1 feed one lane
  each. The global placer finds that place from the connections. Placement regions
  that held the lanes' and the register file's registers there were tried and left out, because the
  repair and hold buffers of those registers, which join no region, crowded the regions' edges and
  global routing did not converge.
- The floorplan script finds the macros by query and places them from these rules, with a halo
  around each macro.
- The SRAMs' clock pins join the register tree after clock tree synthesis, so that the macros are not
  clocked far ahead of the flops as the builder's own macro tree would clock them. Each SRAM gets a
  leaf buffer of its own beside its clock pin, and its clock must lead the registers that write it,
  because the SRAM's input hold is 50 ps. Until the seventh route the leaf buffer was fed from the
  ungated tree two levels above a flop leaf, up to 220 um away without a repeater, and the five combiner
  SRAMs' clocks came 50 to 73 ps after the free registers at SS. Their inputs then took about 1,800 hold
  buffers. Now the leaf buffer is fed through a tap buffer beside its source's driver and repeaters at
  most 50 um apart, from the deepest net on the path from the tree's root to the SRAM's nearest free
  leaf that lets the SRAM clock lead that leaf by 100 ps at SS. The read data leave the SRAM 218 ps
  after its clock in its typical-only view, so the read paths lose no hold.

Pins
~~~~

The wide interfaces share the north edge in the front end's and decoder's order, and the clocks,
resets, register port and scan pins are on the west edge (see Pin order in the interface
specification). That is 298 pins north and 113 west. North pins are planned on M5 and west pins on
M4. Each bus is spread over the stretch of edge above the unit that takes or drives it, which needs
far less than the edge length at the M5 pitch of 0.048 um.

Power grid
~~~~~~~~~~

The grid uses M1 and M2 followpins on the rows and vertical M9 straps, 1.6 um wide at 8 um pitch per
net, with VDD and VSS 4 um apart. A stack of single cuts (V2 to V8) joins each rail to every strap of
its net that crosses it, and the same stacks join the SRAMs' M4 supply rows to the straps. Signals
route on M2 to M7. From M3 to M7 the supply holds only the stacks' landing pads, one track wide on
each layer, so one M7 track in every 4 um goes to power. The M9 straps are the block's supply pins.

There are no M8 straps. M8 runs parallel to the rails, so a strap there covers rails of both nets,
and pdngen makes no stack through a layer that holds a strap of the same grid. Narrow M8 straps added
in a second grid after the stacks left the drop unchanged. The straps stay below 1.805 um, above
which the technology wants two cuts in every via to them (M9 MINIMUMCUT).

The budget is 3% static drop per rail. We take it at the slow corner's 0.63 V, 18.9 mV, which is the
smaller one, and the current at 0.7 V, which is the larger one. The power figures are estimates:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Part
     - Power
     - Source
   * - five ``fakeram_256x128``
     - 12.5 mW
     - 2.5 mW each, typical-only view
   * - two ``fakeram7_128x64``
     - 2.0 mW
     - 1.0 mW each, typical-only view
   * - logic and clock tree
     - 12 mW
     - estimate for the planned 51,000 cells at 983 MHz, low for the measured count
   * - total, with margin
     - 30 mW
     - 43 mA per rail at 0.7 V

The densest spot is the combiner SRAM row, 2.5 mW over 16.72 x 84 um, or 2.6 uA/um2. We assume that
current enters the M9 straps only at the core's north and south edges, which is the worst case. A
strap of width w at pitch P per net, loaded uniformly over its height H and fed at both ends, drops
at most::

    dV = J rho P H^2 / (8 w)

The platform gives no resistance for M8 and M9, so we take rho = 0.4 ohm per square, the value of its
M7 figures (12.5 ohm/um at 0.032 um), as an upper bound. With H = 151 um, the trial's core height::

    dV = 2.6e-6 x 0.4 x 151^2 / 8 x (P / w) = 2.96 mV x (P / w)

With 1.6 um straps at 8 um pitch per net this bound is 14.8 mV in M9. The rest is small:

- A via stack from M2 to M9 has seven single cuts, about 81 ohm with the platform's via figures. It
  feeds 8 um of one followpin pair, about 3 uA, so it drops 0.25 mV.
- The M1 and M2 followpins (0.018 um each, about 28 ohm/um together) between two straps 8 um apart
  drop 0.1 mV.
- The stacks from the straps to the SRAMs' M4 supply stripes (0.768 um pitch per net) carry about
  16 uA each and drop under 1 mV.

The total is under 16.2 mV per rail, about 86% of the budget for the planned 30 mW. The measured
workload power is about 2.5 times that, so with the current entering only at the core's edges the
bound would exceed the budget. The block therefore relies on the chip feeding the M9 straps along
their length, which is how sign-off judges the drop (fed over the block's top-layer pins). The
straps take 40% of M9. The power-grid check on the final layout and the static drop at the
workload's power decide.

Timing plan
~~~~~~~~~~~

- Setup is closed at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and FF.
- The SRAMs have a typical view only, so their timing carries a 10% derate.
- Synthesis maps LVT and RVT first. SLVT is allowed on at most 25% of the cells, for the product
  trees, the reciprocal and the CORDIC stages.
- On the routed database the ECO stage first moves cells on failing setup paths to a faster flavour,
  then clock cells on the launch branch of failing paths to a faster one and on the capture branch of
  paths below 3 ps to a slower one, and last moves data-path cells with at least 30 ps of setup slack to
  a slower flavour, for power, as long as setup at SS and hold at both corners keep their values. It
  moves them in rounds of up to 4,000 cells; a round that costs setup or hold gives back each of its
  cells that acts on a failing path, as a cell of the path, a load on it or the driver of a side input.
- The known long paths are the 12x12 and phasor products, the reciprocal, the register-file read into
  the lanes, the combiner add after the SRAM read (218 ps clock to output, the bank multiplexer, a
  22-bit add and saturation, 50 ps setup), and the LLR FIFO pop driven by ``llr_ready``.
- They are fixed in the RTL before placement, until placed timing at SS with scan, clock gates, OCV
  and uncertainty is within about 5% of the period.


Release 1.3
~~~~~~~~~~~

Release 1.3 changes the ingest's resynchronization (interface specification, Resynchronization, from
release 1.3) and mends three faults of release 1.2: the late-descriptor count, the tracker's use of
``GAIN_INIT`` and ``LOOP`` and its per-symbol rewrite of the gain. It is laid out afresh from its RTL
with the flow of release 1.2.

- The resynchronization adds no register. Its logic is a module of its own, ``eq_resync``, fed by the
  ingest's queue and sequencer state and driving five of its controls. Dropping a head needs only the
  queue (``entry_valid``, ``entry_issued``, ``read_pointer``), because a slot that has not started has
  its sequencer at rest. A drop is counted through the tag error pulse, which also restarts the
  combine, and a start from the second descriptor reuses the held start (``start_pending``). The
  ingest's ``done_now`` loses ``jump_start`` too, since a head dropped after its jump leaves
  ``jump_done`` set, and the port registers take pair 0 with a start from the second, since a
  cut-short slot leaves its pair count behind.
- The tracker's snapshot of ``GAIN_INIT`` and ``LOOP`` adds 24 registers, its own gain per entry
  12 x 2 x SBG (192 at SBG 8), and the ingest's take pulse one. They join the scan chains and the
  clock tree like every other register.
- The ingest's slot fields (source, slot, ``k0``, start symbol, ``nsym``) follow the head while no slot
  runs and hold from the slot's start, so the enable of their clock gate is the ``started`` register.
  An enable formed from ``re_tag`` through the tag check reached that gate, which sits near the root of
  its branch, 189 ps later than a register's port budget allows.
- Two sign-off configurations judge the one layout and share ``signoff/sapodilla_eq.common.toml``:
  ``signoff/sapodilla_eq.toml`` with the locked bench's twelve runs, and
  ``signoff/sapodilla_eq_resync.toml`` with the ten resynchronization runs beside the workload and
  register traffic runs (a bench has at most twelve runs). The second carries a fault that puts back
  release 1.2's resynchronization, which its runs must catch.
- The resynchronization was first built as a functional ECO on release 1.2's final database, with
  81 gates and no moved cell. Its patches, scripts, make rules (``mk/eco.mk``) and sign-off
  configurations stay in ``eco/`` and ``signoff/``, outside the build and CI, and run at commit
  179004b (``runs/functional_eco.rst``).


Measured figures
----------------

The bench figures come from ``signoff run --only lock,design,bench`` on commit 216e5e6, and the unit
figures from the unit tests on the same commit. The cell counts and area come from the trial
placement of commit a8508ed at SBG 16 and have not been measured at SBG 8 yet. Figures that rest on
the SRAMs' typical-only timing views are estimates.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Figure
     - Value
     - Measured by
   * - RE-to-LLR latency
     - 18 cycles with ``llr_ready`` high, 20 under backpressure (limit 20)
     - bench ``FIGURE re_latency``, every run, and the ``backpressure`` run (seed 3)
   * - throughput
     - one pair per cycle (2,000 RE per 1,000 cycles)
     - bench ``FIGURE re_per_kcycle``, ``workload`` run
   * - phasor latency
     - 41 cycles, 42 under backpressure (limit 44)
     - bench ``FIGURE phasor_latency`` and ``PHASOR_LAT``, every run
   * - LLR FIFO depth
     - 20 entries and the output register, credit limit 18
     - RTL of 216e5e6, ``eq_llr_output`` unit test
   * - estimate write lag D
     - 10 cycles, bypass registers for pairs 0 to 8
     - RTL of 216e5e6, estimator unit test
   * - Gold jump
     - 51 cycles at ``k0`` 0, 66 at 20, 150 at 259, 159 at worst
     - estimator unit test
   * - CORDIC latency
     - 10 cycles, one operation per cycle
     - CORDIC unit test
   * - cells at synthesis
     - 121,308 at SBG 16
     - trial placement, a8508ed
   * - cells as placed
     - 139,944 at SBG 16
     - trial placement, a8508ed
   * - cell area
     - 15,905 um2 at SBG 16
     - trial placement, a8508ed
   * - block power
     - not measured, 30 mW estimate
     - power on the workload run
