# Global and detailed routing of a test window

set window_db $::env(WINDOW_DB)
set out $::env(WINDOW_OUT)
set end_iter [expr {[info exists ::env(END_ITER)] ? $::env(END_ITER) : 0}]
set drt_args [expr {[info exists ::env(DRT_ARGS)] ? $::env(DRT_ARGS) : ""}]
set m2_adjust [expr {[info exists ::env(M2_ADJUST)] ? $::env(M2_ADJUST) : 0.40}]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]
read_db $window_db

# apply the variant
if {[info exists ::env(PRE_TCL)] && $::env(PRE_TCL) ne ""} {
  puts "route_window: variant $::env(PRE_TCL)"
  source $::env(PRE_TCL)
}

# repeat the block's global routing settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 $m2_adjust
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.10
global_route -congestion_iterations 30 -verbose

# route, stopping after the pass asked for
puts "route_window: detailed_route -droute_end_iter $end_iter $drt_args"
detailed_route -output_drc $out.drc.rpt -droute_end_iter $end_iter -verbose 1 {*}$drt_args
write_db $out.odb
