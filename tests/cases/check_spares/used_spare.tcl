# a good nio_io database with one spare inverter taken off its tie net, as a
# metal ECO would use it, for a list that leaves the spare out
read_db $::env(SPARES_CASE_IN)
set block [ord::get_db_block]
set inst [$block findInst nio_spare_2_1_inv]
set pin [$inst findITerm A]
# spares and their tie nets are dont_touch, which bars the disconnect; an
# ECO lifts it the same way
set tie [$pin getNet]
$inst setDoNotTouch 0
$tie setDoNotTouch 0
$pin disconnect
$pin connect [odb::dbNet_create $block spare_case_used]
$tie setDoNotTouch 1
$inst setDoNotTouch 1
write_db $::env(SPARES_CASE_OUT)
