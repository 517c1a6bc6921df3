name,figure,value
monreale_dmc,bench_latency_cycles,12
monreale_dmc,bench_mpixels_per_s,212.09
monreale_dmc,cell_area_um2,725045
monreale_dmc,core_area_um2,2.66724e+06
monreale_dmc,die_area_um2,2.73884e+06
monreale_dmc,excepted_endpoints,18
monreale_dmc,exceptions,10
monreale_dmc,hold_slack_ns,0.03348
monreale_dmc,max_delays_ns,4
monreale_dmc,period_ns,9.43
monreale_dmc,power_mw,18.2151
monreale_dmc,setup_slack_ns,0.940535
monreale_dmc,synth_cells,36966
monreale_dmc,timed_endpoints,29681
monreale_dmc,wire_length_um,2.5743e+06
monreale_dmc_120,bench_latency_cycles,12
monreale_dmc_120,bench_mpixels_per_s,240.01
monreale_dmc_120,cell_area_um2,729030
monreale_dmc_120,core_area_um2,2.66724e+06
monreale_dmc_120,die_area_um2,2.73884e+06
monreale_dmc_120,excepted_endpoints,18
monreale_dmc_120,exceptions,10
monreale_dmc_120,hold_slack_ns,0.031864
monreale_dmc_120,max_delays_ns,4
monreale_dmc_120,period_ns,8.333
monreale_dmc_120,power_mw,20.9584
monreale_dmc_120,setup_slack_ns,0.220251
monreale_dmc_120,synth_cells,36966
monreale_dmc_120,timed_endpoints,29681
monreale_dmc_120,wire_length_um,2.82946e+06
monreale_dmc_120_density,bench_latency_cycles,12
monreale_dmc_120_density,bench_mpixels_per_s,240.01
monreale_dmc_120_density,cell_area_um2,729030
monreale_dmc_120_density,core_area_um2,2.66724e+06
monreale_dmc_120_density,die_area_um2,2.73884e+06
monreale_dmc_120_density,excepted_endpoints,18
monreale_dmc_120_density,exceptions,10
monreale_dmc_120_density,hold_slack_ns,0.031864
monreale_dmc_120_density,max_delays_ns,4
monreale_dmc_120_density,period_ns,8.333
monreale_dmc_120_density,power_mw,20.9584
monreale_dmc_120_density,setup_slack_ns,0.220251
monreale_dmc_120_density,synth_cells,36966
monreale_dmc_120_density,timed_endpoints,29681
monreale_dmc_120_density,wire_length_um,2.82946e+06
monreale_dmc_1_3,bench_latency_cycles,12
monreale_dmc_1_3,bench_mpixels_per_s,212.09
monreale_dmc_1_3,cell_area_um2,725045
monreale_dmc_1_3,core_area_um2,2.66724e+06
monreale_dmc_1_3,die_area_um2,2.73884e+06
monreale_dmc_1_3,excepted_endpoints,8
monreale_dmc_1_3,exceptions,8
monreale_dmc_1_3,hold_slack_ns,0.029601
monreale_dmc_1_3,max_delays_ns,4
monreale_dmc_1_3,period_ns,9.43
monreale_dmc_1_3,power_mw,18.2125
monreale_dmc_1_3,setup_slack_ns,0.927091
monreale_dmc_1_3,synth_cells,37073
monreale_dmc_1_3,timed_endpoints,19783
monreale_dmc_1_3,wire_length_um,2.57037e+06
monreale_dmc_density,bench_latency_cycles,12
monreale_dmc_density,bench_mpixels_per_s,212.09
monreale_dmc_density,cell_area_um2,725045
monreale_dmc_density,core_area_um2,2.66724e+06
monreale_dmc_density,die_area_um2,2.73884e+06
monreale_dmc_density,excepted_endpoints,18
monreale_dmc_density,exceptions,10
monreale_dmc_density,hold_slack_ns,0.03348
monreale_dmc_density,max_delays_ns,4
monreale_dmc_density,period_ns,9.43
monreale_dmc_density,power_mw,18.2151
monreale_dmc_density,setup_slack_ns,0.940535
monreale_dmc_density,synth_cells,36966
monreale_dmc_density,timed_endpoints,29681
monreale_dmc_density,wire_length_um,2.5743e+06
