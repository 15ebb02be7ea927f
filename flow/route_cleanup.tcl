# Logic out of the keep-outs before detailed routing
#
# The repair after global routing may legalize logic cells into the channels
# and the bus lane. They move out here, and their nets are routed again.
global_route -start_incremental
source [file join [file dirname [info script]] keepout_legalize.tcl]
global_route -end_incremental
