# Sapodilla-EQ

Sapodilla-EQ is the multi-TRP PDSCH repetition equalizer and combiner of an NR URLLC handset modem. Each
slot of a transport block is equalized against its own DMRS by two MRC lanes over two receive antennas,
a tracker follows each transmission point's phase drift and noise across its slots, and a banked
combiner adds the repetitions before normalization and a max-log demapper (QPSK to 256-QAM, 6-bit
LLRs). The block is one flat hard macro, `sapodilla_eq`, in ASAP7 with seven SRAMs, built for a
1017 ps compute clock.

![Routed layout of the eighth route, M2 to M7](runs/eighth_route_routing.png)

**Status: signed off (SIGNOFF PASS).** The eighth route (`runs/eighth_route.rst`) is a clean
rebuild: `make signoff RECORD=--record` from a fresh clone of commit de4b87d with an empty build
folder, synthesis to the routed database. Its first ECO left hold at the fast corner at -3.1 ps on
three inputs of combiner bank 2, so the ECO stage gained a step for SRAM clocks (commit 67fdb24), and
`make signoff RECORD=--record` in the same folder then redid the ECO stage, the finish stage and the
whole sign-off run, which ended SIGNOFF PASS with 28 checks passing and nothing in
`signoff/pending`. Every earlier stage hashes equal at that commit. The project's own checks on the
final netlist pass in the same command. Setup at the slow corner closes with 3.2 ps to spare and hold
at the fast corner with 2.2 ps (on an SRAM data input, whose view is typical-only, so an estimate).
Against the seventh route, scan links within one clock leaf are repaired with a hold margin of their
own (10 ps), and each SRAM's clock leads the registers that write it by about 100 ps, which together
halve the hold buffers (14,711 to 7,448). The supply straps lie on M9 alone, so signals have M1 to M7
to themselves. The RTL is frozen at commit b5a7723 (SBG 8) and the die is 310.50 x 157.41 um (0.0489
mm2), fixed at RTL freeze. The block is flat, so its timing is the flat timing of this one netlist.

## Targets and measured results

Measured on the eighth route (clean rebuild of commits de4b87d and 67fdb24, RTL b5a7723) unless the source says otherwise.

| target | specification | measured | source |
|---|---|---|---|
| compute clock at SS 0.63 V, 100 C, 5% OCV | 1017 ps | met: +3.2 ps after extraction (sign-off), after the ECO stage's threshold-voltage swaps; -50.2 ps at global route | runs/eighth_route, runs/signoff.csv |
| hold at SS and FF | 8 ps uncertainty | met: +2.2 ps worst (FF, an SRAM data input: estimate), +9.6 ps on scan links within one leaf, every mode and corner; 7,164 + 284 hold buffers | runs/eighth_route |
| clock slew at TT | 60 ps | met: 45.0 ps worst | runs/eighth_route |
| data slew | 320 ps (the kit's limit) | met: 286.5 ps worst (FF; 277.9 ps at SS) | runs/eighth_route |
| port skew | 50.85 ps | 31.2 ps (`tracker.product_imag_low[2]`, SS) | runs/eighth_route |
| register port clock | 200 MHz, asynchronous | crossings bounded in the SDC; sign-off crossings passes | runs/eighth_route |
| scan shift | 100 MHz | 16 chains, 58 flops on `reg_clk` and 982 or 983 on each `clk` chain; shift timed by sign-off at 10 ns; every chain shifts in gate-level simulation of the final netlist, and both bad chain files fail | runs/eighth_route |
| port budgets | RE 407 ps, descriptor 458 ps, LLR 509 ps, register port 2.5 ns | in the SDC by mean clock arrival; sign-off slack passes in both modes | constraints/func.sdc |
| throughput | 2 RE per cycle | 2000 RE per 1000 cycles | bench `workload` |
| RE-to-LLR latency | at most 20 cycles | 18 (20 under backpressure); the bench's latency assertions pass in sign-off's gate-level runs of the final and the synthesized netlists | sign-off gatesim, runs/eighth_route |
| DMRS-to-phasor latency | at most 44 cycles | 41 (42 under backpressure), as above | as above |
| coverage | 90% of lines and branches | passes, no exclusion | sign-off coverage, CI |
| SLVT share | at most 25% of cells | 15.80% of 146,687 cells in the final netlist | scripts/vt_mix.py, runs/eighth_route |
| outline | 2:1 at 52% starting utilization, die at most 48,876 um2 | 306.18 x 153.09 um core at 52.1%, die 48,875.8 um2 | doc/plan.rst, Outline; sign-off goals |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supply straps on M9 only, with stack pads on M3 to M8 (3.4% of M7's tracks, 16.1% on the fourth route) | flow/pdn.tcl, floorplan check |
| static IR drop | 3% per rail | 1.43% worst (10.0 mV, VSS; static, fed at the M9 pins; SRAM power from Liberty only, so an estimate) | runs/eighth_route |
| power | none | 74.0 mW on the workload at TT (SRAMs from typical-only views, an estimate) | runs/signoff.csv |
| routing | no violation | 0 in the router's report and in sign-off's routing and drc checks | runs/eighth_route |
| size | about 51,000 cells as placed | 130,189 at synthesis at SBG 8, the smallest planned SBG; 146,687 in the final netlist | runs/eighth_route |

## Releases

Release 1.1 is commit beecca8 on the eighth route's database. `signoff run
signoff/sapodilla_eq.toml --release`, run from that commit with its `runs/signoff.csv` in place, ended
SIGNOFF PASS: 29 checks pass, the record check among them (18 of 18 figures within 2% of
`runs/signoff.csv`); frozen, antenna, rebuilt, levels and faults are not applicable. Both latency
bounds hold in that run's gate-level simulation of the final netlist (gatesim 24 of 24: RE to LLR 18
cycles, 20 under backpressure, limit 20; DMRS to phasor 41, 42 under backpressure, limit 44).

Release 1.0 is commit 94649d3 on the seventh route's database, released the same way (SIGNOFF PASS,
29 checks, record 18 of 18). Release 1.1 has the same RTL and the same die, and halves the hold
buffers.

Signed off: the flat block at 1017 ps in both modes (func, shift) at SS, TT and FF, with the figures
of the table above. Not signed off: figures that rest on the SRAMs' typical-only views (their paths,
power and drop are estimates), and the open items below, none of which the sign-off limits judge as a
miss. The hand-off views of release 1.1 (`make views` on the eighth route) give setup +3.2 ps at SS
and hold +2.2 ps at FF in the functional mode, and +5,401.5 ps and +9.6 ps in the shift mode, timed
from the views alone; the abstract check passes, with all 82,241 M8 and M9 supply shapes in a pin or
an obstruction.

To rebuild a release from a clean checkout of its commit: `make signoff RECORD=--record` (about 4 h
at 8 threads, 31 GB for detailed routing), then `make views` and
`signoff run signoff/sapodilla_eq.toml --release --out build/signoff-release`.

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

`.ci/run` calls `make -j3 ci`, which took 18 minutes from a fresh clone with an empty HOME on an
otherwise idle machine (commit ccddd35, rc 0), and 29.5 minutes from a fresh clone of commit 67fdb24
at low priority beside a sign-off run (rc 0). The flow part through placement is the longest, and its
checks on the placed design run side by side. Threads are pinned by `NUM_CORES` (default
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

- Margins are thin: setup closes with 3.2 ps at SS after the ECO stage, and hold with 2.2 ps at FF on
  an input of combiner bank 2, whose view is typical-only. That input missed by 3.1 ps after routing,
  although the tree stage and global route had repaired it to 20 ps on estimated wires; the ECO stage's
  swap of that SRAM's clock path to a faster flavour recovered it. The loss was not split between the
  SRAM's clock path and the data path (`runs/eighth_route.rst`).
- Hold buffers: 7,448 (7,164 at the tree stage, 284 at global route), against 14,711 on the seventh
  route. The two largest classes left are scan links between two leaves of one clock gate (3,069),
  whose routed hold lost up to 18.6 ps against its estimate so that they keep the 20 ps margin, and
  functional paths between two gated branches (2,661, skew 31 ps at the median). Re-stitching the
  chains leaf by leaf within each gate after the tree stage would turn most of the first class into
  links within one leaf; that is not in the flow.
- The tree builder balances the 172 gated branches of `clk` to within -50 and +22 ps of the free
  registers. A trial that delayed every early branch to the gated mean took 312 hold buffers away but
  made setup 20 ps worse at the tree stage (`runs/eighth_route.rst`), so no branch balancing of the
  project's own is in the flow.
- The SRAM clock's lead has no upper bound (design review C1): the even estimator SRAM leads the free
  registers by 151 ps at SS on the final database, and its read paths rely on the hold repair at SS.
- Size: 130,189 cells at synthesis and 146,687 in the final netlist, 2.9 times the planned 51,000. SBG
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
