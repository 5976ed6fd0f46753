NIO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(NIO_ROOT)/flow/common.mk

export DESIGN_NAME = nio_top
export VERILOG_FILES = $(NIO_ROOT)/rtl/common/nio_pkg.sv \
  $(filter-out %/nio_pkg.sv,$(wildcard $(NIO_ROOT)/rtl/common/*.sv)) \
  $(wildcard $(NIO_ROOT)/rtl/slice/*.sv) \
  $(wildcard $(NIO_ROOT)/rtl/io/*.sv) \
  $(wildcard $(NIO_ROOT)/rtl/top/*.sv)
# The partitions stay black boxes, so that the top synthesizes with or
# without their abstracts.
export SYNTH_BLACKBOXES = nio_slice nio_io
export SYNTH_CANONICALIZE_TCL = $(NIO_ROOT)/flow/nio_top/blackboxes.tcl
export SDC_FILE = $(NIO_ROOT)/constraints/nio_top/flow.sdc

# Partitions enter as macros, by the abstracts of their own runs. Their
# timing views stay out of synthesis, where a view would replace the black
# box. The memories' views only let the partitions' RTL be read.
PARTITION_RESULTS = $(foreach level,nio_slice nio_io,$(NIO_ROOT)/build/$(level)/results/asap7/$(level)/base)
export ADDITIONAL_LEFS = $(foreach results,$(PARTITION_RESULTS),$(wildcard $(results)/*.lef))
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
  $(foreach results,$(PARTITION_RESULTS),$(wildcard $(results)/*_slow.lib))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
  $(foreach results,$(PARTITION_RESULTS),$(wildcard $(results)/*_fast.lib))
# The partitions' layouts join the top's GDS once their own runs have
# finished. Until then the merge stops at the missing cells.
export ADDITIONAL_GDS = $(foreach results,$(PARTITION_RESULTS),$(wildcard $(results)/6_final.gds))

# four slices in a row along the north edge, the strip for east-west nets,
# and u_io on the south edge under the middle of the row
export DIE_AREA = 0 0 586.656 140.4
export CORE_AREA = 1.296 1.08 585.36 139.32
export MAX_ROUTING_LAYER = M7

export MACRO_PLACEMENT_TCL = $(NIO_ROOT)/flow/nio_top/macros.tcl
# pin regions follow the placed partitions
export POST_MACRO_PLACE_TCL = $(NIO_ROOT)/flow/nio_top/pins.tcl
# West pins sat two M4 tracks apart, and their M3 vias broke cut spacing at
# the die edge. Five tracks apart, the 196 west pins fit below slice 0.
export PLACE_PINS_ARGS = -min_distance 0.24
export PDN_TCL = $(NIO_ROOT)/flow/nio_top/pdn.tcl

export PLACE_DENSITY = 0.50

# spine stations and crossbar in regions along the spine during global
# placement only
export PRE_GLOBAL_PLACE_TCL = $(NIO_ROOT)/flow/nio_top/place_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(NIO_ROOT)/flow/nio_top/place_post.tcl
# spare islands (columns, rows) and the farthest a register may lie from a
# spare of each kind, in um
export SPARE_GRID = 10 2
SPARE_DISTANCE = 60

# the partitions' clock pins are delayed to their neighbours' registers
# before the shared post-tree repair
export PRE_CTS_TCL = $(NIO_ROOT)/flow/nio_top/cts_pre.tcl
export POST_CTS_TCL = $(NIO_ROOT)/flow/nio_top/cts_post.tcl

# The placer's congestion estimate counts the partitions' pin edges as
# overflow that the global router does not find, and its inflation rounds
# only cost time here.
export GPL_ROUTABILITY_DRIVEN = 0

# set just ahead of global routing, since the placer reads them too
export PRE_GLOBAL_ROUTE_TCL = $(NIO_ROOT)/flow/nio_top/route_layers.tcl
# The router's 30 rounds against overflow, the flow's default, took 20 in
# trial-1.3 and left two gcells of M4 one track over in the top's strip
# (x = 228 um, y = 53 to 59 um) in the next run; it stops as soon as
# none is left.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose

# No repair after global routing. What setup misses are left after the tree
# are the bounds on the reset, strap and scan ports, which cannot be met
# while their input delays start at the mean register arrival; a repair
# there ran for over ten minutes on them and changed nothing.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(NIO_ROOT)/flow/nio_top/grt_post.tcl

# The timing ECO (flow/scripts/eco.tcl) moves clock sinks off repair
# buffers back to the tree, balances the slices' clock pins to one arrival,
# repairs slew on the routed wires (eco_pre.tcl, on the slack that
# eco_slack.tcl writes in the guard sessions), and then repairs hold under
# capture and shift. No endpoint is kept out of that repair
# (ECO_GUARD_SLACK = 0): the trim moves hold on the paths into a slice after
# the guard sessions, and those paths gain the trim's delay in setup. A
# second round gives the page-buffer read-valid inputs' port buffers the
# lowest threshold voltage, which keeps every wire (eco_vt.tcl). The first
# round loads both corners, where the test modes' port budgets start at the
# register nearest the mean arrival of either, and sign-off, one corner at a
# time, read -1.8 ps of hold at the fast corner in shift and capture
# (core_rst_n to u_slice0/core_rst_n, run release-1.2). The third round
# mends such endpoints at the fast corner alone with a delay buffer each.
# The second round also takes the cells of the top's own paths that miss
# setup on the routed wires, or come within ECO_VT_SETUP_MARGIN (ps) of it,
# to SLVT (eco_vt.tcl), and the third round then repairs the hold that costs.
export ECO_VT_SETUP_MARGIN = 10
export ECO_ROUNDS = capture+shift vt pins-capture+pins-shift:fast
# The first round runs on the partitions' early views, beside their own ECO
# rounds, and the vt and pins rounds on their final views, which they mend
# the top to (route-nio_top and layout-nio_top in the Makefile).
export ECO_EARLY_ROUNDS = 1
export ECO_PRE_REPAIR_TCL = $(NIO_ROOT)/flow/nio_top/eco_pre.tcl
export ECO_GUARD_TCL = $(NIO_ROOT)/flow/nio_top/eco_slack.tcl
export ECO_VT_TCL = $(NIO_ROOT)/flow/nio_top/eco_vt.tcl

export PRE_FINAL_REPORT_TCL = $(NIO_ROOT)/flow/nio_top/layer_rc.tcl

# floorplan targets, held by scripts/check_floorplan.tcl
FLOORPLAN_CHANNEL = 10
FLOORPLAN_MACROS = u_slice0 R0 u_slice1 R0 u_slice2 R0 u_slice3 R0 u_io R0
FLOORPLAN_PINS = pb*:top phy_*:bottom wstb_*:bottom rden_*:bottom \
  ahb_*:left scan_*:left test_mode:left core_*:left
