# The die's checks read the top's layout variant VARIANT over the partitions'
# base layouts, and each variant works in a folder of its own.
VARIANT ?= base
STATIC = build/static/$(VARIANT)
level_variant = $(if $(filter nio_top,$(1)),$(VARIANT),base)
level_results = build/$(1)/results/asap7/$(1)/$(call level_variant,$(1))

# flat timing over the final netlists and parasitics of all levels
FLAT_STAGE ?= 6_final
FLAT_TRIAL ?= 0
FLAT_MODES ?= func shift capture mbist
FLAT_CORNERS ?= slow fast
FLAT_DIR ?= $(STATIC)/flat/$(FLAT_STAGE)
FLAT_SLICE_SPEF ?= $(call level_results,nio_slice)/$(FLAT_STAGE).spef
FLAT_IO_SPEF ?= $(call level_results,nio_io)/$(FLAT_STAGE).spef
FLAT_TOP_SPEF ?= $(call level_results,nio_top)/$(FLAT_STAGE).spef

# The flow's corner lists for the top hold the partitions' timing views,
# which flat timing replaces by their netlists.
FLOW_LIBS = $(filter $(FLOW_HOME)/platforms/%,$(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/nio_top/config.mk WORK_HOME=$(CURDIR)/$(STATIC)/orfs FLOW_VARIANT=base \
  print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p'))

# the flow's own netlist where there is one, else one written from the database
flat_netlist = $(or $(wildcard $(call level_results,$(1))/$(FLAT_STAGE).v),$(FLAT_DIR)/$(1).v)
FLAT_NETLISTS = $(foreach level,nio_slice nio_io nio_top,$(call flat_netlist,$(level)))

define flat_netlist_rule
$(FLAT_DIR)/$(1).v: $(wildcard $(call level_results,$(1))/$(FLAT_STAGE).odb)
	mkdir -p $$(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $(call level_results,$(1))/$(FLAT_STAGE).odb $$@.part > $$(@:.v=.write.tcl)
	openroad -exit -no_init -threads 1 $$(@:.v=.write.tcl) > $$(@:.v=.write.log) 2>&1
	mv $$@.part $$@
endef
$(foreach level,nio_slice nio_io nio_top,$(eval $(call flat_netlist_rule,$(level))))

FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).log))

$(FLAT_RUNS): $(FLAT_NETLISTS) FORCE
	mkdir -p $(@D)
	FLAT_MODE=$(firstword $(subst _, ,$(basename $(@F)))) \
	FLAT_CORNER=$(lastword $(subst _, ,$(basename $(@F)))) \
	FLAT_LIBS="$(call FLOW_LIBS,$(if $(filter %_slow.log,$@),SLOW,FAST))" \
	FLAT_NETLISTS="$(FLAT_NETLISTS)" \
	FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) FLAT_IO_SPEF=$(FLAT_IO_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	FLAT_TRIAL=$(FLAT_TRIAL) FLAT_REPORT=$(@:.log=.rpt) FLAT_VARIANT=$(VARIANT) \
	  sta -no_init -exit -threads 1 scripts/flat_sta.tcl > $@ 2>&1 || true

.PHONY: flat-sta FORCE
FORCE:

# Each mode and corner is a session of its own. A session with no verdict
# counts as a failure.
flat-sta:
	@rm -f $(FLAT_RUNS)
	@$(MAKE) --no-print-directory -s -k -j 4 -f $(firstword $(MAKEFILE_LIST)) $(FLAT_RUNS) || true
	@failed=0; worst_setup=; worst_hold=; \
	for log in $(FLAT_RUNS); do \
	  line=$$(grep -E '^(PASS|FAIL) flat timing' $$log 2>/dev/null | tail -n 1); \
	  if [ -z "$$line" ]; then \
	    line="FAIL flat timing $$(basename $$log .log): no verdict, see $$log"; \
	  fi; \
	  case "$$line" in FAIL*) failed=$$((failed + 1));; esac; \
	  echo "$$line" | sed 's/^PASS flat timing /  pass /; s/^FAIL flat timing /  fail /'; \
	  setup=$$(echo "$$line" | sed -n 's/.*setup WNS \([-+0-9.]*\) ps.*/\1/p'); \
	  hold=$$(echo "$$line" | sed -n 's/.*hold WNS \([-+0-9.]*\) ps.*/\1/p'); \
	  worst_setup=$$(printf '%s\n' $$worst_setup $$setup | sort -g | head -n 1); \
	  worst_hold=$$(printf '%s\n' $$worst_hold $$hold | sort -g | head -n 1); \
	done; \
	runs=$(words $(FLAT_RUNS)); \
	note="$(FLAT_STAGE) of nio_top $(VARIANT)$(comma) partitions base$(if $(filter 1,$(FLAT_TRIAL)),; trial: ideal clocks and missing parasitics allowed$(comma) not a sign-off result)"; \
	if [ $$failed -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict flat timing: $$((runs - failed)) of $$runs mode-corners pass, worst setup $${worst_setup:-none} ps, worst hold $${worst_hold:-none} ps ($$note)"; \
	[ $$failed -eq 0 ]

comma = ,

# collar muxes of the partitions' macros
COLLAR_STAGE ?= 6_final
COLLAR = openroad -exit -no_init -threads 1 scripts/collar_mux.tcl

# the partitions are base in every variant of the die
.PHONY: check-collar
check-collar:
	@mkdir -p $(STATIC); failed=0; \
	for level in nio_slice nio_io; do \
	  COLLAR_ODB=build/$$level/results/asap7/$$level/base/$(COLLAR_STAGE).odb \
	    $(COLLAR) > $(STATIC)/collar_$$level.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL) |^  over' $(STATIC)/collar_$$level.log \
	    || echo "FAIL collar muxes $$level: no verdict, see $(STATIC)/collar_$$level.log"; \
	done; \
	[ $$failed -eq 0 ]

# The top's die figures read the partitions' chain records, which their own
# checks write from the same stage into the variant's folder, so the
# partitions run first. Every level's misses fail the target.
# FLOORPLAN_CONFIG_LEVEL replaces a level's flow settings (for the bad cases).
FLOORPLAN_DIE = openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
floorplan_level = FLOORPLAN_ODB=$(call level_results,$(1))/$(STAGE).odb \
  FLOORPLAN_CONFIG=$(or $(FLOORPLAN_CONFIG_$(1)),flow/$(1)/config.mk) \
  FLOORPLAN_RECORDS=$(STATIC)/chains $(FLOORPLAN_DIE)

.PHONY: check-floorplan-die
check-floorplan-die:
	status=0; \
	$(call floorplan_level,nio_slice) || status=1; \
	$(call floorplan_level,nio_io) || status=1; \
	$(call floorplan_level,nio_top) || status=1; \
	exit $$status

# Spare islands of one level (LEVEL's layout variant VARIANT) or of the die's
# three levels. These read the final database unless STAGE is given on the
# command line, since the Makefile's own default is 3_place. A layout made by
# a metal-only ECO lists the spares that it used in eco_spares.tsv beside its
# database, and the check holds those spares to the list.
SPARES_CONFIG ?= flow/$(LEVEL)/config.mk
SPARES_ODB ?= $(RESULTS)/$(STAGE).odb
SPARES = openroad -exit -no_init -threads 1 scripts/check_spares.tcl

# level, database, configuration
define spares_run
log=$(STATIC)/spares_$(1).log; \
SPARES_ODB=$(2) SPARES_CONFIG=$(3) SPARES_ECO_LIST=$(wildcard $(dir $(2))eco_spares.tsv) \
  $(SPARES) > $$log 2>&1; status=$$?; \
grep -E '^(PASS|FAIL) |^  ' $$log || echo "FAIL spares $(1): no verdict, see $$log"; \
[ $$status -eq 0 ] && grep -q '^PASS spares' $$log
endef

.PHONY: check-spares check-spares-all
check-spares check-spares-all: STAGE = 6_final
check-spares:
	@mkdir -p $(STATIC); $(call spares_run,$(LEVEL),$(SPARES_ODB),$(SPARES_CONFIG))

check-spares-all:
	@mkdir -p $(STATIC); failed=0; \
	{ $(call spares_run,nio_slice,$(call level_results,nio_slice)/$(STAGE).odb,flow/nio_slice/config.mk); } || failed=1; \
	{ $(call spares_run,nio_io,$(call level_results,nio_io)/$(STAGE).odb,flow/nio_io/config.mk); } || failed=1; \
	{ $(call spares_run,nio_top,$(call level_results,nio_top)/$(STAGE).odb,flow/nio_top/config.mk); } || failed=1; \
	[ $$failed -eq 0 ]

# Every bad case must fail its check, and the good scan case must pass. The
# flat timing case needs placed netlists of all three levels that agree.
FLAT_CASE_STAGE ?= 3_place
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CASE_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_LEF)/fakeram_256x64.lef

# The spare cases read a good nio_io database with spares, once with an ECO
# list that names a spare still on its tie net, and once with one spare
# taken off its tie net and a list that leaves it out.
SPARES_CASE_ODB ?= build/nio_io/results/asap7/nio_io/base/6_final.odb
SPARES_USED_ODB = $(STATIC)/cases/spares_used.odb

.PHONY: static-cases
static-cases:
	@mkdir -p $(STATIC)/cases; failed=0; \
	expect() { \
	  name=$$1; want=$$2; sign=$$3; shift 3; \
	  if "$$@" > $(STATIC)/cases/$$name.log 2>&1; then got=pass; else got=fail; fi; \
	  grep -qE -- "$$sign" $(STATIC)/cases/$$name.log || got="$$got without '$$sign'"; \
	  grep -E '^(PASS|FAIL) |MISS$$|^check_floorplan' $(STATIC)/cases/$$name.log | sed 's/^/  /'; \
	  if [ "$$got" = "$$want" ]; then echo "ok   $$name $$got as expected"; \
	  else echo "MISS $$name: $$got, expected $$want"; failed=1; fi; \
	}; \
	expect flat_heavy_port fail 'setup WNS -' $(MAKE) --no-print-directory flat-sta -f $(firstword $(MAKEFILE_LIST)) \
	  VARIANT=base FLAT_DIR=$(STATIC)/cases/flat_heavy_port \
	  FLAT_STAGE=$(FLAT_CASE_STAGE) FLAT_TRIAL=1 FLAT_MODES=func FLAT_CORNERS=slow \
	  FLAT_TOP_SPEF=tests/cases/flat_sta/heavy_port.spef; \
	expect collar_double fail 'addr_in\[0\] \(test_mode' env COLLAR_LEFS="$(CASE_LEFS)" COLLAR_TOP=collar_double \
	  COLLAR_NETLIST=tests/cases/collar_mux/collar_double.v $(COLLAR); \
	expect floorplan_die_slice_turned fail 'nio_slice base 6_final misses 2 targets' \
	  $(MAKE) --no-print-directory check-floorplan-die -f $(firstword $(MAKEFILE_LIST)) STAGE=6_final \
	  STATIC=$(STATIC)/cases/floorplan_die FLOORPLAN_CONFIG_nio_slice=tests/cases/check_floorplan/nio_slice_turned.mk; \
	for name in scan_good:pass scan_bad:fail; do \
	  expect $${name%:*} $${name#*:} 'scan chains stitched' env FLOORPLAN_LEFS="$(CASE_LEFS)" \
	    FLOORPLAN_CONFIG=tests/cases/check_floorplan/scan_case.mk \
	    FLOORPLAN_NETLIST=tests/cases/check_floorplan/$${name%:*}.v \
	    openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl; \
	done; \
	expect spares_tight fail 'kinds short of 12, .* beyond the limit of 2 um' env SPARES_ODB=$(SPARES_CASE_ODB) \
	  SPARES_CONFIG=tests/cases/check_spares/nio_io_tight.mk $(SPARES); \
	expect spares_eco_unused fail 'nio_spare_2_1_inv is listed in .* but still on nio_spare_2_1_low' \
	  env SPARES_ODB=$(SPARES_CASE_ODB) SPARES_CONFIG=flow/nio_io/config.mk \
	  SPARES_ECO_LIST=tests/cases/check_spares/eco_unused.tsv $(SPARES); \
	SPARES_CASE_IN=$(SPARES_CASE_ODB) SPARES_CASE_OUT=$(SPARES_USED_ODB) \
	  openroad -exit -no_init -threads 1 tests/cases/check_spares/used_spare.tcl > $(STATIC)/cases/spares_used.log 2>&1; \
	expect spares_eco_short fail 'nio_spare_2_1_inv is off nio_spare_2_1_low \(A on spare_case_used\) but not in' \
	  env SPARES_ODB=$(SPARES_USED_ODB) SPARES_CONFIG=flow/nio_io/config.mk \
	  SPARES_ECO_LIST=tests/cases/check_spares/eco_short.tsv $(SPARES); \
	[ $$failed -eq 0 ]

