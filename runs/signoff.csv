name,figure,value
ctc_tile,bench_macs_per_cycle,32
ctc_tile,cell_area_um2,3644.56
ctc_tile,core_area_um2,5821.98
ctc_tile,die_area_um2,5909.3
ctc_tile,excepted_endpoints,0
ctc_tile,exceptions,2
ctc_tile,hold_slack_ns,0.008375
ctc_tile,period_ns,1.176
ctc_tile,power_mw,7.51336
ctc_tile,setup_slack_ns,0.015357
ctc_tile,synth_cells,26834
ctc_tile,timed_endpoints,9888
ctc_tile,wire_length_um,95655.8
ctc_top,bench_macs_per_cycle,32
ctc_top,cell_area_um2,4473.89
ctc_top,core_area_um2,108461
ctc_top,die_area_um2,108873
ctc_top,excepted_endpoints,256
ctc_top,exceptions,14
ctc_top,hold_slack_ns,-0.012411
ctc_top,max_delays_ns,1.176
ctc_top,period_ns,1.176
ctc_top,power_mw,127.691
ctc_top,setup_slack_ns,-0.004361
ctc_top,synth_cells,19525
ctc_top,timed_endpoints,21968
ctc_top,wire_length_um,527754
