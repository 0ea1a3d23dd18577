# porpoise-cmc

porpoise-cmc is the compression-metadata cache of one L2 slice of a multi-instance GPU. It holds the 4-bit comptag of every 128-byte sector, 256 bits per line, for up to eight GPU instances, and serves four request ports at one lookup per cycle per bank. It is built in ASAP7 for a 1.06 GHz core clock as one top level, `cmc_top`, with four copies of the hardened bank partition `cmc_bank`, one hardened writeback partition `cmc_writeback` and the top's own logic, 25 SRAM macros in all.

![Routed top level of run 045: the four banks, the writeback partition, their SRAMs and the top's own cells](runs/045-top-floorplan.png)

The specification is in doc/: [interface](doc/interface.rst) (everything seen at the ports and registers), [plan](doc/plan.rst) (the implementation, floorplan, clocking and power grid), [integration notes](doc/integration.rst) and the [design review](doc/design_review.rst).

## Status

The design is in closure. No release is marked. A level is signed off only where `signoff run` gives SIGNOFF PASS; the top's sign-off on build B of run 046 is SIGNOFF FAIL, on the rtl check (one register group, `apb_rdata`, whose next state differs from the RTL) with drc open on its 'tool:' row of signoff/pending, so the top is not signed off.

Run 046 (runs/046-top-slew-and-derated-views.rst) found that the partitions' timing views carried no on-chip variation in their setup and hold arcs, so the top met setup on them by 7.6 ps where flat timing missed it by 18.3 ps (run 045). From ef4b5cb the views carry it (flow/view_derate.tcl), and the top was rebuilt on them from its floorplan (build B of run 046, the flow of ef4b5cb with its final stage on the third routed repair). At the commit of this README:

- `cmc_bank`: **SIGNOFF PASS** (27 checks passed) on run 045's layout: setup +12.0 ps, hold +1.9 ps, 35.309 mW; `signoff run --release` SIGNOFF PASS (28 passed).
- `cmc_writeback`: **SIGNOFF PASS** (27 checks passed) on run 045's layout: setup +11.6 ps, hold +7.2 ps, 9.7318 mW; `signoff run --release` SIGNOFF PASS (28 passed).
- `cmc_top`: **SIGNOFF FAIL**, not signed off, on build B of run 046 (`signoff run signoff/cmc_top.toml -j 12`, not recorded): 28 checks passed, rtl failed, drc open. Setup +5.4 ps and hold +2.2 ps in every mode and corner on the derated views, electrical passes (no pin over a limit), crossings, clocks, lvs, routing, gatesim, power (159.3 mW) and ir (1.30% VDD, 1.52% VSS) pass. rtl: 1 of 4,383 registers, `apb_rdata`, has a next state that differs from the RTL, with a counterexample; run 045's top, from the same synthesis netlist, passed rtl, and gate-level simulation passes on build B. Its cause is not found. drc: the 'tool:' row as in run 045 (markers on SRAM supply pins inside the banks); `make check-top-drc-sram` was not run on build B. Run 045's top stays SIGNOFF FAIL on one scan input's slew (334.9 ps against 320 ps).
- The run 045 top's one slew pin (334.9 ps against 320 ps) is the head of scan chain 12, in the backing-store strip south of the writeback partition, fed from the north edge by a wire that runs 185 um round the partition on M2 and M3. On the derated views' top no pin is over the limit. The slew repair stage added at 480bc25 places a buffer on the middle of such a wire; it ran to its unrouted database only (runs/046).
- Flat timing has not run on build B. On run 045 it read setup -18.3 ps at SS, the gap that the derated views close at the top (runs/046); hold met at SS and FF; no pin inside a partition over the slew limit.
- The top's scan flush passes on run 045's top (all 16 chains through the partitions' routed netlists); not run on build B. The own checks, `make handoff` and `signoff run --release` have not run on build B. `make signoff` has not run as one command.

The table gives the figures of run 045 or 044 where a row names it, and otherwise those of the last layouts that were built and signed off (runs 033, 034, 037), which predate the changes above.

| Target (the specification's) | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Hit latency, request to response | at most 9 cycles | 7 (edges as sampled) | bench `+test=workload`, runs/016; signoff bench, runs/023, 027 | 9508dd6; 382b933; 22f233e | met |
| Sustained lookups, four ports | at least 3,960 per 1,000 cycles | 4,000 | bench `+test=workload`, runs/016; signoff bench, runs/023, 027 | 9508dd6; 382b933; 22f233e | met |
| All accesses in one data macro | about 3,200, as stated | 3,200 | bench `+test=same_macro`, runs/016 | 73c79bb | as stated |
| Bank cells (planned 20,000) | 40,000 | 29,070 synthesized, 30,299 placed | runs/029, 033 | 918eb42; aec3544 | over plan, under the limit |
| Writeback cells (planned 20,000) | 40,000 | 40,237 synthesized, 48,700 placed | runs/034 | e36669b | over plan and 0.6% over the limit file's figure, which the sign-off size check allows 1.5 times at synthesis |
| Top's own cells (planned 12,000) | 24,000 | 16,033 synthesized; 21,963 in the final layout, repair buffers and clock tree included | runs/028, 037 | a04a15f; 00fbf66 | over plan, under the limit |
| Bank setup and hold, routed, every mode and corner | no negative slack | sign-off: +12.0 ps setup, +1.9 ps hold, every mode and corner; SIGNOFF PASS | runs/044, 045 | a35f9ac; 1fe283e | met |
| Writeback setup and hold, routed, every mode and corner | no negative slack | sign-off: +11.6 ps setup, +7.2 ps hold, every mode and corner; SIGNOFF PASS | runs/044, 045 | a35f9ac; 1fe283e | met |
| Top setup and hold, routed, on the partitions' views | no negative slack | sign-off: +7.6 ps setup, +0.6 ps hold, every mode and corner | runs/045 | 1fe283e | met |
| Flat timing over all levels, functional mode | no negative slack | -18.3 ps setup at SS, from the writeback partition's `fill_op` into bank 0 (run 037: -60.0 ps); hold +4.1 ps (SS), +1.1 ps (FF); setup +184.1 ps at FF; no pin inside the partitions over the slew limit | `make flat-timing` with stitched parasitics, runs/045 | 1fe283e | open |
| Routing, DRC, LVS, antenna | no violation | partitions: 0 router markers, drc, lvs and routing pass (runs/044, 045); top: 0 router markers, lvs and routing pass; drc finds 778 M4.W.3 markers, all on M4 supply pins of the banks' tag SRAMs (`make check-top-drc-sram`; signoff/pending, 'tool:') | runs/045 | 1fe283e | met in the partitions; at the top open on a tool row |
| IR drop, each partition | at most 0.6% | 0.37% bank; 0.25% writeback (sign-off ir) | runs/044, 045 | a35f9ac; 1fe283e | met |
| Slew, capacitance, fanout | Liberty's limits | partitions: none over (sign-off electrical); top: one scan input, `store_rsp_data[271]$_DFF_P_/SI`, at 334.9 ps against 320 ps at SS (sign-off electrical fails); flat timing: the same pin, none inside the partitions | runs/045 | 1fe283e | open at the top |
| SLVT share | at most 32% of cells | 1.9% bank, 4.2% writeback, 2.7% top (own check) | runs/045 | 1fe283e | met |
| Partition utilization at start | 56% | 56.3% bank (own check), 56.0% writeback (floorplan report) | runs/023, 025 | 382b933; 8fb9b5a | met |
| Top outline | about 2:1 | 472.2 x 244.1 um die, 1.93:1 (plan 350 x 190 um) | runs/021 | 9508dd6 | met, fixed by the freeze |
| Plain channels between partitions | at most 10 um | 7.78 to 8.21 um between banks | own check (`make own-checks`) on run 045's layout | 1fe283e | met |
| Top global route | no overflow | 0 | runs/036 | 3f125f6 | met |
| Top clock tree | balanced, hold repair fits | sign-off clocks pass (16 of 16): port registers within the window at every corner (SS -24.8 to +40.8 ps of the mean by the flow's clock plan), clock slew under 60 ps at TT | runs/045 | 1fe283e | met |
| Top power and IR drop | 2.4% drop at the bump array | sign-off power and ir pass: 159.16 mW, 1.30% (VDD), 1.52% (VSS) | runs/045 | 1fe283e | met |

The top's full run of run 045 (`signoff run signoff/cmc_top.toml -j 12 --record`) ended SIGNOFF FAIL: 27 checks passed, electrical failed on one scan input's slew, and drc stayed open on its 'tool:' row (all 778 M4.W.3 markers on SRAM supply pins inside the banks, which signoff 1.6d does not draw inside a hardened partition). Power and IR drop are judged by signoff at the top and pass.

### RTL freeze

The RTL was frozen at commit 9508dd6. The freeze fixes the top's outline at a die of 472.176 x 244.080 um (115,249 um2, 1.93:1), with a core of 467.856 x 239.760 um, which the partitions' sizes and the bands of the plan set (runs/015, 021), and the specification now holds the outline as a goal of at most 115,250 um2. Two RTL changes went in after the freeze, each with its reason in its commit (6b9d562, 28d8596): the top drops stale backing-store responses across chained core resets, which the new `+test=double_reset` run showed failing (runs/041), and each bank gets its own copy of the instance table registers, after one set drove all four banks' inputs with up to 875 ps of slew (run 037). Neither changes a port.

Closed on the RTL: the twelve testbench runs pass at every level, `double_reset` included; coverage reaches 99% of lines and 98% of branches at every level and runs in CI; the mutant checks pass at every level, and the eight survivors of runs/016 that a test can reach are now killed, while four that no test within the specification can reach are listed with their reasons (runs/041); the two Murphi models pass (`make model`, not rerun on the changed top); the four-state reset simulation passes at every level (`make xprop`). On the layouts of runs 033, 034 and 037, which predate the RTL changes: gate-level runs passed on the final netlists, and the scan chains flushed on the routed netlists, all 16 chains of the top through the partitions' netlists.

Open, besides the table:
- The top built on the derated views (run 046, build B) fails sign-off's rtl check on `apb_rdata`: its next state differs from the RTL, with a counterexample, while run 045's top from the same synthesis netlist passed. The cause is not traced; until it is, that database is not released.
- Run 045's top scan input `store_rsp_data[271]$_DFF_P_/SI` reads 334.9 ps against 320 ps. It is the head of scan chain 12, in the backing-store strip, fed from the north edge by a wire that runs 185 um round the writeback partition on M2 and M3. The slew repair stage of 480bc25 buffers the middle of such a wire; it has not been routed. The chain assignment, the cause, is unchanged.
- The flow's top stages from ef4b5cb on (derated views, 6_6 to 6_9) have not run end to end as one make: build B ran the flow of ef4b5cb, whose final stage read the third routed repair; at 480bc25 the slew repair stage would pass build B's database on unchanged (no pin over 288 ps), and the SLVT swap stage after it has not run on it.
- The writeback partition's routed repair routes every net again in a session of its own whenever it changes any footprint (about an hour): its detailed route database, routed again with no change, stops on the scan enable of one flop with no access point (DRT-1231, runs/043); the cause inside the router is not found. The bank's repair routes its changed nets incrementally.
- Flat timing on run 045 misses setup by 18.3 ps at SS (run 037: 60.0 ps): 20 of 50 timed bank buses use more than their budget at SS, evict_credit in u_bank0 the most (74.4 ps over), none at FF (doc/budget_record.rst). 3,053 driver pins have no parasitics in the flat sessions (annotation.rpt), which this run did not examine.
- The flat clock tree check failed at SS on run 037 (1,004 of 19,835 port registers beyond 47.2 ps of the mean). The trunk is now balanced at SS and FF from the clock tree stage on, and the top's own clock check passes on run 045; `make check-clock-tree` was not run on run 045's layouts.
- `signoff` 1.6d does not draw the SRAMs inside a hardened partition at the top, so the top's drc stays open on a 'tool:' row in signoff/pending, with `make check-top-drc-sram` standing in.
- `make signoff` has not run as one command: run 045 ran its targets one by one from one empty build folder (the partitions' GDS and sign-off, the top's GDS, the top's sign-off command, flat timing, the budget record and `make check-top-drc-sram`). The top's scan flush and release run have no verdict on run 045's databases. Release 1.0 is not marked.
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
| `make signoff` | every level to GDS and through a full `signoff run`, the partitions first, then the own checks and the flat timing (outside CI, several hours) |
| `make own-checks` | SLVT share, floorplan and channels, top aspect ratio, flat clock tree, the workload figures, the top's power and IR cross-check and its drc markers on SRAM pins; `make own-checks-selftest` shows each failing on a bad input |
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
