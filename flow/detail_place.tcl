# Detailed placement

set input 4_3_repair.odb
source flow/open.tcl
source flow/settings.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/4_4_detail_place.odb
