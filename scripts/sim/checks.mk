# simulation checks of the project, run from the top of the repository

# The top's layout variant VARIANT runs over the partitions' base netlists,
# each variant in a folder of its own. The cell models are the platform's
# and serve every variant.
VARIANT ?= base
SIM_DIR = build/sim/$(VARIANT)
SIM_CELLS_DIR = build/sim/cells
SIM_CELLS = $(SIM_CELLS_DIR)/asap7_cells.v
sim_variant = $(if $(filter nio_top,$(1)),$(VARIANT),base)
sim_results = build/$(1)/results/asap7/$(1)/$(call sim_variant,$(1))
sim_synth = $(call sim_results,$(1))/1_2_yosys.v
# a variant of the top has no netlist of an earlier stage to stand in
sim_final = $(if $(filter base,$(call sim_variant,$(1))), \
  $(firstword $(wildcard $(call sim_results,$(1))/6_final.v) $(call sim_synth,$(1))), \
  $(call sim_results,$(1))/6_final.v)

# A variant of the top with a design of its own (designs/nio_top_VARIANT.json)
# is simulated from that design's RTL and bench.
SIM_TOP_DESIGN ?= designs/nio_top$(if $(filter-out base,$(VARIANT)),_$(VARIANT)).json

# synthesized netlists for the reset check, final ones for flat MBIST
SIM_SLICE_SYNTH ?= $(call sim_synth,nio_slice)
SIM_IO_SYNTH ?= $(call sim_synth,nio_io)
SIM_TOP_SYNTH ?= $(call sim_synth,nio_top)
SIM_SLICE_NETLIST ?= $(strip $(call sim_final,nio_slice))
SIM_IO_NETLIST ?= $(strip $(call sim_final,nio_io))
SIM_TOP_NETLIST ?= $(strip $(call sim_final,nio_top))

# LEVEL's own scan netlist; the top also needs those of the partitions
SIM_SCAN_LEVELS ?= $(if $(filter nio_top,$(LEVEL)),nio_top nio_slice nio_io,$(LEVEL))

$(SIM_CELLS): scripts/sim/asap7_cells.sh
	scripts/sim/asap7_cells.sh $(SIM_CELLS_DIR)

.PHONY: sim-cells sim-reset sim-mbist-gate sim-scan sim-scan-map sim-latency sim-reset-skew sim-checks sim-cases
sim-cells: $(SIM_CELLS)

sim-reset: $(SIM_CELLS)
	@status=0; work=$(SIM_DIR)/reset_x; \
	for level in nio_slice nio_io; do \
	  python3 scripts/sim/reset_x.py --design designs/$$level.json --variant base --work $$work || status=1; \
	done; \
	python3 scripts/sim/reset_x.py --design $(SIM_TOP_DESIGN) --variant $(VARIANT) --work $$work || status=1; \
	python3 scripts/sim/reset_x.py --design designs/nio_slice.json --netlist $(SIM_SLICE_SYNTH) \
	  --variant base --work $$work || status=1; \
	python3 scripts/sim/reset_x.py --design designs/nio_io.json --netlist $(SIM_IO_SYNTH) \
	  --variant base --work $$work || status=1; \
	python3 scripts/sim/reset_x.py --design $(SIM_TOP_DESIGN) \
	  --netlist $(SIM_TOP_SYNTH) $(SIM_SLICE_SYNTH) $(SIM_IO_SYNTH) --variant $(VARIANT) --work $$work || status=1; \
	exit $$status

sim-mbist-gate: $(SIM_CELLS)
	python3 scripts/sim/mbist_gate.py --top $(SIM_TOP_NETLIST) --slice $(SIM_SLICE_NETLIST) --io $(SIM_IO_NETLIST) \
	  --design $(SIM_TOP_DESIGN) --variant $(VARIANT) --work $(SIM_DIR)/mbist_gate

# SIM_SCAN_NETLISTS, top level first, replaces the search; the chains must
# be those of the MBIST and scan map, which a variant of the top has of its
# own (doc/mbist_scan_map_VARIANT.rst, written by make sim-scan-map)
SIM_SCAN_MAP ?= doc/mbist_scan_map$(if $(filter-out base,$(VARIANT)),_$(VARIANT)).rst
sim-scan: $(SIM_CELLS)
	@netlists="$(SIM_SCAN_NETLISTS)"; \
	for level in $(if $(SIM_SCAN_NETLISTS),,$(SIM_SCAN_LEVELS)); do \
	  variant=$$([ $$level = $(LEVEL) ] && echo $(VARIANT) || echo base); \
	  netlist=$$(scripts/sim/scan_netlist.sh $$level $(SIM_DIR)/scan $$variant) \
	    || { echo "FAIL scan-shift $(LEVEL) $(VARIANT): no scan netlist of $$level $$variant"; exit 1; }; \
	  netlists="$$netlists $$netlist"; \
	done; \
	python3 scripts/sim/scan_chains.py --design designs/$(LEVEL).json --map $(SIM_SCAN_MAP) --netlist $$netlists \
	  --variant $(VARIANT) --work $(SIM_DIR)/scan

# The map of a variant of the top, written by the map's own generator from
# the variant's final netlist and layout over the partitions' base ones, with
# the register offsets of the variant's RTL
sim-scan-map: $(SIM_CELLS)
	python3 scripts/handoff/write_map.py --top $(call sim_results,nio_top) --slice $(call sim_results,nio_slice) \
	  --io $(call sim_results,nio_io) --design $(SIM_TOP_DESIGN) --cells $(SIM_CELLS) \
	  --work $(SIM_DIR)/map --out $(SIM_SCAN_MAP)

sim-latency: $(SIM_CELLS)
	python3 scripts/sim/latency.py --design $(SIM_TOP_DESIGN) --variant $(VARIANT) --work $(SIM_DIR)/latency

# core reset released to the slices, u_io and the top on different cycles
sim-reset-skew: $(SIM_CELLS)
	python3 scripts/sim/reset_skew.py --design $(SIM_TOP_DESIGN) --variant $(VARIANT) --work $(SIM_DIR)/reset_skew

sim-checks: sim-reset sim-latency sim-reset-skew sim-mbist-gate sim-scan

# Each check on its bad inputs, which it must fail, and the scan check on
# the good test netlists, which it must pass.
SIM_CASES = tests/cases/sim

sim-cases: $(SIM_CELLS)
	@status=0; \
	must_fail() { if "$$@"; then echo "MISSED: the check passed a bad input"; status=1; else echo "ok: failed as it must"; fi; }; \
	must_pass() { if "$$@"; then echo "ok: passed as it must"; else echo "MISSED: the check failed a good input"; status=1; fi; }; \
	must_fail python3 scripts/sim/reset_x.py --design $(SIM_CASES)/reset/reset_case.json --work $(SIM_DIR)/cases/reset; \
	must_pass python3 scripts/sim/scan_chains.py --top scan_demo --clocks core_clk wstb_clk --resets core_rst_n \
	  --netlist $(SIM_CASES)/scan/scan_demo.v --work $(SIM_DIR)/cases/scan_demo; \
	must_pass python3 scripts/sim/scan_chains.py --top scan_die --clocks core_clk wstb_clk --resets core_rst_n \
	  --map $(SIM_CASES)/scan/scan_die_map.rst \
	  --netlist $(SIM_CASES)/scan/scan_die.v $(SIM_CASES)/scan/scan_demo.v --work $(SIM_DIR)/cases/scan_die; \
	must_fail python3 scripts/sim/scan_chains.py --top scan_die --clocks core_clk wstb_clk --resets core_rst_n \
	  --map $(SIM_CASES)/scan/scan_die_bad_map.rst \
	  --netlist $(SIM_CASES)/scan/scan_die.v $(SIM_CASES)/scan/scan_demo.v --work $(SIM_DIR)/cases/scan_die_bad_map; \
	must_pass python3 scripts/sim/scan_chains.py --top scan_demo --clocks core_clk wstb_clk --resets core_rst_n \
	  --netlist $(SIM_CASES)/scan/scan_demo_spare.v --work $(SIM_DIR)/cases/scan_demo_spare; \
	must_pass python3 scripts/sim/scan_chains.py --top scan_demo --clocks core_clk wstb_clk --resets core_rst_n \
	  --netlist $(SIM_CASES)/scan/scan_demo_spare_chained.v --work $(SIM_DIR)/cases/scan_demo_spare_chained; \
	must_fail python3 scripts/sim/scan_chains.py --top scan_demo --clocks core_clk wstb_clk --resets core_rst_n \
	  --netlist $(SIM_CASES)/scan/scan_demo_spare_loose.v --work $(SIM_DIR)/cases/scan_demo_spare_loose; \
	must_fail python3 scripts/sim/scan_chains.py --top scan_demo --clocks core_clk wstb_clk --resets core_rst_n \
	  --netlist $(SIM_CASES)/scan/scan_demo_stray.v --work $(SIM_DIR)/cases/scan_demo_stray; \
	must_fail python3 scripts/sim/scan_chains.py --top scan_demo --clocks core_clk wstb_clk --resets core_rst_n \
	  --netlist $(SIM_CASES)/scan/scan_broken.v --work $(SIM_DIR)/cases/scan_broken; \
	must_fail python3 scripts/sim/scan_chains.py --top scan_demo --clocks core_clk wstb_clk --resets core_rst_n \
	  --netlist $(SIM_CASES)/scan/scan_stuck_se.v --work $(SIM_DIR)/cases/scan_stuck_se; \
	must_fail python3 scripts/sim/latency.py --replace $(SIM_CASES)/latency/nio_spine_station.sv \
	  --design $(SIM_TOP_DESIGN) --work $(SIM_DIR)/cases/latency; \
	must_fail python3 scripts/sim/reset_skew.py --step 10 --design $(SIM_TOP_DESIGN) --work $(SIM_DIR)/cases/reset_skew; \
	must_fail python3 scripts/sim/mbist_gate.py --top $(SIM_TOP_NETLIST) --slice $(SIM_SLICE_NETLIST) \
	  --io $(SIM_IO_NETLIST) --models $(SIM_CASES)/mbist/defect/fakeram_256x64.v models/fakeregfile_64x64.v \
	  --design $(SIM_TOP_DESIGN) --work $(SIM_DIR)/cases/mbist_defect; \
	must_fail python3 scripts/sim/mbist_gate.py --top $(SIM_TOP_NETLIST) --slice $(SIM_SLICE_NETLIST) \
	  --io $(SIM_IO_NETLIST) --models $(SIM_CASES)/mbist/no_fault/fakeram_256x64.v \
	  $(SIM_CASES)/mbist/no_fault/fakeregfile_64x64.v --design $(SIM_TOP_DESIGN) --work $(SIM_DIR)/cases/mbist_no_fault; \
	exit $$status
