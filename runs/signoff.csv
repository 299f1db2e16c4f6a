name,figure,value
plover_spw,bench_idle_end_ns,7455.92
plover_spw,bench_idle_start_ns,3011.92
plover_spw,bench_page_cycles,1271
plover_spw,bench_peak_end_ns,16400.6
plover_spw,bench_peak_start_ns,10032.3
plover_spw,bench_quarter_end_ns,20899
plover_spw,bench_quarter_start_ns,1816.38
plover_spw,cell_area_um2,7091.26
plover_spw,core_area_um2,34145.2
plover_spw,die_area_um2,35792.6
plover_spw,excepted_endpoints,1724
plover_spw,exceptions,30
plover_spw,hold_slack_ns,0.014176
plover_spw,max_delays_ns,9.111
plover_spw,period_ns,1.111
plover_spw,power_mw,66.2779
plover_spw,setup_slack_ns,0.014256
plover_spw,synth_cells,37668
plover_spw,timed_endpoints,71346
plover_spw,wire_length_um,385709
plover_spw-1ghz,bench_idle_end_ns,6702.29
plover_spw-1ghz,bench_idle_start_ns,2706.29
plover_spw-1ghz,bench_page_cycles,1271
plover_spw-1ghz,bench_peak_end_ns,15122.9
plover_spw-1ghz,bench_peak_start_ns,9396.59
plover_spw-1ghz,bench_quarter_end_ns,18880.1
plover_spw-1ghz,bench_quarter_start_ns,1720.38
plover_spw-1ghz,cell_area_um2,7166.96
plover_spw-1ghz,core_area_um2,34145.2
plover_spw-1ghz,die_area_um2,35792.6
plover_spw-1ghz,excepted_endpoints,1772
plover_spw-1ghz,exceptions,30
plover_spw-1ghz,hold_slack_ns,0.006506
plover_spw-1ghz,max_delays_ns,9
plover_spw-1ghz,period_ns,1
plover_spw-1ghz,power_mw,73.8989
plover_spw-1ghz,setup_slack_ns,0.013391
plover_spw-1ghz,synth_cells,37981
plover_spw-1ghz,timed_endpoints,71472
plover_spw-1ghz,wire_length_um,402660
plover_spw-1ghz-power,bench_idle_end_ns,6702.29
plover_spw-1ghz-power,bench_idle_start_ns,2706.29
plover_spw-1ghz-power,bench_page_cycles,1271
plover_spw-1ghz-power,bench_peak_end_ns,14528.5
plover_spw-1ghz-power,bench_peak_start_ns,9396.59
plover_spw-1ghz-power,bench_quarter_end_ns,18880.1
plover_spw-1ghz-power,bench_quarter_start_ns,1720.38
plover_spw-1ghz-power,cell_area_um2,7591.34
plover_spw-1ghz-power,core_area_um2,34145.2
plover_spw-1ghz-power,die_area_um2,35792.6
plover_spw-1ghz-power,excepted_endpoints,1782
plover_spw-1ghz-power,exceptions,29
plover_spw-1ghz-power,hold_slack_ns,0.013224
plover_spw-1ghz-power,max_delays_ns,9
plover_spw-1ghz-power,period_ns,1
plover_spw-1ghz-power,power_mw,69.8516
plover_spw-1ghz-power,setup_slack_ns,0.013549
plover_spw-1ghz-power,synth_cells,40185
plover_spw-1ghz-power,timed_endpoints,72157
plover_spw-1ghz-power,wire_length_um,412853
plover_spw-area,bench_idle_end_ns,7455.92
plover_spw-area,bench_idle_start_ns,3011.92
plover_spw-area,bench_page_cycles,1271
plover_spw-area,bench_peak_end_ns,16028.4
plover_spw-area,bench_peak_start_ns,10321.2
plover_spw-area,bench_quarter_end_ns,20899
plover_spw-area,bench_quarter_start_ns,1816.38
plover_spw-area,cell_area_um2,7651.96
plover_spw-area,core_area_um2,27155
plover_spw-area,die_area_um2,28628.1
plover_spw-area,excepted_endpoints,1782
plover_spw-area,exceptions,29
plover_spw-area,hold_slack_ns,0.015718
plover_spw-area,max_delays_ns,9.111
plover_spw-area,period_ns,1.111
plover_spw-area,power_mw,62.6334
plover_spw-area,setup_slack_ns,0.012036
plover_spw-area,synth_cells,39990
plover_spw-area,timed_endpoints,72157
plover_spw-area,wire_length_um,446348
plover_spw-eco,bench_idle_end_ns,7455.92
plover_spw-eco,bench_idle_start_ns,3011.92
plover_spw-eco,bench_page_cycles,1271
plover_spw-eco,bench_peak_end_ns,16689.4
plover_spw-eco,bench_peak_start_ns,10321.2
plover_spw-eco,bench_quarter_end_ns,20899
plover_spw-eco,bench_quarter_start_ns,1816.38
plover_spw-eco,cell_area_um2,7105.1
plover_spw-eco,core_area_um2,34145.2
plover_spw-eco,die_area_um2,35792.6
plover_spw-eco,excepted_endpoints,1770
plover_spw-eco,exceptions,30
plover_spw-eco,hold_slack_ns,0.014417
plover_spw-eco,max_delays_ns,9.111
plover_spw-eco,period_ns,1.111
plover_spw-eco,power_mw,66.281
plover_spw-eco,setup_slack_ns,0.014278
plover_spw-eco,synth_cells,37730
plover_spw-eco,timed_endpoints,71467
plover_spw-eco,wire_length_um,388497
plover_spw-metal,bench_idle_end_ns,7455.92
plover_spw-metal,bench_idle_start_ns,3011.92
plover_spw-metal,bench_page_cycles,1271
plover_spw-metal,bench_peak_end_ns,16689.4
plover_spw-metal,bench_peak_start_ns,10321.2
plover_spw-metal,bench_quarter_end_ns,20899
plover_spw-metal,bench_quarter_start_ns,1816.38
plover_spw-metal,cell_area_um2,7179.7
plover_spw-metal,core_area_um2,34145.2
plover_spw-metal,die_area_um2,35792.6
plover_spw-metal,excepted_endpoints,1776
plover_spw-metal,exceptions,30
plover_spw-metal,hold_slack_ns,0.013935
plover_spw-metal,max_delays_ns,9.111
plover_spw-metal,period_ns,1.111
plover_spw-metal,power_mw,66.2842
plover_spw-metal,setup_slack_ns,0.01433
plover_spw-metal,synth_cells,37706
plover_spw-metal,timed_endpoints,71474
plover_spw-metal,wire_length_um,389337
plover_spw-power,bench_idle_end_ns,7455.92
plover_spw-power,bench_idle_start_ns,3011.92
plover_spw-power,bench_page_cycles,1271
plover_spw-power,bench_peak_end_ns,16028.4
plover_spw-power,bench_peak_start_ns,10321.2
plover_spw-power,bench_quarter_end_ns,20899
plover_spw-power,bench_quarter_start_ns,1816.38
plover_spw-power,cell_area_um2,7512.91
plover_spw-power,core_area_um2,34145.2
plover_spw-power,die_area_um2,35792.6
plover_spw-power,excepted_endpoints,1782
plover_spw-power,exceptions,29
plover_spw-power,hold_slack_ns,0.015831
plover_spw-power,max_delays_ns,9.111
plover_spw-power,period_ns,1.111
plover_spw-power,power_mw,62.2288
plover_spw-power,setup_slack_ns,0.011715
plover_spw-power,synth_cells,39990
plover_spw-power,timed_endpoints,72157
plover_spw-power,wire_length_um,407398
plover_spw-spares,bench_idle_end_ns,7455.92
plover_spw-spares,bench_idle_start_ns,3011.92
plover_spw-spares,bench_page_cycles,1271
plover_spw-spares,bench_peak_end_ns,16689.4
plover_spw-spares,bench_peak_start_ns,10321.2
plover_spw-spares,bench_quarter_end_ns,20899
plover_spw-spares,bench_quarter_start_ns,1816.38
plover_spw-spares,cell_area_um2,7179.7
plover_spw-spares,core_area_um2,34145.2
plover_spw-spares,die_area_um2,35792.6
plover_spw-spares,excepted_endpoints,1770
plover_spw-spares,exceptions,30
plover_spw-spares,hold_slack_ns,0.014422
plover_spw-spares,max_delays_ns,9.111
plover_spw-spares,period_ns,1.111
plover_spw-spares,power_mw,66.2822
plover_spw-spares,setup_slack_ns,0.014317
plover_spw-spares,synth_cells,37730
plover_spw-spares,timed_endpoints,71467
plover_spw-spares,wire_length_um,388868
