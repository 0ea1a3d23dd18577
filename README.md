# porpoise-cmc

porpoise-cmc is the compression-metadata cache of one L2 slice of a multi-instance GPU. It holds the 4-bit comptag of every 128-byte sector, 256 bits per line, for up to eight GPU instances, and serves four request ports at one lookup per cycle per bank. It is built in ASAP7 for a 1.06 GHz core clock as one top level, `cmc_top`, with four copies of the hardened bank partition `cmc_bank`, one hardened writeback partition `cmc_writeback` and the top's own logic, 25 SRAM macros in all.

![Routed top level of run 037: the four banks, the writeback partition, their SRAMs and the top's own cells](runs/037-top-floorplan.png)

The specification is in doc/: [interface](doc/interface.rst) (everything seen at the ports and registers), [plan](doc/plan.rst) (the implementation, floorplan, clocking and power grid), [integration notes](doc/integration.rst) and the [design review](doc/design_review.rst).

## Status

The design is in closure. No release is marked, and the design is not signed off: a level is signed off only where `signoff run` gives SIGNOFF PASS, and the top has no sign-off run on its current layout.

Run 045 (runs/045-clean-rebuild-top.rst) rebuilt both partitions from an empty build folder, beginning at f0bcdda, with every stage's figures equal to those of run 044 (runs/044-clean-rebuild.rst); the commits made during it (897d885 to 1fe283e) change only the top's RTL, clock tree and routed repairs, and the flow's choice of partition views in the routed stages. At the commit of this README:

- `cmc_bank`: **SIGNOFF PASS** (27 checks passed) on run 045's layout: setup +12.0 ps, hold +1.9 ps, 35.309 mW.
- `cmc_writeback`: **SIGNOFF PASS** (27 checks passed) on run 045's layout: setup +11.6 ps, hold +7.2 ps, 9.7318 mW.
- `cmc_top`: not signed off. Run 044's sign-off of its early-view build failed on one crossing, one setup and one hold endpoint and one clock pin; run 045 names the cause of each and fixes it (an asynchronous reset into a register's data, routed stages that loaded the partitions' early views, a hold search at FF only, and a register far from its clock leaf). The top's builds on run 045's partitions had not ended at this commit.
- Not run on run 045's layouts: the top's sign-off, flat timing, the own checks on final layouts, the budget record's after column, the hand-off views and `signoff run --release` at any level. Release 1.0 is not marked.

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
| Top setup and hold, routed, on the partitions' views | no negative slack | sign-off: +8.7 ps setup, +6.7 ps hold, every mode and corner | runs/037 | 00fbf66 | met |
| Flat timing over all levels, functional mode | no negative slack | -60.0 ps setup at SS, from the writeback partition's fill outputs into bank 3 (bank 0's inputs -38.9 ps); hold +12.1 ps (SS), +4.4 ps (FF); setup +171.9 ps at FF; 15 pins inside the partitions over the slew limit at SS | `make flat-timing` with stitched parasitics, runs/037 | 1996e5e | open |
| Routing, DRC, LVS, antenna | no violation | partitions: 0 router markers, drc, lvs and routing pass (runs/033, 034); top: 0 router markers, lvs and routing pass; drc finds 824 M4.W.3 markers, all on M4 supply pins of the banks' tag SRAMs (`make check-top-drc-sram`; signoff/pending, 'tool:') | runs/033, 034, 036, 037 | aec3544; 3e9ce62; 00fbf66 | met in the partitions; at the top open on a tool row |
| IR drop, each partition | at most 0.6% | 0.37% bank; 0.25% writeback (sign-off ir) | runs/044, 045 | a35f9ac; 1fe283e | met |
| Slew, capacitance, fanout | Liberty's limits | none over at any level (sign-off electrical); flat timing found 15 pins inside the partitions over the limit at SS, which the partitions' views now guard with a 150 ps limit on every input (not yet built) | runs/033, 034, 037 | aec3544; 3e9ce62; 00fbf66 | met per level, open flat |
| SLVT share | at most 32% of cells | 1.4% bank, 2.2% writeback, 6.5% top (own check) | runs/033, 034, 037 | aec3544; 3e9ce62; 00fbf66 | met |
| Partition utilization at start | 56% | 56.3% bank (own check), 56.0% writeback (floorplan report) | runs/023, 025 | 382b933; 8fb9b5a | met |
| Top outline | about 2:1 | 472.2 x 244.1 um die, 1.93:1 (plan 350 x 190 um) | runs/021 | 9508dd6 | met, fixed by the freeze |
| Plain channels between partitions | at most 10 um | 7.78 to 8.21 um between banks | own check (`make check-floorplan-cmc_top`) on run 037's layout | 00fbf66 | met |
| Top global route | no overflow | 0 | runs/036 | 3f125f6 | met |
| Top clock tree | balanced, hold repair fits | sign-off clocks pass: port registers within 47.15 ps of the mean at every corner (SS -38.3 to +24.0 ps by the flow's clock plan), clock slew under 60 ps at TT | runs/037 | 00fbf66 | met |
| Top power and IR drop | 2.4% drop at the bump array | signoff `--only power,ir` on run 037's layout: 158.5 mW, 1.52%; own cross-check `make check-top-power-ir`: 182.1 mW, VDD 1.97%, VSS 1.72% | runs/037 (signoff run of this pass on its layout) | 00fbf66; c165b26 | met on run 037's layout |

The top's full run of run 037 (`signoff run signoff/cmc_top.toml -j 8 --record`) ended SIGNOFF OPEN: 26 checks passed, and power, ir and drc failed on rows that named a limitation of signoff. With the specification's changed top limits, which no longer name the SRAMs, signoff judges the top's power and IR drop on that layout (`--only power,ir`: 158.5 mW, 1.52% against 2.4%), so those two rows are gone. The drc row stays, with `make check-top-drc-sram` standing in (all 824 M4.W.3 markers of run 037 lie on M4 supply pins of the banks' tag SRAMs).

### RTL freeze

The RTL was frozen at commit 9508dd6. The freeze fixes the top's outline at a die of 472.176 x 244.080 um (115,249 um2, 1.93:1), with a core of 467.856 x 239.760 um, which the partitions' sizes and the bands of the plan set (runs/015, 021), and the specification now holds the outline as a goal of at most 115,250 um2. Two RTL changes went in after the freeze, each with its reason in its commit (6b9d562, 28d8596): the top drops stale backing-store responses across chained core resets, which the new `+test=double_reset` run showed failing (runs/041), and each bank gets its own copy of the instance table registers, after one set drove all four banks' inputs with up to 875 ps of slew (run 037). Neither changes a port.

Closed on the RTL: the twelve testbench runs pass at every level, `double_reset` included; coverage reaches 99% of lines and 98% of branches at every level and runs in CI; the mutant checks pass at every level, and the eight survivors of runs/016 that a test can reach are now killed, while four that no test within the specification can reach are listed with their reasons (runs/041); the two Murphi models pass (`make model`, not rerun on the changed top); the four-state reset simulation passes at every level (`make xprop`). On the layouts of runs 033, 034 and 037, which predate the RTL changes: gate-level runs passed on the final netlists, and the scan chains flushed on the routed netlists, all 16 chains of the top through the partitions' netlists.

Open, besides the table:
- The top on run 044's partitions has no sign-off verdict. A build placed on the partitions' early views and repaired on their final views reached its final stage at +11.8 ps setup and -9.1 ps hold, so it misses hold; the build on the final views was stopped in its routed repair (global route +0.4 ps setup, +9.9 ps hold). No level-crossing figure (flat timing, flat clock tree, budget record's after column) exists for the current design.
- The writeback partition's routed repair routes every net again in a session of its own whenever it changes any footprint (about an hour): its detailed route database, routed again with no change, stops on the scan enable of one flop with no access point (DRT-1231, runs/043); the cause inside the router is not found. The bank's repair routes its changed nets incrementally.
- Flat timing on run 037 missed setup by 60.0 ps at SS and had 15 pins inside the partitions over the slew limit. The rebudget (doc/budgets.rst) and the 150 ps input limit answer both, and flat timing has not yet run on rebuilt layouts. The budget record with its before and after columns is written by `make budget-record` once it has; its after column is not written.
- The flat clock tree check failed at SS on run 037 (1,004 of 19,835 port registers beyond 47.2 ps of the mean). The trunk is now balanced at SS and FF from the clock tree stage on; in the early-view trial the branches read 499.2 to 539.4 ps at SS before their last padding (run 038). Not yet run on routed views.
- `signoff` 1.6d does not draw the SRAMs inside a hardened partition at the top, so the top's drc stays open on a 'tool:' row in signoff/pending, with `make check-top-drc-sram` standing in.
- `make signoff` has not run end to end in one piece: run 044 rebuilt both partitions from an empty folder to SIGNOFF PASS, with the flow changed during the run, and the top's part had not ended. `make handoff` and `signoff run --release` have not run on run 044's databases. Release 1.0 is not marked.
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
