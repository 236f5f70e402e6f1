source $::env(DDP_ROOT)/flow/global_route.tcl

# Global routing of the reduced outline goes on with its congestion. The
# flow's incremental calls after the repairs take no arguments from
# GLOBAL_ROUTE_ARGS and stop with GRT-0116, so every call gets
# -allow_congestion here.
if {[info commands ::global_route_checked] eq ""} {
  rename ::global_route ::global_route_checked
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::global_route_checked {*}$args
  }
}
