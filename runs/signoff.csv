name,figure,value
pricing_engine,bench_cycles_per_quote,11.419
pricing_engine,cell_area_um2,11542
pricing_engine,core_area_um2,32711.9
pricing_engine,die_area_um2,33509.3
pricing_engine,die_aspect,1.4
pricing_engine,excepted_endpoints,1442
pricing_engine,exceptions,8
pricing_engine,hold_slack_ns,0.002811
pricing_engine,max_delays_ns,0.97
pricing_engine,period_ns,0.97
pricing_engine,power_mw,44.8387
pricing_engine,setup_slack_ns,0.018835
pricing_engine,synth_cells,62119
pricing_engine,timed_endpoints,53050
pricing_engine,wire_length_um,472543
pricing_engine_compact,bench_cycles_per_quote,11.419
pricing_engine_compact,cell_area_um2,12025.3
pricing_engine_compact,core_area_um2,25325.7
pricing_engine_compact,die_area_um2,26027.9
pricing_engine_compact,die_aspect,1.4
pricing_engine_compact,excepted_endpoints,1442
pricing_engine_compact,exceptions,8
pricing_engine_compact,hold_slack_ns,0.001176
pricing_engine_compact,max_delays_ns,0.97
pricing_engine_compact,period_ns,0.97
pricing_engine_compact,power_mw,45.8533
pricing_engine_compact,setup_slack_ns,0.018618
pricing_engine_compact,synth_cells,62092
pricing_engine_compact,timed_endpoints,53542
pricing_engine_compact,wire_length_um,509896
pricing_engine_eco,bench_cycles_per_quote,11.419
pricing_engine_eco,cell_area_um2,11573.2
pricing_engine_eco,core_area_um2,32711.9
pricing_engine_eco,die_area_um2,33509.3
pricing_engine_eco,die_aspect,1.4
pricing_engine_eco,excepted_endpoints,1442
pricing_engine_eco,exceptions,8
pricing_engine_eco,hold_slack_ns,0.002824
pricing_engine_eco,max_delays_ns,0.97
pricing_engine_eco,period_ns,0.97
pricing_engine_eco,power_mw,44.7344
pricing_engine_eco,setup_slack_ns,0.018835
pricing_engine_eco,synth_cells,63087
pricing_engine_eco,timed_endpoints,53182
pricing_engine_eco,wire_length_um,477070
pricing_engine_fast,bench_cycles_per_quote,11.419
pricing_engine_fast,cell_area_um2,11880.8
pricing_engine_fast,core_area_um2,32711.9
pricing_engine_fast,die_area_um2,33509.3
pricing_engine_fast,die_aspect,1.4
pricing_engine_fast,excepted_endpoints,1440
pricing_engine_fast,exceptions,8
pricing_engine_fast,hold_slack_ns,0.004466
pricing_engine_fast,max_delays_ns,0.9
pricing_engine_fast,period_ns,0.9
pricing_engine_fast,power_mw,48.6817
pricing_engine_fast,quote_interval_ns,10.2771
pricing_engine_fast,setup_slack_ns,0.015859
pricing_engine_fast,synth_cells,59392
pricing_engine_fast,timed_endpoints,53598
pricing_engine_fast,wire_length_um,482664
pricing_engine_fast_metal,bench_cycles_per_quote,11.419
pricing_engine_fast_metal,cell_area_um2,11880.8
pricing_engine_fast_metal,core_area_um2,32711.9
pricing_engine_fast_metal,die_area_um2,33509.3
pricing_engine_fast_metal,die_aspect,1.4
pricing_engine_fast_metal,excepted_endpoints,1440
pricing_engine_fast_metal,exceptions,8
pricing_engine_fast_metal,hold_slack_ns,0.00472
pricing_engine_fast_metal,max_delays_ns,0.9
pricing_engine_fast_metal,period_ns,0.9
pricing_engine_fast_metal,power_mw,48.6351
pricing_engine_fast_metal,quote_interval_ns,10.2771
pricing_engine_fast_metal,setup_slack_ns,0.015859
pricing_engine_fast_metal,synth_cells,59702
pricing_engine_fast_metal,timed_endpoints,53598
pricing_engine_fast_metal,wire_length_um,482694
pricing_engine_low_power,bench_cycles_per_quote,11.419
pricing_engine_low_power,cell_area_um2,11642
pricing_engine_low_power,core_area_um2,25325.7
pricing_engine_low_power,die_area_um2,26027.9
pricing_engine_low_power,die_aspect,1.4
pricing_engine_low_power,excepted_endpoints,1440
pricing_engine_low_power,exceptions,8
pricing_engine_low_power,hold_slack_ns,0.011644
pricing_engine_low_power,max_delays_ns,0.97
pricing_engine_low_power,period_ns,0.97
pricing_engine_low_power,power_mw,45.3402
pricing_engine_low_power,setup_slack_ns,0.015322
pricing_engine_low_power,synth_cells,62092
pricing_engine_low_power,timed_endpoints,53542
pricing_engine_low_power,wire_length_um,496115
