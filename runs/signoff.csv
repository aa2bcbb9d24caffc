name,figure,value
coffeeberry,bench_switch_cycles,6
coffeeberry,bench_viewset_cycles,1040
coffeeberry,bench_viewset_cycles_two_pass,2054
coffeeberry,cell_area_um2,20683.7
coffeeberry,core_area_um2,55618
coffeeberry,die_area_um2,57691.9
coffeeberry,excepted_endpoints,1060
coffeeberry,exceptions,14
coffeeberry,hold_slack_ns,0.005784
coffeeberry,max_delays_ns,0.666
coffeeberry,period_ns,0.666
coffeeberry,power_mw,260.034
coffeeberry,setup_slack_ns,0.008576
coffeeberry,synth_cells,114062
coffeeberry,timed_endpoints,117002
coffeeberry,wire_length_um,1.21655e+06
coffeeberry_final,bench_switch_cycles,6
coffeeberry_final,bench_switch_cycles_weighted,6
coffeeberry_final,bench_viewset_cycles,1040
coffeeberry_final,bench_viewset_cycles_two_pass,2054
coffeeberry_final,bench_viewset_cycles_weighted,1040
coffeeberry_final,cell_area_um2,21940.2
coffeeberry_final,core_area_um2,55618
coffeeberry_final,die_area_um2,57691.9
coffeeberry_final,excepted_endpoints,2092
coffeeberry_final,exceptions,14
coffeeberry_final,hold_slack_ns,0.007344
coffeeberry_final,max_delays_ns,0.666
coffeeberry_final,period_ns,0.666
coffeeberry_final,power_mw,263.35
coffeeberry_final,setup_slack_ns,0.006548
coffeeberry_final,synth_cells,119912
coffeeberry_final,timed_endpoints,123198
coffeeberry_final,wire_length_um,1.27288e+06
