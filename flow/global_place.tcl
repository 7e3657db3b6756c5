source flow/common.tcl
open_design 3_scan

# GLOBAL PLACEMENT
# A first placement without the pins lets the pin placer order the south edge by where the logic lies.
set_placement_padding -global -left $place_pad_left -right $place_pad_right
global_placement -skip_io -density $place_density
source flow/pins.tcl
global_placement -timing_driven -routability_driven -density $place_density

# SPARE CELLS AND SCAN
# The stitch takes the spare flops into the chains with the others.
source flow/spares.tcl
source flow/scan_stitch.tcl

# LEGALIZATION
# The floorplan check reads this stage and holds cells out of the macro halos, which needs legal positions.
detailed_placement

report_design_area
save_stage 4_gplace
