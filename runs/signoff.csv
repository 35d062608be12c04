name,figure,value
oronsay_vu,bench_cycles_per_bin,128
oronsay_vu,bench_output_latency_cycles,179
oronsay_vu,cell_area_um2,2477.42
oronsay_vu,core_area_um2,176749
oronsay_vu,die_area_um2,178618
oronsay_vu,excepted_endpoints,277
oronsay_vu,exceptions,17
oronsay_vu,hold_slack_ns,0.005192
oronsay_vu,max_delays_ns,4.8333
oronsay_vu,period_ns,0.8333
oronsay_vu,power_mw,349.047
oronsay_vu,setup_slack_ns,0.029327
oronsay_vu,synth_cells,10448
oronsay_vu,timed_endpoints,16016
oronsay_vu,wire_length_um,341917
vu_fold,bench_cycles_per_bin,128
vu_fold,bench_output_latency_cycles,179
vu_fold,cell_area_um2,8449.81
vu_fold,core_area_um2,16997.7
vu_fold,die_area_um2,18152.9
vu_fold,excepted_endpoints,0
vu_fold,exceptions,2
vu_fold,hold_slack_ns,0.000709
vu_fold,period_ns,0.8333
vu_fold,power_mw,60.0119
vu_fold,setup_slack_ns,0.015194
vu_fold,synth_cells,61068
vu_fold,timed_endpoints,23328
vu_fold,wire_length_um,231656
