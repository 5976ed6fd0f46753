# nio_io's spares on a grid of 6 x 2 islands, with every register held to
# 2 um of a spare of each kind: check_spares must miss both on a good nio_io
# database
include $(NIO_ROOT)/flow/nio_io/config.mk
SPARE_GRID = 6 2
SPARE_DISTANCE = 2
