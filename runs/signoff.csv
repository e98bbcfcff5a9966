name,figure,value
bcr_engine,cell_area_um2,12336
bcr_engine,core_area_um2,40808.8
bcr_engine,die_area_um2,41710.9
bcr_engine,hold_slack_ns,0.005935
bcr_engine,period_ns,1
bcr_engine,power_mw,56.5637
bcr_engine,setup_slack_ns,0.036813
