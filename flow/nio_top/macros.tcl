# Slice n is the nth from the west along the north edge, with the slices
# abutted. u_io sits on the south edge under the middle of the row, which
# leaves the strip between them to the top's east-west nets.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set slice_master [[ord::get_db] findMaster nio_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set io_master [[ord::get_db] findMaster nio_io]
set io_width [ord::dbu_to_microns [$io_master getWidth]]

# The slices stand 3.24 um (12 rows) below the core's north edge and u_io
# 4.32 um above its south edge, which leaves rows for the port buffers of the
# pass-through buses beyond the 2 um row halo. u_io's offset keeps it on the
# top's M4 tracks.
set north_gap 3.24
set south_gap 4.32
foreach slice {0 1 2 3} {
  place_macro -macro_name u_slice$slice \
    -location [list [expr {$core_left + $slice * $slice_width}] [expr {$core_top - $north_gap - $slice_height}]] \
    -orientation R0
}

# The pins of u_io lie on its own M4 and M5 tracks (pitch 0.048), so its
# origin goes on that pitch, and in x on 0.432, which is whole sites too.
# Exactly centred, it would sit half a pitch off the top's tracks.
set io_x [expr {round(($core_left + $core_right - $io_width) / 2.0 / 0.432) * 0.432}]
set io_y [expr {ceil(round(($core_bottom + $south_gap) * 1000) / 48.0) * 0.048}]
place_macro -macro_name u_io -location [list $io_x $io_y] -orientation R0
