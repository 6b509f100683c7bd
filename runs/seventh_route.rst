Seventh route
=============

This run is the clean rebuild: ``make signoff RECORD=--record`` from a fresh clone of commit f6f4271
with an empty build folder, 8 threads, synthesis to GDS, then the whole sign-off run and the
project's own checks. It took the frozen RTL (b5a7723, SBG 8) and carries one flow change, made at the
cause of the sixth route's only miss (:doc:`sixth_route`).

Slew repair after the setup repair
----------------------------------

The sixth route missed electrical slew on one scan-enable net: 468 ps at SS against 320 ps on 111 of
its 121 pins. The global-route stage repairs slew and capacitance first and setup and hold after, and
its setup repair had taken out the second of the net's two buffers. ``flow/post_grt.tcl``, the stage's
``POST_GLOBAL_ROUTE_TCL``, now repairs slew and capacitance once more on the repaired netlist, routes
the changed nets incrementally and writes the guides again. ``SLEW_REPAIR_MARGIN`` (5% of the limit)
covers the gap between global-route and extracted wires.

The margin was chosen on the sixth route's global-route database, global-routed afresh and then run
through the script at three margins:

.. list-table::
   :header-rows: 1

   * - Margin
     - Nets repaired
     - Buffers
     - Worst estimated slew after
     - Setup / hold estimate after
   * - 0%
     - 1
     - 2
     - 319.6 ps
     - -51.35 / +12.90 ps
   * - 5%
     - 7
     - 14
     - 302.4 ps
     - -51.35 / +12.90 ps
   * - 10%
     - 13
     - 26
     - 282.4 ps
     - -51.35 / -12.01 ps

At 0% the repaired nets end just under the limit, and at 10% faster scan links cost 25 ps of hold.
``SKIP_BUFFER_REMOVAL = 1``, the other fix named in the sixth route's record, was not taken: it would
change the whole setup repair, and ORFS reads that variable wherever it repairs timing (floorplan,
the tree stage's ``flow/post_cts.tcl`` and global route), since every stage reads the whole
configuration.

In this run::

    post_grt: after setup repair 122 slew and 0 capacitance violations, worst slew slack -141.7 ps
    [INFO RSZ-0034] Found 7 slew violations.
    [INFO RSZ-0038] Inserted 14 buffers in 7 nets.
    post_grt: after slew repair (margin 5%) 0 slew and 0 capacitance violations, worst slew slack 17.6 ps, 14 cells added

Sign-off's electrical check then passed with the worst data slew at 273.6 ps at SS (``_188022_/C``),
0 pins over at every corner and in both modes.

Stages
------

Synthesis, floorplan, placement and the tree stage repeated the sixth route exactly: the synthesized
netlist differs only in the checkout path named in its source attributes, and the floorplan, placed
and tree-stage databases are byte-identical to the sixth route's (equal hashes and ``cmp``). So the
tree stage's figures stand: setup -29.4 ps on 288 endpoints, 13,962 hold buffers.

Global routing ended without overflow, 853.5 mm, with 749 hold buffers and setup -49.7 ps after the
slew repair (TNS -1.03 ns), in 1 h 09 min (the setup repair alone 58 min, against 48 min in the sixth
route while other runs shared the machine).

Detailed routing, with the rails' V1 arrays out (:doc:`route_memory`), went from 29,319 violations
after the first pass to 2,662, 1,585, 15 and 0 in 1 h 22 min for the stage, at a peak of 31.8 GB
(router 31.0 GB). Wire: 630.9 mm, 1,365,455 vias, M7 1.4 mm.

The ECO stage's threshold-voltage swaps (58 cells: 52 data cells in five rounds, 6 launch-branch clock
cells) took setup at SS from -18.2 to +3.2 ps, with hold at FF at +5.8 ps and no clock driver over 55
ps (worst register clock slew at SS 48.8 ps)::

                   worst before total before  worst after  total after
    slow setup            -18.2       -116.2          3.2          0.0
    fast hold               5.8          0.0          5.8          0.0

From an empty build folder to GDS took 3 h 25 min (14:00 to 17:26), then 21 min of sign-off and the
own checks.

Sign-off
--------

The whole run (``make signoff RECORD=--record``) ended::

    PASS  electrical   13 of 13 items passed, 705 s
    PASS  slack        36 of 36 items passed, 718 s
    PASS  clocks       16 of 16 items passed, 1252 s
    PASS  routing      6 of 6 items passed, 1277 s
    SIGNOFF PASS sapodilla_eq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` is empty. The project's own checks on the final netlist passed in the same command
(model, X check, register-file proof, unit tests, floorplan and scan check with its three bad cases,
scan shift through all 16 chains with both bad chain files failing, SLVT share).

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh route
     - Sixth route
   * - setup at SS
     - +3.2 ps (``tracker.cordic.stage[7].positive`` to ``tracker.cordic.last[57]``)
     - +4.0 ps
   * - hold at FF
     - +5.8 ps (``combiner.write_address[3]`` to an SRAM address pin, typical-only view, an estimate)
     - +7.2 ps
   * - register clock slew at TT
     - 41.0 ps of 60
     - 41.5 ps
   * - data slew at SS
     - 273.6 ps of 320
     - 468 ps (missed)
   * - port skew (clk, SS)
     - 32.2 ps of 50.85 (``demapper0.valid[4]``)
     - 35.9 ps
   * - static drop
     - 1.54% (10.8 mV, VSS)
     - 1.53% (10.7 mV)
   * - power on the workload (TT)
     - 74.6 mW (estimate: SRAMs from typical-only views)
     - 74.6 mW
   * - cells in the final netlist
     - 153,940
     - 153,926
   * - SLVT share
     - 15.00%
     - 15.00%
   * - hold buffers (tree stage and global route)
     - 13,962 + 749
     - 13,962 + 749
   * - M7 tracks under supply shapes
     - 3.4%
     - 3.4%
   * - detailed routing, peak and time
     - 31.8 GB, 1 h 22 min
     - 31.7 GB, 1 h 20 min

The gate-level runs of the bench on the final and the synthesized netlists pass (gatesim 24 of 24), so
both latency bounds hold on the routed netlist: 18 cycles RE to LLR (20 under backpressure, limit 20)
and 41 cycles DMRS to phasor (42, limit 44).

The whole command, from the empty build folder to the end of the own checks, took 4 h 05 min.

Views
-----

``make views`` built the hand-off set from this database (12 min, 4 threads) and passed its checks.
Timed from the views alone (netlist, nominal-RC SPEF, standalone SDC, the kit's Liberty; SRAMs from
typical-only views, so their paths are estimates)::

    timing_func_slow.rpt:  worst slack      3.2 ps   (setup, SS)
    timing_func_fast.rpt:  worst slack      5.8 ps   (hold, FF)
    timing_shift_slow.rpt: worst slack   5402.6 ps   (setup, SS)
    timing_shift_fast.rpt: worst slack      5.8 ps   (hold, FF)
    supply shapes on M8 and M9: 82241, 0 outside every pin and obstruction
    PASS: abstract of sapodilla_eq

The functional figures equal sign-off's.

.. image:: seventh_route_routing.png

Release run
-----------

``signoff run signoff/sapodilla_eq.toml --release --out build/signoff-release`` on the same database,
from commit 94649d3 with this run's ``runs/signoff.csv`` in place and ``signoff/pending`` empty, took
24 min and ended::

    PASS  gatesim      24 of 24 items passed, 764 s
    PASS  routing      6 of 6 items passed, 1440 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sapodilla_eq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So release 1.0 is that commit. Its gate-level runs of the bench on the final netlist hold both latency
bounds (RE to LLR 18 cycles, 20 under backpressure; DMRS to phasor 41, 42 under backpressure).
