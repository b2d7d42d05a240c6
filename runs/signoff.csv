name,figure,value
dqe_channel,bench_page_cycles,32
dqe_channel,cell_area_um2,6015.78
dqe_channel,core_area_um2,9544.07
dqe_channel,die_area_um2,9978.2
dqe_channel,excepted_endpoints,1544
dqe_channel,exceptions,21
dqe_channel,hold_slack_ns,0.010594
dqe_channel,max_delays_ns,12.191
dqe_channel,multicycles,-1
dqe_channel,period_ns,0.941
dqe_channel,power_mw,10.4756
dqe_channel,setup_slack_ns,0.013047
dqe_channel,synth_cells,25490
dqe_channel,timed_endpoints,42596
dqe_channel,wire_length_um,209153
yarrow_dqe,bench_page_cycles,32
yarrow_dqe,cell_area_um2,6572.11
yarrow_dqe,core_area_um2,112659
yarrow_dqe,die_area_um2,115793
yarrow_dqe,excepted_endpoints,576
yarrow_dqe,exceptions,7
yarrow_dqe,hold_slack_ns,0.007224
yarrow_dqe,max_delays_ns,12.191
yarrow_dqe,multicycles,-1
yarrow_dqe,period_ns,0.941
yarrow_dqe,power_mw,159.336
yarrow_dqe,setup_slack_ns,0.017438
yarrow_dqe,synth_cells,26507
yarrow_dqe,timed_endpoints,36011
yarrow_dqe,wire_length_um,668895
