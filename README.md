# porpoise-cmc

porpoise-cmc is the compression-metadata cache of one L2 slice of a multi-instance GPU. It holds the 4-bit comptag of every 128-byte sector, 256 bits per line, for up to eight GPU instances, and serves four request ports at one lookup per cycle per bank. It is built in ASAP7 for a 1.06 GHz core clock as one top level, `cmc_top`, with four copies of the hardened bank partition `cmc_bank`, one hardened writeback partition `cmc_writeback` and the top's own logic, 25 SRAM macros in all.

![Routed top level of run 049: the four banks, the writeback partition, their SRAMs and the top's own cells](runs/049-top-floorplan.png)

The specification is in doc/: [interface](doc/interface.rst) (everything seen at the ports and registers), [plan](doc/plan.rst) (the implementation, floorplan, clocking and power grid), [integration notes](doc/integration.rst) and the [design review](doc/design_review.rst).

## Status

**Release 1.0**, built from commit b53d5f8 by one `make -k signoff` in a build folder that held the routed partitions of run 045 and the top of run 046 (runs/047-release-run.rst). It ended with exit status 2, from one own check alone (the flat clock tree check at SS, below). A level is signed off only where `signoff run` gives SIGNOFF PASS:

- `cmc_bank`: **SIGNOFF PASS** (27 checks passed), setup +12.0 ps, hold +1.9 ps, 35.309 mW; `signoff run --release` SIGNOFF PASS (28 passed).
- `cmc_writeback`: **SIGNOFF PASS** (27 checks passed), setup +11.6 ps, hold +7.2 ps, 9.7318 mW; `signoff run --release` SIGNOFF PASS (28 passed).
- `cmc_top`: **SIGNOFF OPEN**, so the top, and with it the block, is **not signed off**. 27 checks passed, rtl and drc open on 'tool:' rows. Setup +5.4 ps (func, SS) and hold +2.2 ps (FF) in every mode and corner, on partition views that carry the partitions' on-chip variation; electrical passes (no pin over a limit); crossings, clocks, lvs, routing, gatesim (24 of 24), mutants, power (159.3 mW) and ir (1.30% VDD, 1.52% VSS) pass. `signoff run --release` of the top: SIGNOFF FAIL (28 passed; failed: rtl, drc), since a release allows no open row.

Both open rows are faults of `signoff` 1.6d itself, each listed as 'tool:' in signoff/pending with an own check standing in:
- rtl: the check reports one register group, `apb_rdata`, with a next state that differs from the RTL, with a counterexample, while it proved every register of run 045's top, whose registers have the same next-state functions as this top's (a SAT proof over all 4,401 flip-flops, runs/047). `make check-top-rtl-registers` stands in: a SAT proof that each of the top's 4,414 register bits has the RTL's next state for any inputs, partition outputs and register values.
- drc: signoff draws the kit's SRAMs only at the level that places them, not inside a hardened partition at the top; all 788 M4.W.3 markers lie on the M4 supply pins of the tag SRAMs inside banks 0 to 2 (276, 400 and 112); `make check-top-drc-sram` stands in.

Every figure below comes from the release run (run 047, `make -k signoff` at commit b53d5f8, with `signoff run --release` at each level) unless the row names another run.

| Target (the specification's) | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Hit latency, request to response | at most 9 cycles | 7 (edges as sampled) | sign-off bench and `make bench` | b53d5f8 | met |
| Sustained lookups, four ports | at least 3,960 per 1,000 cycles | 4,000 | sign-off bench and `make bench` | b53d5f8 | met |
| All accesses in one data macro | about 3,200, as stated | 3,200 | sign-off bench, `+test=same_macro` | b53d5f8 | as stated |
| Bank cells (planned 20,000) | 40,000 | 29,070 synthesized; 30,544 in the final layout | sign-off size; own SLVT count | b53d5f8 | over plan, under the limit |
| Writeback cells (planned 20,000) | 40,000 | 40,237 synthesized; 47,221 in the final layout | sign-off size; own SLVT count | b53d5f8 | over plan and 0.6% over the limit file's figure, which the sign-off size check allows 1.5 times at synthesis |
| Top's own cells (planned 12,000) | 24,000 | 16,973 synthesized (15,697 logic cells); 23,761 in the final layout, repair buffers and clock tree included | sign-off size; own SLVT count | b53d5f8 | over plan, under the limit |
| Bank setup and hold, routed, every mode and corner | no negative slack | +12.0 ps setup, +1.9 ps hold; SIGNOFF PASS | sign-off | b53d5f8 | met |
| Writeback setup and hold, routed, every mode and corner | no negative slack | +11.6 ps setup, +7.2 ps hold; SIGNOFF PASS | sign-off | b53d5f8 | met |
| Top setup and hold, routed, on the partitions' views | no negative slack | +5.4 ps setup (func, SS), +2.2 ps hold (FF), every mode and corner, on views that carry the partitions' on-chip variation | sign-off slack | b53d5f8 | met |
| Flat timing over all levels, both modes | no negative slack | setup +12.1 ps at SS and +180.4 ps at FF (func); hold +26.2 ps at SS and +1.1 ps at FF (func), +26.2 ps and +2.2 ps (shift); no pin over the slew limit, inside the partitions included (run 045: setup -18.3 ps at SS) | `make flat-timing`, stitched parasitics | b53d5f8 | met |
| Routing, DRC, LVS, antenna | no violation | partitions: 0 router markers, drc, lvs and routing pass; top: 0 router markers, lvs and routing pass; drc finds 788 M4.W.3 markers, all on M4 supply pins of the banks' tag SRAMs (`make check-top-drc-sram`; signoff/pending, 'tool:') | sign-off | b53d5f8 | met in the partitions; at the top open on a tool row |
| Equivalence with the RTL | every register, output and macro input | partitions: rtl passes; top: rtl open on a tool row (`apb_rdata`), and `make check-top-rtl-registers` proves all 4,414 register bits against the RTL; equiv with the synthesis netlist passes at every level | sign-off; own check | b53d5f8 | met in the partitions; at the top open on a tool row |
| IR drop, each partition | at most 0.6% | 0.37% bank (VSS), 0.25% writeback (VDD) | sign-off ir | b53d5f8 | met |
| Slew, capacitance, fanout | Liberty's limits | no pin over at any level (sign-off electrical); none in flat timing, inside the partitions included | sign-off; flat timing | b53d5f8 | met |
| SLVT share | at most 32% of cells | 1.9% bank, 4.2% writeback, 1.9% top | own check | b53d5f8 | met |
| Partition utilization at start | 56% | 56.3% bank (own check), 56.0% writeback (floorplan report, runs/025) | own check | b53d5f8; 8fb9b5a | met |
| Top outline | at most 115,250 um2, about 2:1 | 472.2 x 244.1 um die, 115,249 um2, 1.93:1 | sign-off goals; own check | b53d5f8 | met, fixed by the freeze |
| Plain channels between partitions | at most 10 um | 7.78 to 8.21 um between banks; the 19.44 um spine above the writeback partition is a band of the plan | own check | b53d5f8 | met |
| Top global route | no overflow | 0 | the top's global route, run 046 build B | ef4b5cb | met |
| Top clock tree | balanced, hold repair fits | sign-off clocks pass (16 of 16) on the top's registers; the flat clock tree check passes at FF (worst port register 38.5 ps off the mean, bar 47.2 ps) and fails at SS: 1,033 of 19,840 port registers beyond 47.2 ps, 717 of them late in the writeback partition (its tree spreads 115 ps at SS) and 314 early in bank 1, worst 70.5 ps | sign-off; `make check-clock-tree` | b53d5f8 | open at SS in the flat check |
| Top power and IR drop | 2.4% drop at the bump array | sign-off power and ir pass: 159.3 mW, 1.30% (VDD), 1.52% (VSS); the own cross-check reads 1.91% and 1.47% at the timer's default activity | sign-off | b53d5f8 | met |

### RTL freeze

The RTL was frozen at commit 9508dd6. The freeze fixes the top's outline at a die of 472.176 x 244.080 um (115,249 um2, 1.93:1), with a core of 467.856 x 239.760 um, which the partitions' sizes and the bands of the plan set (runs/015, 021), and the specification now holds the outline as a goal of at most 115,250 um2. Two RTL changes went in after the freeze, each with its reason in its commit (6b9d562, 28d8596): the top drops stale backing-store responses across chained core resets, which the new `+test=double_reset` run showed failing (runs/041), and each bank gets its own copy of the instance table registers, after one set drove all four banks' inputs with up to 875 ps of slew (run 037). Neither changes a port.

Closed on the RTL: the twelve testbench runs pass at every level, `double_reset` included; coverage reaches 99% of lines and 98% of branches at every level and runs in CI; the mutant checks pass at every level, and the eight survivors of runs/016 that a test can reach are now killed, while four that no test within the specification can reach are listed with their reasons (runs/041); the two Murphi models pass (`make model`, not rerun on the changed top); the four-state reset simulation passes at every level (`make xprop`). On the release layouts (run 047): every bench run passes on each level's synthesis and final netlists (sign-off gatesim, 24 of 24 at the top), the four-state reset simulation passes at every level, and the scan chains flush on the routed netlists: both chains of each partition, and all 16 chains of the top through the partitions' netlists (`make check-sims`).

### Since release 1.0

The RTL was mended for nine defects at the ports, each with a testbench case that fails on the RTL of release 1.0 (doc/design_review.rst, P1 to P9): the fence count after a power-up with the core released first and after a short reset of both domains, a registered `bs_req_valid` counted from its own handshake, an enable refused during the instance's own clear, a read after a clear that aborted its line's fill, a CLEAR around a core reset reported as aborted with its own instance, a clear's writebacks in walk order at the backing store, and the bank arbitration that kept 3,200 lookups per 1,000 cycles after a write-buffer hold. The workload run now reports the lowest of 16 windows of 1,000 cycles (3,980), and `same_macro` measures 3,824. Run 049 (runs/049-mended-rtl.rst) lays every level out again from an empty build folder. Both partitions of the mended RTL give **SIGNOFF PASS** with 27 checks passed: `cmc_bank` at setup +10.1 ps, hold +1.9 ps, 35.779 mW and 29,715 cells synthesized; `cmc_writeback` at setup +11.1 ps, hold +8.0 ps, 10.36 mW and 40,831 cells synthesized, where gatesim passes 24 of 24 runs and mutants pass at both levels. The top of the mended RTL is routed (0 markers; final timing +10.2 ps setup, -3.4 ps hold) and **not signed off**: `signoff run` gives SIGNOFF FAIL with 25 checks passed (crossings, rtl, equiv, electrical, lvs, gatesim 24 of 24, mutants, power 162.43 mW and ir among them), drc open on its 'tool:' row (895 M4.W.3 markers), and three failures, each in signoff/pending: slack (hold -1.6 ps in func on 2 endpoints from `req0_data[42]`, and -62.6 ps in shift on the input of the new `preset_n` synchronizer, which the shift constraints do not yet exempt), clocks (46 pins of the `pclk` tree over the 60 ps clock slew limit at TT, worst 172.7 ps) and goals (a die of 116,270 um2 against the frozen outline's 115,250 um2, because the floorplan sized the outline from the larger writeback partition). Flat timing on run 049's levels meets setup (+6.9 ps at SS) and misses hold (-20.4 ps in func at SS on the same endpoint, -62.6 ps in shift). The four-state reset simulation and the scan flushes pass on run 049's netlists (`make check-sims`); the own checks and the budget record were not rerun on run 049's top, and the table below still gives release 1.0's figures.

The flow after release 1.0 is not a release yet: no `make signoff` from an empty build folder has run with it, and the table above is still release 1.0's. Run 048 (runs/048-writeback-tree-and-incremental-route.rst) built every level stage by stage from an empty build folder with it:

- The writeback partition's clock tree is balanced branch by branch (flow/clock_balance.tcl): its port registers span 30.7 ps at SS and 24.5 ps at FF on the tree's wire estimate (the tree builder alone: 70.0 and 47.9 ps), for 168 more BUFx12s. The top balances each partition's trunk on the midpoint of its view's insertion delay.
- The routed repairs route their changed nets incrementally on routing cells laid on the rows and sites (flow/route_grid.tcl), which removes DRT-1231's cause: the writeback partition's repair routed its 6 nets in 21.5 minutes, where it routed every net again for 2 h 12 min, and the top's first repair its 111 nets, both to 0 markers.
- The backing-store strip's flops are on scan chains 10 to 12, whose ports now stand on the south edge, and the rest of the top's on 13 and 14 (doc/integration.rst, Pins); no chain runs round a partition.
- The four loadless buffers are removed where they arose (the scan restitch, an ingress tap with no register).
- The bank signs off as in release 1.0 (SIGNOFF PASS, +12.1/+1.9 ps). The writeback partition of run 048 failed sign-off's clocks check on one register that the tree builder had hung on a branch net (67.0 ps of clock slew at TT against 60 ps); the balance step now moves such a register to a leaf (d720dc2), and the partition rebuilt with it passes every sign-off check but record (+13.5/+3.5 ps, 10.935 mW, 12% over release 1.0's recorded 9.73 mW, mostly the tree's padding; runs/048).
- The top of run 048, placed and routed on the partitions' early views and repaired on the routed ones: +17.4 ps setup and +4.9 ps hold in sign-off, 160.25 mW, SIGNOFF FAIL on crossings (the APB chain ended on a synchronizer's first stage, fixed in e2a4936 but not rebuilt), on levels (the writeback partition's failed run) and open on drc (860 markers, all on the tag SRAMs' supply pins). Sign-off's rtl check passes, so its 'tool:' row is gone.
- Flat, on run 048's levels: setup +12.1 ps at SS, hold +15.7 ps at SS and -9.2 ps at FF (an input of port 3 against the flat mean register, not repaired); the flat clock tree check passes at SS (worst 41.2 ps, was 1,033 registers beyond the bar) and fails at FF on 182 of the top's own request registers (worst 59.9 ps); 7 of 50 bank buses over budget at SS (was 15), none at FF.

Release 1.0 is rebuilt from its commit with `git checkout b53d5f8` and `make -k signoff` in an empty build folder, then `signoff run signoff/LEVEL.toml --release --out DIR` at each level.

Open, besides the table:
- The top is SIGNOFF OPEN, not PASS, on two rows that are faults of `signoff` 1.6d (rtl and drc, above), with own checks standing in. `signoff run --release` of the top therefore cannot pass (runs/047). On run 048's top the rtl check passed and its row was removed; the drc row stays.
- The flat clock tree check fails at SS (1,033 of 19,840 port registers beyond 47.2 ps of the mean; run 037: 1,004). The writeback partition's own tree spreads 115 ps at SS (72 ps at FF), so its intake and fill registers sit up to 70.5 ps late, and bank 1's registers sit about 39 ps early. Setup and hold are met flat in every mode and corner, and sign-off's clocks check of each level passes; the cause, the writeback partition's tree, needs that partition rebuilt, which this release did not do.
- `make signoff` ran as one command (run 047), but in a build folder that already held the routed partitions of run 045 and the top of run 046; it has not run from a clean checkout with an empty build folder, which takes about five hours (the partitions' routes and the top's about two hours each, then sign-off). Run 045 rebuilt every level from an empty folder with the flow as it stood then, stage by stage.
- The flow's final timing of the top reads hold -0.3 ps at FF from `req3_data[43]` into `u_port3.request1[24]`, where sign-off's slack check reads +2.2 ps for the same database; the difference was not traced.
- In release 1.0 four buffers drive no load: `clktrunk_30`, `wire11290` and `wire11297` in the top and `wire6173` in the writeback partition (found as undriven-parasitics entries in flat timing); the flow since removes them where they arose (runs/048). Of the 3,067 driver pins that the flat sessions read without parasitics, the rest are the clock trees' 2,913 dummy loads, 65 SRAM outputs and 86 inputs that nothing reads, so no timed net lacks its wires.
- In release 1.0 the writeback partition's routed repair routes every net again in a session of its own whenever it changes any footprint (about an hour), since its detailed route database, routed again, stops on a pin with no access point (DRT-1231, runs/043); the cause, routing cells whose boundaries cross the cells' pins, is removed in the flow since (runs/048).
- 15 of 50 timed bank buses use more than their budget at SS in flat timing (run 045: 20), `evict_credit` the most (60.9 ps over), none at FF (doc/budget_record.rst); flat setup is still met on every path, but the budgets of the one `cmc_bank` constraint set are not all kept.
- The writeback partition is twice its planned size, mostly in storage the plan requires (doc/plan.rst, Measured sizes).

## Using it

You need the installed tools of this machine: `signoff` (the project's sign-off command, which judges every level), Yosys with read_slang, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs the Murphi model checker (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, `signoff run --only lock,design,bench,coverage,mutants` at every level, the bank through global placement with the design and floorplan checks, and `signoff run --early` at every level |
| `make bench` | the twelve testbench runs on the RTL with Verilator |
| `make model` | the message and bank pipeline Murphi models (outside CI, about five minutes) |
| `make place-LEVEL` | synthesis, floorplan, power grid and placement of `cmc_bank`, `cmc_writeback` or `cmc_top` |
| `make gds-LEVEL` | the same through the clock tree, shift hold repair, global and detailed routing, routed repair, fill and GDS; the top also has a second routed repair with its clock plan and SLVT swaps (`make eco2-cmc_top`), and is built on the partitions' routed views unless `PARTITION_VIEWS=early` is given |
| `make abstract-LEVEL`, `make abstract-early-LEVEL` | a partition's LEF and timing views from its routed database, or early views from its global route |
| `make -j 3 -k signoff PARTITION_VIEWS=early` | the release run: every level to GDS and through a full `signoff run`, the two partitions side by side with the top placed and routed on their early views beside them, the top repaired and signed off on their routed views, then the own checks and the flat timing (outside CI, several hours); each step's start and wall time go to build/steps.tsv; then `signoff run signoff/LEVEL.toml --release --out DIR` at each level and `make handoff` |
| `make own-checks` | SLVT share, floorplan and channels, top aspect ratio, flat clock tree, the workload figures, the top's power and IR cross-check, its drc markers on SRAM pins and its registers against the RTL (`make check-top-rtl-registers`); `make own-checks-selftest` shows each failing on a bad input |
| `make xprop`, `make scan-flush-LEVEL` | the four-state reset simulation in Icarus, and the scan shift flush of a routed netlist |
| `make flat-timing`, `make budget-record` | flat timing of the top over the partitions' final netlists and parasitics, stitched at the partitions' pins; then the committed budget record, each bank bus before and after the rebudget (doc/budget_record.rst) |
| `make handoff` | the hand-off views of every level and the assembled top, with an index, in build/handoff |
| `make picture-top` | the layout picture of the routed top at the head of this file |

Only `signoff run` signs a level off. The own checks cover what it does not judge: the scan chains' order, X after reset, the floorplan's channels and aspect ratio, and clock skew across the hierarchy.

`build/` holds every generated file; a stage is rebuilt when the content of its inputs changes. CI runs `.ci/run`, which installs the Debian packages that the checks use and runs `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the hand-written RTL, one module per file, with the memory, clock-gate and synchronizer wrappers |
| tb/ | the self-checking testbench, the backing-store model and the behavioural macro models |
| model/ | the transaction-level reference model and the two Murphi models |
| flow/ | constraints by level and mode, and the Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks: floorplan, design constraints, SLVT share, flat clock tree, workload figures, scan flush, four-state simulation and flat timing |
| designs/, signoff/ | the design descriptions and sign-off configurations of each level, with the specification's limits |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | the specification |
