# Sapodilla-EQ

Sapodilla-EQ is the multi-TRP PDSCH repetition equalizer and combiner of an NR URLLC handset modem. Each
slot of a transport block is equalized against its own DMRS by two MRC lanes over two receive antennas,
a tracker follows each transmission point's phase drift and noise across its slots, and a banked
combiner adds the repetitions before normalization and a max-log demapper (QPSK to 256-QAM, 6-bit
LLRs). The block is one flat hard macro, `sapodilla_eq`, in ASAP7 with seven SRAMs, built for a
1017 ps compute clock.

![Routed layout of the sixth route, M2 to M7](runs/sixth_route_routing.png)

**Status: not signed off.** The sixth route (`runs/sixth_route.rst`) took the frozen RTL from the fifth
route's placed database, whose synthesis, floorplan and placement hash equal to this commit's, through
the tree stage, routing, the ECO stage and finish with the flow of commit 8aff6bb. Its whole sign-off
run ended SIGNOFF OPEN: 27 checks pass, and electrical slew on one scan-enable net is open as the only
row of `signoff/pending`. The fifth route's two misses, clock slew at TT and one M3 corner spacing, are
gone. Setup at the slow corner closes with 4.0 ps to spare and hold at the fast corner with 7.2 ps.
The supply straps lie on M9 alone, so signals have M1 to M7 to themselves. The project's own checks
on the final netlist pass in the same command. The RTL is frozen at commit b5a7723 (SBG 8) and the die
is 310.50 x 157.41 um (0.0489 mm2), fixed at RTL freeze. The last run from an empty build folder is
the fifth route (flow of 1c50b73). Every stage of the flow at this commit hashes equal to the sixth
route's, so `make signoff` from a clean checkout repeats it. The block is flat, so its timing is the
flat timing of this one netlist.

## Targets and measured results

Measured on the sixth route (flow of commit 8aff6bb, RTL b5a7723) unless the source says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| compute clock at SS 0.63 V, 100 C, 5% OCV | 1017 ps | met: +4.0 ps after extraction (sign-off), after the ECO stage's threshold-voltage swaps; -51.1 ps at global route | runs/sixth_route, runs/signoff.csv |
| hold at SS and FF | 8 ps uncertainty | met: +7.2 ps worst (FF), every mode and corner; 13,962 + 749 hold buffers | runs/sixth_route |
| clock slew at TT | 60 ps | met: 41.5 ps worst (63.5 ps on the fifth route, before the leaf buffers moved to their sinks) | runs/sixth_route |
| data slew | 320 ps (the kit's limit) | **missed**: 468 ps at SS on 111 pins of one scan-enable net | runs/sixth_route, signoff/pending |
| port skew | 50.85 ps | 35.9 ps (`demapper0.valid[4]`, SS) | runs/sixth_route |
| register port clock | 200 MHz, asynchronous | crossings bounded in the SDC; sign-off crossings passes | runs/sixth_route |
| scan shift | 100 MHz | 16 chains, 58 flops on `reg_clk` and 982 or 983 on each `clk` chain; shift timed by sign-off at 10 ns; every chain shifts in gate-level simulation of the final netlist, and both bad chain files fail | runs/sixth_route |
| port budgets | RE 407 ps, descriptor 458 ps, LLR 509 ps, register port 2.5 ns | in the SDC by mean clock arrival; sign-off slack passes in both modes | constraints/func.sdc |
| throughput | 2 RE per cycle | 2000 RE per 1000 cycles | bench `workload` |
| RE-to-LLR latency | at most 20 cycles | 18 (20 under backpressure); the bench's latency assertions pass in sign-off's gate-level runs of the final and the synthesized netlists | sign-off gatesim, runs/sixth_route |
| DMRS-to-phasor latency | at most 44 cycles | 41 (42 under backpressure), as above | as above |
| coverage | 90% of lines and branches | passes, no exclusion | sign-off coverage, CI |
| SLVT share | at most 25% of cells | 15.00% of 153,926 cells in the final netlist | scripts/vt_mix.py, runs/sixth_route |
| outline | 2:1 at 52% starting utilization, die at most 48,876 um2 | 306.18 x 153.09 um core at 52.1%, die 48,875.8 um2 | doc/plan.rst, Outline; sign-off goals |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supply straps on M9 only, with stack pads on M3 to M8 (3.4% of M7's tracks, 16.1% on the fourth route) | flow/pdn.tcl, floorplan check |
| static IR drop | 3% per rail | 1.53% worst (10.7 mV; static, fed at the M9 pins; SRAM power from Liberty only, so an estimate) | runs/sixth_route |
| power | none | 74.6 mW on the workload at TT (SRAMs from typical-only views, an estimate) | runs/signoff.csv |
| routing | no violation | 0 in the router's report and in sign-off's routing and drc checks | runs/sixth_route |
| size | about 51,000 cells as placed | 130,189 at synthesis at SBG 8, the smallest planned SBG; 153,926 in the final netlist | runs/sixth_route |

## Release 1.0

Release 1.0 is not made. `signoff run signoff/sapodilla_eq.toml --release` on the sixth route's
database, run from commit 88844ff, ended SIGNOFF FAIL with 28 checks passing, the record check among
them, and failed only on electrical, the open row of `signoff/pending`. That row has had one attempt
at a fix (a slew repair with reroute that stopped in the router), not three, and the release bars
admit no open row. What is signed off is therefore nothing yet. The views that
`make views` builds from the sixth route's database pass their own checks (setup +4.0 ps at SS and hold +7.2 ps at FF in the functional mode, timed from the views alone, `runs/sixth_route.rst`), so the
hand-off set exists for integration trials. To rebuild everything from a clean checkout:
`make signoff RECORD=--record`, then `make views`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the project's own checks (model, four-state X check, register-file proof, unit tests), and the flow through placement with its checks and `signoff run --early`, the three side by side |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | flow stages under `build/flow`, each redone only when the content of its inputs changed |
| `make eco` | the timing ECO on the routed database, between `route` and `finish`: threshold-voltage swaps only, checked for hold at the fast corner, so no cell moves and no wire changes |
| `make signoff` | every stage from a clean checkout to GDS, then `signoff run` with every check, then the project's own checks (those of `make checks`, the floorplan, supply and pin check and its three bad cases, the scan shift through every chain and its bad cases, the SLVT share of the final netlist); `RECORD=--record` renews `runs/signoff.csv` |
| `make views` | hand-off views from the final database: GDS, netlist, LEF abstract with the M9 supply pins, Liberty at SS and FF (each in a session of its own), SPEF at the kit's nominal RC corner, both modes' SDC with every value resolved, pin file; then setup at SS and hold at FF of each mode timed from the views alone; `make views-check-bad` must fail on a bad views folder |
| `make grid-trials` | the seven candidate supply grids of `runs/grid` on the tapped floorplan; four must fail to connect the rails and three must connect them |
| `make clock-report`, `hold-report` | insertion and skew per gated branch and port group, and the hold buffers by class, at the tree stage and on the final database; each has a bad case |
| `make hold-estimate` | fast-corner hold of every register and SRAM input at the tree stage (with and without its hold buffers) against the final database, path by path; `hold-estimate-bad` must fail on a missing SPEF |
| `make route-image` | the routed picture of the final GDS |
| `make scan-shift`, `scan-shift-bad` | the scan shift check on `SCAN_NETLIST` (default the final netlist) |

`.ci/run` calls `make -j3 ci`, which took 27 minutes from a fresh clone with an empty HOME (commit
5995800, rc 0). Threads are pinned by `NUM_CORES` (default
8). Detailed routing needs about 32 GB with the rails' V1 arrays out (`runs/route_memory.rst`).

Tools the project needs, all used where they are installed: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Z3, KLayout's
Python module (`$PYTHON_EXE`) and Python 3 with NumPy.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | simulation models of the two SRAM macros and the clock gate |
| `model/` | bit-exact reference model in Python |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `tests/` | generated bench vectors and their generator (`cases/`), model tests, unit tests, the register-file proof, the four-state X check, the gate-level scan shift check (`gate/`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration and the project's Tcl for synthesis, scan, floorplan, pins, power grid, placement, clock tree and routing |
| `scripts/` | the project's own checks (floorplan, supply and scan targets, placed design, Vt mix), the grid trial, the clock and hold reports, the layout and routing pictures, and the view scripts (`views/`) |
| `mk/` | make rules of the views and of the clock and hold reports |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | design specification, interface specification, design review, integration notes |
| `runs/` | table of runs, a record of each run that decided something, `signoff.csv` of the last whole sign-off run, and the candidate grids (`grid/`) |

## Open items

- Data slew: one scan-enable net (`net35061`, 121 loads over 99 um behind one `BUFx6f`) reaches 468 ps
  at SS against the kit's 320 ps. The global-route stage's setup repair removed its second buffer and
  no later step repairs slew. A slew repair with reroute on the routed database stopped with
  DRT-1231, so the fix is in the global-route stage (`SKIP_BUFFER_REMOVAL = 1`, or a slew repair after
  its setup repair) and needs a new route. Row of `signoff/pending`.
- Setup closes with 4.0 ps at SS, after the ECO stage.
- Hold buffers: 14,711. At the tree stage 8,554 sit on scan links within one leaf or one clock gate.
  The flow's 20 ps hold margin places them, and on the fifth route the routed hold of same-leaf scan
  links lay at most 9.6 ps below its estimate, against 17.8 to 28.5 ps for other paths near the
  margin (`make hold-estimate`). A 10 ps margin for those links alone would need their repair in a
  step of its own at the tree stage and at global route, which the flow does not have. The combiner
  SRAMs' clocks come 40 to 60 ps after the flops, which costs about 1,700 buffers
  (`runs/fifth_route.rst`, `runs/sixth_route.rst`).
- The tree builder balances the 172 gated branches of `clk` to within -48 and +22 ps of the free
  registers at the tree stage. Beyond moving leaf buffers to their sinks, no branch balancing of the
  project's own is in the flow.
- The last run from an empty build folder is the fifth route. The sixth started from its placement,
  whose stage hashes equal this commit's.
- Size: 130,189 cells at synthesis and 153,926 in the final netlist, 3.0 times the planned 51,000. SBG
  is at 8, the end of its range nearest the planned size. Nothing is padded or cut. The sign-off limits
  file plans 102,000 cells; its size check (synthesized cells at most 1.5 times the plan) passes.
- The `RF_PHASOR` register window holds 32 entries, so SBG above 16 would need it moved (integration
  notes, Known limits).
- Scan: SDFH has only QN. Chain 0 ends on `register_port.cfg_ack_reg`, which drives `cfg_ack` through
  its reset gate, so the buffer of `scan_out[0]` loads that net.
- Verilator 5.046 simulates the kit's flop models wrongly behind a clock gate whose enable toggles, so
  the scan shift check runs in Icarus. Sign-off's gate-level simulation is not affected.
- Mutation testing meets both bars (27 of 30, 16 of 20). The seven survivors of the bench each fail a
  unit test now, which the mutants check does not run (design review).
- Coverage misses 12 reachable points, none excluded: the ingest's slot start during resynchronization
  before its Gold jump, the estimator's negative clamp, the tracker's negative estimate clamp, the
  combiner's 22-bit numerator clamp (over 160 full-scale repetitions), a `PHASOR_LAT` write in the
  cycle of a new latency, the saturated latency counter, and the test-mode reset arms.
