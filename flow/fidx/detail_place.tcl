source flow/fidx/settings.tcl
source flow/common/load.tcl

open_stage 3_3_resize

detailed_placement
optimize_mirroring
check_placement -verbose

close_stage 3_4_detail_place
