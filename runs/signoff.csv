name,figure,value
asu_partition,bench_block_cycles,638
asu_partition,bench_hd64_block_cycles,327
asu_partition,bench_offset_block_cycles,746
asu_partition,cell_area_um2,11763.6
asu_partition,core_area_um2,25984.8
asu_partition,die_area_um2,27397.8
asu_partition,excepted_endpoints,0
asu_partition,exceptions,2
asu_partition,hold_slack_ns,0.007348
asu_partition,period_ns,1
asu_partition,power_mw,75.8832
asu_partition,setup_slack_ns,0.014498
asu_partition,synth_cells,79463
asu_partition,timed_endpoints,46090
asu_partition,wire_length_um,368233
asu_top,bench_block_cycles,638
asu_top,bench_hd64_block_cycles,327
asu_top,bench_offset_block_cycles,746
asu_top,cell_area_um2,8666.89
asu_top,core_area_um2,173037
asu_top,die_area_um2,173037
asu_top,excepted_endpoints,0
asu_top,exceptions,2
asu_top,hold_slack_ns,0.008483
asu_top,period_ns,1
asu_top,power_mw,328.996
asu_top,setup_slack_ns,0.010589
asu_top,synth_cells,45500
asu_top,timed_endpoints,36594
asu_top,wire_length_um,574703
