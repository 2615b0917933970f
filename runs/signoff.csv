name,figure,value
pmb_tile,bench_cycles_per_product,8
pmb_tile,cell_area_um2,2920.17
pmb_tile,core_area_um2,4411.62
pmb_tile,die_area_um2,4703.22
pmb_tile,excepted_endpoints,0
pmb_tile,exceptions,2
pmb_tile,hold_slack_ns,0.011068
pmb_tile,period_ns,1
pmb_tile,power_mw,11.983
pmb_tile,setup_slack_ns,0.009857
pmb_tile,synth_cells,23762
pmb_tile,timed_endpoints,6480
pmb_tile,wire_length_um,80357.3
