# Liberty views by corner and wire parasitics, for every OpenROAD stage

set kit $::env(KIT_DIR)
set platform $::env(PLATFORM_DIR)
set sram_macros {fakeram7_256x256 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64}

# The slow corner (SS, 0.63 V, 100 C) comes first and is the one that setup repair uses.
# The SRAMs have only a typical view. OpenSTA keeps a library name once, so the fast
# corner reads a copy of each view renamed with the suffix _fast.
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
    foreach vt [list $::env(PRIMARY_VT) $::env(OTHER_VT)] {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty -corner $corner [glob $kit/asap7sc7p5t_${group}_${vt}VT_${process}_*.lib]
        }
    }
    foreach macro $sram_macros {
        if {$corner eq "slow"} {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        } else {
            read_liberty -corner $corner $kit/${macro}_fast.lib
        }
    }
}

source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power-grid checks.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
