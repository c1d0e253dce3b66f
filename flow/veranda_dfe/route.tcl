# -----------------------------------------------------------------------------
# route.tcl : top routing with the router's passes capped
# -----------------------------------------------------------------------------
# Each detailed-routing pass over the tile abstracts takes about half an hour
# at four threads, so the router stops after ROUTE_END_ITER passes, and what
# it leaves is reported for sign-off's DRC to judge.
rename detailed_route detailed_route_uncapped
proc detailed_route {args} {
    detailed_route_uncapped {*}$args -droute_end_iter $::env(ROUTE_END_ITER)
}
source flow/scripts/route.tcl
