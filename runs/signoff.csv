name,figure,value
ahlen_vdec,bench_throughput_msps,216.006
ahlen_vdec,cell_area_um2,1.24463e+06
ahlen_vdec,core_area_um2,4.91342e+06
ahlen_vdec,die_area_um2,8.75168e+06
ahlen_vdec,excepted_endpoints,25946
ahlen_vdec,exceptions,38
ahlen_vdec,hold_slack_ns,0.032476
ahlen_vdec,max_delays_ns,87.036
ahlen_vdec,period_ns,9.259
ahlen_vdec,power_mw,122.015
ahlen_vdec,setup_slack_ns,0.43472
ahlen_vdec,synth_cells,57077
ahlen_vdec,timed_endpoints,90820
ahlen_vdec,wire_length_um,3.72858e+06
