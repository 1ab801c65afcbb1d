run,name,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,cells
4,rtl-first-place,place,-24.0,-950.2,-2.7,0.099,n/a,12017.1,72825
5,rtl-port-path,place,-54.7,-3510.4,-2.7,0.100,n/a,11995.1,72875
6,snapshot-vt-kept,place,0.9,0.0,-2.7,0.100,n/a,12561.1,77749
7,snapshot-vt-repair,place,54.4,0.0,-2.7,0.100,n/a,12513.2,77876
8,snapshot-scan-tree,place,51.4,0.0,-2.7,0.099,n/a,12551.2,78134
