# Fill of the rows beside the added cells

source eco/eco_common.tcl
open_eco_step 3_route

# Fill the sites that the added cells left free, with the release flow's fillers
set before [llength [$block getInsts]]
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
eco_record "fill: [expr {[llength [$block getInsts]] - $before}] fill cells added"
check_placement -verbose
save_step 4_fill
