name,figure,value
esino_iommu,cell_area_um2,1.20426e+06
esino_iommu,core_area_um2,3.6022e+06
esino_iommu,die_area_um2,7.31585e+06
esino_iommu,hold_slack_ns,0.098447
esino_iommu,period_ns,7.142
esino_iommu,setup_slack_ns,-3.61063
