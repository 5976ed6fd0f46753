NIO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(NIO_ROOT)/flow/common.mk

export DESIGN_NAME = nio_io
export VERILOG_FILES = $(NIO_ROOT)/rtl/common/nio_pkg.sv \
  $(filter-out %/nio_pkg.sv,$(wildcard $(NIO_ROOT)/rtl/common/*.sv)) \
  $(wildcard $(NIO_ROOT)/rtl/io/*.sv)
export SDC_FILE = $(NIO_ROOT)/constraints/nio_io/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Outline 3:1. The width is a whole number of both sites and M5 tracks.
export DIE_AREA = 0 0 127.44 41.31
export CORE_AREA = 1.08 1.08 126.36 40.23
export MAX_ROUTING_LAYER = M6

export MACRO_PLACEMENT_TCL = $(NIO_ROOT)/flow/nio_io/macros.tcl
# Pins stand where the top's layout expects them: the table is written from
# a finished layout of the partition (make pin-table), and the flow's own
# pin placement then finds every pin fixed. Without a table the pins are
# placed in the edge regions of pins.tcl.
ifneq ($(wildcard $(NIO_ROOT)/flow/nio_io/pin_table.tcl),)
export FOOTPRINT_TCL = $(NIO_ROOT)/flow/nio_io/pin_table.tcl
else
export IO_CONSTRAINTS = $(NIO_ROOT)/flow/nio_io/pins.tcl
endif
export PDN_TCL = $(NIO_ROOT)/flow/scripts/pdn_partition.tcl

export PLACE_DENSITY = 0.60
# Branch buffers go to their loads' centroid: the tree builder left a branch
# buffer of the core tree 50 um from its leaves, which reached the
# synchronizers' first stages 120 ps after the other leaves at the fast
# corner (release-1.2's clock tree).
export CTS_CENTROID = 1

# spare islands (columns, rows) and the farthest a register may lie from a
# spare of each kind, in um
export SPARE_GRID = 5 2
export POST_GLOBAL_PLACE_TCL = $(NIO_ROOT)/flow/scripts/spares.tcl
SPARE_DISTANCE = 30

# floorplan targets, held by scripts/check_floorplan.tcl
FLOORPLAN_UTILIZATION = 56
FLOORPLAN_CHANNEL = 10
FLOORPLAN_MACROS = u_wr_bank0* MY u_wr_bank1* R0 u_rd_bank0* MY u_rd_bank1* R0
FLOORPLAN_PINS = phy_*:bottom sp_*:top cfg_*:left stat_*:left evt_*:left mbist_*:left \
  scan_*:left test_mode:left core_*:top wstb_*:bottom rden_*:bottom

# The ECO's first round repairs hold under the layout SDC, whose func clocks
# keep setup met: under capture (10 ns) its hold buffers cost func 157 ps of
# setup at u_rd_core.in_valid (run eco-5). The layout SDC times the settings
# ports from the core clock's mean arrival, 16.7 ps later at the fast corner
# than the tester clock's mean that capture and shift use, so it left 139
# endpoints short of hold in capture (eco-5b, down to -13.2 ps at
# u_tx.train_pattern[8]). The second round repairs those under capture and
# shift, with the endpoints near setup in func and mbist left alone. The
# routed wires of run eco-5 took 8 ps of its 5 ps margin (cfg_tx_slip[17],
# -2.9 ps in shift and capture), hence 10.
# The second round loads the fast corner alone, where its misses lie: the
# test modes' port budgets start at the register nearest the mean arrival at
# every loaded corner, and with both corners loaded the repair left +10.1 ps
# where sign-off, one corner at a time, read -2.9 ps (cfg_tx_slip[17], runs
# eco-5 and eco-6).
# The hold buffers that the second round put on the nets of the spine ports
# feed other endpoints as well: from sp_rd_flush_req they cost func 45.7 ps
# and mbist 51.9 ps of setup at u_rd_core.write_pointer[7] (run eco-6b,
# 29 and 46 endpoints). The third round repairs setup under mbist by sizing
# alone, which keeps every buffer (run eco-6c: 24 cells resized, 21 of them
# to a lower threshold voltage, -45.8 to +11.8 ps on extracted parasitics).
# That sizing made the paths from sp_rd_flush_req faster as well, and left
# one endpoint 2.1 ps short of hold in shift and capture
# (u_rd_bank0.u_ram/wen_in, run eco-6c). The fourth round mends hold with
# delay buffers at each endpoint that misses, each driving that endpoint
# alone, so that no other path gets slower. With a 10 ps margin and BUFx2
# alone, it put two at u_rd_bank0.u_ram/wen_in, which cost 93 ps of setup
# at the slow corner there (run eco-6d: func -40.3 ps), where eco-6c had
# about 50 ps; so the round takes the buffer of least delay that reaches a
# 5 ps margin, the lowest threshold voltage first. It took one BUFx2 LVT
# there (run eco-7), 23.2 ps at the fast corner and 52.6 ps at the slow one
# into the macro pin's 9.5 fF: hold +27.5 ps in capture, setup -4.7 ps in
# mbist. The fifth round sizes the paths that miss setup under mbist again,
# as the third did, now with that much hold to spend.
# In run trial-2 the fourth round left both write enables alone, as endpoints
# within ECO_GUARD_SLACK of setup in func and mbist, and sign-off read -2.0
# and -0.2 ps of hold there in shift and capture. The round now gives such an
# endpoint delay within a budget of its setup slack (ECO_PINS_SLOW_RATIO), and
# the ECO times the clock gates as sign-off does (flow/scripts/eco_liberty.tcl).
# On trial-2's round-3 layout it put a BUFx2 LVT at u_rd_bank1.u_ram/wen_in
# and a BUFx2 SLVT at u_rd_bank0.u_ram/wen_in (hold +6.5 and +6.0 ps at the
# fast corner, global-route trial, runs/closure.rst).
# The layout SDC times the banks on their strobe legs alone, so no round
# before the sixth sees MBIST's hold on the core legs, and sign-off read
# -13.7 ps at the fast corner from u_march.write_en to
# u_wr_bank0.u_ram/wen_in (trial-1.3). The sixth round mends such endpoints
# as the fourth does, with a delay buffer each within the setup budget.
export ECO_ROUNDS = flow capture+shift:fast setup-mbist pins-capture+pins-shift:fast setup-mbist \
  pins-mbist:fast
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_CELLS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
export ECO_PINS_MARGIN = 5
export ECO_HOLD_MARGIN = 10
export ECO_GUARD_SLACK = 40
# hold margin at the crossings for the top's clock skew in the test modes
# (see eco_constraints.tcl)
export ECO_CONSTRAINTS_TCL = $(NIO_ROOT)/flow/nio_io/eco_constraints.tcl
export ECO_SYNC_HOLD_MARGIN = 30
