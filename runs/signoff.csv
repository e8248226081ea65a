name,figure,value
flumendosa,bench_row_latency_cycles,12
flumendosa,bench_rows_per_kcycle,984
flumendosa,bench_stg_read_latency_cycles,5
flumendosa,cell_area_um2,12099.8
flumendosa,core_area_um2,35283.6
flumendosa,die_area_um2,36970.2
flumendosa,excepted_endpoints,200
flumendosa,exceptions,16
flumendosa,hold_slack_ns,0.000324
flumendosa,max_delays_ns,11
flumendosa,period_ns,1
flumendosa,power_mw,121.832
flumendosa,setup_slack_ns,0.013405
flumendosa,synth_cells,68756
flumendosa,timed_endpoints,64066
flumendosa,wire_length_um,772728
