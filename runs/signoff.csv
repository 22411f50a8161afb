name,figure,value
cva_tile,bench_cycles_per_block,128
cva_tile,cell_area_um2,3878.76
cva_tile,core_area_um2,6647.55
cva_tile,die_area_um2,6874.3
cva_tile,excepted_endpoints,0
cva_tile,exceptions,4
cva_tile,hold_slack_ns,0.008851
cva_tile,period_ns,0.88889
cva_tile,power_mw,18.5279
cva_tile,setup_slack_ns,0.023928
cva_tile,synth_cells,30014
cva_tile,timed_endpoints,10652
cva_tile,wire_length_um,101115
cva_top,bench_cycles_per_block,128
cva_top,cell_area_um2,5729.66
cva_top,core_area_um2,184086
cva_top,die_area_um2,187848
cva_top,excepted_endpoints,10940
cva_top,exceptions,10
cva_top,hold_slack_ns,0.001238
cva_top,max_delays_ns,10.8889
cva_top,period_ns,0.88889
cva_top,power_mw,303.224
cva_top,setup_slack_ns,0.012321
cva_top,synth_cells,25715
cva_top,timed_endpoints,38669
cva_top,wire_length_um,1.38678e+06
