name,figure,value
dqe_channel,bench_page_cycles,32
dqe_channel,cell_area_um2,6047.24
dqe_channel,core_area_um2,9544.07
dqe_channel,die_area_um2,9978.2
dqe_channel,excepted_endpoints,1544
dqe_channel,exceptions,21
dqe_channel,hold_slack_ns,0.010272
dqe_channel,max_delays_ns,12.191
dqe_channel,multicycles,-1
dqe_channel,period_ns,0.941
dqe_channel,power_mw,10.7402
dqe_channel,setup_slack_ns,0.012888
dqe_channel,synth_cells,25719
dqe_channel,timed_endpoints,42728
dqe_channel,wire_length_um,211727
yarrow_dqe,bench_page_cycles,32
yarrow_dqe,cell_area_um2,6740.77
yarrow_dqe,core_area_um2,112659
yarrow_dqe,die_area_um2,115793
yarrow_dqe,excepted_endpoints,576
yarrow_dqe,exceptions,7
yarrow_dqe,hold_slack_ns,0.009038
yarrow_dqe,max_delays_ns,12.191
yarrow_dqe,multicycles,-1
yarrow_dqe,period_ns,0.941
yarrow_dqe,power_mw,162.863
yarrow_dqe,setup_slack_ns,0.008393
yarrow_dqe,synth_cells,28115
yarrow_dqe,timed_endpoints,39091
yarrow_dqe,wire_length_um,667619
