Tenth route
===========

The tenth route is the first layout of release 1.3 from its RTL: the resynchronization module, the
late-descriptor count, the tracker's slot configuration and its own gain per entry (RTL of commit
ccf8206, SBG 8), with the flow of release 1.2 unchanged. It ran from an empty build folder at 8
threads. Its tree stage showed a clock-gate enable path that the flow cannot repair, so the RTL was
changed (commit 2321682) and the eleventh route started from synthesis beside it. The tenth route went
on to detailed routing as a trial.

Synthesis and placement
-----------------------

Synthesis gave 131,791 cells (release 1.2: 130,189). The design has 15,011 scan flops, 217 more than
release 1.2: the tracker's 24 configuration registers, its 192 gain registers and the ingest's take
pulse. On the outline fixed at RTL freeze the starting utilization is 52.54% (release 1.2: 52.1%),
which the floorplan check lists as its one miss (the die is at the specification's 48,876 um2).
Placement ended at -6.4 ps setup (TNS -0.12 ns) with estimated wires and ideal clocks.

Tree stage and global route
---------------------------

The tree stage ended at -47.0 ps (TNS -0.34 ns on 22 endpoints; release 1.2 -39.6 ps, -1.33 ns on
142), and the worst endpoint did not move in its last 4,000 repair iterations::

    final |      33 |    5152 |     1060 |     28 |   345 |    +0.5% |  -46.968 |   -28706.9 |     -343.9 |     22 | ingest.slot_gate.gate/ENA

Global routing ended without overflow (M2 44.1%, M3 37.5%, M7 0.25%), 845.2 mm of wire, setup
-47.8 ps (TNS -0.57 ns) and hold +11.3 ps, on the same endpoint::

    worst slack max -47.83
    worst slack min 11.27
    tns max -565.82

The path starts at ``re_tag``, whose input delay counts from the mean clock arrival at the registers
(555.6 ps at the tree stage, estimated wires, SS), and runs through the tag compare, ``start_slot`` and
``begin_slot`` (13 cells, 393 ps) to the enable of the clock gate of the ingest's slot fields. That
gate sits near the root of its branch and is clocked at 366.6 ps, 189 ps ahead of the mean, so the
enable has 189 ps less than the port budget gives a register. Repair can only size the 13 cells.
The enable is the same in release 1.2's RTL; there the path was not the worst.

The fix is in the RTL (commit 2321682). The slot fields (source, slot, ``k0``, start symbol, ``nsym``)
now follow the head while no slot runs and hold while one runs, so the gate's enable is
``~started``, a register. The tracker reads them only in the cycle after a slot begins, when the
gate has already closed, so what it reads is unchanged. The unit tests, the X check and both benches
pass on the change.

Shift mode
----------

With the shift constraints holding only the scan flops' SE pins (15,011 pins), every one of the 15,028
register clock pins has a clock in shift mode and ``check_setup`` reports nothing on the placed
design. The same database with the earlier constraints, which held ``scan_en`` at the port and so
every clock gate's SE, gave 25,952 lines of unclocked and unconstrained endpoints. The placed-design
check now runs ``check_setup`` in shift mode as in the other modes, and passes.

Detailed routing and the ECO stage
----------------------------------

Detailed routing took 8,878 s at 8 threads (31.3 GB) and ended with no violation after its fourth
pass (35, 4, 4, then 0), with 628.2 mm of wire. The ECO stage started from -26.2 ps setup at SS and
-6.5 ps hold at FF after extraction, and its clock steps closed both::

    eco: before slow setup worst    -26.2 ps, total    -105.7 ps
    eco: before fast hold  worst     -6.5 ps, total      -6.5 ps
    eco: capture clock round 1, 2 failing endpoints, 20 clock cells tried, 4 kept, worst setup 3.1 ps
    eco: recovered slow setup worst      3.5 ps, total       0.0 ps
    eco: recovered fast hold  worst      0.0 ps, total       0.0 ps
    recover: 16368 cells slower, R 104730 L 24241 SL 13914, SLVT 9.74%, stop: round 10 kept no swap

The timer's known misreading after many swaps (setup -1,405.9 ps on paths no swap touched) came back
in rounds 7 to 9 and cleared each time the parasitics were read again.

Sign-off's timing checks
------------------------

Sign-off's sdc, constrained, exceptions, slack, clocks and electrical checks (``--only``) passed on the
final database, with the shift constraints of release 1.3. In shift mode every one of the 15,028
register clock pins has a clock and no endpoint is unconstrained.

.. list-table::
   :header-rows: 1

   * - Check
     - func
     - shift
   * - setup at SS
     - +5.3 ps
     - +4,897.6 ps
   * - hold at FF
     - +0.03 ps
     - +0.03 ps (``ingest.data_lane0[11]`` to an LLR buffer flop's SI)
   * - port skew at SS, ``clk``
     - 41.9 ps (limit 50.85 ps)
     - 41.9 ps (limit 500 ps)
   * - clock slew at TT
     - 49.7 ps
     - 49.7 ps

The worst hold path is a chain link that is timed in both modes. This database is of RTL ccf8206,
so no other check of sign-off was run on it.

