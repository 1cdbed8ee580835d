name,figure,value
galingale_det,bench_segment_cycles,7045
galingale_det,cell_area_um2,5766.62
galingale_det,core_area_um2,22006.4
galingale_det,die_area_um2,23326
galingale_det,die_aspect_ratio,1.40042
galingale_det,excepted_endpoints,1038
galingale_det,exceptions,20
galingale_det,hold_slack_ns,0.016097
galingale_det,max_delays_ns,14.941
galingale_det,period_ns,0.941
galingale_det,power_mw,85.9846
galingale_det,setup_slack_ns,0.02867
galingale_det,synth_cells,30107
galingale_det,timed_endpoints,35956
galingale_det,wire_length_um,220236
galingale_det_c65,bench_segment_cycles,7045
galingale_det_c65,cell_area_um2,5844.96
galingale_det_c65,core_area_um2,18983.4
galingale_det_c65,die_area_um2,20210.4
galingale_det_c65,die_aspect_ratio,1.4
galingale_det_c65,excepted_endpoints,1038
galingale_det_c65,exceptions,20
galingale_det_c65,hold_slack_ns,0.013451
galingale_det_c65,max_delays_ns,14.941
galingale_det_c65,period_ns,0.941
galingale_det_c65,power_mw,86.6978
galingale_det_c65,setup_slack_ns,0.041762
galingale_det_c65,synth_cells,30053
galingale_det_c65,timed_endpoints,35956
galingale_det_c65,wire_length_um,277861
galingale_det_c65lp,bench_segment_cycles,7045
galingale_det_c65lp,cell_area_um2,5803.58
galingale_det_c65lp,core_area_um2,18983.4
galingale_det_c65lp,die_area_um2,20210.4
galingale_det_c65lp,die_aspect_ratio,1.4
galingale_det_c65lp,excepted_endpoints,1038
galingale_det_c65lp,exceptions,20
galingale_det_c65lp,hold_slack_ns,0.015993
galingale_det_c65lp,max_delays_ns,14.941
galingale_det_c65lp,period_ns,0.941
galingale_det_c65lp,power_mw,58.3694
galingale_det_c65lp,setup_slack_ns,0.041566
galingale_det_c65lp,std_cell_power_mw,19.8938
galingale_det_c65lp,synth_cells,30317
galingale_det_c65lp,timed_endpoints,35984
galingale_det_c65lp,wire_length_um,241818
galingale_det_c65st,bench_segment_cycles,7045
galingale_det_c65st,cell_area_um2,5772.88
galingale_det_c65st,core_area_um2,18983.4
galingale_det_c65st,die_area_um2,20210.4
galingale_det_c65st,die_aspect_ratio,1.4
galingale_det_c65st,excepted_endpoints,1038
galingale_det_c65st,exceptions,20
galingale_det_c65st,hold_slack_ns,0.016267
galingale_det_c65st,max_delays_ns,14.941
galingale_det_c65st,period_ns,0.941
galingale_det_c65st,power_mw,58.1166
galingale_det_c65st,setup_slack_ns,0.040328
galingale_det_c65st,std_cell_power_mw,19.6528
galingale_det_c65st,synth_cells,30480
galingale_det_c65st,timed_endpoints,35984
galingale_det_c65st,wire_length_um,243736
galingale_det_eco1,bench_segment_cycles,7045
galingale_det_eco1,cell_area_um2,5766.62
galingale_det_eco1,core_area_um2,22006.4
galingale_det_eco1,die_area_um2,23326
galingale_det_eco1,die_aspect_ratio,1.40042
galingale_det_eco1,excepted_endpoints,1038
galingale_det_eco1,exceptions,20
galingale_det_eco1,hold_slack_ns,0.016097
galingale_det_eco1,max_delays_ns,14.941
galingale_det_eco1,period_ns,0.941
galingale_det_eco1,power_mw,85.9982
galingale_det_eco1,setup_slack_ns,0.028668
galingale_det_eco1,synth_cells,30053
galingale_det_eco1,timed_endpoints,35956
galingale_det_eco1,wire_length_um,220823
galingale_det_g1250,bench_segment_cycles,7045
galingale_det_g1250,cell_area_um2,5811.4
galingale_det_g1250,core_area_um2,22006.4
galingale_det_g1250,die_area_um2,23326
galingale_det_g1250,die_aspect_ratio,1.40042
galingale_det_g1250,excepted_endpoints,1038
galingale_det_g1250,exceptions,20
galingale_det_g1250,hold_slack_ns,0.015173
galingale_det_g1250,max_delays_ns,14.8
galingale_det_g1250,period_ns,0.8
galingale_det_g1250,power_mw,100.856
galingale_det_g1250,segment_throughput_mbps,726.757
galingale_det_g1250,setup_slack_ns,0.024893
galingale_det_g1250,synth_cells,30580
galingale_det_g1250,timed_endpoints,35956
galingale_det_g1250,wire_length_um,218645
galingale_quad,bench_segment_cycles,7045
galingale_quad,cell_area_um2,965.065
galingale_quad,core_area_um2,97328.1
galingale_quad,die_area_um2,100369
galingale_quad,excepted_endpoints,489
galingale_quad,exceptions,14
galingale_quad,hold_slack_ns,0.010287
galingale_quad,max_delays_ns,14.941
galingale_quad,period_ns,0.941
galingale_quad,power_mw,234.586
galingale_quad,setup_slack_ns,0.011094
galingale_quad,synth_cells,3095
galingale_quad,timed_endpoints,5438
galingale_quad,wire_length_um,135301
galingale_quad_mid,bench_segment_cycles,7045
galingale_quad_mid,cell_area_um2,909.617
galingale_quad_mid,core_area_um2,97328.1
galingale_quad_mid,die_area_um2,100369
galingale_quad_mid,excepted_endpoints,489
galingale_quad_mid,exceptions,14
galingale_quad_mid,hold_slack_ns,0.006899
galingale_quad_mid,max_delays_ns,14.941
galingale_quad_mid,period_ns,0.941
galingale_quad_mid,power_mw,234.615
galingale_quad_mid,setup_slack_ns,0.023
galingale_quad_mid,synth_cells,3095
galingale_quad_mid,timed_endpoints,5438
galingale_quad_mid,wire_length_um,134158
galingale_quad_st,bench_segment_cycles,7045
galingale_quad_st,cell_area_um2,903.216
galingale_quad_st,core_area_um2,97328.1
galingale_quad_st,die_area_um2,100369
galingale_quad_st,excepted_endpoints,523
galingale_quad_st,exceptions,14
galingale_quad_st,hold_slack_ns,0.009113
galingale_quad_st,max_delays_ns,14.941
galingale_quad_st,period_ns,0.941
galingale_quad_st,power_mw,233.487
galingale_quad_st,setup_slack_ns,0.058444
galingale_quad_st,synth_cells,3134
galingale_quad_st,timed_endpoints,5471
galingale_quad_st,wire_length_um,129119
