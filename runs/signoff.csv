name,figure,value
coffeeberry,bench_switch_cycles,6
coffeeberry,bench_viewset_cycles,1040
coffeeberry,bench_viewset_cycles_two_pass,2054
coffeeberry,cell_area_um2,20690.8
coffeeberry,core_area_um2,55618
coffeeberry,die_area_um2,57691.9
coffeeberry,excepted_endpoints,1056
coffeeberry,exceptions,14
coffeeberry,hold_slack_ns,0.006256
coffeeberry,max_delays_ns,0.666
coffeeberry,period_ns,0.666
coffeeberry,power_mw,259.981
coffeeberry,setup_slack_ns,0.00678
coffeeberry,synth_cells,111751
coffeeberry,timed_endpoints,115874
coffeeberry,wire_length_um,1.26019e+06
coffeeberry_final,bench_switch_cycles,6
coffeeberry_final,bench_switch_cycles_weighted,6
coffeeberry_final,bench_viewset_cycles,1040
coffeeberry_final,bench_viewset_cycles_two_pass,2054
coffeeberry_final,bench_viewset_cycles_weighted,1040
coffeeberry_final,cell_area_um2,21937.9
coffeeberry_final,core_area_um2,55618
coffeeberry_final,die_area_um2,57691.9
coffeeberry_final,excepted_endpoints,2092
coffeeberry_final,exceptions,14
coffeeberry_final,hold_slack_ns,0.006076
coffeeberry_final,max_delays_ns,0.666
coffeeberry_final,period_ns,0.666
coffeeberry_final,power_mw,262.813
coffeeberry_final,setup_slack_ns,0.008338
coffeeberry_final,synth_cells,119961
coffeeberry_final,timed_endpoints,122064
coffeeberry_final,wire_length_um,1.27697e+06
coffeeberry_halt,bench_switch_cycles,6
coffeeberry_halt,bench_viewset_cycles,1040
coffeeberry_halt,bench_viewset_cycles_two_pass,2054
coffeeberry_halt,cell_area_um2,20690.8
coffeeberry_halt,core_area_um2,55618
coffeeberry_halt,die_area_um2,57691.9
coffeeberry_halt,excepted_endpoints,1060
coffeeberry_halt,exceptions,14
coffeeberry_halt,hold_slack_ns,0.006256
coffeeberry_halt,max_delays_ns,0.666
coffeeberry_halt,period_ns,0.666
coffeeberry_halt,power_mw,259.993
coffeeberry_halt,setup_slack_ns,0.009022
coffeeberry_halt,synth_cells,114811
coffeeberry_halt,timed_endpoints,115890
coffeeberry_halt,wire_length_um,1.26169e+06
