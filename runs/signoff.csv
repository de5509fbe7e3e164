name,figure,value
rdo_estimator,bench_candidate_cycles,128
rdo_estimator,bench_result_latency,17
rdo_estimator,cell_area_um2,11951.4
rdo_estimator,core_area_um2,35149.6
rdo_estimator,die_area_um2,36085.5
rdo_estimator,excepted_endpoints,0
rdo_estimator,exceptions,2
rdo_estimator,hold_slack_ns,0.006019
rdo_estimator,period_ns,0.941
rdo_estimator,power_mw,86.0395
rdo_estimator,setup_slack_ns,0.002711
rdo_estimator,synth_cells,76117
rdo_estimator,timed_endpoints,44406
rdo_estimator,wire_length_um,514632
rdo_estimator_eco1,bench_candidate_cycles,128
rdo_estimator_eco1,bench_result_latency,17
rdo_estimator_eco1,cell_area_um2,11951.4
rdo_estimator_eco1,core_area_um2,35149.6
rdo_estimator_eco1,die_area_um2,36085.5
rdo_estimator_eco1,excepted_endpoints,0
rdo_estimator_eco1,exceptions,2
rdo_estimator_eco1,hold_slack_ns,0.006019
rdo_estimator_eco1,period_ns,0.941
rdo_estimator_eco1,power_mw,86.0401
rdo_estimator_eco1,setup_slack_ns,0.002711
rdo_estimator_eco1,synth_cells,76783
rdo_estimator_eco1,timed_endpoints,44406
rdo_estimator_eco1,wire_length_um,515258
