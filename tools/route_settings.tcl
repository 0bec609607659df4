# Router settings for global and detailed routing

set global_route_options {-congestion_iterations 100}
set detailed_route_options {-droute_end_iter 64}
