source flow/setup.tcl
read_db build/flow/3_pdn.odb
read_sdc constraints/ppu_flow.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# FIRST PLACEMENT
# Wire length alone: the places only serve to stitch the scan chains, and the timed placement follows.
global_placement -density $place_density -skip_routability

write_db build/flow/4_1_global.odb
write_def build/flow/4_1_global.def
