# End of an incremental global route
# The incremental router does not run the extra iterations that remove
# overflow. After the hold repair of build b6's global route stage it left
# one M2 global-route cell over its capacity (1 of 537,899 tracks) and
# stopped the stage (GRT-0116). Where an incremental route leaves overflow,
# every net is routed globally again with those iterations; should that
# leave overflow too, the global router stops the stage as before.
proc end_incremental_route {args} {
    utl::teeStringBegin
    global_route -end_incremental -allow_congestion {*}$args
    set routing_log [utl::teeStringEnd]
    if {[regexp {GRT-0115} $routing_log]} {
        utl::warn FLW 230 "the incremental global route left overflow, every net is routed globally again"
        global_route -congestion_iterations 30 {*}$args
    }
}
