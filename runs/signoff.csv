name,figure,value
cva_tile,bench_cycles_per_block,128
cva_tile,cell_area_um2,4276.21
cva_tile,core_area_um2,6647.55
cva_tile,die_area_um2,6874.3
cva_tile,excepted_endpoints,0
cva_tile,exceptions,4
cva_tile,hold_slack_ns,0.015751
cva_tile,period_ns,0.88889
cva_tile,power_mw,21.5945
cva_tile,setup_slack_ns,0.014219
cva_tile,synth_cells,30014
cva_tile,timed_endpoints,10652
cva_tile,wire_length_um,120861
