run,level,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,cells,commit_or_date
rt_tile_place_1 run 1,rt_tile,4_place,-1.634,-1545.2,0.018,0,n/a,11876,92131,2026-12-20
rt_tile_place_1 run 2,rt_tile,4_place,-0.849,-1230.2,0.018,0,n/a,10559,75201,2026-12-20
rt_tile_place_1 run 3,rt_tile,4_place,-1.464,-570.5,0.018,0,n/a,8800,59656,2026-12-20
