# ==============================================================================
# route_markers.tcl  Markers left by an ECO's detailed route
# ==============================================================================

# Sourced by the slew ECO after each round's detailed route, so that the
# round's markers are mended before the wires are extracted.
set markers_left [finish_route]
puts "route_markers: $markers_left markers left"
