# Release 1.2: the refused-access flag, made in metal on the top's final
# layout of release 1.1. The base levels build as before; the patched RTL and
# bench are copies under build/refused, and the ECO's layout is the top's
# variant "refused".
REFUSED_DIR = build/refused
REFUSED_PATCHES = eco/refused/rtl.patch eco/refused/bench.patch
REFUSED_BASE = build/nio_top/results/asap7/nio_top/base
REFUSED_RESULTS = build/nio_top/results/asap7/nio_top/refused
REFUSED_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/eco/refused/config.mk \
  WORK_HOME=$(CURDIR)/build/nio_top \
  FLOW_VARIANT=refused \
  NUM_CORES=8 \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

# patched copies of the sources, remade when a source or a patch changes
.PHONY: refused-sources refused-synth refused-eco refused
refused-sources: $(REFUSED_DIR)/patched

$(REFUSED_DIR)/patched: $(shell find rtl tb -type f) $(REFUSED_PATCHES)
	rm -rf $(REFUSED_DIR)/rtl $(REFUSED_DIR)/tb
	mkdir -p $(REFUSED_DIR)
	cp -r rtl tb $(REFUSED_DIR)/
	for patch in $(REFUSED_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(REFUSED_DIR) < $$patch || exit 1; \
	done
	touch $@

# the patched RTL through the flow's own synthesis
refused-synth: refused-sources
	$(REFUSED_ORFS) $(CURDIR)/$(REFUSED_RESULTS)/1_2_yosys.v

# The ECO on the base top's final database, then the flow's report and GDS
# steps on its result, on eight threads as the top's own layout
refused-eco: refused-synth
	mkdir -p $(REFUSED_RESULTS)
	$(REFUSED_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/refused/eco.tcl \
	  REFUSED_BASE=$(CURDIR)/$(REFUSED_BASE) RUN_LOG_NAME_STEM=6_eco_refused
	cp $(REFUSED_BASE)/6_final.sdc $(REFUSED_RESULTS)/6_1_fill.sdc
	cp $(REFUSED_BASE)/6_final.sdc $(REFUSED_RESULTS)/6_final.sdc
	$(REFUSED_ORFS) do-6_report do-gds

refused: refused-eco
