run,date,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
R01,2026-12-25,tve_slice,e0bede0,place,13.8,0,-40.3,n/a,n/a,23514,55100,first full-size synthesis and placement; ideal clock; hold misses at memory inputs left for the tree
R02,2026-12-25,tve_top,bef44d9,place,-10.2,-33.2,24.0,n/a,n/a,150502,56043,first top placement with the placed slice's views; ingress queue read and release head read are the long paths
