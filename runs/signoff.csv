name,figure,value
lpddr6_mc,bench_axi_peak_bytes_per_cycle,32
lpddr6_mc,bench_cycles,30048
lpddr6_mc,bench_peak_bytes_per_cycle,32
lpddr6_mc,bench_read_command_cycles,6
lpddr6_mc,bench_read_return_cycles,5
lpddr6_mc,bench_sustained_bytes_per_cycle,18.709
lpddr6_mc,bench_zeroed_write_bytes_per_cycle,24.717
lpddr6_mc,cell_area_um2,10647.1
lpddr6_mc,core_area_um2,26765.3
lpddr6_mc,die_area_um2,28512.9
lpddr6_mc,excepted_endpoints,12513
lpddr6_mc,exceptions,12
lpddr6_mc,hold_slack_ns,0.003139
lpddr6_mc,max_delays_ns,11.125
lpddr6_mc,period_ns,1.125
lpddr6_mc,power_mw,89.4738
lpddr6_mc,setup_slack_ns,0.029236
lpddr6_mc,synth_cells,63326
lpddr6_mc,timed_endpoints,50930
lpddr6_mc,wire_length_um,700750
lpddr6_mc_rev1,bench_axi_peak_bytes_per_cycle,32
lpddr6_mc_rev1,bench_cycles,30494
lpddr6_mc_rev1,bench_peak_bytes_per_cycle,32
lpddr6_mc_rev1,bench_read_command_cycles,6
lpddr6_mc_rev1,bench_read_return_cycles,5
lpddr6_mc_rev1,bench_sustained_bytes_per_cycle,18.436
lpddr6_mc_rev1,bench_zeroed_write_bytes_per_cycle,24.745
lpddr6_mc_rev1,cell_area_um2,10535.7
lpddr6_mc_rev1,core_area_um2,26765.3
lpddr6_mc_rev1,die_area_um2,28512.9
lpddr6_mc_rev1,excepted_endpoints,12355
lpddr6_mc_rev1,exceptions,12
lpddr6_mc_rev1,hold_slack_ns,0.002821
lpddr6_mc_rev1,max_delays_ns,11.125
lpddr6_mc_rev1,period_ns,1.125
lpddr6_mc_rev1,power_mw,89.3054
lpddr6_mc_rev1,setup_slack_ns,0.034666
lpddr6_mc_rev1,synth_cells,62743
lpddr6_mc_rev1,timed_endpoints,50459
lpddr6_mc_rev1,wire_length_um,726196
lpddr6_mc_short,bench_axi_peak_bytes_per_cycle,32
lpddr6_mc_short,bench_cycles,30048
lpddr6_mc_short,bench_peak_bytes_per_cycle,32
lpddr6_mc_short,bench_read_command_cycles,6
lpddr6_mc_short,bench_read_return_cycles,5
lpddr6_mc_short,bench_sustained_bytes_per_cycle,18.709
lpddr6_mc_short,bench_zeroed_write_bytes_per_cycle,24.717
lpddr6_mc_short,cell_area_um2,10641.1
lpddr6_mc_short,core_area_um2,24987.5
lpddr6_mc_short,die_area_um2,26724.6
lpddr6_mc_short,excepted_endpoints,12512
lpddr6_mc_short,exceptions,12
lpddr6_mc_short,hold_slack_ns,0.003534
lpddr6_mc_short,max_delays_ns,11.125
lpddr6_mc_short,period_ns,1.125
lpddr6_mc_short,power_mw,89.2968
lpddr6_mc_short,setup_slack_ns,0.032351
lpddr6_mc_short,synth_cells,63326
lpddr6_mc_short,timed_endpoints,50929
lpddr6_mc_short,wire_length_um,700476
lpddr6_mc_short_rev1,bench_axi_peak_bytes_per_cycle,32
lpddr6_mc_short_rev1,bench_cycles,30494
lpddr6_mc_short_rev1,bench_peak_bytes_per_cycle,32
lpddr6_mc_short_rev1,bench_read_command_cycles,6
lpddr6_mc_short_rev1,bench_read_return_cycles,5
lpddr6_mc_short_rev1,bench_sustained_bytes_per_cycle,18.436
lpddr6_mc_short_rev1,bench_zeroed_write_bytes_per_cycle,24.745
lpddr6_mc_short_rev1,cell_area_um2,10543.3
lpddr6_mc_short_rev1,core_area_um2,24987.5
lpddr6_mc_short_rev1,die_area_um2,26724.6
lpddr6_mc_short_rev1,excepted_endpoints,12356
lpddr6_mc_short_rev1,exceptions,12
lpddr6_mc_short_rev1,hold_slack_ns,0.002812
lpddr6_mc_short_rev1,max_delays_ns,11.125
lpddr6_mc_short_rev1,period_ns,1.125
lpddr6_mc_short_rev1,power_mw,89.351
lpddr6_mc_short_rev1,setup_slack_ns,0.041421
lpddr6_mc_short_rev1,synth_cells,62743
lpddr6_mc_short_rev1,timed_endpoints,50460
lpddr6_mc_short_rev1,wire_length_um,748535
