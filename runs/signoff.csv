name,figure,value
esino_iommu,bench_hit_bound_link_cycles_per_request,2
esino_iommu,bench_link_cycles_per_request,2
esino_iommu,bench_mixed_link_cycles_per_request,21.467
esino_iommu,cell_area_um2,1.20397e+06
esino_iommu,core_area_um2,3.6022e+06
esino_iommu,die_area_um2,7.31585e+06
esino_iommu,excepted_endpoints,1524
esino_iommu,exceptions,27
esino_iommu,hold_slack_ns,0.07345
esino_iommu,max_delays_ns,7
esino_iommu,multicycles,3
esino_iommu,period_ns,7.142
esino_iommu,power_mw,123.411
esino_iommu,setup_slack_ns,0.030792
esino_iommu,synth_cells,40034
esino_iommu,timed_endpoints,74519
esino_iommu,wire_length_um,4.6435e+06
