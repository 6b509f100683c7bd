Functional ECO: resynchronization past a lost slot
==================================================

Release 1.3 changes how the ingest resynchronizes after a lost, cut-short or out-of-line slot. Up to
release 1.2 the block waited for the head descriptor's own DMRS pair 0, so a lost head slot stopped
traffic until its tag came round again 16 slots later, and the stale descriptor was then used. The
change was made as an ECO on release 1.2's final database (the ninth route), with the frozen RTL and
scripts untouched (design specification, Release 1.3).

The rule
--------

From release 1.3 the slot tag of every pair that does not start the head is compared with the head's
and the second descriptor's, modulo 16 (interface specification, Resynchronization, From release
1.3):

- A DMRS pair 0 of the second's slot drops the head and starts the second's slot. This also holds for
  the DMRS pair 0 that cuts a slot short.
- Any other DMRS pair 0 whose slot comes 1 to 7 slots after the head's, or after the second's, drops
  the head, and so does any pair of the second's slot.
- Every other pair is dropped with the queue kept.

A dropped descriptor counts once in ``STATUS.tag_errors`` and restarts the combine. The rule holds
while consecutive slots are 1 to 7 slot numbers apart, modulo 16. The review of the rule (rows E1 to
E11 of the design review) found two faults that no block-side rule can remove (the 4-bit tag alias
and older slots after a compute reset); both are stated as conditions in the specification.

The netlist change
------------------

The patched RTL puts the rule into a module of its own, ``eq_resync``, between the estimator and the
tracker. Written into the ingest, the same change made synthesis map the estimator's four-element
arrays as two 24-bit words, so 48 flops and the registers behind them got other names than in
release 1.2's netlist, and the equivalence check failed (tool lines below). With the module placed
first or last, the estimator's or the tracker's arrays moved instead. Between the estimator and the
tracker, synthesis gives every register its release 1.2 name, and only the suffix of the seven port
registers of the pair count changes (``$_DFF_P_`` to ``$_SDFF_PP0_``), because they now load zero with
a start from the second.

``eco/resync_netlist.tcl`` adds 81 gates and no register, and removes no cell. Every new gate is
SLVT, because its paths start at the RE port's late inputs::

    resync: not-reset net net28805
    resync: 4 loads of _036096_ moved to resync_done_now_n
    resync: ingest.read_pointer D from _019460_ through resync_read_pointer_next
    resync: ingest.start_pending D from _019453_ through resync_start_pending_next
    resync: ingest.tag_error_pipe[0] D from _018770_ through resync_tag_error_next
    resync: ingest.late_pipe[0] D from _036104_ through resync_late_next
    resync: ingest.re_ready_reg D from _019470_ through resync_re_ready_next
    resync: ingest.entry_valid[0] D from _018781_ through resync_entry_valid_next_0
    resync: ingest.entry_issued[0] D from _018780_ through resync_entry_issued_next_0
    resync: ingest.entry_valid[1] D from _019462_ through resync_entry_valid_next_1
    resync: ingest.entry_issued[1] D from _019461_ through resync_entry_issued_next_1
    resync: ingest.data_pair\[0\]$_DFF_P_ D from ingest.expected_tag\[0\] through resync_port_pair_0
    ...
    resync: ingest.data_tag\[6\]$_DFF_P_ D from ingest.expected_tag\[6\] through resync_port_pair_6
    resync: 81 cells added
    resync: 138 nets to route again

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Group
     - Gates
     - Cells
   * - queue entry selects (``read_pointer``)
     - 10
     - 7 AO22 for the second's tag, valid and issued bits and the head's valid bit, 3 INV
   * - lead over the head
     - 16
     - 4 XOR2 and an OR4 (lead not zero), a borrow chain of 3 INV, 3 AND2, 2 XNOR2, 2 AO21, and an
       XOR2 for the lead's sign
   * - lead over the second
     - 11
     - 4 XOR2 and an AND4 (lead zero), 3 NOR2, 2 AO21 and an XNOR2 for the sign
   * - offered DMRS pair 0 and transfer
     - 7
     - 2 OR4, an OR3, a NOR3 and an AND2 on ``re_tag[11:0]``, an INV and an AND2 for ``re_transfer``
   * - lost head, start from the second, late count
     - 15
     - ``drop_head`` (an AO21 and an AND4 ahead of an AND3 that already carries the reset),
       ``start_second`` (AND5), ``done_now`` with ``~jump_start``, ``second_ready``, and the
       reset-qualified start and late events
   * - register inputs
     - 22
     - 5 on the D pins of ``read_pointer``, ``start_pending``, ``tag_error_pipe[0]``, ``late_pipe[0]`` and
       ``re_ready_reg``, 10 on the entries' valid and issued bits, 7 AND2 on the port registers' pair count

Layout
------

The fill comes out, the new gates start at the mean of their placed neighbours, and the detailed
placer moves only them (largest move 0.9 um), with every start cell locked. The 138 nets that gained
or lost a pin lose their wires, incremental global routing gives them guides, and detailed routing
routes them. The fill goes back after routing.

The router first ran as in the route stage, and its first pass ended at 1,425 markers on every trial::

    [INFO DRT-0199]   Number of violations = 1425.
    Metal Spacing      506    767      0      4      0      0      0      0
    Short                0     40      1     31      0     11      0      1

1,272 of them named a clock net, most against VDD or VSS on M1 and M2, on wires that the ECO had not
touched. With seven passes the second pass ripped up wires around them across the die and stood at
1,354 after 15 minutes, so it was stopped; with the first pass alone 83 shorts stayed on the new
routes. The clock nets' markers come from their non-default rules (double spacing), which the router
checks against the routed wires it reads, while sign-off's deck accepted the same wires on release
1.2. So the rules come off the 365 nets that carry one while the router runs, and go back after it::

    resync route: 365 nets without their non-default rule while routing
    [INFO DRT-0199]   Number of violations = 140.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

Timing
------

Timing is read before and after with the flow's extraction at both corners. A path belongs to the
change when it passes a new gate or a net that gained or lost a pin (``eco/timing_check.py``).

The first routed version (83 RVT gates) missed setup on the change by 223.4 ps: the path from
``re_tag[13]`` through the lead over the second and ``drop_head`` had 13 gates after the port's 407 ps
budget, and ``drop_head`` drove six loads 116.6 ps away. The second version forms ``drop_head`` in
three fewer levels, with the reset folded into it, and makes every new gate SLVT; it missed by 5.6 ps
at ``ingest.entry_valid[1]``, on the existing cone behind the spliced AND. The repair stage then moved
the ten cells of that path (the input buffer of ``re_tag[13]`` and nine gates of the cone) from RVT to
LVT::

    resync repair: before setup -5.6 ps (slow), hold 5.8 ps (fast)
    resync repair: round 0, 10 cells faster, setup 9.1 ps, hold 5.8 ps

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Check
     - Paths
     - Release 1.2 (flow extraction)
     - ECO, final
   * - setup at SS
     - through the change
     - +16.7 ps at ``ingest.symbol[1]``
     - +13.0 ps at ``ingest.symbol[1]`` (bound 3 ps)
   * - setup at SS
     - all others
     - +9.1 ps at ``tracker.cordic.stage[6].value[57]``
     - +9.1 ps, same endpoint (bound 9.1 ps)
   * - hold at FF
     - through the change
     - +14.6 ps at ``ingest.gen_entry[0].stored[42]/SI``
     - above the 2,000 worst endpoints (bound 2 ps)
   * - hold at FF
     - all others
     - +5.8 ps at ``combiner.banks[0]`` ``wd_in[37]``
     - +5.8 ps, same endpoint (bound 5.8 ps)

Equivalence
-----------

Sign-off's equivalence check compares the final netlist with the synthesis of the patched RTL,
register by register. On the placed database it failed three times before it passed:

- Named like their nets, the new gates stopped Yosys when it read the netlist::

      ERROR: Cannot add cell `\resync_dmrs_pair_0' because a signal with the same name was already created

- 124 of 14,848 registers differed: the script took the second descriptor's tag from bits 47:44 of
  the entry, where the slot's low bits are 43:40, and the change written into the ingest had renamed
  the estimator's array words::

      fail registers: 124 of 14848 registers' next states differ from the synthesised netlist
      note: 12 registers of the final netlist have no partner: estimator.ls[2][0], ...

- With the bits fixed, 108 differed, all in the estimator's arrays. A ``[[retimed]]`` entry for them
  changed nothing. Synthesis trials of the same change placed in different positions gave these
  differences in register names against release 1.2's synthesis: written into the ingest 86
  (estimator), module first 86 (estimator), after the ingest 86, last 226 (tracker), between the
  estimator and the tracker 14 (only the suffix of the port registers); the unpatched RTL in another
  folder gave none.
- With the module between the estimator and the tracker::

      PASS  equiv        6 of 6 items passed, 51 s

Sign-off
--------

``make signoff-eco RECORD=--record`` at commit 3107a4f signed off both configurations side by side on
the ninth route's database with the ECO applied (release 1.2's stages hash equal, so only the ECO's
stages ran before it):

- ``sapodilla_eq_eco`` (the locked bench's twelve runs): 27 checks pass, frozen and goals fail.
- ``sapodilla_eq_eco_resync`` (the ten new runs with the workload and register traffic runs, and the
  fault): 27 pass, frozen, goals and mutants fail. The fault that puts back release 1.2's logic makes
  the new runs fail (``PASS  faults  1 of 1``).

The frozen check found every kept item unchanged (ports, pins, pin order, outline, clock tree,
placement: 0 changes each), and failed only on its ``except`` entry for fill cells, which matched no
change: the fill went back exactly as it was. The entry is gone now. Its figures against the targets
set before the run:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Figure
     - Target
     - Measured
     - Verdict
   * - ``cells_added``
     - at most 160
     - 81
     - met
   * - ``cells_removed``
     - at most 80
     - 0
     - met
   * - ``cells_moved``
     - 0
     - 0
     - met
   * - ``cells_resized``
     - none set
     - 10 (the repair's swaps)
     -
   * - ``nets_rerouted``
     - at most 400
     - 507
     - missed (``signoff/pending``)
   * - setup at SS
     - at least 3 ps
     - +9.137 ps
     - met
   * - hold at FF
     - at least 2 ps
     - +5.825 ps
     - met

``nets_rerouted`` counts the 138 nets that gained or lost a pin and 369 neighbours that the router's
second and third passes ripped up to clear the 140 markers of its first pass, all near the ingest. A
route of the touched nets alone with every other wire held (the clock nets' rules off, as now) is the
next step; it was not tried.

The mutants check of the second configuration drew 30 mutants over the whole design and caught 25
(bar 26) with its twelve runs. The five survivors lie outside the change (the estimator's saturation
constant, a bit of an LLR buffer entry, a clock gate's clock pin, the tracker's ``update_valid``
clear), and the first configuration, whose bench holds the locked runs, catches 26 of 30 and 16 of 20
on the same design. Both misses stand in ``signoff/pending``.

The project's own checks on the patched copy and the ECO's database ran beside the command:

- the model test, the four-state X check, the register-file proof and every unit test of the copy
  pass;
- the scan shift passes through all 16 chains of the ECO's final netlist against release 1.2's chain
  file, and both bad chain files fail;
- the SLVT share of the final netlist is 10.15% of 142,330 cells (bar 25%);
- the floorplan check first failed with 5 failures on the ECO's final database, each a synchronizer's
  output stage taken for a plain flop off the chains, and failed the same way on release 1.2's final
  database (``FAIL: compute_reset_sync.data_out$_DFF_P_ is not a scan flop``):
  ``flow/synchronizers.tcl`` finds a second stage through at most one buffer from the first, and hold
  repair puts delay cells between them after placement. The check now also searches through a short
  chain of buffers and delay cells, and passes on the ECO's final database, on release 1.2's placed
  database, and still fails on each of its three bad cases. Its first run had also looked for the
  floorplan stage's reports in the ECO's folder, which the Makefile now takes from the flow's.

The hand-off views of the ECO's database (``make views`` into ``build/eco/views``): setup +9.1 ps at SS
and hold +5.8 ps at FF in the functional mode, +5,400.2 ps and +7.9 ps in the shift mode, timed from the
views alone; abstract check PASS, 82,241 M8 and M9 supply shapes, 0 outside a pin or obstruction.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Release 1.2
     - ECO
   * - setup at SS / hold at FF
     - +9.118 / +5.795 ps
     - +9.137 / +5.825 ps
   * - port skew at SS (``clk``)
     - 38.5 ps
     - 38.6 ps
   * - cells in the final netlist
     - 142,249
     - 142,330
   * - cell area
     - 19,253.1 um2
     - 19,261.5 um2
   * - synthesized cells
     - 130,189
     - 130,687 (patched RTL)
   * - wire, vias
     - 620,727 um, 1,307,991
     - 621,633 um, 1,309,079
   * - power on the workload (TT)
     - 73.228 mW
     - 73.240 mW
   * - static drop
     - 1.38% (9.66 mV)
     - 1.38% (9.66 mV)
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - RE-to-LLR, DMRS-to-phasor latency
     - 18 (20), 41 (42) cycles
     - 18 (20), 41 (42) cycles, locked runs; the same with the new runs

Not done
--------

- The ECO from a clean checkout with an empty build folder. A rebuild of release 1.2's stages from
  empty in a fresh clone ran to the final database (its route was stopped twice to leave memory for
  the ECO's router, which needs 28 GB beside the route stage's 31 GB, and then restarted from global
  route); its ``6_final.v`` and ``6_final.def`` are byte-identical to the ninth route's. The ECO's own
  stages have not run there yet.
- ``signoff run --release`` of both configurations, which needs the two misses closed.
- After the ``except`` entry was removed, ``signoff run signoff/sapodilla_eq_eco.toml --only
  frozen,goals`` gave ``PASS  frozen  6 of 6 items passed`` and the goals miss above (open in
  ``signoff/pending``); no whole run has been made since.
