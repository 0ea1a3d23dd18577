# Scan flush and four-state simulations

export FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
SCAN_PARTITIONS := cmc_bank cmc_writeback

.PHONY: check-sims xprop scan-flush-cmc_top $(addprefix scan-flush-,$(SCAN_PARTITIONS))

# Write a level's netlist from its final database, or fail naming what is missing
define scan_netlist
	@mkdir -p $(dir $(2))
	@if [ ! -f build/$(1)/6_final.odb ]; then \
	  echo "scan_flush: build/$(1)/6_final.odb is missing; route $(1) first or give a netlist"; exit 1; fi
	@LEVEL=$(1) DB=build/$(1)/6_final.odb NETLIST=$(2) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/scan_flush_netlist.tcl > $(2).log 2>&1 \
	  || (tail -5 $(2).log; exit 1)
endef

# Flush a partition: NETLIST=FILE checks that netlist instead of the final one
$(addprefix scan-flush-,$(SCAN_PARTITIONS)): scan-flush-%:
	$(if $(NETLIST),,$(call scan_netlist,$*,build/scan_flush/$*/6_final.v))
	tclsh scripts/scan_flush.tcl $* $(or $(NETLIST),build/scan_flush/$*/6_final.v)

# Flush the top through the partitions: BANK_NETLIST and WRITEBACK_NETLIST name theirs. The
# partitions' netlists are written apart from their own flushes, so that make -j can run both.
TOP_NETLISTS := build/scan_flush/cmc_top/netlists
scan-flush-cmc_top:
	$(if $(NETLIST),,$(call scan_netlist,cmc_top,build/scan_flush/cmc_top/6_final.v))
	$(if $(BANK_NETLIST),,$(call scan_netlist,cmc_bank,$(TOP_NETLISTS)/cmc_bank.v))
	$(if $(WRITEBACK_NETLIST),,$(call scan_netlist,cmc_writeback,$(TOP_NETLISTS)/cmc_writeback.v))
	SCAN_FLUSH_TIMEOUT=7200 tclsh scripts/scan_flush.tcl cmc_top $(or $(NETLIST),build/scan_flush/cmc_top/6_final.v) \
	  $(or $(BANK_NETLIST),$(TOP_NETLISTS)/cmc_bank.v) \
	  $(or $(WRITEBACK_NETLIST),$(TOP_NETLISTS)/cmc_writeback.v)

# Four-state reset runs of the top and both partitions: XPROP_RTL=DIR runs another RTL tree
xprop:
	tclsh scripts/xprop_sim.tcl $(or $(XPROP_RTL),rtl)

check-sims: xprop $(addprefix scan-flush-,$(SCAN_PARTITIONS)) scan-flush-cmc_top
