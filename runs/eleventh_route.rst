Eleventh route
==============

The eleventh route is release 1.3's layout: the RTL of commit 2321682 (SBG 8) with the flow of
release 1.2 unchanged, from an empty build folder at 8 threads. It differs from the tenth route only
in the ingest's slot-field gate, whose enable is now the ``started`` register
(``runs/tenth_route.rst``). The detailed route was stopped once by the end of a session and ran again
from the global-route database, which is a stage of its own.

Synthesis to global route
-------------------------

Synthesis gave 131,912 cells with the seven SRAMs (sign-off counts 131,905 without them), 15,011 scan flops, and a starting utilization of 52.57% on the outline
fixed at RTL freeze, the floorplan check's one listed miss. The placed database is the same, byte for
byte, as the one that CI places from the same commit (``3_5_place_dp`` sha1 2d8962b0f78b...).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Worst endpoint
   * - placement (estimated wires, ideal clocks)
     - -2.7
     - -0.02
     - not timed
     -
   * - tree
     - -3.0
     - -0.003 (1 endpoint)
     - repaired
     - ``tracker.cordic.stage[7].value[57]``
   * - global route
     - -10.1
     - -0.07
     - +11.3
     - ``tracker.cordic.stage[7].value[57]``
   * - tenth route, tree and global route
     - -47.0, -47.8
     - -0.34, -0.57
     - +11.3
     - ``ingest.slot_gate.gate/ENA``

The slot-gate path of the tenth route is gone. Global routing ended without overflow (M2 43.7%,
M3 37.1%, M7 0.36%) with 840.0 mm of wire, and 131 hold buffers were added there.

Detailed route and ECO stage
----------------------------

Detailed routing took 5,731 s and ended with no violation after its sixth pass (29,269, 3,213, 1,678,
22, 5, 5, then 0). Extracted, the routed database met setup and hold before the ECO stage swapped a
cell, so its timing steps had nothing to do::

    eco: before slow setup worst     14.6 ps, total       0.0 ps
    eco: before fast hold  worst     10.2 ps, total       0.0 ps
    eco: 0 cells swapped, stop: setup met with 3 ps margin

Its power recovery then moved 13,479 data cells one flavour slower (SLVT 9.14% of 137,278 standard
cells) and left setup at +14.8 ps and fast-corner hold at +10.7 ps by its own timer. The timer's
known misreading after many swaps (setup -1,015.7 to -1,317.1 ps on paths that no swap touched) came
back in four rounds and cleared each time the parasitics were read again.

Sign-off
--------

The first ``make signoff`` ran both configurations side by side, beside the hand-off views and the
own checks, and the kernel killed both sign-off runs for memory (about 22 minutes in)::

    Out of memory: Killed process 26577 (python3) total-vm:9402404kB, anon-rss:4854424kB

``make signoff`` now runs the configurations one after the other. Run that way, each configuration
passed every check but one (27 in the locked bench's configuration, 28 with the fault in the
resynchronization configuration), with both latency bounds met in gate-level simulation of the
synthesized and the final netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Tenth route (timing checks only)
   * - setup at SS, func
     - +14.8 ps
     - +5.3 ps
   * - hold at FF, func
     - +10.7 ps
     - +0.03 ps
   * - setup at SS, shift
     - +5,020.0 ps
     - +4,897.6 ps
   * - hold at FF, shift
     - +10.7 ps
     - +0.03 ps
   * - port skew at SS, ``clk``
     - 70.2 ps (limit 50.85 ps)
     - 41.9 ps
   * - clock slew at TT
     - 41.7 ps
     - 49.7 ps
   * - static IR drop
     - 1.50% (VSS; estimate)
     - not run
   * - power at TT, workload
     - 72.4 mW (38.0 mW outside the SRAMs; estimate)
     - not run

With the miss listed in ``signoff/pending``, a second whole run of each configuration at commit
78c2d65 (the layout's inputs unchanged) ended SIGNOFF OPEN: 28 checks pass in the locked bench's
configuration and 29 in the resynchronization configuration, the record check (18 of 18 figures)
among them, and clocks is open.

The check that fails is the port skew of ``clk``::

    fail port_skew/func/SS/clk: 0.070204 ns (at most 0.05085), tracker.product_real_low[0]$_DFF_P_/CLK
        at 0.3787, mean 0.4489; 4 of 440 port registers over
    fail port_skew/func/TT/clk: 0.053645 ns (at most 0.05085), tracker.product_real_low[0]$_DFF_P_/CLK
        at 0.2774, mean 0.331; 1 of 440 port registers over

``tracker.product_real_low[0]`` is the first flop of chain 1. In the functional mode the scan ports
have a budget, so the first flop of each chain is a port register through ``scan_in`` and the last
one through ``scan_out``. The tree stage re-stitches each gate group's flops by leaf, latest leaf
first, and keeps every group's place in the chains, so chains 1 and 2 now begin and end on the
tracker's pipeline registers (``product_real_low``, ``real_queue``, ``imag_queue``), whose gated
branches are clocked early. The check names only the worst register, so the others were found from
the views' clock arrivals at SS, on the registers that a timing path joins to an input port (316 on
``clk``, mean 474.9 ps; outputs were not searched)::

    -69.7 ps  tracker.product_real_low[0]   scan_in[1]
    +59.5 ps  ingest.dmrs_last              re_tag[0]
    -54.3 ps  tracker.real_queue[0][21]     scan_in[2]
    -47.6 ps  combiner.out_lane0_num_i[1]   scan_in[4]
    +45.6 ps  llr_output.fill[4]            llr_ready

With ``tracker.imag_queue[0][21]``, the last flop of chain 1 (420.7 ps, -54.2 ps), that gives the
four over the bound. ``ingest.dmrs_last`` is a functional port register on a late leaf, so the
``re_tag`` budget has about 9 ps less than the specification allows for. On the tenth route the
chain ends fell on other groups and the worst was 41.9 ps. The miss is listed in
``signoff/pending``. The repair is a re-stitch that ends each chain on a register near the mean
arrival and an earlier leaf for ``ingest.dmrs_last``, by scripted ECOs on the routed database, and
was not run.

Shift mode and views
--------------------

Sign-off times shift mode with every one of the 15,028 register clock pins clocked and no
unconstrained endpoint. From the hand-off views alone (``make views``):

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Worst slack
     - Endpoints timed
     - Chain links timed
   * - func, setup at SS
     - +14.8 ps
     - 31,182 of 32,039
     - 15,011 of 15,011
   * - func, hold at FF
     - +10.7 ps
     - 31,121 of 32,039
     - 15,011 of 15,011
   * - shift, setup at SS
     - +5,020.4 ps
     - 31,370 of 32,513
     - 15,011 of 15,011
   * - shift, hold at FF
     - +10.7 ps
     - 31,311 of 32,513
     - 15,011 of 15,011

On the tenth route's views, the shift-mode endpoints without a hold slack were the outputs of the
tree's dummy loads and of unloaded buffers, 54 D pins of the register port's read-data flops and the
five synchronizer first stages; they were not listed again on this route. With the
shift constraints of release 1.2 (``scan_en`` held at 1, so every clock gate's SE too), 14,037 of the
15,011 chain links have no hold slack, which ``make views-check-bad`` requires to fail. The abstract
check passes.

Not run
-------

The re-stitch ECO, ``signoff run --release`` of either configuration (an item is open), and a rebuild
of this layout from an empty build folder in a fresh clone.
