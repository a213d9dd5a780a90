name,figure,value
napoli_wde,bench_data_latency_cycles,6
napoli_wde,bench_payload_mbps,4934
napoli_wde,bench_pdu8k_cycles,1031
napoli_wde,cell_area_um2,1.03546e+06
napoli_wde,core_area_um2,6.29453e+06
napoli_wde,die_area_um2,6.44113e+06
napoli_wde,excepted_endpoints,4272
napoli_wde,exceptions,8
napoli_wde,hold_slack_ns,0.050945
napoli_wde,max_delays_ns,12.8
napoli_wde,period_ns,12.8
napoli_wde,power_mw,135.702
napoli_wde,setup_slack_ns,0.096195
napoli_wde,synth_cells,91788
napoli_wde,timed_endpoints,74688
napoli_wde,wire_length_um,7.08928e+06
