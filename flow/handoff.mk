# Hand-off views for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

handoff_level_files = $(addprefix $(HANDOFF_DIR)/$(1),.gds .lef .v .pwr.v \
  $(foreach corner,$(HANDOFF_CORNERS),.$(corner).lib .$(corner).spef) $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))
HANDOFF_FILES = $(foreach level,$(FLOW_LEVELS),$(call handoff_level_files,$(level))) \
  $(HANDOFF_DIR)/cmc_top.assembled.v $(HANDOFF_DIR)/cmc_top.assembled.pwr.v

# The top's views are timed with the partitions' routed views inside it
HANDOFF_VIEWS_cmc_top = $(FLOW_FINAL_VIEWS_cmc_top)

# Copy through a temporary file, so that an interrupted copy never looks complete
define handoff_copy
	@mkdir -p $(@D)
	@echo "handoff: $(@F) from $<"
	@cp $< $@.tmp && mv $@.tmp $@
endef

# Run one OpenROAD session that writes $@ through $@.tmp: $(1) environment, $(2) script. The
# session always loads the partitions' routed views, so that `make handoff PARTITION_VIEWS=early`
# after the release run finds the top's stamps as that run left them and builds no stage again.
# Without the setting there, the early views' stamps differ, and make rebuilt the top from its
# floorplan (run 050).
define handoff_openroad
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff: $(@F) from $<"
	@$(FLOW_ROUTED) $(1) $(OPENROAD_RUN) $(2) > $(HANDOFF_LOGS)/$(@F).log 2>&1 || \
	  (grep -v STA-1212 $(HANDOFF_LOGS)/$(@F).log | tail -20; rm -f $@.tmp; exit 1)
	@mv $@.tmp $@
endef

define handoff_level
# Netlists and parasitics that the final stage writes beside its database
build/$(1)/6_final.v build/$(1)/6_final.pwr.v build/$(1)/6_final.spef: build/$(1)/6_final.odb
	@test -f $$@

$(HANDOFF_DIR)/$(1).gds: build/$(1)/6_final.gds
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1).v: build/$(1)/6_final.v
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1).pwr.v: build/$(1)/6_final.pwr.v
	$$(handoff_copy)

# One extraction serves every corner, since the kit's rules have one process corner
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1).$(corner).spef): build/$(1)/6_final.spef
	$$(handoff_copy)

# The constraints source the sign-off installation's procedures for the port delays, so they
# are read on the final layout and written out plain
$(HANDOFF_DIR)/$(1).%.sdc: build/$(1)/6_final.odb build/$(1)/6_final.spef flow/sdc/$(1).%.sdc flow/handoff_sdc.tcl \
  $$(FLOW_COMMON) flow/config/$(1).tcl $$(HANDOFF_VIEWS_$(1))
	$$(call handoff_openroad,LEVEL=$(1) OUT=build/$(1) MODE=$$* SDC=$$@.tmp,flow/handoff_sdc.tcl)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_level,$(level))))

# Partition abstracts, as the flow writes them for the top
define handoff_partition
$(HANDOFF_DIR)/$(1).lef: build/$(1)/$(1).lef
	$$(handoff_copy)
$(HANDOFF_DIR)/$(1).%.lib: build/$(1)/$(1).%.lib
	$$(handoff_copy)
endef
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call handoff_partition,$(level))))

# Top abstracts, which the flow does not write: the LEF alone, then one corner a session
$(HANDOFF_DIR)/cmc_top.lef: build/cmc_top/6_final.odb flow/top_abstract.tcl $(FLOW_COMMON) flow/config/cmc_top.tcl $(HANDOFF_VIEWS_cmc_top)
	$(call handoff_openroad,LEVEL=cmc_top OUT=build/cmc_top CORNER=ss LEF=$@.tmp,flow/top_abstract.tcl)
$(HANDOFF_DIR)/cmc_top.%.lib: build/cmc_top/6_final.odb build/cmc_top/6_final.spef flow/sdc/cmc_top.func.sdc flow/top_abstract.tcl flow/view_derate.tcl \
  $(FLOW_COMMON) flow/config/cmc_top.tcl $(foreach partition,$(FLOW_PARTITIONS),build/$(partition)/$(partition).lef build/$(partition)/$(partition).%.lib)
	$(call handoff_openroad,LEVEL=cmc_top OUT=build/cmc_top CORNER=$* LIBERTY=$@.tmp,flow/top_abstract.tcl)

# Assembled top: its netlist with the partitions' modules after it
HANDOFF_ASSEMBLED_LEVELS := cmc_top $(FLOW_PARTITIONS)
$(HANDOFF_DIR)/cmc_top.assembled.v: $(foreach level,$(HANDOFF_ASSEMBLED_LEVELS),build/$(level)/6_final.v)
	@mkdir -p $(@D)
	@echo "handoff: $(@F) from $^"
	@cat $^ > $@.tmp && mv $@.tmp $@
$(HANDOFF_DIR)/cmc_top.assembled.pwr.v: $(foreach level,$(HANDOFF_ASSEMBLED_LEVELS),build/$(level)/6_final.pwr.v)
	@mkdir -p $(@D)
	@echo "handoff: $(@F) from $^"
	@cat $^ > $@.tmp && mv $@.tmp $@

# Index of the folder, rewritten whenever a view changes
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) flow/handoff_manifest.tcl flow/handoff.mk
	@tclsh flow/handoff_manifest.tcl $@.tmp $(HANDOFF_FILES) || (rm -f $@.tmp; exit 1)
	@mv $@.tmp $@
	@echo "handoff: wrote $@"

.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST.txt
