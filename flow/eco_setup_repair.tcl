# SETUP REPAIR
# While the global router follows the edits (ECO_ROUTING=changed on a routed
# database), the repair removes no buffer. Removing one joins the routes of
# its two nets, and the router stops with GRT-0703 where the buffer's input
# sits part-way along a route restored from the saved guides, with no segment
# ending there (tests/eco/buffer_removal.tcl).
set setup_options {-setup_margin 0.05 -max_passes 20}
if {$stage eq "route" && $rerouting eq "changed"} {
  lappend setup_options -skip_buffer_removal
}
repair_timing -setup {*}$setup_options
