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
