name,figure,value
lutmm,bench_reductions_per_cycle,1
lutmm,bench_result_latency_cycles,15
lutmm,bench_steady_from_ns,332.349
lutmm,bench_steady_to_ns,812.733
lutmm,cell_area_um2,4473.41
lutmm,core_area_um2,205038
lutmm,die_area_um2,206079
lutmm,excepted_endpoints,602
lutmm,exceptions,17
lutmm,hold_slack_ns,0.005616
lutmm,max_delays_ns,15.833
lutmm,period_ns,0.83333
lutmm,power_mw,370.85
lutmm,setup_slack_ns,0.027252
lutmm,synth_cells,17860
lutmm,timed_endpoints,29084
lutmm,wire_length_um,422958
lutmm_tile,bench_steady_from_ns,96.327
lutmm_tile,bench_steady_to_ns,576.711
lutmm_tile,cell_area_um2,5161.28
lutmm_tile,core_area_um2,9524.36
lutmm_tile,die_area_um2,9965.72
lutmm_tile,excepted_endpoints,0
lutmm_tile,exceptions,1
lutmm_tile,hold_slack_ns,0.002304
lutmm_tile,period_ns,0.83333
lutmm_tile,power_mw,21.3248
lutmm_tile,setup_slack_ns,0.013266
lutmm_tile,synth_cells,31553
lutmm_tile,timed_endpoints,27854
lutmm_tile,wire_length_um,219369
