name,figure,value
dqe_channel,bench_page_cycles,32
dqe_channel,cell_area_um2,5824.43
dqe_channel,core_area_um2,9255.38
dqe_channel,die_area_um2,9681.82
dqe_channel,excepted_endpoints,1564
dqe_channel,exceptions,21
dqe_channel,hold_slack_ns,0.010272
dqe_channel,max_delays_ns,12.191
dqe_channel,multicycles,-1
dqe_channel,period_ns,0.941
dqe_channel,power_mw,9.93639
dqe_channel,setup_slack_ns,0.012888
dqe_channel,synth_cells,23226
dqe_channel,timed_endpoints,43884
dqe_channel,wire_length_um,190319
yarrow_dqe,bench_page_cycles,32
yarrow_dqe,cell_area_um2,6819.17
yarrow_dqe,core_area_um2,109197
yarrow_dqe,die_area_um2,112266
yarrow_dqe,excepted_endpoints,592
yarrow_dqe,exceptions,7
yarrow_dqe,hold_slack_ns,0.007606
yarrow_dqe,max_delays_ns,12.191
yarrow_dqe,multicycles,-1
yarrow_dqe,period_ns,0.941
yarrow_dqe,power_mw,159.891
yarrow_dqe,setup_slack_ns,0.022819
yarrow_dqe,synth_cells,28853
yarrow_dqe,timed_endpoints,39616
yarrow_dqe,wire_length_um,668257
yarrow_dqe_eco,bench_page_cycles,32
yarrow_dqe_eco,cell_area_um2,6854.29
yarrow_dqe_eco,core_area_um2,112659
yarrow_dqe_eco,die_area_um2,115793
yarrow_dqe_eco,excepted_endpoints,576
yarrow_dqe_eco,exceptions,7
yarrow_dqe_eco,hold_slack_ns,0.009027
yarrow_dqe_eco,max_delays_ns,12.191
yarrow_dqe_eco,multicycles,-1
yarrow_dqe_eco,period_ns,0.941
yarrow_dqe_eco,power_mw,163.165
yarrow_dqe_eco,setup_slack_ns,0.008063
yarrow_dqe_eco,synth_cells,30098
yarrow_dqe_eco,timed_endpoints,39553
yarrow_dqe_eco,wire_length_um,710112
