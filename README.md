# porpoise-cmc

porpoise-cmc is the compression-metadata cache of one L2 slice of a multi-instance GPU. It holds the 4-bit comptag of every 128-byte sector, 256 bits per line, for up to eight GPU instances, and serves four request ports at one lookup per cycle per bank. It is built in ASAP7 for a 1.06 GHz core clock as one top level, `cmc_top`, with four copies of the hardened bank partition `cmc_bank`, one hardened writeback partition `cmc_writeback` and the top's own logic, 25 SRAM macros in all.

![Routed top level of run 050: the four banks, the writeback partition, their SRAMs and the top's own cells](runs/050-top-floorplan.png)

The specification is in doc/: [interface](doc/interface.rst) (everything seen at the ports and registers), [plan](doc/plan.rst) (the implementation, floorplan, clocking and power grid), [integration notes](doc/integration.rst) and the [design review](doc/design_review.rst).

## Status

The RTL of this commit, mended after release 1.0 (below), was laid out in run 050 (runs/050-fixed-die.rst, `make -j 3 -k signoff PARTITION_VIEWS=early` at commit 7210cf0). The partitions are the routed layouts of run 049 (runs/049-mended-rtl.rst) and the top was built again from synthesis. Run 051 (runs/051-flat-clock-plan.rst, at commit 136d345) took run 050's top through a last routed repair, which swaps the clock buffers of its late port registers for their SLVT twins, and signed the top off again. A level is signed off only where `signoff run` gives SIGNOFF PASS:

- `cmc_bank`: **SIGNOFF PASS** (27 checks passed), setup +10.1 ps, hold +1.9 ps, 35.779 mW; `signoff run --release` SIGNOFF PASS (28 passed).
- `cmc_writeback`: **SIGNOFF PASS** (27 checks passed), setup +11.1 ps, hold +8.0 ps, 10.36 mW; `signoff run --release` SIGNOFF PASS (28 passed).
- `cmc_top`: **SIGNOFF OPEN**, so the top, and with it the block, is **not signed off**. 28 checks passed, and drc is open on a 'tool:' row (run 051). Setup +20.6 ps (func, SS) and hold +6.5 ps (FF) in every mode and corner, on partition views that carry the partitions' on-chip variation; electrical, crossings, clocks, rtl, equiv, lvs, routing, gatesim (24 of 24), mutants, goals (die 115,249 um2), power (162.57 mW) and ir (1.31% VDD, 1.54% VSS) pass. `signoff run --release` of the top gives SIGNOFF FAIL (29 passed; failed: drc), since a release allows no open row.

The open row is a fault of `signoff` 1.6d itself, listed as 'tool:' in signoff/pending with an own check standing in. Sign-off draws the kit's SRAMs only at the level that places them, not inside a hardened partition at the top, and all 824 M4.W.3 markers lie on the M4 supply pins of the tag SRAMs inside banks 0 to 2 (232, 536 and 56). `make check-top-drc-sram` stands in.

A row at commit 136d345 gives run 051's figures, and a row at 7210cf0 run 050's.

| Target (the specification's) | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Hit latency, request to response | at most 9 cycles | 7 (edges as sampled) | sign-off bench and `make bench` | 7210cf0 | met |
| Sustained lookups, four ports | at least 3,960 per 1,000 cycles | 3,980, the lowest of 16 windows of 1,000 cycles | sign-off bench and `make bench` | 7210cf0 | met |
| All accesses in one data macro | about 3,200, as stated | 3,824 | sign-off bench, `+test=same_macro` | 7210cf0 | above the stated figure |
| Bank cells (planned 20,000) | 40,000 | 29,715 synthesized (25,936 logic cells, buffers and ties aside); 31,096 in the final layout | sign-off size; own SLVT count | 7210cf0 | over plan, under the limit |
| Writeback cells (planned 20,000) | 40,000 | 40,831 synthesized (37,892 logic cells, buffers and ties aside); 48,401 in the final layout | sign-off size; own SLVT count | 7210cf0 | over plan; the logic cells, which the sign-off size check counts, under the limit |
| Top's own cells (planned 12,000) | 24,000 | 17,214 synthesized (15,933 logic cells, buffers and ties aside); 24,744 in the final layout, repair buffers and clock tree included | sign-off size; own SLVT count | 136d345 | over plan; the logic cells, which the sign-off size check counts, under the limit, and the final layout 3.1% over it with its buffers and tree |
| Bank setup and hold, routed, every mode and corner | no negative slack | +10.1 ps setup, +1.9 ps hold; SIGNOFF PASS | sign-off | 7210cf0 | met |
| Writeback setup and hold, routed, every mode and corner | no negative slack | +11.1 ps setup, +8.0 ps hold; SIGNOFF PASS | sign-off | 7210cf0 | met |
| Top setup and hold, routed, on the partitions' views | no negative slack | +20.6 ps setup (func, SS), +6.5 ps hold (FF), every mode and corner, on views that carry the partitions' on-chip variation | sign-off slack | 136d345 | met |
| Flat timing over all levels, both modes | no negative slack | setup +11.4 ps at SS and +200.6 ps at FF (func); hold +19.1 ps at SS and +1.3 ps at FF (func), +19.1 ps and +6.5 ps (shift); no pin over the slew limit, inside the partitions included | `make flat-timing`, stitched parasitics | 136d345 | met |
| Routing, DRC, LVS, antenna | no violation | partitions: 0 router markers, drc, lvs and routing pass; top: 0 router markers, lvs and routing pass; drc finds 824 M4.W.3 markers, all on M4 supply pins of the banks' tag SRAMs (`make check-top-drc-sram`; signoff/pending, 'tool:') | sign-off | 136d345 | met in the partitions; at the top open on a tool row |
| Equivalence with the RTL | every register, output and macro input | rtl and equiv pass at every level | sign-off | 7210cf0 | met |
| IR drop, each partition | at most 0.6% | 0.37% bank, 0.39% writeback | sign-off ir | 7210cf0 | met |
| Slew, capacitance, fanout | Liberty's limits | no pin over at any level (sign-off electrical); none in flat timing, inside the partitions included | sign-off; flat timing | 7210cf0 | met |
| SLVT share | at most 32% of cells | 2.0% bank, 2.4% writeback, 2.6% top | own check | 136d345 | met |
| Partition utilization at start | 56% | 55.7% bank, 56.2% writeback | own check | 7210cf0 | met |
| Top outline | at most 115,250 um2, about 2:1 | 472.2 x 244.1 um die, 115,249 um2, 1.93:1 | sign-off goals; own check | 7210cf0 | met, fixed by the freeze |
| Plain channels between partitions | at most 10 um | 7.78 to 8.21 um between banks; the 19.44 um spine above the writeback partition is a band of the plan | own check | 7210cf0 | met |
| Top global route | no overflow | 0 | the top's global route | 7210cf0 | met |
| Top clock tree | balanced, hold repair fits | sign-off clocks pass (16 of 16) on the top's registers: port skew 26.7 to 30.0 ps against 47.2 ps, 34.4 ps of clock slew at worst (TT); the flat clock tree check passes at SS (every port register within 44.2 ps of the mean, the top's within 38.4 ps) and at FF (41.6 ps), bar 47.2 ps | sign-off; `make check-clock-tree` | 136d345 | met |
| Top power and IR drop | 2.4% drop at the bump array | sign-off power and ir pass: 162.57 mW, 1.31% (VDD), 1.54% (VSS); the own cross-check reads 2.04% and 1.72% at the timer's default activity | sign-off; own check | 136d345 | met |

### RTL freeze

The RTL was frozen at commit 9508dd6. The freeze fixes the top's outline at a die of 472.176 x 244.080 um (115,249 um2, 1.93:1), with a core of 467.856 x 239.760 um, which the partitions' sizes and the bands of the plan set (runs/015, 021), and the specification now holds the outline as a goal of at most 115,250 um2. Besides the mends since release 1.0 (below), two RTL changes went in after the freeze, each with its reason in its commit (6b9d562, 28d8596): the top drops stale backing-store responses across chained core resets, which the new `+test=double_reset` run showed failing (runs/041), and each bank gets its own copy of the instance table registers, after one set drove all four banks' inputs with up to 875 ps of slew (run 037). Neither of those two changes a port.

Closed on the RTL: the twelve testbench runs pass at every level, `double_reset` included; coverage reaches 99% of lines and 98% of branches at every level and runs in CI; the mutant checks pass at every level, and the eight survivors of runs/016 that a test can reach are now killed, while four that no test within the specification can reach are listed with their reasons (runs/041); the two Murphi models pass (`make model`, not rerun on the changed top); the four-state reset simulation passes at every level (`make xprop`). On the release layouts (run 047): every bench run passes on each level's synthesis and final netlists (sign-off gatesim, 24 of 24 at the top), the four-state reset simulation passes at every level, and the scan chains flush on the routed netlists: both chains of each partition, and all 16 chains of the top through the partitions' netlists (`make check-sims`).

### Since release 1.0

Release 1.0 was built from commit b53d5f8 by one `make -k signoff` (runs/047-release-run.rst). Both partitions gave SIGNOFF PASS, also with `--release`, and its top gave SIGNOFF OPEN on two 'tool:' rows (rtl and drc). It is rebuilt with `git checkout b53d5f8` and `make -k signoff` in an empty build folder, then `signoff run signoff/LEVEL.toml --release --out DIR` at each level.

The RTL was mended since for nine defects at the ports, each with a testbench case that fails on the RTL of release 1.0 (doc/design_review.rst, P1 to P9): the fence count after a power-up with the core released first and after a short reset of both domains, a registered `bs_req_valid` counted from its own handshake, an enable refused during the instance's own clear, a read after a clear that aborted its line's fill, a CLEAR around a core reset reported as aborted with its own instance, a clear's writebacks in walk order at the backing store, and the bank arbitration that kept 3,200 lookups per 1,000 cycles after a write-buffer hold. The workload run now reports the lowest of 16 windows of 1,000 cycles (3,980), and `same_macro` measures 3,824. The mends were laid out by new runs, not by an ECO, so no ECO script or patch belongs to them. Run 049 (runs/049-mended-rtl.rst) laid every level out again from an empty build folder, and both partitions signed off. Its top failed three checks, whose causes run 050 mended in the flow:

- The die. The mends made the bank one row taller at its 56% starting utilization, and the floorplan had sized the top's outline from the partitions, so the die grew to 116,270 um2. The outline is now the fixed die of the freeze, the floorplan stops if the partitions and bands do not fit it, and the ingress band gives up the row (17.28 um, enough for its 430 wires).
- The APB clock. The tree builder's H-tree hung APB registers up to 90 um from their leaf buffers (172.7 ps of clock slew at TT against 60 ps). Each 20 um square of APB registers now gets its own leaf (doc/plan.rst, Clock tree and routing).
- Hold. The shift constraints lacked the exception of the new `preset_n` synchronizer in the core domain (-62.6 ps), and the top's request inputs missed hold in flat timing by 20.4 ps against the mean clock arrival of every register. The top's repairs now hold the core-domain inputs 20 ps ahead of their minimum delay (doc/plan.rst, Budgets).

The flow changes since release 1.0 are recorded in runs/048-writeback-tree-and-incremental-route.rst, runs/049-mended-rtl.rst, runs/050-fixed-die.rst and runs/051-flat-clock-plan.rst. The main ones: the writeback partition's clock tree is balanced branch by branch (flow/clock_balance.tcl); the routed repairs route only their changed nets, on routing cells laid on the rows and sites (flow/route_grid.tcl); the backing-store strip's flops are on scan chains 10 to 12, whose ports stand on the south edge; the routed repairs search hold misses at SS as well as FF; buffer slowing stops before a step that breaks the slew limit; and the top's last routed repair swaps the clock buffers of its late port registers for their SLVT twins, planned against the mean arrival over all levels (flow/top_clock_flat_plan.tcl), after the flat clock tree check of run 050 had found 215 of the top's port registers up to 60.7 ps late against 47.2 ps.

Open, besides the table:
- The top is SIGNOFF OPEN, not PASS, on the drc row, a fault of `signoff` 1.6d, with `make check-top-drc-sram` standing in. `signoff run --release` of the top therefore cannot pass.
- 8 of 50 timed bank buses use more than their budget at SS in flat timing (release 1.0: 15), `fill_err` the most (24.3 ps over), none at FF (doc/budget_record.rst, run 051). Flat setup is still met on every path, but the budgets of the one `cmc_bank` constraint set are not all kept.
- `make signoff` has run as one command from an empty build folder only in run 049, and that run was mended as it went; run 050 rebuilt only the top, beside run 049's partitions, and run 051 took only the top from its slew repair on. After run 051 the four-state reset simulation and the partitions' scan flushes were not run again, since they read only the RTL and the partitions' layouts, which did not change; the top's scan flush was.
- The writeback partition is twice its planned size, mostly in storage the plan requires (doc/plan.rst, Measured sizes).

## Using it

You need the installed tools of this machine: `signoff` (the project's sign-off command, which judges every level), Yosys with read_slang, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs the Murphi model checker (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, `signoff run --only lock,design,bench,coverage,mutants` at every level, the bank through global placement with the design and floorplan checks, and `signoff run --early` at every level |
| `make bench` | the twelve testbench runs on the RTL with Verilator |
| `make model` | the message and bank pipeline Murphi models (outside CI, about five minutes) |
| `make place-LEVEL` | synthesis, floorplan, power grid and placement of `cmc_bank`, `cmc_writeback` or `cmc_top` |
| `make gds-LEVEL` | the same through the clock tree, shift hold repair, global and detailed routing, routed repair, fill and GDS; the top also has a second routed repair with its clock plan and SLVT swaps (`make eco2-cmc_top`), a third (`make eco3-cmc_top`), a slew repair (`make slew-cmc_top`) and a last repair with the clock plan against the whole design's mean (`make clock-cmc_top`), and is built on the partitions' routed views unless `PARTITION_VIEWS=early` is given |
| `make abstract-LEVEL`, `make abstract-early-LEVEL` | a partition's LEF and timing views from its routed database, or early views from its global route |
| `make -j 3 -k signoff PARTITION_VIEWS=early` | the release run: every level to GDS and through a full `signoff run`, the two partitions side by side with the top placed and routed on their early views beside them, the top repaired and signed off on their routed views, then the own checks and the flat timing (outside CI, several hours); each step's start and wall time go to build/steps.tsv; then `signoff run signoff/LEVEL.toml --release --out DIR` at each level and `make handoff PARTITION_VIEWS=early`, whose setting must match the run's, or make builds the top again from its floorplan |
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
