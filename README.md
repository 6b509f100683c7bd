# Sapodilla-EQ

Sapodilla-EQ is the multi-TRP PDSCH repetition equalizer and combiner of an NR URLLC handset modem. Each
slot of a transport block is equalized against its own DMRS by two MRC lanes over two receive antennas,
a tracker follows each transmission point's phase drift and noise across its slots, and a banked
combiner adds the repetitions before normalization and a max-log demapper (QPSK to 256-QAM, 6-bit
LLRs). The block is one flat hard macro, `sapodilla_eq`, in ASAP7 with seven SRAMs, built for a
1017 ps compute clock.

![Routed layout of release 1.3, M2 to M7](runs/functional_eco_routing.png)

**Status: release 1.2 is signed off (SIGNOFF PASS); release 1.3 is not signed off yet.** Release 1.3
changes the ingest's resynchronization after a lost, cut-short or out-of-line slot (interface
specification, Resynchronization, From release 1.3) as a functional ECO on release 1.2's final
database (`runs/functional_eco.rst`): 81 gates added, none removed, 10 cells one flavour faster, no
register, no cell moved, clock tree, pins and outline unchanged. Its sign-off at commit 3107a4f, on
the ninth route's database (`make signoff-eco RECORD=--record`), passes every check of the command
but two, both in `signoff/pending`: the ECO's own bound of 400 rerouted nets (507: the router's later
passes rerouted 369 neighbours of the new routes) and the mutants bar of the second bench, which holds
the new runs (25 of 30, bar 26; the locked bench's configuration catches 26). Equivalence with the
resynthesized patched RTL, the locked bench and the ten new runs on RTL, the synthesized and the final
netlist (gatesim 24 of 24 in each configuration), timing (setup +9.1 ps at SS, hold +5.8 ps at FF,
port skew 38.6 ps), DRC and LVS pass. The ECO's clean rebuild from an empty build folder and its
release run are not done yet (Open items). Release 1.2 (`runs/power_recovery.rst`) stays the
signed-off release, and `make signoff-base` rebuilds and signs it off from this checkout too. The RTL
of release 1.2 is frozen at commit b5a7723 (SBG 8), and the die is 310.50 x 157.41 um (0.0489 mm2).
The block is flat, so its timing is the flat timing of this one netlist.

## Targets and measured results

Measured on the ninth route (release 1.2, RTL b5a7723) by its sign-off run unless the source says otherwise. The ECO of release 1.3 leaves every figure of this table within 0.1% or unchanged (`runs/functional_eco.rst`, before and after).

| target | specification | measured | source |
|---|---|---|---|
| compute clock at SS 0.63 V, 100 C, 5% OCV | 1017 ps | met: +9.1 ps after extraction (sign-off), after the ECO stage's threshold-voltage swaps; -60.4 ps at global route | runs/power_recovery, runs/signoff.csv |
| hold at SS and FF | 8 ps uncertainty | met: +5.8 ps worst (FF, an SRAM input: estimate), every mode and corner; 2,750 hold cells in the final netlist (2,609 at the tree stage, 142 at global route) | runs/power_recovery |
| clock slew at TT | 60 ps | met: 45.6 ps worst | runs/power_recovery |
| data slew | 320 ps (the kit's limit) | met: 288.4 ps worst (SS; 275.1 ps at FF) | runs/power_recovery |
| port skew | 50.85 ps | 38.5 ps (`estimator.gen_bypass[7].stored[70]`, SS; 31.2 ps on release 1.1) | runs/power_recovery |
| register port clock | 200 MHz, asynchronous | crossings bounded in the SDC; sign-off crossings passes | runs/power_recovery |
| scan shift | 100 MHz | 16 chains, 58 flops on `reg_clk` and 982 or 983 on each `clk` chain; shift timed by sign-off at 10 ns; chains re-stitched leaf by leaf after the tree; every chain shifts in gate-level simulation of the final netlist, and both bad chain files fail | runs/power_recovery |
| port budgets | RE 407 ps, descriptor 458 ps, LLR 509 ps, register port 2.5 ns | in the SDC by mean clock arrival; sign-off slack passes in both modes | constraints/func.sdc |
| throughput | 2 RE per cycle | 2000 RE per 1000 cycles | bench `workload` |
| RE-to-LLR latency | at most 20 cycles | 18 (20 under backpressure); the bench's latency assertions pass in sign-off's gate-level runs of the final and the synthesized netlists | sign-off gatesim, runs/power_recovery |
| DMRS-to-phasor latency | at most 44 cycles | 41 (42 under backpressure), as above | as above |
| coverage | 90% of lines and branches | passes, no exclusion | sign-off coverage, CI |
| SLVT share | at most 25% of cells | 10.10% of 142,249 cells in the final netlist (15.80% on release 1.1) | scripts/vt_mix.py, runs/power_recovery |
| outline | 2:1 at 52% starting utilization, die at most 48,876 um2 | 306.18 x 153.09 um core at 52.1%, die 48,875.8 um2 | doc/plan.rst, Outline; sign-off goals |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supply straps on M9 only, with stack pads on M3 to M8 (3.4% of M7's tracks, 16.1% on the fourth route) | flow/pdn.tcl, floorplan check |
| static IR drop | 3% per rail | 1.38% worst (9.66 mV, VSS; static, fed at the M9 pins; SRAM power from Liberty and the specification's figures, so an estimate) | runs/power_recovery |
| power | none | 73.2 mW on the workload at TT by sign-off, which adds the specification's SRAM figures (14.5 mW) to the SRAMs' own Liberty power (19.9 mW), so it counts the SRAMs twice; 53.4 mW with the SRAMs at the specification's figures, of which 38.9 mW outside the SRAMs (39.6 on release 1.1; the recovery's target of 35.6 mW is missed); SRAMs from typical-only views, an estimate | runs/signoff.csv, `make power-report`, runs/power_recovery.rst |
| routing | no violation | 0 in the router's report and in sign-off's routing and drc checks | runs/power_recovery |
| size | about 51,000 cells as placed | 130,189 at synthesis at SBG 8, the smallest planned SBG; 142,249 in the final netlist (cell area 19,253 um2) | runs/power_recovery |

## Releases

Release 1.3 is in progress: the functional ECO of the resynchronization on release 1.2's database
(`runs/functional_eco.rst`). Its RTL, model and test changes are patches in `eco/` that make applies to
a copy, so release 1.2's sources and scripts are unchanged and `make signoff-base` still builds and
signs off release 1.2. It has two sign-off configurations with the same locked limits,
`signoff/sapodilla_eq_eco.toml` (the locked bench's twelve runs) and
`signoff/sapodilla_eq_eco_resync.toml` (ten new runs with the workload and register traffic runs, and a
fault that puts back release 1.2's logic), which share `signoff/sapodilla_eq_eco.common.toml` with
the `[frozen]` table and the ECO's targets.

Release 1.2 is commit 538fe95 on the ninth route's database. `signoff run signoff/sapodilla_eq.toml
--release`, run from that commit with its `runs/signoff.csv` in place, ended SIGNOFF PASS: 29 checks
pass, the record check among them (18 of 18 figures within 2% of `runs/signoff.csv`); frozen,
antenna, rebuilt, levels and faults are not applicable. Both latency bounds hold in that run's
gate-level simulation of the final netlist (gatesim 24 of 24: RE to LLR 18 cycles, 20 under
backpressure, limit 20; DMRS to phasor 41, 42 under backpressure, limit 44). Against release 1.1 it has
the same RTL, die, pins, grid and limits, and a recovered layout (`runs/power_recovery.rst`): scan
chains re-stitched leaf by leaf after the tree, hold repaired with the platform's delay cells, SRAM
inputs repaired to a margin of their own, and an ECO stage that can delay a capture branch and moves
data cells with setup to spare to a slower flavour. Hold cells fall from 7,448 to 2,750, cells from
146,687 to 142,249, the SLVT share from 15.80 to 10.10%, the power outside the SRAMs from 39.64 to
38.87 mW, and setup rises from +3.2 to +9.1 ps and hold from +2.2 to +5.8 ps with no SRAM-clock swap;
port skew rises from 31.2 to 38.5 ps (limit 50.85). The hand-off views of release 1.2 (`make views` on
the ninth route) give setup +9.1 ps at SS and hold +5.8 ps at FF in the functional mode, and +5,403.7
ps and +7.8 ps in the shift mode, timed from the views alone; the abstract check passes, with all
82,241 M8 and M9 supply shapes in a pin or an obstruction.

Release 1.1 is commit beecca8 on the eighth route's database, released the same way (SIGNOFF PASS, 29
checks, record 18 of 18; setup +3.2 ps, hold +2.2 ps). Release 1.0 is commit 94649d3 on the seventh
route's database (SIGNOFF PASS, 29 checks, record 18 of 18). Release 1.1 has the same RTL and die as
1.0, and halves the hold buffers.

Signed off: the flat block at 1017 ps in both modes (func, shift) at SS, TT and FF, with the figures
of the table above. Not signed off: figures that rest on the SRAMs' typical-only views (their paths,
power and drop are estimates), and the open items below; of those, only the recovery's power target
(`signoff/pending`) is a target of this block, and the sign-off limits judge none of them as a miss.

To rebuild a release from a clean checkout of its commit: `make signoff RECORD=--record` (about 5 h
at 8 threads on the ninth route, 31 GB for detailed routing), then `make views` and
`signoff run signoff/sapodilla_eq.toml --release --out build/signoff-release`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the resynchronization configuration's lock, design and bench checks, the project's own checks (model, four-state X check, register-file proof, unit tests), and the flow through placement with its checks (check_setup clean in every mode, shift included) and `signoff run --early`, side by side |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | flow stages under `build/flow`, each redone only when the content of its inputs changed |
| `make eco` | the timing ECO on the routed database, between `route` and `finish`: threshold-voltage swaps only (data cells and launch branches faster, capture branches slower, then data cells with setup to spare slower for power), checked for setup, hold and slew, so no cell moves and no wire changes |
| `make power-report` | sign-off's per-instance power table by group (clock network, registers, hold and repair buffers, logic, SRAMs) and leakage by flavour, with the SRAMs both by their Liberty and by the specification's figures; `power-report-bad` must fail on a damaged table |
| `make signoff` | every stage from a clean checkout to GDS, then both configurations' `signoff run` (`signoff/sapodilla_eq.toml` with the locked bench, `signoff/sapodilla_eq_resync.toml` with the resynchronization runs and their fault) with every check side by side, beside them the project's own checks on the final database and netlist (`make own-checks`: those of `make checks`, the floorplan, supply and pin check and its three bad cases, the scan shift through every chain and its bad cases, the SLVT share), then the power report; `RECORD=--record` renews `runs/signoff.csv` |
| `make eco_copy` ... `eco_finish` | the functional ECO's stages under `build/eco`: the patched copy (every locked case must regenerate unchanged), its synthesis with the frozen settings, the netlist change on release 1.2's final database, placement and routing of the touched nets, timing before and after by class (`eco/timing_check.py`), finish and GDS |
| `make views` | hand-off views from the final database: GDS, netlist, LEF abstract with the M9 supply pins, Liberty at SS and FF (each in a session of its own), SPEF at the kit's nominal RC corner, both modes' SDC with every value resolved, pin file; then setup at SS and hold at FF of each mode timed from the views alone; `make views-check-bad` must fail on a bad views folder |
| `make grid-trials` | the seven candidate supply grids of `runs/grid` on the tapped floorplan; four must fail to connect the rails and three must connect them |
| `make clock-report`, `hold-report` | insertion and skew per gated branch and port group, and the hold buffers by class, at the tree stage and on the final database; each has a bad case |
| `make hold-estimate` | fast-corner hold of every register and SRAM input at the tree stage (with and without its hold buffers) against the final database, path by path; `hold-estimate-bad` must fail on a missing SPEF |
| `make route-image` | the routed picture of the final GDS |
| `make scan-shift`, `scan-shift-bad` | the scan shift check on `SCAN_NETLIST` (default the final netlist) |

`.ci/run` calls `make -j3 ci`, which took 18 minutes from a fresh clone with an empty HOME on an
otherwise idle machine (commit ccddd35, rc 0), and 29.5 minutes from a fresh clone of commit 67fdb24
at low priority beside a sign-off run (rc 0), and 26.6 minutes from a fresh clone of commit 24395d4 at
low priority beside a global-route stage (rc 0), and 42.6 minutes from a fresh clone of commit f2a453b
at low priority beside an ECO stage, a sign-off run and a global-route stage (rc 0), and 17.98 minutes from a fresh
clone of commit b7dc6de with the ECO's copy and bench checks (rc 0). The flow part through placement is the longest, and its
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
| `tests/` | generated bench vectors, their generator and the resynchronization fault (`cases/`), model tests, unit tests, the register-file proof, the four-state X check, the gate-level scan shift check (`gate/`) |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS configuration and the project's Tcl for synthesis, scan, floorplan, pins, power grid, placement, clock tree and routing |
| `scripts/` | the project's own checks (floorplan, supply and scan targets, placed design, Vt mix), the grid trial, the clock and hold reports, the layout and routing pictures, and the view scripts (`views/`) |
| `mk/` | make rules of the views and the clock and hold reports, and those of the functional ECO on release 1.2's database (`eco.mk`, not included since release 1.3 is laid out afresh; it runs at commit 179004b) |
| `signoff/` | the two sign-off configurations of the layout and their shared file, the locked limits, the pending list, and the functional ECO's three configurations (run at commit 179004b) |
| `eco/` | the functional ECO of the resynchronization on release 1.2's database (`runs/functional_eco.rst`): RTL, model and test patches, the netlist, route, extraction and timing scripts, the ECO designs' generator and its fault. Release 1.3 no longer needs them, since its RTL holds the change; they stay outside the build and CI and run at commit 179004b |
| `doc/` | design specification, interface specification, design review, integration notes |
| `runs/` | table of runs, a record of each run that decided something, `signoff.csv` of the last whole sign-off run, and the candidate grids (`grid/`) |

## Open items

- Release 1.3 (functional ECO): the router's passes after the first rerouted 369 nets beside the 138
  that the ECO touched (507 against the ECO's own bound of 400), and the second bench's mutants
  check catches 25 of 30 (bar 26), both in `signoff/pending`. The next step for the first is a route
  of the touched nets with every other wire held (`runs/functional_eco.rst`). Not done yet: the ECO
  from a clean checkout with an empty build folder, and `signoff run --release` of both
  configurations. Release 1.2's stages of that rebuild (a fresh clone, the flow unchanged since
  release 1.2) ran from an empty build folder to the final database, whose netlist and DEF are
  byte-identical to the ninth route's. `make views` on the ECO's
  database gives setup +9.1 ps at SS and hold +5.8 ps at FF (functional mode), +5,400.2 ps and +7.9 ps
  (shift mode), from the views alone, and the abstract check passes.
- Release 1.3's rule relies on consecutive slots 1 to 7 slot numbers apart, modulo 16, and on the
  front end not sending, after a compute reset, a slot whose descriptor it sent before the reset
  (interface specification, Resynchronization; design review E1 and E2). A slot 16 numbers after a
  lost one is equalized with the lost slot's descriptor, because the RE tag holds four bits of the
  slot number.
- Power: the target of the recovery, the logic outside the SRAMs at most 35.6 mW at TT on the workload
  (10% below release 1.1's 39.6 mW), is missed; it stands in `signoff/pending` under `logic_power_mw`
  with the best figure, 38.9 mW on release 1.2 (1.9% below release 1.1). Three attempts
  (`runs/power_recovery.rst`): smaller leaf buffers and a tree without the builder's dummy loads saved
  0.3 to 1.3 mW at the tree stage but cost 16 to 61 ps of setup; OpenROAD's power recovery at global
  route saved 0.14 mW and broke setup TNS; hold delay cells, the leaf-by-leaf chains and the ECO
  stage's threshold-voltage recovery (18,564 cells slower, 0.44 mW) are in the flow. What is left is the
  datapath logic (15.1 mW), the registers (9.5 mW, most of it clock-pin energy of registers clocked 90%
  of cycles), the clock tree (7.3 mW) and placement's repair buffers (6.6 mW). The next step is RTL: 676
  tracker registers on the free clock toggle in 0.8% of cycles (0.82 mW and their leaves), and they
  would need enables that the RTL does not have.
- Port skew rose from 31.2 ps on release 1.1 to 38.5 ps (limit 50.85 ps) on the estimator's bypass
  registers. The ECO stage's capture-branch step moved a first-level buffer of the `clk` tree
  (`clkbuf_1_0_0_clk`) one flavour slower, which clocks half the registers about 9 ps later and moves
  the port registers' mean arrival; the step guards setup and hold but not port skew
  (`runs/power_recovery.rst`).
- The re-stitched chains cost setup at the tree stage (-39.6 against -29.4 ps): the setup repair after
  the re-stitch took 1,094 buffers against 466, and the cause was not traced. The ninth route's worst
  path at global route (24 SLVT cells, launched through a builder's delay buffer on the estimator gate's
  branch) is closed by the ECO stage's clock steps.
- The ECO session's timer reads setup 1 ns or more wrong after some 12,000 cell swaps, on paths that no
  swap touched; the recovery reads the parasitics again whenever that happens, which cleared it every
  time on the ninth route, and the stage stops if timing ends below its floors. The cause in the timer
  was not traced.
- The tree builder balances the 172 gated branches of `clk` to within -50 and +22 ps of the free
  registers. A trial that delayed every early branch to the gated mean took 312 hold buffers away but
  made setup 20 ps worse at the tree stage (`runs/eighth_route.rst`), so no branch balancing of the
  project's own is in the flow. Functional paths between gated branches carry most of the hold cells
  left (1,461 of 2,609 at the ninth route's tree stage).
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
