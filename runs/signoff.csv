name,figure,value
bedale_ctp,bench_decision_interval_cycles,2
bedale_ctp,cell_area_um2,180046
bedale_ctp,core_area_um2,6.27875e+06
bedale_ctp,die_area_um2,6.39122e+06
bedale_ctp,excepted_endpoints,284
bedale_ctp,exceptions,14
bedale_ctp,hold_slack_ns,0.032862
bedale_ctp,max_delays_ns,18.475
bedale_ctp,period_ns,12.475
bedale_ctp,power_mw,97.4494
bedale_ctp,setup_slack_ns,1.64793
bedale_ctp,synth_cells,5902
bedale_ctp,timed_endpoints,15584
bedale_ctp,wire_length_um,1.78029e+06
ctp_partition,bench_decision_interval_cycles,2
ctp_partition,cell_area_um2,56107.6
ctp_partition,core_area_um2,105416
ctp_partition,die_area_um2,111629
ctp_partition,excepted_endpoints,0
ctp_partition,exceptions,3
ctp_partition,hold_slack_ns,0.17489
ctp_partition,period_ns,12.475
ctp_partition,power_mw,2.52059
ctp_partition,setup_slack_ns,2.04612
ctp_partition,synth_cells,3829
ctp_partition,timed_endpoints,4451
ctp_partition,wire_length_um,196356
