# Global and detailed routing of a test window

set window_db $::env(WINDOW_DB)
set out $::env(WINDOW_OUT)
set end_iter [expr {[info exists ::env(END_ITER)] ? $::env(END_ITER) : 0}]
set drt_args [expr {[info exists ::env(DRT_ARGS)] ? $::env(DRT_ARGS) : ""}]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]
read_db $window_db

# apply the variant
if {[info exists ::env(PRE_TCL)] && $::env(PRE_TCL) ne ""} {
  puts "route_window: variant $::env(PRE_TCL)"
  source $::env(PRE_TCL)
}

# take the block's global routing settings, with M2's reduction if asked
set_routing_layers -signal M2-M7 -clock M4-M7
source [file join [file dirname [info script]] .. .. flow grt_pre.tcl]
if {[info exists ::env(M2_ADJUST)]} {
  set_global_routing_layer_adjustment M2 $::env(M2_ADJUST)
}
global_route -congestion_iterations 30 -verbose

# route, stopping after the pass asked for
puts "route_window: detailed_route -droute_end_iter $end_iter $drt_args"
detailed_route -output_drc $out.drc.rpt -droute_end_iter $end_iter -verbose 1 {*}$drt_args
write_db $out.odb
