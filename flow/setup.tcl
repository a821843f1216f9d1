set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings.tcl
set_thread_count $::env(THREADS)

# LIBRARIES
# SS is the setup corner and FF the hold corner. The SRAM views are typical only and serve both.
set memories {fakeram_256x64 fakeregfile_32x46 fakeram7_128x64 fakeram7_256x32}
define_corners ss ff
foreach corner {ss ff} tag {SS FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach memory $memories {
        read_liberty -corner $corner $platform/lib/NLDM/$memory.lib
    }
}

# LAYOUT VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
    read_lef $platform/lef/$memory.lef
}

# CELL CHOICE
# The same bars as in synthesis. Scan flops come only from the swap after the floorplan. Clock gates are
# sized only among clock_gate_cells of the settings.
set dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
foreach library [get_libs *] {
    foreach cell [get_lib_cells -quiet [get_name $library]/ICG*] {
        if {[get_name $cell] ni $clock_gate_cells} {
            lappend dont_use [get_name $cell]
        }
    }
}
set dont_use [lsort -unique $dont_use]
