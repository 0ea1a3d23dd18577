# Implementation flow: synthesis to placement for each level

FLOW_LEVELS := cmc_bank cmc_writeback cmc_top
FLOW_PARTITIONS := cmc_bank cmc_writeback
YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = flow/step_timer $@ $(OPENROAD) -no_init -no_splash -threads 8 -exit
export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM ?= offscreen
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_CELL_LEFS = $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
FLOW_CELL_GDS = $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

# Inputs of each level's synthesis
FLOW_RTL_cmc_bank := $(wildcard rtl/cmc_bank*.v) rtl/cmc_tag_ram.v rtl/cmc_data_ram.v rtl/cmc_clock_gate.v rtl/cmc_sync.v
FLOW_RTL_cmc_writeback := $(wildcard rtl/cmc_writeback.v rtl/cmc_wb_*.v) rtl/cmc_park_ram.v rtl/cmc_clock_gate.v rtl/cmc_sync.v
FLOW_RTL_cmc_top := $(wildcard rtl/cmc_top*.v) rtl/cmc_bank.v rtl/cmc_writeback.v rtl/cmc_clock_gate.v rtl/cmc_sync.v
FLOW_COMMON := flow/config/common.tcl flow/load.tcl

# Macro LEFs and GDS of each level
FLOW_LEFS_cmc_bank := $(FLOW_PLATFORM)/lef/fakeram7_64x28.lef $(FLOW_PLATFORM)/lef/fakeram_256x128.lef
FLOW_LEFS_cmc_writeback := $(FLOW_PLATFORM)/lef/fakeregfile_64x64.lef
FLOW_LEFS_cmc_top := build/cmc_bank/cmc_bank.lef build/cmc_writeback/cmc_writeback.lef
FLOW_GDS_cmc_top := build/cmc_bank/6_final.gds build/cmc_writeback/6_final.gds

# The top is placed, clocked and routed on the partitions' routed views. With
# PARTITION_VIEWS=early it takes their early views, written from their global route, so that it
# can be built while they are routed; its routed repair and final views then take the routed
# views, whose LEF has the same outline, pins and obstructions. The early views' clock latency
# and pin loads differ from the routed ones, which leaves the routed repair more to do.
PARTITION_VIEWS ?= final
FLOW_FINAL_VIEWS_cmc_top := $(foreach p,$(FLOW_PARTITIONS),build/$(p)/$(p).lef build/$(p)/$(p).ss.lib build/$(p)/$(p).ff.lib)
ifeq ($(PARTITION_VIEWS),early)
FLOW_VIEWS_cmc_top := $(foreach p,$(FLOW_PARTITIONS),build/$(p)/$(p).early.lef build/$(p)/$(p).early.ss.lib build/$(p)/$(p).early.ff.lib)
FLOW_EARLY := PARTITION_VIEWS=early
else
FLOW_VIEWS_cmc_top := $(FLOW_FINAL_VIEWS_cmc_top)
FLOW_EARLY := PARTITION_VIEWS=final
endif
# The routed repairs, the final stage and their extractions always load the routed views. make
# hands a variable set on its command line to every recipe's environment, so without this
# setting `make PARTITION_VIEWS=early` repaired and timed the top on the early views: its final
# stage read +11.8 ps of setup where sign-off, on the routed views, read -8.9 ps (run 044).
FLOW_ROUTED := PARTITION_VIEWS=final

# The top builds its own clock trunk, has a second routed repair with the clock plan, a third on
# the wires of the second, and a slew repair on the wires of the third (below)
FLOW_CTS_cmc_top := flow/top_clock.tcl
# The writeback partition's tree is balanced branch by branch at the start of its repair
FLOW_CTS_cmc_writeback := flow/clock_balance.tcl
FLOW_FINAL_FROM_cmc_top := 6_10_clock

# The writeback partition's routed repair also applies the clock plan, with a BUFx24 SLVT for a
# slow clock driver: one register clock pin on a branch of its tree read 65.3 ps at TT against
# sign-off's 60 ps behind a BUFx12, 59.9 ps behind a BUFx16f SLVT and 58.9 ps behind a BUFx24
# SLVT (run 043). Up to run 047 its repair routed every net afresh when any footprint changed, so
# the plan went into that one repair rather than a second stage; since run 048 it routes only the
# changed nets (flow/route_grid.tcl).
FLOW_ECO_CLOCK_cmc_writeback := BUFx24_ASAP7_75t_SL
# The stronger driver moves the capture of its branch's registers earlier, and that repair's route
# of every net changes every wire: the final timing of run 044's repair read setup -7.7 ps (TNS
# -32.1 ps) into g_slot[1].u_slot.u_word, where the repair's own estimate had read +1.6 ps. SLVT
# swaps on the new wires, which keep every footprint and so move no wire, follow it.
FLOW_FINAL_FROM_cmc_writeback := 6_4_swap
# That route of every net also moves the wires that the repair's slew margin of 2% was set on:
# net2461's four pins, 312.3 ps behind an SLVT driver on the detailed route's wires, read 326.6 to
# 334.6 ps with four more pins on the new ones (run 044, limit 320 ps at SS). Where the clock plan
# already costs that route, a buffer costs nothing more. The margin is 20%, as in the top's second
# repair: with 5%, run 049's partition left two buffered nets of 53 and 88 pins that sign-off read
# at up to 336 ps at SS and 354 ps at FF against 320, where the repair had seen none over 304.

# Rebuild a stage when the content of its inputs changes, or the settings that a recipe passes
# and FLOW_STAMP_ARGS names: the stamp is rewritten only then. FLOW_STAMP_ARGS is set private to
# its stamp: a prerequisite that inherited it got a new stamp and ran again (run 044)
define flow_stamp
	@mkdir -p $(@D)
	@($(if $(FLOW_STAMP_ARGS),echo '$(FLOW_STAMP_ARGS)';) sha256sum $(filter-out FORCE,$^)) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $(@F) changed"; fi
endef

define flow_level
build/$(1)/1_synth.stamp: FORCE $$(FLOW_RTL_$(1)) flow/synth.tcl flow/config/common.tcl flow/config/$(1).tcl
	$$(flow_stamp)
build/$(1)/1_synth.v: build/$(1)/1_synth.stamp
	@echo "flow: synthesis of $(1)"
	@LEVEL=$(1) OUT=build/$(1) flow/step_timer $$@ $$(YOSYS) -c flow/synth.tcl > build/$(1)/1_synth.log 2>&1 || (tail -20 build/$(1)/1_synth.log; exit 1)
	@grep -E " cells$$$$|Chip area" build/$(1)/1_synth.stat.rpt | head -1

build/$(1)/2_floorplan.stamp: FORCE build/$(1)/1_synth.v $$(FLOW_COMMON) flow/floorplan.tcl flow/scan.tcl flow/plan/$(1).tcl $$(wildcard flow/plan/$(1).outline.tcl) flow/config/$(1).tcl flow/sdc/$(1).func.sdc $$(FLOW_VIEWS_$(1))
	$$(flow_stamp)
build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.stamp
	@echo "flow: floorplan of $(1)"
	@$$(FLOW_EARLY) LEVEL=$(1) OUT=build/$(1) $$(OPENROAD_RUN) flow/floorplan.tcl > build/$(1)/2_floorplan.log 2>&1 || (grep -v STA-1212 build/$(1)/2_floorplan.log | tail -20; exit 1)

build/$(1)/3_pdn.stamp: FORCE build/$(1)/2_floorplan.odb flow/pdn.tcl flow/plan/$(1).pdn.tcl $$(FLOW_COMMON) flow/config/$(1).tcl
	$$(flow_stamp)
build/$(1)/3_pdn.odb: build/$(1)/3_pdn.stamp
	@echo "flow: power grid of $(1)"
	@$$(FLOW_EARLY) LEVEL=$(1) OUT=build/$(1) $$(OPENROAD_RUN) flow/pdn.tcl > build/$(1)/3_pdn.log 2>&1 || (grep -v STA-1212 build/$(1)/3_pdn.log | tail -20; exit 1)

build/$(1)/4_1_global.stamp: FORCE build/$(1)/3_pdn.odb flow/global_place.tcl flow/scan.tcl $$(FLOW_COMMON) flow/config/$(1).tcl flow/sdc/$(1).func.sdc $$(FLOW_VIEWS_$(1)) $$(wildcard flow/plan/$(1).anchors.tcl)
	$$(flow_stamp)
build/$(1)/4_1_global.odb: build/$(1)/4_1_global.stamp
	@echo "flow: global placement of $(1)"
	@$$(FLOW_EARLY) LEVEL=$(1) OUT=build/$(1) $$(OPENROAD_RUN) flow/global_place.tcl > build/$(1)/4_1_global.log 2>&1 || (grep -v STA-1212 build/$(1)/4_1_global.log | tail -20; exit 1)

build/$(1)/4_place.stamp: FORCE build/$(1)/4_1_global.odb flow/place.tcl $$(FLOW_COMMON) flow/config/$(1).tcl flow/sdc/$(1).func.sdc $$(FLOW_VIEWS_$(1))
	$$(flow_stamp)
build/$(1)/4_place.odb: build/$(1)/4_place.stamp
	@echo "flow: placement of $(1)"
	@$$(FLOW_EARLY) LEVEL=$(1) OUT=build/$(1) $$(OPENROAD_RUN) flow/place.tcl > build/$(1)/4_place.log 2>&1 || (grep -v STA-1212 build/$(1)/4_place.log | tail -20; exit 1)
	@grep -E "^4_PLACE:" build/$(1)/4_place.log

# Clock tree, shift hold, global and detailed route, fill and final views
build/$(1)/5_1_cts.stamp: FORCE build/$(1)/4_place.odb flow/cts.tcl flow/cts_repair.tcl $$(FLOW_CTS_$(1)) flow/scan.tcl flow/scan_restitch.tcl flow/config/backend.tcl $$(FLOW_COMMON) flow/config/$(1).tcl flow/sdc/$(1).func.sdc $$(FLOW_VIEWS_$(1))
	$$(flow_stamp)
build/$(1)/5_1_cts.odb: build/$(1)/5_1_cts.stamp
	@echo "flow: clock tree of $(1)"
	@$$(FLOW_EARLY) LEVEL=$(1) OUT=build/$(1) $$(OPENROAD_RUN) flow/cts.tcl > build/$(1)/5_0_tree.log 2>&1 || (grep -v STA-1212 build/$(1)/5_0_tree.log | tail -20; exit 1)
	@$$(FLOW_EARLY) LEVEL=$(1) OUT=build/$(1) $$(OPENROAD_RUN) flow/cts_repair.tcl > build/$(1)/5_1_cts.log 2>&1 || (grep -v STA-1212 build/$(1)/5_1_cts.log | tail -20; exit 1)
	@grep -E "^5_(0_TREE|1_CTS):" build/$(1)/5_1_cts.log

build/$(1)/5_2_shift.stamp: FORCE build/$(1)/5_1_cts.odb flow/shift_hold.tcl $$(FLOW_COMMON) flow/config/$(1).tcl flow/sdc/$(1).shift.sdc $$(FLOW_VIEWS_$(1))
	$$(flow_stamp)
build/$(1)/5_2_shift.odb: build/$(1)/5_2_shift.stamp
	@echo "flow: shift hold repair of $(1)"
	@$$(FLOW_EARLY) LEVEL=$(1) OUT=build/$(1) $$(OPENROAD_RUN) flow/shift_hold.tcl > build/$(1)/5_2_shift.log 2>&1 || (grep -v STA-1212 build/$(1)/5_2_shift.log | tail -20; exit 1)
	@grep -E "^5_2_SHIFT" build/$(1)/5_2_shift.log

build/$(1)/6_1_groute.stamp: FORCE build/$(1)/5_2_shift.odb flow/global_route.tcl $$(FLOW_COMMON) flow/config/$(1).tcl flow/sdc/$(1).func.sdc $$(FLOW_VIEWS_$(1))
	$$(flow_stamp)
build/$(1)/6_1_groute.odb: build/$(1)/6_1_groute.stamp
	@echo "flow: global route of $(1)"
	@$$(FLOW_EARLY) LEVEL=$(1) OUT=build/$(1) $$(OPENROAD_RUN) flow/global_route.tcl > build/$(1)/6_1_groute.log 2>&1 || (grep -v STA-1212 build/$(1)/6_1_groute.log | tail -20; exit 1)
	@grep -E "^6_1_GROUTE" build/$(1)/6_1_groute.log

build/$(1)/6_2_droute.stamp: FORCE build/$(1)/6_1_groute.odb flow/detail_route.tcl $$(FLOW_COMMON) flow/config/$(1).tcl
	$$(flow_stamp)
build/$(1)/6_2_droute.odb: build/$(1)/6_2_droute.stamp
	@echo "flow: detailed route of $(1)"
	@$$(FLOW_EARLY) LEVEL=$(1) OUT=build/$(1) $$(OPENROAD_RUN) flow/detail_route.tcl > build/$(1)/6_2_droute.log 2>&1 || (grep -v STA-1212 build/$(1)/6_2_droute.log | tail -20; exit 1)
	@grep -E "DRT-0198|Number of violations" build/$(1)/6_2_droute.log | tail -2

build/$(1)/6_3_eco.stamp: private FLOW_STAMP_ARGS = $$(if $$(FLOW_ECO_CLOCK_$(1)),clock plan with $$(FLOW_ECO_CLOCK_$(1)) and a slew margin of 20%)
build/$(1)/6_3_eco.stamp: FORCE build/$(1)/6_2_droute.odb flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/route_grid.tcl $$(if $$(FLOW_ECO_CLOCK_$(1)),flow/eco_clock_plan.tcl) $$(FLOW_COMMON) flow/config/$(1).tcl flow/sdc/$(1).func.sdc $$(FLOW_FINAL_VIEWS_$(1))
	$$(flow_stamp)
build/$(1)/6_3_eco.odb: build/$(1)/6_3_eco.stamp
	@echo "flow: routed setup repair of $(1)"
	@$$(FLOW_ROUTED) LEVEL=$(1) OUT=build/$(1) CORNER=ss DB=build/$(1)/6_2_droute.odb SPEF=build/$(1)/6_2_droute.spef \
	  $$(OPENROAD_RUN) flow/extract.tcl > build/$(1)/6_3_extract.log 2>&1 || (tail -20 build/$(1)/6_3_extract.log; exit 1)
	$$(if $$(FLOW_ECO_CLOCK_$(1)),@$$(FLOW_ROUTED) LEVEL=$(1) OUT=build/$(1) CORNER=ss DB=build/$(1)/6_2_droute.odb SPEF=build/$(1)/6_2_droute.spef PLAN=build/$(1)/6_3_clock_plan.txt \
	  $$(OPENROAD_RUN) flow/eco_clock_plan.tcl > build/$(1)/6_3_clock_plan.log 2>&1 || (grep -v STA-1212 build/$(1)/6_3_clock_plan.log | tail -20; exit 1))
	$$(if $$(FLOW_ECO_CLOCK_$(1)),@grep -E "FLW-0195" build/$(1)/6_3_clock_plan.log)
	@$$(FLOW_ROUTED) LEVEL=$(1) OUT=build/$(1) $$(if $$(FLOW_ECO_CLOCK_$(1)),ECO_CLOCK_PLAN=build/$(1)/6_3_clock_plan.txt ECO_CLOCK_STRONG=$$(FLOW_ECO_CLOCK_$(1)) ECO_SLEW_MARGIN=20) \
	  $$(OPENROAD_RUN) flow/eco.tcl > build/$(1)/6_3_eco.log 2>&1 || (grep -v STA-1212 build/$(1)/6_3_eco.log | tail -20; exit 1)
	@grep -E "^6_3_ECO|FLW-0161|FLW-0190" build/$(1)/6_3_eco.log

build/$(1)/6_final.stamp: FORCE build/$(1)/$$(or $$(FLOW_FINAL_FROM_$(1)),6_3_eco).odb flow/final.tcl flow/config/backend.tcl $$(FLOW_COMMON) flow/config/$(1).tcl flow/sdc/$(1).func.sdc $$(FLOW_FINAL_VIEWS_$(1))
	$$(flow_stamp)
build/$(1)/6_final.odb: build/$(1)/6_final.stamp
	@echo "flow: fill and final views of $(1)"
	@$$(FLOW_ROUTED) LEVEL=$(1) OUT=build/$(1) FINAL_FROM=$$(or $$(FLOW_FINAL_FROM_$(1)),6_3_eco) $$(OPENROAD_RUN) flow/final.tcl > build/$(1)/6_final.log 2>&1 || (grep -v STA-1212 build/$(1)/6_final.log | tail -20; exit 1)
	@grep -E "^6_FINAL:" build/$(1)/6_final.log

# Stream the layout with the cells' and partitions' GDS; the SRAMs have none. KLayout also reads
# every LEF beside the DEF, so the DEF is streamed from a folder of its own: beside a partition's
# own abstract (cmc_writeback.lef) it stopped on a duplicate macro (run 044).
build/$(1)/6_final.gds: build/$(1)/6_final.odb $$(FLOW_GDS_$(1))
	@echo "flow: GDS of $(1)"
	@rm -rf build/$(1)/stream && mkdir -p build/$(1)/stream && cp build/$(1)/6_final.def build/$(1)/stream/6_final.def
	@$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output build/$(1)/stream/klayout.lyt --reference-dir build/$(1)/stream \
	  --lef-files $$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $$(FLOW_CELL_LEFS) $$(FLOW_LEFS_$(1)) > build/$(1)/6_gds.log 2>&1
	@GDS_ALLOW_EMPTY='fake.*' flow/step_timer $$@ $$(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=build/$(1)/stream/6_final.def \
	  -rd in_files="$$(FLOW_CELL_GDS) $$(FLOW_GDS_$(1))" -rd seal_file="" -rd out_file=build/$(1)/6_final.gds \
	  -rd tech_file=build/$(1)/stream/klayout.lyt -rd layer_map="" -r $$(FLOW_HOME)/util/def2stream.py >> build/$(1)/6_gds.log 2>&1 \
	  || (tail -20 build/$(1)/6_gds.log; exit 1)
	@grep -iE "error" build/$(1)/6_gds.log && exit 1 || true

# Picture of the routed level
build/$(1)/6_final.png: build/$(1)/6_final.odb flow/picture.tcl
	@echo "flow: picture of $(1)"
	@$$(FLOW_ROUTED) LEVEL=$(1) OUT=build/$(1) $$(OPENROAD) -no_init -no_splash -threads 8 -gui -exit flow/picture.tcl > build/$(1)/6_picture.log 2>&1 || (grep -v STA-1212 build/$(1)/6_picture.log | tail -20; exit 1)

# Congestion estimate and picture of the placed level, outside the placement stage
build/$(1)/4_congestion.png: build/$(1)/4_place.odb flow/congestion.tcl $$(FLOW_COMMON) flow/config/$(1).tcl $$(wildcard flow/plan/$(1).regions.tcl)
	@echo "flow: congestion of $(1)"
	@$$(FLOW_EARLY) LEVEL=$(1) OUT=build/$(1) $$(OPENROAD) -no_init -no_splash -threads 8 -gui -exit flow/congestion.tcl > build/$(1)/4_congestion.log 2>&1 || (grep -v STA-1212 build/$(1)/4_congestion.log | tail -20; exit 1)
	@grep -E "FLW-013|Total " build/$(1)/4_congestion.log

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) global-$(1) place-$(1) congestion-$(1) check-$(1) cts-$(1) groute-$(1) droute-$(1) eco-$(1) final-$(1) gds-$(1) picture-$(1)
cts-$(1): build/$(1)/5_1_cts.odb
groute-$(1): build/$(1)/6_1_groute.odb
droute-$(1): build/$(1)/6_2_droute.odb
eco-$(1): build/$(1)/6_3_eco.odb
final-$(1): build/$(1)/6_final.odb
gds-$(1): build/$(1)/6_final.gds
picture-$(1): build/$(1)/6_final.png
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
pdn-$(1): build/$(1)/3_pdn.odb
global-$(1): build/$(1)/4_1_global.odb
place-$(1): build/$(1)/4_place.odb
congestion-$(1): build/$(1)/4_congestion.png
check-$(1): build/$(1)/4_place.odb
	@LEVEL=$(1) DB=$$< $$(OPENROAD_RUN) scripts/check_floorplan.tcl > build/$(1)/check_floorplan.log 2>&1; \
	  status=$$$$?; grep check_floorplan build/$(1)/check_floorplan.log; exit $$$$status
	@DB=$$< $$(OPENROAD_RUN) scripts/count_slvt.tcl > build/$(1)/count_slvt.log 2>&1; \
	  status=$$$$?; grep count_slvt build/$(1)/count_slvt.log; exit $$$$status
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# The top's second routed repair, on the wires of the first: the clock plan at SS (leaf buffers
# padded where their registers arrive too early, stronger drivers where clock pins are slow),
# then slew, setup and hold once more on parasitics extracted after the first repair
build/cmc_top/6_4_eco.stamp: FORCE build/cmc_top/6_3_eco.odb flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/route_grid.tcl flow/eco_clock_plan.tcl flow/config/backend.tcl $(FLOW_COMMON) flow/config/cmc_top.tcl flow/sdc/cmc_top.func.sdc $(FLOW_FINAL_VIEWS_cmc_top)
	$(flow_stamp)
build/cmc_top/6_4_eco.odb: build/cmc_top/6_4_eco.stamp
	@echo "flow: second routed repair of cmc_top, with the clock plan"
	@$(FLOW_ROUTED) LEVEL=cmc_top OUT=build/cmc_top CORNER=ss DB=build/cmc_top/6_3_eco.odb SPEF=build/cmc_top/6_3_eco.spef \
	  $(OPENROAD_RUN) flow/extract.tcl > build/cmc_top/6_4_extract.log 2>&1 || (tail -20 build/cmc_top/6_4_extract.log; exit 1)
	@$(FLOW_ROUTED) LEVEL=cmc_top OUT=build/cmc_top CORNER=ss DB=build/cmc_top/6_3_eco.odb SPEF=build/cmc_top/6_3_eco.spef PLAN=build/cmc_top/6_4_clock_plan.txt \
	  $(OPENROAD_RUN) flow/eco_clock_plan.tcl > build/cmc_top/6_4_clock_plan.log 2>&1 || (grep -v STA-1212 build/cmc_top/6_4_clock_plan.log | tail -20; exit 1)
	@grep -E "FLW-0195" build/cmc_top/6_4_clock_plan.log
	@$(FLOW_ROUTED) LEVEL=cmc_top OUT=build/cmc_top ECO_FROM=6_3_eco ECO_STAGE=6_4_eco ECO_CLOCK_PLAN=build/cmc_top/6_4_clock_plan.txt ECO_SLEW_MARGIN=10 ECO_MAX_SLEW=320 \
	  $(OPENROAD_RUN) flow/eco.tcl > build/cmc_top/6_4_eco.log 2>&1 || (grep -v STA-1212 build/cmc_top/6_4_eco.log | tail -20; exit 1)
	@grep -E "^6_4_ECO|FLW-0161|FLW-0190|FLW-0197" build/cmc_top/6_4_eco.log

# SLVT swaps on the paths that the second repair's new buffers left under the target, timed on
# its extracted wires; a swap keeps the cell's footprint and pins, so no wire moves
build/cmc_top/6_5_swap.stamp: FORCE build/cmc_top/6_4_eco.odb flow/extract.tcl flow/eco.tcl flow/eco_route.tcl $(FLOW_COMMON) flow/config/cmc_top.tcl flow/sdc/cmc_top.func.sdc $(FLOW_FINAL_VIEWS_cmc_top)
	$(flow_stamp)
build/cmc_top/6_5_swap.odb: build/cmc_top/6_5_swap.stamp
	@echo "flow: SLVT swaps on the second routed repair of cmc_top"
	@$(FLOW_ROUTED) LEVEL=cmc_top OUT=build/cmc_top CORNER=ss DB=build/cmc_top/6_4_eco.odb SPEF=build/cmc_top/6_4_eco.spef \
	  $(OPENROAD_RUN) flow/extract.tcl > build/cmc_top/6_5_extract.log 2>&1 || (tail -20 build/cmc_top/6_5_extract.log; exit 1)
	@$(FLOW_ROUTED) LEVEL=cmc_top OUT=build/cmc_top ECO_FROM=6_4_eco ECO_STAGE=6_5_swap ECO_SWAP_ONLY=1 \
	  $(OPENROAD_RUN) flow/eco.tcl > build/cmc_top/6_5_swap.log 2>&1 || (grep -v STA-1212 build/cmc_top/6_5_swap.log | tail -20; exit 1)
	@grep -E "^6_5_SWAP|FLW-0161" build/cmc_top/6_5_swap.log
.PHONY: eco2-cmc_top
eco2-cmc_top: build/cmc_top/6_5_swap.odb

# The top's third routed repair, on the wires of the second: up to run 047 every routed repair
# of the top ended in a route of every net (its incremental route stopped on a scan enable pin
# with no access point, DRT-1231; since run 048 it routes only the changed nets), and that route
# moved wires that the repair's slew margin was set on. In run
# 045 scan_in[12]'s last buffer, 83 um from the chain's first scan input, read 334.9 ps there
# against the 320 ps limit at SS after the second repair's route, where that repair had left every
# pin under 288 ps (10% margin). This repair buffers each net over 256 ps (20% margin) on the
# extracted wires of the second, 13 nets with 73 pins in run 045, so that a new route's spread
# stays under the limit; the SLVT swaps follow on its own extracted wires.
build/cmc_top/6_6_eco.stamp: private FLOW_STAMP_ARGS = third routed repair with a slew margin of 20%
build/cmc_top/6_6_eco.stamp: FORCE build/cmc_top/6_5_swap.odb flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/route_grid.tcl flow/config/backend.tcl $(FLOW_COMMON) flow/config/cmc_top.tcl flow/sdc/cmc_top.func.sdc $(FLOW_FINAL_VIEWS_cmc_top)
	$(flow_stamp)
build/cmc_top/6_6_eco.odb: build/cmc_top/6_6_eco.stamp
	@echo "flow: third routed repair of cmc_top"
	@$(FLOW_ROUTED) LEVEL=cmc_top OUT=build/cmc_top CORNER=ss DB=build/cmc_top/6_5_swap.odb SPEF=build/cmc_top/6_5_swap.spef \
	  $(OPENROAD_RUN) flow/extract.tcl > build/cmc_top/6_6_extract.log 2>&1 || (tail -20 build/cmc_top/6_6_extract.log; exit 1)
	@$(FLOW_ROUTED) LEVEL=cmc_top OUT=build/cmc_top ECO_FROM=6_5_swap ECO_STAGE=6_6_eco ECO_SLEW_MARGIN=20 ECO_MAX_SLEW=320 \
	  $(OPENROAD_RUN) flow/eco.tcl > build/cmc_top/6_6_eco.log 2>&1 || (grep -v STA-1212 build/cmc_top/6_6_eco.log | tail -20; exit 1)
	@grep -E "^6_6_ECO|FLW-016[129]|FLW-017[24]|FLW-0197|FLW-0199" build/cmc_top/6_6_eco.log

build/cmc_top/6_7_swap.stamp: FORCE build/cmc_top/6_6_eco.odb flow/extract.tcl flow/eco.tcl $(FLOW_COMMON) flow/config/cmc_top.tcl flow/sdc/cmc_top.func.sdc $(FLOW_FINAL_VIEWS_cmc_top)
	$(flow_stamp)
build/cmc_top/6_7_swap.odb: build/cmc_top/6_7_swap.stamp
	@echo "flow: SLVT swaps on the third routed repair of cmc_top"
	@$(FLOW_ROUTED) LEVEL=cmc_top OUT=build/cmc_top CORNER=ss DB=build/cmc_top/6_6_eco.odb SPEF=build/cmc_top/6_6_eco.spef \
	  $(OPENROAD_RUN) flow/extract.tcl > build/cmc_top/6_7_extract.log 2>&1 || (tail -20 build/cmc_top/6_7_extract.log; exit 1)
	@$(FLOW_ROUTED) LEVEL=cmc_top OUT=build/cmc_top ECO_FROM=6_6_eco ECO_STAGE=6_7_swap ECO_SWAP_ONLY=1 \
	  $(OPENROAD_RUN) flow/eco.tcl > build/cmc_top/6_7_swap.log 2>&1 || (grep -v STA-1212 build/cmc_top/6_7_swap.log | tail -20; exit 1)
	@grep -E "^6_7_SWAP|FLW-016[01]|FLW-0174" build/cmc_top/6_7_swap.log
.PHONY: eco3-cmc_top
eco3-cmc_top: build/cmc_top/6_7_swap.odb

# The top's slew repair on the wires of the third routed repair: a buffer at the middle of the
# routed wire of each net with loads over 288 ps (10% under the limit at SS) on the extracted
# wires, a hold repair with a 5 ps margin, then a route of every net in a session of its own
# (flow/top_slew.tcl), and SLVT swaps on the new wires. In run 046 the third repair left
# scan_in[12]'s chain head at 327.5 ps against 320 ps; with no pin over 288 ps the stage passes
# its database on unchanged.
build/cmc_top/6_8_slew.stamp: private FLOW_STAMP_ARGS = slew repair, margin 10% of 320 ps
build/cmc_top/6_8_slew.stamp: FORCE build/cmc_top/6_7_swap.odb flow/extract.tcl flow/top_slew.tcl flow/eco_route.tcl $(FLOW_COMMON) flow/config/cmc_top.tcl flow/sdc/cmc_top.func.sdc $(FLOW_FINAL_VIEWS_cmc_top)
	$(flow_stamp)
build/cmc_top/6_8_slew.odb: build/cmc_top/6_8_slew.stamp
	@echo "flow: slew repair of cmc_top on its routed wires"
	@rm -f build/cmc_top/6_8_slew_unrouted.odb
	@$(FLOW_ROUTED) LEVEL=cmc_top OUT=build/cmc_top CORNER=ss DB=build/cmc_top/6_7_swap.odb SPEF=build/cmc_top/6_7_swap.spef \
	  $(OPENROAD_RUN) flow/extract.tcl > build/cmc_top/6_8_extract.log 2>&1 || (tail -20 build/cmc_top/6_8_extract.log; exit 1)
	@$(FLOW_ROUTED) LEVEL=cmc_top OUT=build/cmc_top ECO_FROM=6_7_swap ECO_STAGE=6_8_slew ECO_SLEW_MARGIN=10 ECO_MAX_SLEW=320 \
	  $(OPENROAD_RUN) flow/top_slew.tcl > build/cmc_top/6_8_slew.log 2>&1 || (grep -v STA-1212 build/cmc_top/6_8_slew.log | tail -20; exit 1)
	@grep -E "^6_8_SLEW|FLW-022[135]" build/cmc_top/6_8_slew.log
	@if [ -f build/cmc_top/6_8_slew_unrouted.odb ]; then \
	  $(FLOW_ROUTED) LEVEL=cmc_top OUT=build/cmc_top ECO_FROM=6_7_swap ECO_STAGE=6_8_slew \
	    $(OPENROAD_RUN) flow/eco_route.tcl > build/cmc_top/6_8_route.log 2>&1 || (grep -v STA-1212 build/cmc_top/6_8_route.log | tail -20; exit 1); \
	  grep -E "^6_8_SLEW|Number of violations" build/cmc_top/6_8_route.log | tail -2; fi

build/cmc_top/6_9_swap.stamp: FORCE build/cmc_top/6_8_slew.odb flow/extract.tcl flow/eco.tcl $(FLOW_COMMON) flow/config/cmc_top.tcl flow/sdc/cmc_top.func.sdc $(FLOW_FINAL_VIEWS_cmc_top)
	$(flow_stamp)
build/cmc_top/6_9_swap.odb: build/cmc_top/6_9_swap.stamp
	@echo "flow: SLVT swaps on the slew repair of cmc_top"
	@$(FLOW_ROUTED) LEVEL=cmc_top OUT=build/cmc_top CORNER=ss DB=build/cmc_top/6_8_slew.odb SPEF=build/cmc_top/6_8_slew.spef \
	  $(OPENROAD_RUN) flow/extract.tcl > build/cmc_top/6_9_extract.log 2>&1 || (tail -20 build/cmc_top/6_9_extract.log; exit 1)
	@$(FLOW_ROUTED) LEVEL=cmc_top OUT=build/cmc_top ECO_FROM=6_8_slew ECO_STAGE=6_9_swap ECO_SWAP_ONLY=1 \
	  $(OPENROAD_RUN) flow/eco.tcl > build/cmc_top/6_9_swap.log 2>&1 || (grep -v STA-1212 build/cmc_top/6_9_swap.log | tail -20; exit 1)
	@grep -E "^6_9_SWAP|FLW-016[01]|FLW-0174" build/cmc_top/6_9_swap.log
.PHONY: slew-cmc_top
slew-cmc_top: build/cmc_top/6_9_swap.odb

# The top's clock plan against the whole design's mean (flow/top_clock_flat_plan.tcl) on the
# wires of the slew repair: the clock buffers of its late port registers swapped for their SLVT
# twins, then slew, setup and hold once more, with the changed nets routed again. The top's own
# repairs hold its registers to its own mean, which lay 15.9 ps after the flat mean at SS in run
# 050, where the flat clock tree check found 215 of the top's port registers late.
build/cmc_top/6_10_clock.stamp: FORCE build/cmc_top/6_9_swap.odb flow/extract.tcl flow/top_clock_flat_plan.tcl flow/eco.tcl flow/eco_route.tcl flow/route_grid.tcl flow/config/backend.tcl $(FLOW_COMMON) flow/config/cmc_top.tcl flow/sdc/cmc_top.func.sdc $(FLOW_FINAL_VIEWS_cmc_top) $(foreach p,$(FLOW_PARTITIONS),build/$(p)/6_final.v)
	$(flow_stamp)
build/cmc_top/6_10_clock.odb: build/cmc_top/6_10_clock.stamp
	@echo "flow: clock plan of cmc_top against the whole design's mean"
	@$(FLOW_ROUTED) LEVEL=cmc_top OUT=build/cmc_top CORNER=ss DB=build/cmc_top/6_9_swap.odb SPEF=build/cmc_top/6_9_swap.spef \
	  $(OPENROAD_RUN) flow/extract.tcl > build/cmc_top/6_10_extract.log 2>&1 || (tail -20 build/cmc_top/6_10_extract.log; exit 1)
	@$(FLOW_ROUTED) LEVEL=cmc_top OUT=build/cmc_top CORNER=ss DB=build/cmc_top/6_9_swap.odb SPEF=build/cmc_top/6_9_swap.spef PLAN=build/cmc_top/6_10_clock_plan.txt \
	  $(OPENROAD_RUN) flow/top_clock_flat_plan.tcl > build/cmc_top/6_10_clock_plan.log 2>&1 || (grep -v STA-1212 build/cmc_top/6_10_clock_plan.log | tail -20; exit 1)
	@grep -E "FLW-025[58]" build/cmc_top/6_10_clock_plan.log
	@$(FLOW_ROUTED) LEVEL=cmc_top OUT=build/cmc_top ECO_FROM=6_9_swap ECO_STAGE=6_10_clock ECO_CLOCK_PLAN=build/cmc_top/6_10_clock_plan.txt \
	  ECO_CLOCK_STRONG=BUFx12_ASAP7_75t_SL ECO_SLEW_MARGIN=10 ECO_MAX_SLEW=320 \
	  $(OPENROAD_RUN) flow/eco.tcl > build/cmc_top/6_10_clock.log 2>&1 || (grep -v STA-1212 build/cmc_top/6_10_clock.log | tail -20; exit 1)
	@grep -E "^6_10_CLOCK|FLW-0161|FLW-0190|FLW-0197" build/cmc_top/6_10_clock.log
.PHONY: clock-cmc_top
clock-cmc_top: build/cmc_top/6_10_clock.odb

# The writeback partition's SLVT swaps on the wires of its routed repair's route of every net
build/cmc_writeback/6_4_swap.stamp: FORCE build/cmc_writeback/6_3_eco.odb flow/extract.tcl flow/eco.tcl $(FLOW_COMMON) flow/config/cmc_writeback.tcl flow/sdc/cmc_writeback.func.sdc
	$(flow_stamp)
build/cmc_writeback/6_4_swap.odb: build/cmc_writeback/6_4_swap.stamp
	@echo "flow: SLVT swaps on the routed repair of cmc_writeback"
	@$(FLOW_ROUTED) LEVEL=cmc_writeback OUT=build/cmc_writeback CORNER=ss DB=build/cmc_writeback/6_3_eco.odb SPEF=build/cmc_writeback/6_3_eco.spef \
	  $(OPENROAD_RUN) flow/extract.tcl > build/cmc_writeback/6_4_extract.log 2>&1 || (tail -20 build/cmc_writeback/6_4_extract.log; exit 1)
	@$(FLOW_ROUTED) LEVEL=cmc_writeback OUT=build/cmc_writeback ECO_FROM=6_3_eco ECO_STAGE=6_4_swap ECO_SWAP_ONLY=1 \
	  $(OPENROAD_RUN) flow/eco.tcl > build/cmc_writeback/6_4_swap.log 2>&1 || (grep -v STA-1212 build/cmc_writeback/6_4_swap.log | tail -20; exit 1)
	@grep -E "^6_4_SWAP|FLW-016[01]|FLW-0174" build/cmc_writeback/6_4_swap.log

# Floorplan picture of the routed top for the README: the partitions named, their macros taken
# from their own databases, and the top's cells, without wires. It reads the final databases as
# they stand, so that it never starts the flow.
.PHONY: picture-top
picture-top:
	@echo "flow: floorplan picture of cmc_top"
	@OUT=build/cmc_top $(OPENROAD_RUN) flow/picture_top.tcl > build/cmc_top/top_picture.log 2>&1 || (tail -20 build/cmc_top/top_picture.log; exit 1)
	@grep -E "FLW-020[0-5]" build/cmc_top/top_picture.log

# Abstracts of a placed partition: LEF, and Liberty written one corner a session (the top's
# sign-off also times the typical corner)
define flow_abstract
build/$(1)/$(1).lef: build/$(1)/6_final.odb flow/abstract.tcl flow/view_derate.tcl
	@echo "flow: abstract of $(1)"
	@LEVEL=$(1) OUT=build/$(1) CORNER=ss $$(OPENROAD_RUN) flow/abstract.tcl > build/$(1)/5_abstract.ss.log 2>&1 || (grep -v STA-1212 build/$(1)/5_abstract.ss.log | tail -20; exit 1)
	@LEVEL=$(1) OUT=build/$(1) CORNER=ff $$(OPENROAD_RUN) flow/abstract.tcl > build/$(1)/5_abstract.ff.log 2>&1 || (grep -v STA-1212 build/$(1)/5_abstract.ff.log | tail -20; exit 1)
	@LEVEL=$(1) OUT=build/$(1) CORNER=tt $$(OPENROAD_RUN) flow/abstract.tcl > build/$(1)/5_abstract.tt.log 2>&1 || (grep -v STA-1212 build/$(1)/5_abstract.tt.log | tail -20; exit 1)
build/$(1)/$(1).ss.lib build/$(1)/$(1).ff.lib build/$(1)/$(1).tt.lib: build/$(1)/$(1).lef
	@test -f $$@
.PHONY: abstract-$(1) abstract-early-$(1)
abstract-$(1): build/$(1)/$(1).lef

# Early views from the global route, so the top can be built while the partition is routed.
# Only the slow and fast corners: the top's flow reads no other.
build/$(1)/$(1).early.lef: build/$(1)/6_1_groute.odb flow/abstract.tcl flow/view_derate.tcl $$(FLOW_COMMON) flow/sdc/$(1).func.sdc
	@echo "flow: early abstract of $(1), from the global route"
	@for corner in ss ff; do \
	  LEVEL=$(1) OUT=build/$(1) CORNER=$$$$corner ABSTRACT_STAGE=6_1_groute $$(OPENROAD_RUN) flow/abstract.tcl \
	    > build/$(1)/5_abstract_early.$$$$corner.log 2>&1 || (grep -v STA-1212 build/$(1)/5_abstract_early.$$$$corner.log | tail -20; exit 1); \
	done
build/$(1)/$(1).early.ss.lib build/$(1)/$(1).early.ff.lib: build/$(1)/$(1).early.lef
	@test -f $$@
abstract-early-$(1): build/$(1)/$(1).early.lef
endef
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_abstract,$(level))))

# CI: the bank through global placement, failing on unconstrained endpoints, unmatched
# constraints, illegal macros or unconnected supplies
.PHONY: ci-flow
ci-flow: build/cmc_bank/4_1_global.odb
	@for mode in func; do \
	  LEVEL=cmc_bank OUT=build/cmc_bank MODE=$$mode DB=$< $(OPENROAD_RUN) scripts/check_design.tcl > build/cmc_bank/check_design.$$mode.log 2>&1; \
	  status=$$?; grep check_design build/cmc_bank/check_design.$$mode.log; test $$status -eq 0 || exit 1; \
	done
	@LEVEL=cmc_bank DB=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl > build/cmc_bank/check_floorplan.log 2>&1; \
	  status=$$?; grep check_floorplan build/cmc_bank/check_floorplan.log; exit $$status

.PHONY: FORCE
FORCE:

# Feed points of the top's bump array, from its power grid, into signoff/cmc_top.toml
.PHONY: bump-sources
bump-sources: build/cmc_top/3_pdn.odb
	@$(FLOW_EARLY) LEVEL=cmc_top OUT=build/cmc_top DB=$< $(OPENROAD_RUN) scripts/bump_sources.tcl > build/cmc_top/bump_sources.log 2>&1; \
	  status=$$?; grep "^bump_sources" build/cmc_top/bump_sources.log || tail -5 build/cmc_top/bump_sources.log; exit $$status
