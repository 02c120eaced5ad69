name,figure,value
ahlen_vdec,bench_throughput_msps,216.006
ahlen_vdec,cell_area_um2,1.29386e+06
ahlen_vdec,core_area_um2,4.98509e+06
ahlen_vdec,die_area_um2,8.84848e+06
ahlen_vdec,excepted_endpoints,26972
ahlen_vdec,exceptions,42
ahlen_vdec,hold_slack_ns,0.058956
ahlen_vdec,max_delays_ns,99.136
ahlen_vdec,period_ns,9.259
ahlen_vdec,power_mw,104.566
ahlen_vdec,setup_slack_ns,0.22575
ahlen_vdec,synth_cells,57611
ahlen_vdec,timed_endpoints,95016
ahlen_vdec,wire_length_um,3.89715e+06
