Run 050: the top on the fixed die, with the APB clock's own leaves
=================================================================

Run 049's top failed three sign-off checks. This run mends their causes in the flow and builds
the top again from synthesis, in the build folder of run 049, whose partitions it keeps. It
began at 22:38 UTC as ``make -j 3 -k signoff PARTITION_VIEWS=early`` at commit 7210cf0, at 8
threads a stage. flow/step_timer logged every step; the excerpt is in runs/050-steps.tsv.

Causes and fixes
----------------

The die. Run 049's top was 472.176 x 246.240 um (116,270 um2) against the 115,250 um2 fixed at
RTL freeze. The mends made the bank, not the writeback partition as run 049's record says, one
row taller at its 56% starting utilization (run 014 gave the bank's core of release 1.0)::

    run 014  [INFO FLW-0110] Cells 4199 um2, macros 3160 um2, outline 104.112 x 125.280 um, utilization 56.4%.
    run 049  [INFO FLW-0110] Cells 4226 um2, macros 3160 um2, outline 104.112 x 127.440 um, utilization 55.7%.

The top's floorplan sized the outline from the partitions and the bands, so it grew by the same
row (FLW-0121). The outline is now the fixed die, and the floorplan stops if the partitions and
bands do not fit it. The ingress band gives up the row: eight rows (17.28 um) hold its 430
wires at 25 a um. The spine keeps 19.44 um::

    [INFO FLW-0120] Banks 108.4 x 131.8 um, writeback 217.7 x 60.5 um: the bands need 467.7 x 239.8 um of the 467.9 x 239.8 um core.
    [INFO FLW-0110] Cells 2717 um2, macros 70316 um2, outline 467.856 x 239.760 um, utilization 65.1%.

The APB clock tree. Run 049's ``pclk`` tree had 46 register clock pins over the 60 ps limit at TT
(172.7 ps at worst). The APB registers stand in three groups: at the west edge, in the channel
between banks 0 and 1, and in the ingress band. The tree builder's H-tree over them put its 16
leaf buffers in one row of the ingress band and hung registers on leaves up to 90 um away::

    clknet_4_3__leaf_pclk   BUFx12 at 27.4 226.8   15 sinks, x 118.0-125.1, y 214.4-230.0
    clknet_4_7__leaf_pclk   BUFx12 at 74.9 226.8    6 sinks, x 2.4-118.3, y 209.8-227.1

The builder's clustering settings changed nothing in a trial on run 049's tree. The flow now
gives each 20 um square of APB registers its own leaf BUFx12 at their centre, at most 24
registers a leaf, and one root BUFx12 at the leaves' centre drives them (flow/top_clock.tcl).
On run 049's placement the trial read at most 20.5 ps at the registers' clock pins at TT, on the
placement's wire estimate, and up to 104.5 ps at the west leaf's input.

The shift constraints. ``preset_n`` enters the new synchronizer ``u_config.u_apb_pin_sync`` in
the core domain, where it arrives against ``pclk``. The func constraints bound it and exempt its
hold; the shift ones did neither, and sign-off read -62.6 ps of hold there. They now bound it to
one shift period and exempt its hold.

The input hold. Sign-off timed ``req0_data[42]`` into ``u_port0.request0[23]`` at -1.6 ps, and
flat timing at -20.4 ps, because flat timing measures the inputs from the mean clock arrival of
every register, the partitions' included (about 520 ps at SS), and the top's sign-off from its
own registers' mean (539.8 ps). The top's repairs now hold the core-domain inputs 20 ps ahead of
their minimum delay; the final timing, sign-off and the hand-off constraints leave the margin out.

The partitions
--------------

The partitions' layouts are run 049's. A changed line of flow/final.tcl took their final stage
again, with the same results, and both were signed off again at 7210cf0, then with
``--release``::

    SIGNOFF PASS cmc_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cmc_writeback: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cmc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS cmc_writeback: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top
-------

The top was built again from synthesis (a changed setting took its synthesis stamp), placed,
clocked and routed on the partitions' early views and repaired on their routed ones. Every stage
ran once. The stages' hold figures up to 6_9 include the flow's 20 ps input margin, and read the
inputs against a reference register that the constraints pick before the wires are annotated;
the final stage leaves the margin out::

    6_1_GROUTE: setup WNS 0.5 ps, TNS 0.0 ps, hold WNS 9.9 ps
    6_3_ECO: setup WNS 6.2 ps, TNS 0.0 ps, hold WNS 2.0 ps
    6_6_ECO: setup WNS 11.0 ps, TNS 0.0 ps, hold WNS -31.3 ps
    6_7_SWAP: setup WNS 12.6 ps, TNS 0.0 ps, hold WNS -10.0 ps
    6_FINAL: setup WNS 12.6 ps, TNS 0.0 ps, hold WNS 3.7 ps

The global route had no overflow, and the detailed route ended with 0 markers in 34 minutes. The
third routed repair buffered 80 nets for slew and routed 176 nets again to 0 markers; its new
buffers on ``req0_data`` inputs left those inputs 31.3 ps short of the flow's margin and its
early reference, and the slew stage found no net over its bar, so it changed nothing. Without
the margin, the final stage reads +3.7 ps, as sign-off does.

Sign-off of the top, with the three rows taken off signoff/pending (14a5123)::

    SIGNOFF OPEN cmc_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
    OPEN  drc          3 of 4 items passed, 3132 s
            fail rule/M4.W.3: 824 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (125.90, 219.89) in cmc_top, ...
    figures: ... die_area_um2=1.1525e+05 ... power_mw=162.39 period_ns=0.943 setup_slack_ns=0.012636 hold_slack_ns=0.003699

With ``--release`` (``signoff run signoff/cmc_top.toml --release -j 8``), where nothing may be
open::

    SIGNOFF FAIL cmc_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

A first sign-off run, started by the make with the three rows still listed, failed slack, clocks
and goals only on the rule that a pending row must be removed once nothing fails under it; it
was stopped at 01:09 and started again.

=====================  ====================  ====================
Figure                 Top, run 049          Top, run 050
=====================  ====================  ====================
Die                    472.176 x 246.240 um  472.176 x 244.080 um
Sign-off setup, hold   +10.2 / -1.6 ps       +12.6 / +3.7 ps
Shift hold             -62.6 ps at SS        +3.7 ps at FF
Clock slew at TT       172.7 ps, 46 over     none over 60 ps
Power (TT)             162.43 mW             162.39 mW
Drc markers (M4.W.3)   895                   824
=====================  ====================  ====================

Flat timing on run 050's netlists and stitched parasitics meets setup and hold in both modes::

    func/SS   setup worst slack 3.6 ps      hold worst slack 15.9 ps
    func/FF   setup worst slack 201.2 ps    hold worst slack 1.4 ps
    shift/SS  setup worst slack 6444.0 ps   hold worst slack 15.9 ps
    shift/FF  setup worst slack 6831.3 ps   hold worst slack 3.7 ps

The budget record (doc/budget_record.rst) has 9 of 50 timed bank buses over their budget at SS
(run 047: 15), ``req_inst`` into bank 0 the most at 30.8 ps, and none at FF.

``make check-sims`` passes (the four-state reset simulation of every level, and the scan flush
of both partitions and of the top's 16 chains through the partitions' netlists), and ``make
bench`` passes its twelve runs. ``make handoff`` wrote its 38 files.

A first ``make handoff`` without ``PARTITION_VIEWS=early`` found the top's stamps changed, since
they hold the early views that the run used, and rebuilt the top's floorplan, power grid and
global placement on the routed views before it was stopped at 01:18, in the placement stage.
The final database and everything the sign-off read are from before that; those three earlier
databases of the build folder are no longer the run's. ``make handoff`` was then run with
``-o`` on every level's final database and GDS, which build nothing. The handoff's OpenROAD
sessions now always load the routed views, so that ``make handoff PARTITION_VIEWS=early`` after
the release run builds no stage again.

Own checks (``make -k own-checks``, with ``-o`` on every level's final database and GDS):

===========================  ==============================================================================
Check                        Result
===========================  ==============================================================================
SLVT share                   PASS: 2.0% bank, 2.4% writeback, 2.3% top (limit 32%)
Floorplan                    PASS at every level: die 472.2 x 244.1 um (1.93:1), channels 7.78 to 8.21 um,
                             spine 19.44 um, starting utilization 55.7% bank and 56.2% writeback
Flat clock tree              FAIL at SS: 215 of 19,884 port registers beyond 47.2 ps of the mean of 558.1 ps,
                             all the top's own (request registers of ports 3, 2 and 1, and port 1's response
                             registers), late, worst ``u_port3.request1[33]`` at 60.7 ps; PASS at FF (45.9 ps)
Workload figures             PASS: hit latency 7 cycles, 3,980 lookups per 1,000 cycles
Top power and IR             PASS: 188.03 mW with the partitions, VDD 2.03%, VSS 1.72% (limit 2.4%)
Top drc on SRAM pins         PASS: 824 of 824 M4.W.3 markers on the tag SRAMs' supply pins
Top registers against RTL    PASS: 4,480 of 4,480 register bits have the RTL's next state (SAT proof)
===========================  ==============================================================================

The flat clock tree miss is the top's own: its tree spreads 94.8 ps at SS, and the ingress taps of
ports 1 to 3 arrive after the rest. Sign-off's port skew check of the top, which measures against
the top's own mean, reads 43.6 ps at SS against 47.2 ps. The miss stays on its pending row; mending
it needs the top's clock plan to pull those taps in, and another layout of the top.
