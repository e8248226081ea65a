name,figure,value
flumendosa,bench_row_latency_cycles,12
flumendosa,bench_rows_per_kcycle,986
flumendosa,bench_stg_read_latency_cycles,5
flumendosa,cell_area_um2,12047.6
flumendosa,core_area_um2,35283.6
flumendosa,die_area_um2,36970.2
flumendosa,excepted_endpoints,30086
flumendosa,exceptions,16
flumendosa,hold_slack_ns,0.003477
flumendosa,max_delays_ns,16
flumendosa,period_ns,1
flumendosa,power_mw,125.411
flumendosa,setup_slack_ns,0.013707
flumendosa,synth_cells,68771
flumendosa,timed_endpoints,79026
flumendosa,wire_length_um,767836
