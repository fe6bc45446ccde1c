# Crowding of one global placement draw of the slice, for the choice of draw in tools/slice.mk
#
# Reads the draw's placed database and routes a copy of it once, without rerouting around crowded
# places (check_routability with no congestion iterations), so that the demand for tracks itself is
# read. Prints one line, "draw: seed S, T tracks past 115%, E gcell edges short of tracks", or stops
# with an error where the router's answer cannot be read.

source [file join $::env(SLICE_ROOT) flow/pb_slice/libraries.tcl]
slice_read_cells SS
read_liberty $::env(SLICE_BANK_VIEWS)/pb_bank_slow.lib
read_db $::env(SLICE_DRAW_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

sta::redirect_string_begin
set clean [check_routability -congestion_iterations 0]
set said [sta::redirect_string_end]
if {$clean} {
  set tracks 0
  set edges 0
} elseif {![regexp {adds up to ([0-9]+) tracks, ([0-9]+) gcell edges lack tracks} $said -> tracks edges]} {
  error "draw: seed $::env(SLICE_DRAW_SEED) has no reading of its crowding in: $said"
}
puts [format "draw: seed %d, %d tracks past 115%%, %d gcell edges short of tracks" $::env(SLICE_DRAW_SEED) $tracks $edges]
