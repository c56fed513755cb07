name,figure,value
bru-base,bench_cycles,538486
bru-base,bench_ideal_cycles,538368
bru-base,cell_area_um2,14538.2
bru-base,core_area_um2,93665.2
bru-base,die_area_um2,95339.4
bru-base,excepted_endpoints,192
bru-base,exceptions,12
bru-base,hold_slack_ns,0.01102
bru-base,max_delays_ns,10.9
bru-base,period_ns,0.9
bru-base,power_mw,195.259
bru-base,setup_slack_ns,0.005857
bru-base,synth_cells,75013
bru-base,throughput_efficiency,0.999781
bru-base,timed_endpoints,88120
bru-base,wire_length_um,1.10756e+06
bru-eco1-base,bench_cycles,538486
bru-eco1-base,bench_ideal_cycles,538368
bru-eco1-base,cell_area_um2,14543.4
bru-eco1-base,core_area_um2,93665.2
bru-eco1-base,die_area_um2,95339.4
bru-eco1-base,excepted_endpoints,194
bru-eco1-base,exceptions,12
bru-eco1-base,hold_slack_ns,0.011018
bru-eco1-base,max_delays_ns,10.9
bru-eco1-base,period_ns,0.9
bru-eco1-base,power_mw,195.255
bru-eco1-base,setup_slack_ns,0.005851
bru-eco1-base,synth_cells,76124
bru-eco1-base,throughput_efficiency,0.999781
bru-eco1-base,timed_endpoints,88132
bru-eco1-base,wire_length_um,1.1093e+06
bru-eco1-north,bench_cycles,538486
bru-eco1-north,bench_ideal_cycles,538368
bru-eco1-north,cell_area_um2,14435.2
bru-eco1-north,core_area_um2,85184.4
bru-eco1-north,die_area_um2,86793
bru-eco1-north,excepted_endpoints,202
bru-eco1-north,exceptions,12
bru-eco1-north,hold_slack_ns,0.009208
bru-eco1-north,max_delays_ns,10.9
bru-eco1-north,period_ns,0.9
bru-eco1-north,power_mw,194.519
bru-eco1-north,setup_slack_ns,0.01237
bru-eco1-north,synth_cells,76124
bru-eco1-north,throughput_efficiency,0.999781
bru-eco1-north,timed_endpoints,88132
bru-eco1-north,wire_length_um,1.07754e+06
bru-eco2-base,bench_cycles,538486
bru-eco2-base,bench_ideal_cycles,538368
bru-eco2-base,cell_area_um2,14944.1
bru-eco2-base,core_area_um2,93665.2
bru-eco2-base,die_area_um2,95339.4
bru-eco2-base,excepted_endpoints,188
bru-eco2-base,exceptions,12
bru-eco2-base,hold_slack_ns,0.010138
bru-eco2-base,max_delays_ns,10.9
bru-eco2-base,period_ns,0.9
bru-eco2-base,power_mw,194.941
bru-eco2-base,setup_slack_ns,0.013899
bru-eco2-base,synth_cells,76678
bru-eco2-base,throughput_efficiency,0.999781
bru-eco2-base,timed_endpoints,88374
bru-eco2-base,wire_length_um,1.12151e+06
bru-eco2-north,bench_cycles,538486
bru-eco2-north,bench_ideal_cycles,538368
bru-eco2-north,cell_area_um2,14891.6
bru-eco2-north,core_area_um2,85184.4
bru-eco2-north,die_area_um2,86793
bru-eco2-north,excepted_endpoints,200
bru-eco2-north,exceptions,12
bru-eco2-north,hold_slack_ns,0.011383
bru-eco2-north,max_delays_ns,10.9
bru-eco2-north,period_ns,0.9
bru-eco2-north,power_mw,194.907
bru-eco2-north,setup_slack_ns,0.005283
bru-eco2-north,synth_cells,76678
bru-eco2-north,throughput_efficiency,0.999781
bru-eco2-north,timed_endpoints,88374
bru-eco2-north,wire_length_um,1.09007e+06
bru-north,bench_cycles,538486
bru-north,bench_ideal_cycles,538368
bru-north,cell_area_um2,14430.1
bru-north,core_area_um2,85184.4
bru-north,die_area_um2,86793
bru-north,excepted_endpoints,200
bru-north,exceptions,12
bru-north,hold_slack_ns,0.009208
bru-north,max_delays_ns,10.9
bru-north,period_ns,0.9
bru-north,power_mw,194.521
bru-north,setup_slack_ns,0.01237
bru-north,synth_cells,75013
bru-north,throughput_efficiency,0.999781
bru-north,timed_endpoints,88120
bru-north,wire_length_um,1.07619e+06
bru-spares-base,bench_cycles,538486
bru-spares-base,bench_ideal_cycles,538368
bru-spares-base,cell_area_um2,14685.7
bru-spares-base,core_area_um2,93665.2
bru-spares-base,die_area_um2,95339.4
bru-spares-base,excepted_endpoints,194
bru-spares-base,exceptions,12
bru-spares-base,hold_slack_ns,0.011018
bru-spares-base,max_delays_ns,10.9
bru-spares-base,period_ns,0.9
bru-spares-base,power_mw,195.259
bru-spares-base,setup_slack_ns,0.005851
bru-spares-base,synth_cells,76124
bru-spares-base,throughput_efficiency,0.999781
bru-spares-base,timed_endpoints,88132
bru-spares-base,wire_length_um,1.10976e+06
bru-spares-north,bench_cycles,538486
bru-spares-north,bench_ideal_cycles,538368
bru-spares-north,cell_area_um2,14562.1
bru-spares-north,core_area_um2,85184.4
bru-spares-north,die_area_um2,86793
bru-spares-north,excepted_endpoints,202
bru-spares-north,exceptions,12
bru-spares-north,hold_slack_ns,0.009208
bru-spares-north,max_delays_ns,10.9
bru-spares-north,period_ns,0.9
bru-spares-north,power_mw,194.522
bru-spares-north,setup_slack_ns,0.01237
bru-spares-north,synth_cells,76124
bru-spares-north,throughput_efficiency,0.999781
bru-spares-north,timed_endpoints,88132
bru-spares-north,wire_length_um,1.07797e+06
