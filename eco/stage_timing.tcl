# Limiter loop stage timing

source flow/common.tcl
open_stage build/place/3_place.odb
estimate_parasitics -placement
source eco/stage_report.tcl
