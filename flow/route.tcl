# Detailed route

set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/5_1_grt.odb

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $build/5_route_drc.rpt -droute_end_iter $::env(ROUTING_ITERATIONS) -verbose 1
write_db $build/5_route.odb
