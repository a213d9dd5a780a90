# Global placement, timing driven, then scan stitching by location

source [file dirname [info script]]/setup.tcl
load_design $flow_dir/2_floorplan.odb
read_constraints

# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps a site clear on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The drivers of the SRAM address and mask pins go in first, fixed beside the pins (sram_pins.tcl).
source [file dirname [info script]]/sram_pins.tcl
insert_sram_pin_drivers

# The logic fills about a quarter of the free rows. At a target density of 0.60 it packed into one
# block west of the middle tier, and global routing overflowed by 21,000 there, so the target is
# lowered to spread it over the logic region and the channel ends. Global route still overflowed
# by 101 around the arbiter's window entries, so the placer also inflates cells by its own
# congestion estimate, which brought the overflow to 71.
global_placement -timing_driven -routability_driven -density 0.45

source [file dirname [info script]]/scan_stitch.tcl

global_connect
write_db $flow_dir/3_1_gplace.odb
