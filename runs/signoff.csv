name,figure,value
jiuhua_rx,bench_codeword_cycles,2784
jiuhua_rx,cell_area_um2,2.19324e+06
jiuhua_rx,core_area_um2,5.56687e+06
jiuhua_rx,die_area_um2,5.64037e+06
jiuhua_rx,excepted_endpoints,17366
jiuhua_rx,exceptions,16
jiuhua_rx,hold_slack_ns,0.077303
jiuhua_rx,max_delays_ns,8.5
jiuhua_rx,period_ns,8.51
jiuhua_rx,power_mw,41.0211
jiuhua_rx,setup_slack_ns,0.793719
jiuhua_rx,synth_cells,89434
jiuhua_rx,timed_endpoints,100686
jiuhua_rx,wire_length_um,6.30496e+06
jiuhua_rx_b1,bench_codeword_cycles,2784
jiuhua_rx_b1,cell_area_um2,2.19324e+06
jiuhua_rx_b1,core_area_um2,5.56687e+06
jiuhua_rx_b1,die_area_um2,5.64037e+06
jiuhua_rx_b1,excepted_endpoints,17368
jiuhua_rx_b1,exceptions,16
jiuhua_rx_b1,hold_slack_ns,0.077298
jiuhua_rx_b1,max_delays_ns,8.5
jiuhua_rx_b1,period_ns,8.51
jiuhua_rx_b1,power_mw,41.1384
jiuhua_rx_b1,setup_slack_ns,0.793719
jiuhua_rx_b1,synth_cells,89512
jiuhua_rx_b1,timed_endpoints,100690
jiuhua_rx_b1,wire_length_um,6.30665e+06
jiuhua_rx_compact,bench_codeword_cycles,2784
jiuhua_rx_compact,cell_area_um2,1.74562e+06
jiuhua_rx_compact,core_area_um2,4.35021e+06
jiuhua_rx_compact,die_area_um2,4.41523e+06
jiuhua_rx_compact,excepted_endpoints,8868
jiuhua_rx_compact,exceptions,16
jiuhua_rx_compact,hold_slack_ns,0.083387
jiuhua_rx_compact,max_delays_ns,8.5
jiuhua_rx_compact,period_ns,8.51
jiuhua_rx_compact,power_mw,37.1324
jiuhua_rx_compact,setup_slack_ns,0.748845
jiuhua_rx_compact,synth_cells,72409
jiuhua_rx_compact,timed_endpoints,74606
jiuhua_rx_compact,wire_length_um,5.04806e+06
jiuhua_rx_compact_b1,bench_codeword_cycles,2784
jiuhua_rx_compact_b1,cell_area_um2,1.74562e+06
jiuhua_rx_compact_b1,core_area_um2,4.35021e+06
jiuhua_rx_compact_b1,die_area_um2,4.41523e+06
jiuhua_rx_compact_b1,excepted_endpoints,8870
jiuhua_rx_compact_b1,exceptions,16
jiuhua_rx_compact_b1,hold_slack_ns,0.083387
jiuhua_rx_compact_b1,max_delays_ns,8.5
jiuhua_rx_compact_b1,period_ns,8.51
jiuhua_rx_compact_b1,power_mw,38.0526
jiuhua_rx_compact_b1,setup_slack_ns,0.748845
jiuhua_rx_compact_b1,synth_cells,72369
jiuhua_rx_compact_b1,timed_endpoints,74610
jiuhua_rx_compact_b1,wire_length_um,5.04927e+06
