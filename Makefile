LEVEL ?= nio_slice
STAGE ?= 3_place
FLOW_HOME ?= /opt/orfs/flow
# thread counts are pinned, so that runs repeat: the slice routes on four
# beside the I/O partition on eight (whose ECO rounds, the longest path of a
# clean run, kept four cores busy for three hours while eleven stood idle in
# run trial-2), and the top on eight
override NUM_CORES = $(if $(filter nio_slice,$(LEVEL)),4,8)
# The top's ECO rounds on the partitions' final views run once the
# partitions' layouts are done, beside their sign-off, and route on twelve;
# its first rounds, on their early views (make eco ECO_EARLY=1), run beside
# the I/O partition's rounds, on eight.
override ECO_CORES = $(if $(and $(filter nio_top,$(LEVEL)),$(if $(ECO_EARLY),,1)),12,$(NUM_CORES))
export TMPDIR = /tmp

# DFFHQx4 has no scan twin. The platform assigns DONT_USE_CELLS outright, so
# only the command line of the flow's make can extend it.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# a trial beside the main run goes under another VARIANT
VARIANT ?= base
# The flow's own make runs one step at a time (-j1): under the jobserver of
# 'make layouts' it went parallel and stopped at once on a clean build, with
# no rule for 2_1_floorplan.sdc, a file that the floorplan step writes
# beside its database.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(LEVEL) \
  FLOW_VARIANT=$(VARIANT) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)"

RESULTS = build/$(LEVEL)/results/asap7/$(LEVEL)/$(VARIANT)
REPORTS = build/$(LEVEL)/reports/asap7/$(LEVEL)/$(VARIANT)
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: synth floorplan place cts route finish
synth floorplan place cts route finish:
	$(ORFS) $@

# a flow step on the files at hand, without its make dependencies
do-%:
	$(ORFS) $@

# the synthesized netlist alone, which the top can have before the
# partitions' abstracts exist
.PHONY: netlist
netlist:
	$(ORFS) $(CURDIR)/$(RESULTS)/1_2_yosys.v

.PHONY: clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish clean
clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish:
	$(ORFS) $@

clean:
	rm -rf build/$(LEVEL)

# Partition views for the top: the LEF and one Liberty file for each corner,
# each written in a session of its own (flow/scripts/abstract.tcl), then put
# in place whole, the LEF only where its content changed: the top's flow
# steps follow the LEF's date, and the Liberty files are read by the top's
# steps that run meanwhile. views.done records when they were last written.
# ABSTRACT_SOURCE=3_place lets the top start from placed partitions.
ABSTRACT_SOURCE ?= 6_final
ABSTRACT_LOG ?= abstract
ABSTRACT = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
  ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) VIEW_SDC_FILE=$(CURDIR)/constraints/$(LEVEL)/views.sdc

# A partition's pin table from a finished layout of it, which later
# placements of the partition read as FOOTPRINT_TCL (see scripts/write_pins.tcl).
PIN_DB ?= $(RESULTS)/6_final.odb
.PHONY: pin-table
pin-table:
	PIN_DB=$(PIN_DB) PIN_FILE=$(CURDIR)/flow/$(LEVEL)/pin_table.tcl \
	  $(OPENROAD) scripts/write_pins.tcl

.PHONY: abstract abstracts
abstract:
	$(ABSTRACT) CORNERS=slow RUN_LOG_NAME_STEM=$(ABSTRACT_LOG)_slow
	$(ABSTRACT) CORNERS=fast RUN_LOG_NAME_STEM=$(ABSTRACT_LOG)_fast
	$(ABSTRACT) CORNERS=typical RUN_LOG_NAME_STEM=$(ABSTRACT_LOG)_typical
	@set -e; cd $(RESULTS); \
	for view in $(LEVEL)_slow.lib $(LEVEL)_fast.lib $(LEVEL)_typical.lib; do mv $$view.new $$view; done; \
	if cmp -s $(LEVEL).lef.new $(LEVEL).lef; then rm $(LEVEL).lef.new; \
	else mv $(LEVEL).lef.new $(LEVEL).lef; echo "abstract: $(LEVEL) has a new LEF"; fi; \
	touch views.done

# Early views, of a partition's routed layout before its timing ECO, on
# parasitics extracted from it: the top is placed, its tree built and routed
# on them while the partitions' ECO rounds run, and takes the final views
# before its own ECO. The ECO rounds leave the partition's LEF as it was (the
# I/O partition's routed layouts before and after the ECO of run trial-1.3
# gave the same LEF), and where one did change, the top's flow would run
# again from its synthesis. Written once after each new global route.
.PHONY: early-views
early-views:
	@if [ -f $(RESULTS)/views.done ] && [ $(RESULTS)/views.done -nt $(RESULTS)/5_1_grt.odb ]; then \
	  echo "early-views: $(LEVEL) has views newer than its global route"; \
	else \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl ECO_INPUT=5_2_route.odb \
	    ECO_SPEF=5_2_route.spef RUN_LOG_NAME_STEM=early_extract && \
	  $(MAKE) abstract ABSTRACT_SOURCE=5_2_route ABSTRACT_LOG=early_abstract; fi

abstracts:
	$(MAKE) abstract LEVEL=nio_slice
	$(MAKE) abstract LEVEL=nio_io

# Every level from a clean checkout to GDS. The partitions are routed side by
# side. The top is placed and routed, and taken through its first ECO round,
# on their early views while their ECO rounds run, and takes their final
# views for its last rounds: the I/O partition's six rounds, about two and a
# half hours, then no longer stand before the top's two hours of flow.
.PHONY: layouts abstract-nio_slice abstract-nio_io
layouts:
	$(MAKE) -j3 layout-nio_top

abstract-nio_slice abstract-nio_io: abstract-%: layout-%
	$(MAKE) abstract LEVEL=$*

# each partition routed, its early views written, then its timing ECO and the
# flow's last steps
.PHONY: route-nio_slice route-nio_io early-views-nio_slice early-views-nio_io
.PHONY: layout-nio_slice layout-nio_io route-nio_top layout-nio_top
route-nio_slice route-nio_io: route-%:
	$(MAKE) route LEVEL=$*

early-views-nio_slice early-views-nio_io: early-views-%: route-%
	$(MAKE) early-views LEVEL=$*

layout-nio_slice layout-nio_io: layout-%: early-views-%
	$(MAKE) eco LEVEL=$*
	$(MAKE) finish LEVEL=$*

# at lower priority: in run release-1.2c it finished 46 minutes before the
# I/O partition's final views, and slowed the I/O partition's ECO rounds, the
# longest path of the run, while it shared the cores with them
route-nio_top: early-views-nio_slice early-views-nio_io
	nice -n 10 $(MAKE) route LEVEL=nio_top
	nice -n 10 $(MAKE) eco LEVEL=nio_top ECO_EARLY=1

# the top's last ECO rounds on the partitions' final views; its flow runs
# again only where a partition's LEF changed
layout-nio_top: route-nio_top abstract-nio_slice abstract-nio_io
	$(MAKE) route LEVEL=nio_top
	$(MAKE) eco LEVEL=nio_top
	$(MAKE) finish LEVEL=nio_top

# Timing ECO on the routed layout, in rounds (ECO_ROUNDS of the level's
# config, each a list of sign-off modes joined by '+', or "flow" for the
# layout SDC, "setup-MODE" for setup repair by sizing under a sign-off mode,
# or "pins-MODE" for hold repair under a test mode by delay buffers at the
# endpoints that miss, or "vt" for the threshold-voltage swaps that the
# level's ECO_VT_TCL chooses on the round's extracted parasitics, which keep
# every wire (flow/scripts/eco_vt.tcl);
# after a ':' the corners that its repair loads, if not the flow's). A round extracts the parasitics of its input
# (flow/scripts/eco_extract.tcl), lists the endpoints that func and mbist
# leave near setup (flow/scripts/eco_guard.tcl, for test-mode rounds), then
# repairs and routes again (flow/scripts/eco.tcl). The first round starts
# from the routed layout as the flow left it, kept as 5_2_route_pre_eco.odb,
# and each round writes 5_2_route.odb and a copy 5_2_route_eco_N.odb, from
# which the next round starts; make finish then runs the flow's fill, report
# and GDS steps again. A round whose copy exists is skipped, and a
# 5_2_route.odb that differs from the last copy is a new routed layout, so
# every round runs again; ECO_FORCE=1 does the same. A round whose router
# meets a pin without access point (DRT-1231) stops, lists the pin's cell in
# 5_2_eco_N.clear and runs again with that cell's nets cleared, at most three
# times (flow/scripts/eco_route.tcl).
ECO_ROUNDS = $(shell MAKEFLAGS= $(ORFS) -s print-ECO_ROUNDS | sed -n 's/^ECO_ROUNDS: //p')
# ECO_EARLY=1 runs only the level's first ECO_EARLY_ROUNDS rounds (none where
# its config sets none), those that run on the partitions' early views
ECO_EARLY_ROUNDS = $(shell MAKEFLAGS= $(ORFS) -s print-ECO_EARLY_ROUNDS | sed -n 's/^ECO_EARLY_ROUNDS: //p')
ECO_UNTIL = $(if $(ECO_EARLY),$(or $(ECO_EARLY_ROUNDS),0))
ECO_GUARD_MODES = func mbist
.PHONY: eco
eco:
	@set -e; cd $(RESULTS); \
	last=$$(ls 5_2_route_eco_*.odb 2>/dev/null | sort -V | tail -n 1); \
	if [ -n "$(ECO_FORCE)" ] || [ -z "$$last" ] || ! cmp -s 5_2_route.odb $$last; then \
	  if [ -z "$(ECO_FORCE)" ] || [ ! -f 5_2_route_pre_eco.odb ]; then cp 5_2_route.odb 5_2_route_pre_eco.odb; fi; \
	  rm -f 5_2_route_eco_*.odb $(CURDIR)/$(REPORTS)/5_route_drc_eco.rpt; fi; \
	cd $(CURDIR); input=5_2_route_pre_eco.odb; round=0; \
	for spec in $(ECO_ROUNDS); do \
	  round=$$((round + 1)); output=5_2_route_eco_$$round.odb; \
	  if [ -n "$(ECO_UNTIL)" ] && [ $$round -gt $(ECO_UNTIL) ]; then echo "eco: $(LEVEL) stops before round $$round"; break; fi; \
	  modes=$${spec%%:*}; corners=; case $$spec in *:*) corners="CORNERS=$${spec#*:}";; esac; \
	  if [ -f $(RESULTS)/$$output ]; then echo "eco: $(LEVEL) round $$round done"; input=$$output; continue; fi; \
	  echo "eco: $(LEVEL) round $$round under $$modes from $$input $$corners"; \
	  if [ "$$modes" = vt ]; then \
	    $(ORFS) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl ECO_INPUT=$$input \
	      RUN_LOG_NAME_STEM=5_2_eco_extract_$$round; \
	    $(ORFS) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_vt.tcl ECO_INPUT=$$input \
	      RUN_LOG_NAME_STEM=5_2_eco_$$round; \
	    cp $(RESULTS)/5_2_route.odb $(RESULTS)/$$output.part; mv $(RESULTS)/$$output.part $(RESULTS)/$$output; \
	    input=$$output; continue; fi; \
	  $(ORFS) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl ECO_INPUT=$$input \
	    RUN_LOG_NAME_STEM=5_2_eco_extract_$$round; \
	  case $$modes in flow|setup-*) ;; *) \
	    for guard in $(ECO_GUARD_MODES); do \
	      $(ORFS) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_guard.tcl ECO_INPUT=$$input \
	        ECO_GUARD_MODE=$$guard RUN_LOG_NAME_STEM=5_2_eco_guard_$${round}_$$guard; \
	    done;; esac; \
	  clear=$(CURDIR)/$(RESULTS)/5_2_eco_$$round.clear; rm -f $$clear; cleared=0; stem=5_2_eco_$$round; \
	  for attempt in 1 2 3; do \
	    if $(ORFS) NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl ECO_INPUT=$$input $$corners \
	      ECO_MODES="$$(echo $$modes | tr + ' ')" ECO_GUARD_MODES="$(ECO_GUARD_MODES)" \
	      ECO_CLEAR_FILE=$$clear RUN_LOG_NAME_STEM=$$stem; then break; fi; \
	    listed=$$(cat $$clear 2>/dev/null | wc -l); \
	    if [ $$attempt -eq 3 ] || [ $$listed -le $$cleared ]; then exit 1; fi; \
	    cleared=$$listed; stem=5_2_eco_$${round}_again$$attempt; \
	    echo "eco: $(LEVEL) round $$round again, with the nets of $$listed cells cleared ($$clear)"; \
	  done; \
	  cp $(RESULTS)/5_2_route.odb $(RESULTS)/$$output.part; mv $(RESULTS)/$$output.part $(RESULTS)/$$output; \
	  input=$$output; \
	done

# Sign-off and the project's own checks, from a clean checkout: each
# partition is signed off as soon as its layout is final, while the top is
# built; the top's sign-off (which reads the partitions' reports) and the own
# checks on it then run side by side. Each run writes its figures to
# runs/signoff.csv (--record), so that the record and the README's table come
# from this run. The release bars are then applied in a second run of each
# configuration (--release, which compares the figures with the record and
# cannot write it), under build/signoff-release/. A failing configuration or
# check is listed in build/signoff.failed, and the target fails after all have
# run.
SIGNOFF_FLAGS ?= --record
SIGNOFF_RELEASE = signoff run --release --out build/signoff-release/$(1) signoff/$(1).toml \
  || echo $(1)-release >> build/signoff.failed
.PHONY: signoff signoff-nio_slice signoff-nio_io signoff-nio_top checks-final
signoff:
	mkdir -p build; rm -f build/signoff.failed
	$(MAKE) -j4 signoff-nio_top checks-final
	@if [ -s build/signoff.failed ]; then \
	  echo "signoff: failed: $$(cat build/signoff.failed | tr '\n' ' ')"; exit 1; fi

signoff-nio_slice signoff-nio_io: signoff-%: layout-%
	signoff run $(SIGNOFF_FLAGS) signoff/$*.toml || echo $* >> build/signoff.failed
	$(call SIGNOFF_RELEASE,$*)

signoff-nio_top: layout-nio_top signoff-nio_slice signoff-nio_io
	signoff run $(SIGNOFF_FLAGS) signoff/nio_top.toml || echo nio_top >> build/signoff.failed
	$(call SIGNOFF_RELEASE,nio_top)

checks-final: layout-nio_top
	$(MAKE) -j1 checks || echo checks >> build/signoff.failed

# the project's own checks on the final databases and netlists
include scripts/static.mk
include scripts/sim/checks.mk
include scripts/sim/bench_cases.mk
include scripts/handoff.mk

.PHONY: checks check-cases
checks:
	@echo "checks: nio_top $(VARIANT) over the partitions' base layouts"
	status=0; \
	$(MAKE) check-floorplan-die STAGE=6_final || status=1; \
	$(MAKE) check-collar || status=1; \
	$(MAKE) check-spares-all || status=1; \
	$(MAKE) flat-sta || status=1; \
	$(MAKE) sim-reset sim-latency sim-reset-skew sim-mbist-gate || status=1; \
	$(MAKE) sim-scan LEVEL=nio_top || status=1; \
	exit $$status

# every check on its bad inputs
check-cases: static-cases sim-cases bench-cases

# checks on a placed or later database
FLOORPLAN_CONFIG ?= flow/$(LEVEL)/config.mk

.PHONY: check-floorplan check-place ci-place
check-floorplan:
	FLOORPLAN_ODB=$(RESULTS)/$(STAGE).odb FLOORPLAN_CONFIG=$(FLOORPLAN_CONFIG) \
	  $(OPENROAD) scripts/check_floorplan.tcl

check-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl RUN_LOG_NAME_STEM=check_place

ci-place:
	$(MAKE) place LEVEL=nio_slice
	$(MAKE) check-place LEVEL=nio_slice
	$(MAKE) check-floorplan LEVEL=nio_slice

# picture of cells, macros and pins, written beside the level's reports
.PHONY: picture
PICTURE_PNG = build/$(LEVEL)/reports/asap7/$(LEVEL)/$(VARIANT)/$(STAGE).png
picture:
	PICTURE_ODB=$(RESULTS)/$(STAGE).odb PICTURE_BOXES=$(PICTURE_PNG:.png=.boxes) \
	  $(OPENROAD) flow/scripts/picture.tcl
	PICTURE_BOXES=$(PICTURE_PNG:.png=.boxes) PICTURE_PNG=$(PICTURE_PNG) \
	  PICTURE_WIDTH=1600 klayout -zz -r flow/scripts/picture.py
	rm -f $(PICTURE_PNG:.png=.boxes)
