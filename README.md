# Sapodilla-EQ

Sapodilla-EQ is the multi-TRP PDSCH repetition equalizer and combiner of an NR URLLC handset modem. Each
slot of a transport block is equalized against its own DMRS by two MRC lanes over two receive antennas,
a tracker follows each transmission point's phase drift and noise across its slots, and a banked
combiner adds the repetitions before normalization and a max-log demapper (QPSK to 256-QAM, 6-bit
LLRs). The block is one flat hard macro, `sapodilla_eq`, in ASAP7 with seven SRAMs, built for a
1017 ps compute clock.

![Routed layout of release 1.3, M2 to M7 (twelfth route)](runs/twelfth_route_routing.png)

**Status: release 1.3 is laid out as the twelfth route with the flow's slew stage, and both sign-off
configurations end SIGNOFF PASS on it (the locked bench's with 28 checks, the resynchronization
configuration's with 29).** The slew stage (commit 4e96036) split the two scan-enable nets
whose data slew was over the kit's 320 ps on the routed database, so that no pin is over it at any
corner (worst 309.6 ps at SS). Both configurations' `--release` runs end SIGNOFF PASS on it as well. Release 1.3 changes the ingest's resynchronization after a lost,
cut-short or out-of-line slot (interface specification, Resynchronization, From release 1.3), counts a
slot as late only when its own DMRS pair 0 waits for its sequence, takes `GAIN_INIT` and `LOOP` once
per slot, and has the tracker rewrite each entry with its own gain. The twelfth route is its RTL of
commit 0610120 (SBG 8), in which each estimator subband result also carries its own slot's source and
slot parity and the tracker keeps the slot settings of the two newest slots, so that a slot cut at the
end of its DMRS symbol stays its source's last slot and finishes with its own `GAIN_INIT` and `LOOP`
(design specification, Tracker). Its flow holds the port registers near their mean clock arrival
(`runs/twelfth_route.rst`). Its stages through detailed routing were built from an empty build folder
at commit afce70d and again from clean checkouts at commits 2df53dc and 372b72b, each time to the same
routed database byte for byte; the ECO and slew stages and finish ran on it at commit 4e96036. The
layout meets setup (+7.1 ps at SS) and hold (+3.3 ps at FF) in both modes and the port skew of `clk`
(49.6 ps at SS against 50.85 ps). The die is 310.50 x 157.41 um (0.0489 mm2), as in every release. The
block is flat, so its timing is the flat timing of this one netlist.

## Targets and measured results

Measured on the twelfth route with the slew stage (release 1.3, RTL 0610120, flow of commit 4e96036) by
its sign-off runs of both configurations unless the source says otherwise; the hand-off views (`make
views`) were written from the same database.

| target | specification | measured | source |
|---|---|---|---|
| compute clock at SS 0.63 V, 100 C, 5% OCV | 1017 ps | met: +7.1 ps after extraction (sign-off); -31.1 ps at global route, -11.3 ps before the ECO stage | runs/twelfth_route, runs/signoff.csv |
| hold at SS and FF | 8 ps uncertainty | met: +3.3 ps worst (FF, a chain link into `tracker.linear_mantissa[4]`), every mode and corner; 228 hold buffers added at global route | runs/twelfth_route |
| clock slew at TT | 60 ps | met: 46.8 ps worst | sign-off clocks |
| data slew | 320 ps (the kit's limit) | met: 0 pins over at any corner; worst 309.6 ps at SS and 294.9 ps at TT (`_193560_/C`), 302.9 ps at FF (an SE pin of the LLR FIFO), after the slew stage split two scan-enable nets | sign-off electrical, runs/twelfth_route |
| port skew | 50.85 ps | met: 49.6 ps at SS (`ingest.data_lane1[25]`), 36.5 ps at TT, 30.3 ps at FF; 0 of 441 port registers of `clk` over at any corner; `reg_clk` 4.6 ps | sign-off clocks |
| register port clock | 200 MHz, asynchronous | crossings bounded in the SDC; sign-off crossings passes | sign-off crossings |
| scan shift | 100 MHz | 16 chains, 58 flops on `reg_clk` and 1,007 or 1,008 on each `clk` chain (15,168); shift timed by sign-off at 10 ns with every register clocked (+5,091.0 ps setup at SS, +3.3 ps hold at FF); the views time 15,168 of 15,168 chain links in both modes; every chain shifts in gate-level simulation of the final netlist, the slew stage's buffers included, and both bad chain files fail (`make own-checks`) | runs/twelfth_route |
| port budgets | RE 407 ps, descriptor 458 ps, LLR 509 ps, register port 2.5 ns | in the SDC by mean clock arrival; sign-off slack passes in both modes | constraints/func.sdc |
| throughput | 2 RE per cycle | 2000 RE per 1000 cycles | bench `workload` |
| RE-to-LLR latency | at most 20 cycles | 18 (20 under backpressure); the bench's latency assertions pass in sign-off's gate-level runs of the final and the synthesized netlists | sign-off gatesim |
| DMRS-to-phasor latency | at most 44 cycles | 41 (42 under backpressure), as above | as above |
| coverage | 90% of lines and branches | 99.2% of lines and 96.7% of branches, no exclusion | sign-off coverage, CI |
| mutants | 85% of the full draw, 70% of the control draw | 26 of 30 and 16 of 20 (locked bench); 29 of 30 and 15 of 20 (resynchronization bench) | sign-off mutants |
| SLVT share | at most 25% of cells | 12.56% of 138,508 cells in the final netlist | scripts/vt_mix.py |
| outline | 2:1 at 52% starting utilization, die at most 48,876 um2 | 306.18 x 153.09 um core at 52.42% (the outline of release 1.0, fixed at RTL freeze), die 48,875.8 um2 | doc/plan.rst, Outline; floorplan check |
| layers | signals M1 to M7, power M8 and M9 | signals M2 to M7; supply straps on M9 only, with stack pads on M3 to M8 | flow/pdn.tcl, floorplan check |
| static IR drop | 3% per rail | 1.27% worst (8.9 mV, VSS; static, fed at the M9 pins; SRAM power from Liberty and the specification's figures, so an estimate) | sign-off ir |
| power | none | 73.3 mW on the workload at TT by sign-off, of which 34.4 mW in the SRAMs (their Liberty power and the specification's figures added, so counted twice); 53.4 mW with the SRAMs at the specification's figures, of which 38.9 mW outside the SRAMs (38.0 on the eleventh route, 38.9 on release 1.2; the recovery's target of 35.6 mW is missed); SRAMs from typical-only views, an estimate | runs/signoff.csv, `make power-report` |
| routing | no violation | 0 in the router's report and in sign-off's routing and drc checks | sign-off routing, drc |
| size | about 51,000 cells as placed | 131,029 at synthesis at SBG 8, the smallest planned SBG (131,022 as sign-off counts them); 138,508 in the final netlist (cell area 19,097 um2), 16 of them the slew stage's buffers | sign-off size |

## Releases

Release 1.3 is the twelfth route's database (RTL 0610120) with the flow's slew stage, built by `make
finish` at commit 4e96036 on the routed database that an empty build folder at commit afce70d gave
(`runs/twelfth_route.rst`, Slew stage). The two configurations, which share
`signoff/sapodilla_eq.common.toml`, ran one after the other on that layout with `--record`:
`signoff/sapodilla_eq_resync.toml`, with the ten resynchronization runs beside the workload and
register traffic runs and a fault that puts back release 1.2's resynchronization, ended SIGNOFF PASS
(29 checks, faults among them); `signoff/sapodilla_eq.toml`, with the locked bench's twelve runs, ended SIGNOFF PASS (28 checks; gatesim 24 of 24, mutants 26 of 30 and 16 of 20). In both, electrical
passes with no pin over the slew limit at SS, TT or FF, setup is +7.1 ps at SS and hold +3.3 ps at FF in
both modes, and the port skew of `clk` is 49.6, 36.5 and 30.3 ps at SS, TT and FF. The project's own
checks (`make own-checks`) pass on the final database and netlist, the four cut-slot runs of
`tests/bench/run.py` among them, and `make views` wrote the hand-off views of this database (setup +7.1
ps at SS and hold +3.3 ps at FF in func mode; +5,090.4 ps and +3.3 ps in shift mode, with 15,168 of
15,168 chain links timed). Run from commit 176b7ce with its `runs/signoff.csv` in place, `signoff run signoff/sapodilla_eq.toml --release` ended SIGNOFF PASS (29 checks, the record check among them, 18 of 18 figures) and `signoff run signoff/sapodilla_eq_resync.toml --release` ended SIGNOFF PASS (30 checks, record and faults among them). Against the eleventh route (RTL 2321682)
it has the tracker's cut-slot repair, 157 more scan flops (15,168), 138,508 cells in the final netlist
against 137,278, and setup +7.1 ps against +14.8 ps and hold +3.3 ps against +10.7 ps. Before the slew
stage the twelfth route ended SIGNOFF OPEN in both configurations on its data slew (38 pins over at SS
and 49 at FF, worst 360.3 ps).

The eleventh route (RTL 2321682, `runs/eleventh_route.rst`) was release 1.3's first layout; its
sign-off ended SIGNOFF OPEN on the port skew of `clk` (70.2 ps at SS), and its hand-off views gave
setup +14.8 ps and hold +10.7 ps in both modes with every one of its 15,011 chain links timed; `make
views-check-bad` fails on the shift constraints of release 1.2 (14,037 of 15,011 links untimed there).

The resynchronization was first built as a functional ECO on release 1.2's final database
(`runs/functional_eco.rst`), signed off at commit 3107a4f with two misses; it is not a release. Its
patches, scripts, make rules and configurations stay in `eco/`, `mk/eco.mk` and `signoff/`, outside
the build and CI, and run at commit 179004b.

Release 1.2 is commit 538fe95 on the ninth route's database. `signoff run signoff/sapodilla_eq.toml
--release`, run from that commit with its `runs/signoff.csv` in place, ended SIGNOFF PASS: 29 checks
pass, the record check among them (18 of 18 figures within 2% of `runs/signoff.csv`); frozen,
antenna, rebuilt, levels and faults are not applicable. Both latency bounds hold in that run's
gate-level simulation of the final netlist (gatesim 24 of 24). Against release 1.1 it has the same
RTL, die, pins, grid and limits, and a recovered layout (`runs/power_recovery.rst`): hold cells fall
from 7,448 to 2,750, cells from 146,687 to 142,249, the SLVT share from 15.80 to 10.10%, the power
outside the SRAMs from 39.64 to 38.87 mW, and setup rises from +3.2 to +9.1 ps and hold from +2.2 to
+5.8 ps; port skew rises from 31.2 to 38.5 ps. Its shift-mode figures (+5,403.7 ps and +7.8 ps from
the views) come from shift constraints that held every clock gate's test enable at 1, which left the
registers behind the gates without a clock, so they cover only the free registers.

Release 1.1 is commit beecca8 on the eighth route's database, released the same way (SIGNOFF PASS, 29
checks, record 18 of 18; setup +3.2 ps, hold +2.2 ps). Release 1.0 is commit 94649d3 on the seventh
route's database (SIGNOFF PASS, 29 checks, record 18 of 18). Release 1.1 has the same RTL and die as
1.0, and halves the hold buffers.

Not signed off: figures that rest on the SRAMs' typical-only views (their paths, power and
drop are estimates), and the open items below.

To rebuild the layout from a clean checkout: `make signoff RECORD=--record` (about 4 h to the GDS at 8
threads: 3 h 21 min to the route stage's end at commit 2df53dc and 3 h 7 min at commit 372b72b, then
about 5 minutes for the ECO stage, 36 for the slew stage and 8 for finish at commit 4e96036; up to 32
GB for detailed routing and 28.4 GB for the slew stage's; then about 25 minutes a configuration), then
`make views`; a release adds
`signoff run signoff/sapodilla_eq.toml --release --out build/signoff-release` and the same for the
resynchronization configuration.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, the resynchronization configuration's lock, design and bench checks, the project's own checks (model, four-state X check, register-file proof, unit tests), and the flow through placement with its checks (check_setup clean in every mode, shift included) and `signoff run --early`, side by side |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `slew`, `finish` | flow stages under `build/flow`, each redone only when the content of its inputs changed |
| `make eco` | the timing ECO on the routed database, between `route` and `finish`: threshold-voltage swaps only (data cells and launch branches faster, capture branches slower, then data cells with setup to spare slower for power), checked for setup, hold and slew, so no cell moves and no wire changes |
| `make slew` | the slew stage on the ECO stage's database, between `eco` and `finish`: every net with a pin within 3% of its slew limit or over it on the extracted routed wires, at either corner, has its loads split among new buffers, which alone are legalized; the touched nets are routed again, the result is extracted again, and the stage fails if any pin is over its limit (`flow/slew_repair.tcl`, `flow/slew_route.tcl`, `flow/slew_check.tcl`); `make slew-check-bad` must fail on the ECO stage's database before the repair |
| `make power-report` | sign-off's per-instance power table by group (clock network, registers, hold and repair buffers, logic, SRAMs) and leakage by flavour, with the SRAMs both by their Liberty and by the specification's figures; `power-report-bad` must fail on a damaged table |
| `make signoff` | every stage from a clean checkout to GDS, then both configurations' `signoff run` one after the other (`signoff/sapodilla_eq.toml` with the locked bench, `signoff/sapodilla_eq_resync.toml` with the resynchronization runs and their fault), beside the first the project's own checks on the final database and netlist (`make own-checks`: those of `make checks`, the floorplan, supply and pin check and its three bad cases, the scan shift through every chain and its bad cases, the SLVT share), then the power report; `RECORD=--record` renews `runs/signoff.csv` |
| `make eco_copy` ... `eco_finish` (at commit 179004b) | the functional ECO's stages on release 1.2's final database (`mk/eco.mk`, which this checkout no longer includes): the patched copy, its synthesis with the frozen settings, the netlist change, placement and routing of the touched nets, timing before and after by class, finish and GDS |
| `make views` | hand-off views from the final database: GDS, netlist, LEF abstract with the M9 supply pins, Liberty at SS and FF (each in a session of its own), SPEF at the kit's nominal RC corner, both modes' SDC with every value resolved, pin file; then setup at SS and hold at FF of each mode timed from the views alone, with the endpoints and chain links timed counted (shift mode fails unless every chain link has a slack); `make views-check-bad` must fail on a bad views folder, shift constraints that hold the clock gates' test enable among them |
| `make grid-trials` | the seven candidate supply grids of `runs/grid` on the tapped floorplan; four must fail to connect the rails and three must connect them |
| `make clock-report`, `hold-report` | insertion and skew per gated branch and port group, and the hold buffers by class, at the tree stage and on the final database; each has a bad case |
| `make hold-estimate` | fast-corner hold of every register and SRAM input at the tree stage (with and without its hold buffers) against the final database, path by path; `hold-estimate-bad` must fail on a missing SPEF |
| `make route-image` | the routed picture of the final GDS |
| `make scan-shift`, `scan-shift-bad` | the scan shift check on `SCAN_NETLIST` (default the final netlist) |

`.ci/run` calls `make -j3 ci`, which took 18 minutes from a fresh clone with an empty HOME on an
otherwise idle machine (commit ccddd35, rc 0), 42.6 minutes from a fresh clone of commit f2a453b at
low priority beside an ECO stage, a sign-off run and a global-route stage (rc 0), 28.7 minutes from a
fresh clone of commit 58b4e72 at low priority beside a detailed route (rc 0), and 21.9 minutes from a
fresh clone of commit 3ddeedb on an otherwise idle machine (rc 0), and 23 minutes from a fresh clone of
commit 38df585 with an empty HOME at low priority on an otherwise idle machine (rc 0), and 20.4 minutes
from a fresh clone of commit 2df53dc with an empty HOME at low priority beside the synthesis and
placement of a layout rebuild (rc 0), and 39.6 minutes from a fresh clone of commit 176b7ce with an
empty HOME at low priority beside two `--release` sign-off runs (rc 0). The flow part through
placement is the longest, and its checks on the placed design run side by side. Threads are pinned by
`NUM_CORES` (default 8). Detailed routing needs about 32 GB with the rails' V1 arrays out
(`runs/route_memory.rst`).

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

- Thin margins on the twelfth route: port skew of `clk` 49.6 ps at SS against 50.85 ps (the farthest
  register is `ingest.data_lane1[25]`, 49.6 ps before the mean, behind the ingest's clock gate, whose
  branch the tree stage's port steps do not move), hold +3.3 ps at FF, and data slew 309.6 ps at SS
  against 320 ps on `_193560_/C`, a net that the slew stage leaves alone below its 3% bound.
- The slew stage's placement of new buffers and its route of the touched nets repeat parts of the
  functional ECO's scripts (`eco/resync_netlist.tcl`, `eco/resync_route.tcl`), which stay as they ran
  at commit 179004b. The ECO and slew stages ran in this build folder only, on a routed database that a
  clean checkout at commit 372b72b gave again byte for byte; they were not run again in a clean checkout.
- Release 1.3's rule relies on consecutive slots 1 to 7 slot numbers apart, modulo 16, and on the
  front end not sending, after a compute reset, a slot whose descriptor it sent before the reset
  (interface specification, Resynchronization; design review E1 and E2). A slot 16 numbers after a
  lost one is equalized with the lost slot's descriptor, because the RE tag holds four bits of the
  slot number.
- Power: the target of the recovery, the logic outside the SRAMs at most 35.6 mW at TT on the workload
  (10% below release 1.1's 39.6 mW), is missed; it stands in `signoff/pending` under `logic_power_mw`
  with 38.9 mW on release 1.3's twelfth route (datapath logic 15.6 mW, registers 9.7 mW, clock tree 7.5 mW, repair buffers 5.6 mW; 38.0 mW on the eleventh route). Three attempts on release 1.2 (`runs/power_recovery.rst`): smaller leaf
  buffers and a tree without the builder's dummy loads saved 0.3 to 1.3 mW at the tree stage but cost
  16 to 61 ps of setup; OpenROAD's power recovery at global route saved 0.14 mW and broke setup TNS;
  hold delay cells, the leaf-by-leaf chains and the ECO stage's threshold-voltage recovery are in the
  flow. The next step is RTL: the tracker's registers on the free clock toggle in under 1% of cycles,
  and they would need enables that the RTL does not have.
- Mutants: the locked bench catches 26 of 30 and 16 of 20. Of its survivors, the estimator's
  saturation constant is caught by the resynchronization bench, the clock inversion of the estimator's
  bypass register for address 5 changes no value that a read can see (the register is written at
  least 88 cycles before it is read), and the tracker adder's carry term (`sum_real`) and the
  resynchronization's `second_ready` term each fail a unit test of their own (the tracker bench's
  correlation check and the late-count bench), which the mutants check does not run. The resynchronization bench catches 29 of 30;
  its survivor is the same clock inversion.
- Tests of the tracker's cut-slot repair: the four runs `lost_cut_dmrs_end`, `lost_cut_config`,
  `lost_cut_loop` and `lost_cut_dmrs_inflight` run on the RTL in `make checks` (`tests/bench/run.py`),
  since each sign-off configuration holds at most twelve runs; they are not run in gate-level
  simulation, where the final netlist rests on sign-off's equivalence check. The model does not count a
  held start as late after an idle front end, so `lost_cut_config` does not check the late field of
  `STATUS`. The ingest unit bench checks the spacing of at least 8 cycles that the two slot contexts
  need, and its closest case is 628 cycles apart.
- Tests of release 1.3 with limits: the configuration taken through the register port's synchronizer
  at a slot's start, and the ingest's take pulse to the tracker, are tested in the unit benches and by
  the bench's runs, not by a run that writes `GAIN_INIT` at every offset of a slot's start at the top.
  `reset_transfer` sweeps `reg_rst_n` from the rise of `cfg_req` to the fall of `cfg_ack`, not after
  it, and the resynchronization runs reach the RE latency bound (20 cycles) under their backpressure.
  Their saturation runs drive only positive full scale on 0I and 1Q, and `lost_reset` rests on the
  tracker's last operation before the reset being a final rotation.
- Coverage on the locked bench misses 14 points, none excluded: the estimator's negative clamp, the
  combiner's 22-bit numerator clamps, the ingest's held starts (three branches), the register port's
  phasor latency with no valid latency, the resynchronization's port pair after a start from the
  second descriptor, the tracker's negative estimate clamp, its rewrite gain taken from a port write in
  the same cycle, its saturated latency counter, and the test-mode reset arms.
- The ECO session's timer reads setup 1 ns or more wrong after some thousands of cell swaps, on paths
  that no swap touched (seen on the ninth, tenth and eleventh routes); the recovery reads the
  parasitics again whenever that happens, which cleared it every time, and the stage stops if timing
  ends below its floors. The cause in the timer was not traced.
- The tree builder balances the gated branches of `clk` coarsely (on the ninth route -50 to +22 ps
  from the free registers). A trial that delayed every early branch to the gated mean took 312 hold
  buffers away but made setup 20 ps worse at the tree stage (`runs/eighth_route.rst`), so no branch
  balancing of the project's own is in the flow; the early tracker branches are also the cause of the
  port skew above.
- The SRAM clock's lead has no upper bound (design review C1): on the ninth route the even estimator
  SRAM led the free registers by 151 ps at SS, and its read paths rely on the hold repair at SS.
- Size: 131,029 cells at synthesis and 138,508 in the final netlist (twelfth route), 2.7 times the planned 51,000. SBG
  is at 8, the end of its range nearest the planned size. Nothing is padded or cut. The sign-off limits
  file plans 102,000 cells; its size check (cells at most 1.5 times the plan) passes.
- The `RF_PHASOR` register window holds 32 entries, so SBG above 16 would need it moved (integration
  notes, Known limits).
- Scan: SDFH has only QN. Chain 0 ends on `register_port.request`, the source of the request
  synchronizer, so the buffer of `scan_out[0]` loads that net.
- Verilator 5.046 simulates the kit's flop models wrongly behind a clock gate whose enable toggles, so
  the scan shift check runs in Icarus. Sign-off's gate-level simulation is not affected.
- `make signoff` runs the two configurations one after the other: side by side with the views they
  were killed for memory on this 47 GB machine.
