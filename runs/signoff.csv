name,figure,value
esino_iommu,bench_hit_bound_link_cycles_per_request,2
esino_iommu,bench_link_cycles_per_request,2
esino_iommu,bench_mixed_link_cycles_per_request,21.467
esino_iommu,cell_area_um2,1.21906e+06
esino_iommu,core_area_um2,3.6022e+06
esino_iommu,die_area_um2,7.31585e+06
esino_iommu,excepted_endpoints,1524
esino_iommu,exceptions,27
esino_iommu,hold_slack_ns,0.087135
esino_iommu,max_delays_ns,7
esino_iommu,multicycles,3
esino_iommu,period_ns,7.142
esino_iommu,power_mw,125.213
esino_iommu,setup_slack_ns,0.565859
esino_iommu,synth_cells,40013
esino_iommu,timed_endpoints,74519
esino_iommu,wire_length_um,4.76524e+06
esino_iommu_c,bench_hit_bound_link_cycles_per_request,2
esino_iommu_c,bench_link_cycles_per_request,2
esino_iommu_c,bench_mixed_link_cycles_per_request,23.145
esino_iommu_c,cell_area_um2,1.24989e+06
esino_iommu_c,core_area_um2,2.70807e+06
esino_iommu_c,die_area_um2,6.01347e+06
esino_iommu_c,excepted_endpoints,1524
esino_iommu_c,exceptions,28
esino_iommu_c,hold_slack_ns,0.079945
esino_iommu_c,max_delays_ns,7
esino_iommu_c,multicycles,3
esino_iommu_c,period_ns,7.142
esino_iommu_c,power_mw,126.236
esino_iommu_c,setup_slack_ns,0.166558
esino_iommu_c,synth_cells,40138
esino_iommu_c,timed_endpoints,74519
esino_iommu_c,wire_length_um,4.84692e+06
esino_iommu_eco,bench_hit_bound_link_cycles_per_request,2
esino_iommu_eco,bench_link_cycles_per_request,2
esino_iommu_eco,bench_mixed_link_cycles_per_request,21.467
esino_iommu_eco,cell_area_um2,1.21906e+06
esino_iommu_eco,core_area_um2,3.6022e+06
esino_iommu_eco,die_area_um2,7.31585e+06
esino_iommu_eco,excepted_endpoints,1524
esino_iommu_eco,exceptions,27
esino_iommu_eco,hold_slack_ns,0.087135
esino_iommu_eco,max_delays_ns,7
esino_iommu_eco,multicycles,3
esino_iommu_eco,period_ns,7.142
esino_iommu_eco,power_mw,125.216
esino_iommu_eco,setup_slack_ns,0.565887
esino_iommu_eco,synth_cells,40005
esino_iommu_eco,timed_endpoints,74519
esino_iommu_eco,wire_length_um,4.76772e+06
esino_iommu_r12,bench_hit_bound_link_cycles_per_request,2
esino_iommu_r12,bench_link_cycles_per_request,2
esino_iommu_r12,bench_mixed_link_cycles_per_request,21.467
esino_iommu_r12,cell_area_um2,1.24603e+06
esino_iommu_r12,core_area_um2,3.6022e+06
esino_iommu_r12,die_area_um2,7.31585e+06
esino_iommu_r12,excepted_endpoints,1524
esino_iommu_r12,exceptions,28
esino_iommu_r12,hold_slack_ns,0.061453
esino_iommu_r12,max_delays_ns,7
esino_iommu_r12,multicycles,3
esino_iommu_r12,period_ns,7.142
esino_iommu_r12,power_mw,123.992
esino_iommu_r12,setup_slack_ns,0.528537
esino_iommu_r12,synth_cells,40068
esino_iommu_r12,timed_endpoints,74519
esino_iommu_r12,wire_length_um,4.82103e+06
