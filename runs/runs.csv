run,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2
001_tile_standin,4ccf366,detail_place,-90.0,-9618.0,-1.0,,,1502
002_tile_first_rtl,4ccf366,detail_place,-150.7,-59081.1,-7.2,,,3935
003_tile_setup_repair,4ccf366,detail_place,-78.0,-37441.6,-7.2,,,
004_tile_rtl_update,120669a,detail_place,-15.0,-4328.7,-6.1,,,3491
005_tile_die_first,120669a,detail_place,-29.0,-5854.1,-6.3,1,,3458
006_tile_scan_enable,120669a,detail_place,27.3,0.0,-6.3,,,
007_tile_port_buffers,120669a,detail_place,37.5,0.0,5.4,0,,3404
008_tile_die_size,120669a,detail_place,13.0,0.0,5.7,0,,3409
009_tile_place_checks,120669a,global_place,,,,,,
010_tile_committed_rtl,1bac431,detail_place,34.1,0.0,5.1,0,,3406
011_top_grid,120669a,detail_place,86.8,0.0,-1.6,0,,468
012_top_crossings,120669a,synthesis,-19,,,,,
013_top_placement,ea36f49,detail_place,67.3,0.0,-6.6,0,,3205
014_top_tile_views,aa906c8,detail_place,44.9,0.0,-5.2,13,,3975
015_tile_route,aa906c8,final,29.7,0.0,5.5,0,0,3617
016_tile_signoff,e4b3706,signoff,33.5,0.0,4.5,0,0,3617
019_top_flat_timing,0c1edbf,flat_timing,29.7,0.0,7.9,,,
017_top_clock_tree,f4d57dd,final,51.5,0.0,11.4,0,0,4190.3
020_top_signoff,f4d57dd,signoff,58.2,0.0,6.6,0,0,4190.3
022_signoff_pass,d780958,signoff,58.2,0.0,6.6,0,0,4190
023_eco_stage,f03ac8e,eco,51.5,0.0,11.4,,0,4190.3
024_clean_signoff,09f3a8a,signoff,58.2,0.0,6.6,0,0,4190.3
025_release,9213fd8,signoff,58.2,0.0,6.6,0,0,4190.3
026_release,b8cedf5,signoff,58.2,0.0,6.6,0,0,4190.3
027_release,6fa7583,signoff,51.9,0.0,7.0,0,0,4192.9
028_grade_closure,85e283a,signoff,16.5,0.0,9.4,0,0,4217.1
029_release,cdf5f6a,signoff,16.5,0.0,9.4,0,0,4217.1
030_release,f597871,signoff,16.5,0.0,9.4,0,0,4217.1
031_release,74220ab,signoff,16.5,0.0,9.4,0,0,4217.1
032_reset_tie,aea5815,bench,16.5,0.0,9.4,0,0,4217.1
033_drop_fitting,8487ebc,ir,16.5,0.0,9.4,0,0,4217.1
034_release,1a26ed9,signoff,16.5,0.0,9.4,0,0,4217.1
035_spare_cells,90bf649,final,7.4,0.0,13.1,0,0,4469.6
036_grade_room,2de75c1,final,5.4,0.0,7.5,0,0,3639.0
037_release,8658d5c,signoff,10.0,0.0,4.9,0,0,3650.4
038_release,501e350,signoff,8.5,0.0,11.1,0,0,4485.5
039_release,c1c6161,signoff,12.1,0.0,9.6,0,0,4456.4
040_release,0ebf737,signoff,16.3,0.0,9.6,0,0,4479.3
