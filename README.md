# porpoise-cmc

porpoise-cmc is the compression-metadata cache of one L2 slice of a multi-instance GPU. It holds the 4-bit comptag of every 128-byte sector, 256 bits per line, for up to eight GPU instances, and serves four request ports at one lookup per cycle per bank. It is built in ASAP7 for a 1.06 GHz core clock as one top level, `cmc_top`, with four copies of the hardened bank partition `cmc_bank`, one hardened writeback partition `cmc_writeback` and the top's own logic, 25 SRAM macros in all.

![Top level placed on the partitions' abstracts](runs/015-top-placement.png)

The specification is in doc/: [interface](doc/interface.rst) (everything seen at the ports and registers), [plan](doc/plan.rst) (the implementation, floorplan, clocking and power grid), [integration notes](doc/integration.rst) and the [design review](doc/design_review.rst).

## Status

The design is at the trial netlist. The specification, the protocol models, the RTL of every level, the testbench and the constraints are complete, and every level is synthesized and placed at full size. It is not signed off: nothing is routed yet, so no level has a GDS, and every timing figure below is at the slow corner with ideal clocks and estimated wires, with scan flops, clock gates, 5% OCV and 30 ps of uncertainty in.

| Target (the specification's) | Limit | Measured | Run | Commit | State |
|---|---|---|---|---|---|
| Hit latency, request to response | at most 9 cycles | 7 (edges as sampled) | bench `+test=workload`, runs/016 | 73c79bb | met |
| Sustained lookups, four ports | at least 3,960 per 1,000 cycles | 4,000 | bench `+test=workload`, runs/016 | 73c79bb | met |
| All accesses in one data macro | about 3,200, as stated | 3,200 | bench `+test=same_macro`, runs/016 | 73c79bb | as stated |
| Bank cells (planned 20,000) | 40,000 | 29,732 synthesized | runs/014 | 4ea56b9 | over plan, under the limit |
| Writeback cells (planned 20,000) | 40,000 | 40,220 synthesized | runs/013 | 3bc3936 | over plan and 0.6% over the limit file's figure, which the sign-off size check allows 1.5 times at synthesis |
| Top's own cells (planned 12,000) | 24,000 | 15,917 synthesized | runs/015 | 4ea56b9 | over plan, under the limit |
| Placed setup slack, bank | trial: no worse than -47 ps | +10.0 ps | runs/014 | 4ea56b9 | met |
| Placed setup slack, writeback | trial: no worse than -47 ps | +29.8 ps | runs/013 | 3bc3936 | met |
| Placed setup slack, top | trial: no worse than -47 ps | +18.4 ps, on the partitions' abstracts | runs/015 | 4ea56b9 | met |
| SLVT share | at most 32% of cells | 0.1% bank, 0% writeback and top | runs/013 to 015 | 4ea56b9 | met |
| Partition utilization at start | 56% | 56.4% bank, 56.1% writeback | runs/013, 014 | 4ea56b9 | met |
| Top outline | about 2:1 | 467.9 x 239.8 um, 1.95:1 (plan 350 x 190 um) | runs/015 | 4ea56b9 | open until RTL freeze |
| Top global route (DR-10, DR-11) | no overflow | 0 in the ingress band, spine and corner regions, 6 in the backing-store strip, 630 over the writeback partition | runs/015 | 4ea56b9 | open |
| Setup and hold after the clock tree, routing, DRC, LVS, IR drop | the specification's limits | not run | | | open |

Closed: the eleven testbench runs pass at every level, the mutant checks pass at every level, coverage reaches 99% of lines and 98% of branches at every level (`signoff run --only coverage` on commit 7d76a5e; not yet in CI), the two Murphi models pass (`make model`), and `signoff run --early` passes at every level. Every check that the sign-off command cannot pass yet stands in signoff/pending with its reason.

Open, besides the table:
- Gate-level runs of the synthesized netlists fail from an all-ones start; the first difference is a backing-store write before the synchronized reset has acted (runs/016).
- A second core reset before the first fence read has returned can take the old fence response for the new one (doc/plan.rst, Known limitations).
- Mutants that survive within the bars, each still owed a better test (runs/016).
- The bank's cycle-2 issue path has about 19 ps of placed slack and the cycle-3 compare about 10 ps; both are risks for the clock tree.
- The floorplan check applies the partitions' rules to the top and fails there (`make check-cmc_top`); CI runs it on the bank only.
- The writeback partition is twice its planned size, mostly in storage the plan requires (doc/plan.rst, Measured sizes).

## Using it

You need the installed tools of this machine: `signoff` (the project's sign-off command, which judges every level), Yosys with read_slang, OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `make model` also needs the Murphi model checker (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make ci` | the test command: lint, `signoff run --only lock,design,bench,mutants` at every level, the bank through global placement with the design and floorplan checks, and `signoff run --early` at every level |
| `make bench` | the eleven testbench runs on the RTL with Verilator |
| `make model` | the message and bank pipeline Murphi models (outside CI, about five minutes) |
| `make place-LEVEL` | synthesis, floorplan, power grid and placement of `cmc_bank`, `cmc_writeback` or `cmc_top` |
| `make check-LEVEL` | the floorplan and SLVT checks on a placed level |

`build/` holds every generated file; a stage is rebuilt when the content of its inputs changes. CI runs `.ci/run`, which installs the Debian packages that the checks use and runs `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the hand-written RTL, one module per file, with the memory, clock-gate and synchronizer wrappers |
| tb/ | the self-checking testbench, the backing-store model and the behavioural macro models |
| model/ | the transaction-level reference model and the two Murphi models |
| flow/ | constraints by level and mode, and the Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks (floorplan, design constraints, SLVT share) |
| designs/, signoff/ | the design descriptions and sign-off configurations of each level, with the specification's limits |
| runs/ | the table of runs and a record of each run that decided something |
| doc/ | the specification |
