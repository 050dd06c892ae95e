# A Gray bus that report_gray.tcl must reject: bit 1 of lane 2's read pointer has lost its first stage

set stage [sta::sta_to_db_inst [get_cells {g_lane[2].u_elastic.u_rd_ptr_sync.stage1[1]*}]]
$stage rename spare_flop
