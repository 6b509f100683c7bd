# Sapodilla-EQ

Sapodilla-EQ is the multi-TRP PDSCH repetition equalizer and combiner of an NR URLLC handset modem. Each
slot of a transport block is equalized against its own DMRS by two MRC lanes over two receive antennas,
a tracker follows each transmission point's phase drift and noise across its slots, and a banked
combiner adds the repetitions before normalization and a max-log demapper (QPSK to 256-QAM, 6-bit
LLRs). The block is one flat hard macro, `sapodilla_eq`, in ASAP7 with seven SRAMs, built for a
1017 ps compute clock.

![Placed layout](runs/pipelined_placement.png)

**Status: not signed off.** The RTL, the testbench, the constraints and the flow through detailed
placement are in place and pass in CI. Placed timing at the slow corner misses the compute clock by
7.7 ps (0.8% of the period) on 5 endpoints. A trial clock tree showed port-setup and scan-hold work to
do (`runs/trial_cts.rst`). Routing, GDS, hand-off views and a whole `signoff run` have not been run
yet, and the RTL is not frozen. Bench figures come from commit 216e5e6 (the RTL has not changed since),
placed figures from the CI run of commit 350af28 recorded in `runs/pipelined_placement.rst`.

## Targets and measured results

| target | specification | measured | source |
|---|---|---|---|
| compute clock at SS 0.63 V, 100 C, 5% OCV | 1017 ps | WNS -7.7 ps, TNS -0.07 ns after placement (ideal clocks, placement parasitics); -188 ps at the `llr_valid` port after a trial clock tree | runs/pipelined_placement, runs/trial_cts |
| hold at SS and FF | 8 ps uncertainty | -102 ps after the trial tree and 14,767 hold buffers, mostly scan neighbours | runs/trial_cts |
| register port clock | 200 MHz, asynchronous | crossings bounded in the SDC; `signoff run --early` passes sdc, constrained, exceptions | CI |
| scan shift | 100 MHz | 16 chains stitched; shift mode constrained; no shift simulation yet | runs/pipelined_placement |
| port budgets | RE 407 ps, descriptor 458 ps, LLR 509 ps, register port 2.5 ns | in the SDC by mean clock arrival; passes `--early` | constraints/func.sdc |
| throughput | 2 RE per cycle | 2000 RE per 1000 cycles | bench `workload` |
| RE-to-LLR latency | at most 20 cycles | 18 (20 under backpressure, stall cycles not counted), RTL only | bench |
| DMRS-to-phasor latency | at most 44 cycles | 41 (42 under backpressure), RTL only | bench |
| SLVT share | at most 25% of cells | 15.5% at synthesis; 10.5% placed with the capped repair | scripts/vt_mix.py |
| outline | 2:1 at 52% starting utilization | 306.18 x 153.09 um core, 52.1% at start | runs/pipelined_placement |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; power on M8 and M9 plus M7 straps (see Open items) | flow/pdn.tcl |
| static IR drop | 3% per rail | not analysed; 13.5 mV estimated in the plan | doc/plan.rst |
| size | about 51,000 cells as placed | 139,744 placed at SBG 8, the smallest planned SBG | runs/ |

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks, the project's own checks (model, four-state X check, register-file proof, unit tests), then the flow through placement with its checks and `signoff run --early` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages under `build/flow`, each redone only when the content of its inputs changed |
| `make views` | hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin placement) in `build/views` |
| `make signoff` | every stage from a clean checkout to GDS, then `signoff run` with every check and the project's own scripts |

`.ci/run` calls `make ci`. Threads are pinned by `NUM_CORES` (default 8).

Tools the project needs, all used where they are installed: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Z3, KLayout's
Python module and Python 3 with NumPy.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | simulation models of the two SRAM macros and the clock gate |
| `model/` | bit-exact reference model in Python |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `tests/` | generated bench vectors and their generator (`cases/`), model tests, unit tests, the register-file proof, the four-state X check |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration and the project's Tcl for synthesis, scan, floorplan, pins, power grid, placement, clock tree and routing |
| `scripts/` | the project's own checks (floorplan and scan targets, placed design, Vt mix, layout picture) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | design specification, interface specification, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Open items

- Timing: 5 endpoints fail at placement by up to 7.7 ps, in the lanes' 12x12 MRC products and the
  demapper's split normalizing product. After the trial clock tree the `llr_valid` output misses by
  188 ps and scan hold by 102 ps.
- Size: the placed count is 2.7 times the planned 51,000. SBG is at 8, the end of its range nearest the
  planned size, so the planned size is corrected to the measured count. Nothing is padded or cut.
- Power grid: pdngen drops via stacks that cross a strap layer, so the grid has M7 straps beside the M8
  and M9 straps. They take about 16% of the M7 tracks.
- Not run yet: a clock tree that meets the port budgets and hold, routing, antenna
  repair, GDS, the hand-off views (`make views`), a whole `signoff run` (gate-level simulation,
  coverage, equivalence, crossings, timing with extracted parasitics at both corners, power, IR drop,
  DRC, LVS), the scan shift simulation through every chain, and both latency checks on the routed
  netlist.
- Mutation testing meets both bars (27 of 30, 16 of 20) with seven survivors that have no port-level
  test yet; they are listed in the design review.
- The sign-off limits file plans 102,000 cells, while the requirements plan about 51,000 as placed.
  The check it drives (synthesized cells at most 1.5 times the plan) does not fail, so no pending row
  is kept for it.
