# ---------------------------------------------------------------------------
# route.tcl: global routing settings
# ---------------------------------------------------------------------------

source $::env(LYSSA_ROOT)/flow/place.tcl

# The grid's stacked vias under each met4 strap take met2 and met3 tracks
# at every row. In the window's dense logic that left met1 to met3 a track
# over the stock 20% reserve on a few gcell edges under the straps, which
# still had free tracks, first in global routing and then again after the
# repairs' incremental routes. The block uses 14% of its tracks, and
# detailed routing closed clean in six iterations, so met1 to met3 keep 5%
# in reserve.
set_global_routing_layer_adjustment met1-met3 0.05
