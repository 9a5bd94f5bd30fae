name,figure,value
qbm_port,bench_cells_per_cycle,0.9998
qbm_port,bench_cycles,25662
qbm_port,bench_port_gbps,133.14
qbm_port,cell_area_um2,5481.69
qbm_port,core_area_um2,9761.31
qbm_port,die_area_um2,9856.08
qbm_port,excepted_endpoints,0
qbm_port,exceptions,2
qbm_port,hold_slack_ns,0.007455
qbm_port,period_ns,0.889
qbm_port,power_mw,2.83655
qbm_port,setup_slack_ns,0.004749
qbm_port,synth_cells,31201
qbm_port,timed_endpoints,40061
qbm_port,wire_length_um,335108
quillwort_bm,bench_cells_per_cycle,0.9998
quillwort_bm,bench_cycles,25662
quillwort_bm,bench_port_gbps,133.14
