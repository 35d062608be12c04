name,figure,value
oronsay_vu,bench_cycles_per_bin,128
oronsay_vu,bench_output_latency_cycles,179
oronsay_vu,cell_area_um2,2509.99
oronsay_vu,core_area_um2,176749
oronsay_vu,die_area_um2,178618
oronsay_vu,excepted_endpoints,273
oronsay_vu,exceptions,17
oronsay_vu,hold_slack_ns,0.001135
oronsay_vu,max_delays_ns,4.8333
oronsay_vu,period_ns,0.8333
oronsay_vu,power_mw,331.683
oronsay_vu,setup_slack_ns,0.066736
oronsay_vu,synth_cells,11026
oronsay_vu,timed_endpoints,16028
oronsay_vu,wire_length_um,344403
vu_fold,bench_cycles_per_bin,128
vu_fold,bench_output_latency_cycles,179
vu_fold,cell_area_um2,8586.73
vu_fold,core_area_um2,16997.7
vu_fold,die_area_um2,18152.9
vu_fold,excepted_endpoints,0
vu_fold,exceptions,2
vu_fold,hold_slack_ns,0.002364
vu_fold,period_ns,0.8333
vu_fold,power_mw,55.9536
vu_fold,setup_slack_ns,0.008517
vu_fold,synth_cells,61201
vu_fold,timed_endpoints,23480
vu_fold,wire_length_um,242755
