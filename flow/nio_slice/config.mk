NIO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(NIO_ROOT)/flow/common.mk

export DESIGN_NAME = nio_slice
export VERILOG_FILES = $(NIO_ROOT)/rtl/common/nio_pkg.sv \
  $(filter-out %/nio_pkg.sv,$(wildcard $(NIO_ROOT)/rtl/common/*.sv)) \
  $(wildcard $(NIO_ROOT)/rtl/slice/*.sv)
export SDC_FILE = $(NIO_ROOT)/constraints/nio_slice/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Outline 2:1. The width is a whole number of both sites and M5 tracks, so
# that abutted copies keep their pins on the top's tracks.
export DIE_AREA = 0 0 146.016 72.9
export CORE_AREA = 1.08 1.08 144.936 71.82
export MAX_ROUTING_LAYER = M6

export MACRO_PLACEMENT_TCL = $(NIO_ROOT)/flow/nio_slice/macros.tcl
# Pins stand where the top's layout expects them: the table is written from
# a finished layout of the partition (make pin-table), and the flow's own
# pin placement then finds every pin fixed. Ports newer than the table are
# placed after it by pin_footprint.tcl. Without a table the pins are placed
# in the edge regions of pins.tcl.
ifneq ($(wildcard $(NIO_ROOT)/flow/nio_slice/pin_table.tcl),)
export FOOTPRINT_TCL = $(NIO_ROOT)/flow/nio_slice/pin_footprint.tcl
else
export IO_CONSTRAINTS = $(NIO_ROOT)/flow/nio_slice/pins.tcl
endif
export PDN_TCL = $(NIO_ROOT)/flow/scripts/pdn_partition.tcl

export PLACE_DENSITY = 0.60

# branch buffers of the clock tree beside their loads (flow/scripts/cts_centroid.tcl)
export CTS_CENTROID = 1

# spare islands (columns, rows) and the farthest a register may lie from a
# spare of each kind, in um
export SPARE_GRID = 6 3
export POST_GLOBAL_PLACE_TCL = $(NIO_ROOT)/flow/scripts/spares.tcl
SPARE_DISTANCE = 30

# spread the buses along their edges so that both logic columns take a share
export PLACE_PINS_ARGS = -min_distance 0.6

# floorplan targets, held by scripts/check_floorplan.tcl
FLOORPLAN_UTILIZATION = 56
FLOORPLAN_CHANNEL = 10
FLOORPLAN_MACROS = u_bank0* MY u_bank1* R0 u_bank2* MY u_bank3* R0
FLOORPLAN_PINS = pb_*:top sp_*:bottom mbist_*:bottom scan_*:bottom test_mode:bottom \
  core_clk:bottom core_rst_n:bottom
