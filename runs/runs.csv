run,commit,variant,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,record
001,c14f089,-,synthesis L=2,-288,-98519,,,,8881,,001_first_synthesis.rst
