name,figure,value
buxton_pmb,bench_cycles_per_compression,8204
buxton_pmb,bench_window_end_ns,173815
buxton_pmb,bench_window_start_ns,42551
buxton_pmb,cell_area_um2,6843.04
buxton_pmb,core_area_um2,131849
buxton_pmb,die_area_um2,135105
buxton_pmb,excepted_endpoints,20
buxton_pmb,exceptions,7
buxton_pmb,hold_slack_ns,0.005358
buxton_pmb,max_delays_ns,4.4
buxton_pmb,multicycles,19
buxton_pmb,period_ns,1
buxton_pmb,power_mw,198.638
buxton_pmb,setup_slack_ns,0.007911
buxton_pmb,synth_cells,42444
buxton_pmb,timed_endpoints,43717
buxton_pmb,wire_length_um,1.16824e+06
pmb_tile,bench_cycles_per_product,8
pmb_tile,cell_area_um2,2920.17
pmb_tile,core_area_um2,4411.62
pmb_tile,die_area_um2,4703.22
pmb_tile,excepted_endpoints,0
pmb_tile,exceptions,1
pmb_tile,hold_slack_ns,0.011068
pmb_tile,period_ns,1
pmb_tile,power_mw,11.983
pmb_tile,setup_slack_ns,0.009857
pmb_tile,synth_cells,23762
pmb_tile,timed_endpoints,8034
pmb_tile,wire_length_um,80357.3
