name,figure,value
ahlen_vdec,bench_throughput_msps,216.006
ahlen_vdec,cell_area_um2,1.22817e+06
ahlen_vdec,core_area_um2,4.91342e+06
ahlen_vdec,die_area_um2,8.75168e+06
ahlen_vdec,excepted_endpoints,25962
ahlen_vdec,exceptions,38
ahlen_vdec,hold_slack_ns,0.03512
ahlen_vdec,max_delays_ns,87.036
ahlen_vdec,period_ns,9.259
ahlen_vdec,power_mw,113.308
ahlen_vdec,setup_slack_ns,0.530568
ahlen_vdec,synth_cells,53847
ahlen_vdec,timed_endpoints,91170
ahlen_vdec,wire_length_um,3.67676e+06
