name,figure,value
psf_tile,bench_plane_cycles,8220
psf_tile,bench_workload_end_ns,21875.6
psf_tile,bench_workload_start_ns,6481.4
psf_tile,cell_area_um2,2271.62
psf_tile,core_area_um2,4318.84
psf_tile,die_area_um2,4624
psf_tile,excepted_endpoints,0
psf_tile,exceptions,3
psf_tile,hold_slack_ns,0.011205
psf_tile,period_ns,0.94118
psf_tile,power_mw,6.38337
psf_tile,setup_slack_ns,0.069509
psf_tile,synth_cells,13696
psf_tile,timed_endpoints,11213
psf_tile,wire_length_um,73143.5
psf_top,bench_plane_cycles,8220
psf_top,bench_workload_end_ns,21875.6
psf_top,bench_workload_start_ns,6481.4
psf_top,cell_area_um2,6063.17
psf_top,core_area_um2,111489
psf_top,die_area_um2,114989
psf_top,excepted_endpoints,300
psf_top,exceptions,9
psf_top,hold_slack_ns,0.000579
psf_top,max_delays_ns,10.9412
psf_top,multicycles,3
psf_top,period_ns,0.94118
psf_top,power_mw,201.686
psf_top,setup_slack_ns,-0.083039
psf_top,synth_cells,26621
psf_top,timed_endpoints,47855
psf_top,wire_length_um,1.1086e+06
