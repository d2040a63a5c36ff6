name,figure,value
jiuhua_rx,bench_codeword_cycles,2784
jiuhua_rx,cell_area_um2,1.79969e+06
jiuhua_rx,core_area_um2,5.56409e+06
jiuhua_rx,die_area_um2,5.63758e+06
jiuhua_rx,excepted_endpoints,8758
jiuhua_rx,exceptions,16
jiuhua_rx,hold_slack_ns,0.05652
jiuhua_rx,max_delays_ns,8.5
jiuhua_rx,period_ns,8.51
jiuhua_rx,power_mw,116.81
jiuhua_rx,setup_slack_ns,0.41249
jiuhua_rx,synth_cells,81542
jiuhua_rx,timed_endpoints,73704
jiuhua_rx,wire_length_um,5.07078e+06
