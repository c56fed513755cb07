name,figure,value
bru-base,bench_cycles,538486
bru-base,bench_ideal_cycles,538368
bru-base,cell_area_um2,15354.4
bru-base,core_area_um2,93665.2
bru-base,die_area_um2,95339.4
bru-base,excepted_endpoints,276
bru-base,exceptions,12
bru-base,hold_slack_ns,0.010413
bru-base,max_delays_ns,10.9
bru-base,period_ns,0.9
bru-base,power_mw,348.164
bru-base,setup_slack_ns,0.012431
bru-base,synth_cells,78080
bru-base,throughput_efficiency,0.999781
bru-base,timed_endpoints,88012
bru-base,wire_length_um,1.15076e+06
bru-north,bench_cycles,538486
bru-north,bench_ideal_cycles,538368
bru-north,cell_area_um2,15190
bru-north,core_area_um2,85184.4
bru-north,die_area_um2,86793
bru-north,excepted_endpoints,296
bru-north,exceptions,12
bru-north,hold_slack_ns,0.012547
bru-north,max_delays_ns,10.9
bru-north,period_ns,0.9
bru-north,power_mw,347.681
bru-north,setup_slack_ns,0.010693
bru-north,synth_cells,78080
bru-north,throughput_efficiency,0.999781
bru-north,timed_endpoints,88012
bru-north,wire_length_um,1.12469e+06
