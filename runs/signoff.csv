name,figure,value
ahlen_vdec,bench_throughput_msps,216.006
ahlen_vdec,cell_area_um2,1.22166e+06
ahlen_vdec,core_area_um2,4.91342e+06
ahlen_vdec,die_area_um2,8.75168e+06
ahlen_vdec,excepted_endpoints,25980
ahlen_vdec,exceptions,38
ahlen_vdec,hold_slack_ns,0.054523
ahlen_vdec,max_delays_ns,87.036
ahlen_vdec,period_ns,9.259
ahlen_vdec,power_mw,111.057
ahlen_vdec,setup_slack_ns,0.5539
ahlen_vdec,synth_cells,53997
ahlen_vdec,timed_endpoints,91267
ahlen_vdec,wire_length_um,3.63745e+06
