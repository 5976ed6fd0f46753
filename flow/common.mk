export PLATFORM = asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# the flow SDCs source their clocks, so the flow cannot read the period there
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# timing corners, with each macro's own view in both lists
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical corner serves only the partitions' power views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export MIN_ROUTING_LAYER = M2
# macros are all placed by the hooks, and the macro placer only checks that
# each one with this halo fits the core
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
# pins of the side edges on M4, of the top and bottom edges on M5
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# clock tree and repair; timing repair runs in the post hook, after the
# constraints are read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(NIO_ROOT)/flow/scripts/cts_pre.tcl
export POST_CTS_TCL = $(NIO_ROOT)/flow/scripts/cts_post.tcl
export NIO_FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# the ECO's hold repair on routed parasitics: its margin, its rounds (each
# the constraints that it reads in turn, joined by '+'; see the Makefile's
# eco target and flow/scripts/eco.tcl), and the setup slack in func and
# mbist under which a test-mode round leaves an endpoint alone (0: none);
# a level may set its own
export ECO_HOLD_MARGIN = 5
export ECO_ROUNDS = capture+shift
export ECO_GUARD_SLACK = 0
# a "pins-MODE" round's margin and delay buffers, the least delay first
export ECO_PINS_MARGIN = 5
# the setup that such a round's delay costs at the slow corner, as a multiple
# of the hold that it gains at the fast one: a BUFx2 before a register file's
# write enable cost 1.4 to 1.9 times its gain in SLVT, 1.8 to 2.2 in LVT and
# 2.2 to 2.5 in RVT (I/O partition of run trial-2, u_rd_bank0 and u_rd_bank1,
# func and mbist, on sign-off's parasitics)
export ECO_PINS_SLOW_RATIO = 2.5
export ECO_HOLD_CELLS = BUFx2_ASAP7_75t_R
# routed slews came out up to 1% over Liberty's 320 ps limit
export SLEW_MARGIN = 10

export GDS_ALLOW_EMPTY = fake.*

# scan flops and chains, stitched by location after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(NIO_ROOT)/flow/scripts/scan.tcl

# spare-cell islands for metal-only changes (flow/scripts/spares.tcl): one
# cell of each kind an island, the inputs on the island's tie cell; the
# flops stay free of dont_touch, which stops the clock tree builder
export SPARE_CELLS = nand2:NAND2x1_ASAP7_75t_L nor2:NOR2x1_ASAP7_75t_L inv:INVx2_ASAP7_75t_L \
  buf2:BUFx2_ASAP7_75t_L buf4:BUFx4_ASAP7_75t_L aoi21:AOI21x1_ASAP7_75t_L oai21:OAI21x1_ASAP7_75t_L \
  ao22:AO22x1_ASAP7_75t_L sdff:SDFHx1_ASAP7_75t_L tiehi:TIEHIx1_ASAP7_75t_L tielo:TIELOx1_ASAP7_75t_L
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_L
export SPARE_FREE_KINDS = sdff
