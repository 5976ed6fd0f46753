# hand-off views of the three levels with their spare lists, the PHY view and
# the MBIST and scan map

# VARIANT names the top's layout variant, over the partitions' base layouts
HANDOFF_VARIANT ?= base
HANDOFF_SLICE ?= build/nio_slice/results/asap7/nio_slice/$(HANDOFF_VARIANT)
HANDOFF_IO ?= build/nio_io/results/asap7/nio_io/$(HANDOFF_VARIANT)
HANDOFF_TOP ?= build/nio_top/results/asap7/nio_top/$(if $(filter-out base,$(VARIANT)),$(VARIANT),$(HANDOFF_VARIANT))
HANDOFF_DIR = build/handoff$(if $(filter-out base,$(VARIANT)),_$(VARIANT))
HANDOFF_WORK = build/handoff_work$(if $(filter-out base,$(VARIANT)),_$(VARIANT))
HANDOFF_MODES = func shift capture mbist
HANDOFF_MAP = doc/mbist_scan_map$(if $(filter-out base,$(VARIANT)),_$(VARIANT)).rst
HANDOFF_DESIGN = designs/nio_top$(if $(filter-out base,$(VARIANT)),_$(VARIANT)).json
PHY_VIEW = views/phy

results_of_nio_slice = $(HANDOFF_SLICE)
results_of_nio_io = $(HANDOFF_IO)
results_of_nio_top = $(HANDOFF_TOP)

# The platform's Liberty files, asked of the flow once. The top's own timing
# views are read from the partitions' hand-off copies.
handoff_platform = $(or $(HANDOFF_PLATFORM_$(1)),$(eval HANDOFF_PLATFORM_$(1) := $(call FLOW_LIBS,$(1)))$(HANDOFF_PLATFORM_$(1)))
handoff_libs = $(call handoff_platform,$(1)) \
  $(if $(filter nio_top,$(2)),$(foreach level,nio_slice nio_io,$(HANDOFF_DIR)/$(level)/$(level)_$(3).lib))
# sessions side by side, each on one thread
HANDOFF_JOBS ?= 3
HANDOFF_OPENROAD = openroad -exit -no_init -threads 1
HANDOFF_STA = sta -no_init -exit -threads 1

HANDOFF_FILES = $(foreach level,nio_slice nio_io nio_top, \
  $(foreach suffix,.gds .v .spef .lef _slow.lib _fast.lib $(HANDOFF_MODES:%=_%.sdc) _spares.tsv, \
    $(HANDOFF_DIR)/$(level)/$(level)$(suffix))) \
  $(HANDOFF_DIR)/nio_top/mbist_scan_map.rst \
  $(foreach file,nio_phy.v nio_phy_late.lib nio_phy_early.lib nio_phy.lef,$(HANDOFF_DIR)/nio_phy/$(file))

.PHONY: handoff handoff-inputs handoff-files map phy-lef phy-timing

# Every view is written afresh, so that none is left from other databases.
handoff: handoff-inputs
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-files
	python3 scripts/handoff/manifest.py --dir $(HANDOFF_DIR) --out $(HANDOFF_DIR)/manifest.tsv \
	  --source nio_slice=$(HANDOFF_SLICE) nio_io=$(HANDOFF_IO) \
	  "nio_top=$(HANDOFF_TOP), partitions by their views" \
	  "nio_phy=$(PHY_VIEW), pins from $(HANDOFF_TOP)/6_final.odb"

handoff-files: $(HANDOFF_FILES)

# Every input must be there, and a partition's abstract must be younger than
# its layout (views.done, written by make abstract), or the views would
# describe another database.
handoff-inputs:
	@missing=0; \
	for results in $(HANDOFF_SLICE) $(HANDOFF_IO) $(HANDOFF_TOP); do \
	  for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do \
	    [ -s $$results/$$file ] || { echo "handoff: missing $$results/$$file"; missing=1; }; \
	  done; \
	done; \
	for entry in nio_slice:$(HANDOFF_SLICE) nio_io:$(HANDOFF_IO); do \
	  level=$${entry%%:*}; results=$${entry#*:}; \
	  for file in $$level.lef $${level}_slow.lib $${level}_fast.lib; do \
	    if [ ! -s $$results/$$file ]; then echo "handoff: missing $$results/$$file"; missing=1; \
	    elif [ ! -f $$results/views.done ] || [ $$results/6_final.odb -nt $$results/views.done ]; then \
	      echo "handoff: $$level's views are older than 6_final.odb, run make abstract LEVEL=$$level"; missing=1; fi; \
	  done; \
	done; \
	for file in $(HANDOFF_MAP) $(PHY_VIEW)/nio_phy.v $(PHY_VIEW)/nio_phy_late.lib $(PHY_VIEW)/nio_phy_early.lib \
	  $(PHY_VIEW)/nio_phy.lef; do \
	  [ -s $$file ] || { echo "handoff: missing $$file"; missing=1; }; \
	done; \
	[ -n "$(strip $(call handoff_platform,SLOW))" ] && [ -n "$(strip $(call handoff_platform,FAST))" ] \
	  || { echo "handoff: the flow lists no platform Liberty files"; missing=1; }; \
	[ $$missing -eq 0 ]

# layout, netlist and parasitics as the flow wrote them, and the spare list;
# the kit's extraction rules hold one RC corner, so one SPEF serves both
# timing corners
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(results_of_$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).spef: $(results_of_$(1))/6_final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(results_of_$(1))/6_final.v
	@mkdir -p $$(@D)
	@grep -q 'SDFH' $$< || { echo "handoff: $$< holds no scan flop"; exit 1; }
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_spares.tsv: $(results_of_$(1))/6_final.odb
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)
	@HANDOFF_ODB=$$< HANDOFF_OUT=$(HANDOFF_WORK)/$(1)/spares.tsv \
	  HANDOFF_ECO_SPARES=$(wildcard $(results_of_$(1))/eco_spares.tsv) \
	  $(HANDOFF_OPENROAD) scripts/handoff/spare_list.tcl > $(HANDOFF_WORK)/$(1)/spares.log 2>&1 \
	  || { echo "handoff: $(1) spare list not written, see $(HANDOFF_WORK)/$(1)/spares.log"; exit 1; }
	cp $(HANDOFF_WORK)/$(1)/spares.tsv $$@
endef
$(foreach level,nio_slice nio_io nio_top,$(eval $(call handoff_level,$(level))))

# the partitions' abstracts as their runs wrote them
define handoff_partition
$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1)_slow.lib $(HANDOFF_DIR)/$(1)/$(1)_fast.lib: \
  $(HANDOFF_DIR)/$(1)/%: $(results_of_$(1))/%
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,nio_slice nio_io,$(eval $(call handoff_partition,$(level))))

# The top's abstract, one corner a session. The slow session also writes the
# LEF.
HANDOFF_TOP_ABSTRACT = $(HANDOFF_WORK)/nio_top/abstract
$(HANDOFF_DIR)/nio_top/nio_top_slow.lib $(HANDOFF_DIR)/nio_top/nio_top_fast.lib: \
  $(HANDOFF_DIR)/nio_top/nio_top_%.lib: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.spef \
  $(HANDOFF_DIR)/nio_slice/nio_slice_%.lib $(HANDOFF_DIR)/nio_io/nio_io_%.lib
	@mkdir -p $(@D) $(HANDOFF_TOP_ABSTRACT)
	@echo "handoff: nio_top $* abstract"
	@HANDOFF_LEVEL=nio_top HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_TOP)/6_final.odb \
	  HANDOFF_SPEF=$(HANDOFF_TOP)/6_final.spef \
	  HANDOFF_LIBS="$(call handoff_libs,$(shell echo $* | tr a-z A-Z),nio_top,$*)" \
	  HANDOFF_LIB=$(HANDOFF_TOP_ABSTRACT)/$(@F) \
	  HANDOFF_LEF=$(if $(filter slow,$*),$(HANDOFF_TOP_ABSTRACT)/nio_top.lef) \
	  $(HANDOFF_OPENROAD) scripts/handoff/abstract.tcl > $(HANDOFF_TOP_ABSTRACT)/$*.log 2>&1 \
	  || { echo "handoff: the top's $* abstract failed, see $(HANDOFF_TOP_ABSTRACT)/$*.log"; exit 1; }
	$(if $(filter slow,$*),cp $(HANDOFF_TOP_ABSTRACT)/nio_top.lef $(@D)/nio_top.lef)
	cp $(HANDOFF_TOP_ABSTRACT)/$(@F) $@

$(HANDOFF_DIR)/nio_top/nio_top.lef: $(HANDOFF_DIR)/nio_top/nio_top_slow.lib
	@test -s $@ || { echo "handoff: the slow abstract session wrote no $@"; exit 1; }

# Each mode's SDC is resolved in openroad as sign-off reads it, then read
# back in sta on the Verilog netlist, where any warning fails it.
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: constraints/$(1)/$(2).sdc $(results_of_$(1))/6_final.odb $(results_of_$(1))/6_final.spef \
  $(if $(filter nio_top,$(1)),$(foreach level,nio_slice nio_io,$(foreach corner,slow fast,$(HANDOFF_DIR)/$(level)/$(level)_$(corner).lib)))
	@mkdir -p $$(@D) $(HANDOFF_WORK)/$(1)/sdc
	@echo "handoff: $(1) $(2) SDC"
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_ODB=$(results_of_$(1))/6_final.odb \
	  HANDOFF_SPEF=$(results_of_$(1))/6_final.spef \
	  HANDOFF_SLOW_LIBS="$$(call handoff_libs,SLOW,$(1),slow)" HANDOFF_FAST_LIBS="$$(call handoff_libs,FAST,$(1),fast)" \
	  HANDOFF_OUT=$(HANDOFF_WORK)/$(1)/sdc/$(2).sdc \
	  $(HANDOFF_OPENROAD) scripts/handoff/write_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc/$(2).log 2>&1 \
	  || { echo "handoff: $(1) $(2) SDC not written, see $(HANDOFF_WORK)/$(1)/sdc/$(2).log"; exit 1; }
	@HANDOFF_LEVEL=$(1) HANDOFF_NETLIST=$(results_of_$(1))/6_final.v HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/sdc/$(2).sdc \
	  HANDOFF_LIBS="$$(call handoff_libs,SLOW,$(1),slow)" \
	  $(HANDOFF_STA) scripts/handoff/check_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc/$(2)_check.log 2>&1 \
	  || { echo "handoff: $(1) $(2) SDC does not read back, see $(HANDOFF_WORK)/$(1)/sdc/$(2)_check.log"; exit 1; }
	@log=$(HANDOFF_WORK)/$(1)/sdc/$(2)_check.log; \
	grep -q '^check_sdc: read with' $$$$log || { echo "handoff: $(1) $(2) SDC read-back ended early, see $$$$log"; exit 1; }; \
	if sed -n '/^check_sdc: reading/,$$$$p' $$$$log | grep -iE 'warning|error'; then \
	  echo "handoff: $(1) $(2) SDC reads back with warnings, see $$$$log"; exit 1; fi
	cp $(HANDOFF_WORK)/$(1)/sdc/$(2).sdc $$@
endef
$(foreach level,nio_slice nio_io nio_top,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# The committed map and PHY abstract must be those the final databases give.
MAP_ARGS = --top $(HANDOFF_TOP) --slice $(HANDOFF_SLICE) --io $(HANDOFF_IO) --design $(HANDOFF_DESIGN) --cells $(SIM_CELLS)
$(HANDOFF_DIR)/nio_top/mbist_scan_map.rst: $(HANDOFF_MAP) $(SIM_CELLS) \
  $(foreach results,$(HANDOFF_SLICE) $(HANDOFF_IO) $(HANDOFF_TOP),$(results)/6_final.v $(results)/6_final.odb)
	@mkdir -p $(@D) $(HANDOFF_WORK)/map
	python3 scripts/handoff/write_map.py $(MAP_ARGS) --work $(HANDOFF_WORK)/map --out $(HANDOFF_WORK)/map/mbist_scan_map.rst
	@tail -n +2 $(HANDOFF_MAP) > $(HANDOFF_WORK)/map/committed.rst
	@tail -n +2 $(HANDOFF_WORK)/map/mbist_scan_map.rst > $(HANDOFF_WORK)/map/written.rst
	@diff $(HANDOFF_WORK)/map/committed.rst $(HANDOFF_WORK)/map/written.rst > $(HANDOFF_WORK)/map/stale.diff \
	  || { echo "handoff: $(HANDOFF_MAP) differs from the final databases ($(HANDOFF_WORK)/map/stale.diff), run make map"; exit 1; }
	cp $(HANDOFF_MAP) $@

map: $(SIM_CELLS)
	python3 scripts/handoff/write_map.py $(MAP_ARGS) --out $(HANDOFF_MAP)

PHY_LEF = HANDOFF_ODB=$(HANDOFF_TOP)/6_final.odb $(HANDOFF_OPENROAD) scripts/handoff/phy_lef.tcl
$(HANDOFF_DIR)/nio_phy/nio_phy.lef: $(PHY_VIEW)/nio_phy.lef $(HANDOFF_TOP)/6_final.odb
	@mkdir -p $(@D) $(HANDOFF_WORK)/phy
	HANDOFF_OUT=$(HANDOFF_WORK)/phy/nio_phy.lef $(PHY_LEF) > $(HANDOFF_WORK)/phy/nio_phy_lef.log 2>&1 \
	  || { echo "handoff: PHY abstract not written, see $(HANDOFF_WORK)/phy/nio_phy_lef.log"; exit 1; }
	@grep -v '^#' $< > $(HANDOFF_WORK)/phy/committed.lef
	@grep -v '^#' $(HANDOFF_WORK)/phy/nio_phy.lef > $(HANDOFF_WORK)/phy/written.lef
	@diff $(HANDOFF_WORK)/phy/committed.lef $(HANDOFF_WORK)/phy/written.lef > $(HANDOFF_WORK)/phy/stale.diff \
	  || { echo "handoff: $< differs from the top's pins ($(HANDOFF_WORK)/phy/stale.diff), run make phy-lef"; exit 1; }
	cp $< $@

phy-lef:
	HANDOFF_OUT=$(PHY_VIEW)/nio_phy.lef $(PHY_LEF)

# the PHY's Verilog must match the top's PHY pins
$(HANDOFF_DIR)/nio_phy/nio_phy.v: $(PHY_VIEW)/nio_phy.v $(HANDOFF_TOP)/6_final.v
	@mkdir -p $(@D) $(HANDOFF_WORK)/phy
	python3 scripts/handoff/phy_wrapper.py --top-netlist $(HANDOFF_TOP)/6_final.v --phy $< \
	  --out $(HANDOFF_WORK)/phy/nio_die.v
	cp $< $@

$(HANDOFF_DIR)/nio_phy/nio_phy_%.lib: $(PHY_VIEW)/nio_phy_%.lib
	@mkdir -p $(@D)
	cp $< $@

# the top against the PHY view, in func at both corners
phy-timing: handoff-inputs
	@mkdir -p $(HANDOFF_WORK)/phy
	python3 scripts/handoff/phy_wrapper.py --top-netlist $(HANDOFF_TOP)/6_final.v --phy $(PHY_VIEW)/nio_phy.v \
	  --out $(HANDOFF_WORK)/phy/nio_die.v
	@HANDOFF_WRAPPER=$(HANDOFF_WORK)/phy/nio_die.v HANDOFF_TOP_NETLIST=$(HANDOFF_TOP)/6_final.v \
	  HANDOFF_TOP_SPEF=$(HANDOFF_TOP)/6_final.spef HANDOFF_PHY_DIR=$(PHY_VIEW) \
	  HANDOFF_SLOW_LIBS="$(call handoff_platform,SLOW) $(HANDOFF_SLICE)/nio_slice_slow.lib $(HANDOFF_IO)/nio_io_slow.lib" \
	  HANDOFF_FAST_LIBS="$(call handoff_platform,FAST) $(HANDOFF_SLICE)/nio_slice_fast.lib $(HANDOFF_IO)/nio_io_fast.lib" \
	  HANDOFF_REPORT=$(HANDOFF_WORK)/phy/phy_timing.rpt \
	  sta -no_init -exit -threads 2 scripts/handoff/phy_timing.tcl > $(HANDOFF_WORK)/phy/phy_timing.log 2>&1; \
	status=$$?; \
	grep -E '^(slow|fast):|^untimed|^(PASS|FAIL) phy timing' $(HANDOFF_WORK)/phy/phy_timing.log \
	  || echo "FAIL phy timing: no verdict, see $(HANDOFF_WORK)/phy/phy_timing.log"; \
	exit $$status
