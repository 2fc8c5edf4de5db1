# Libraries of each hand-off corner

set view_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# The kit characterises its SRAMs at -55 C for the fast corner.
array set io_corner {
    slow_1p08V_125C slow_1p08V_3p0V_125C
    typ_1p20V_25C typ_1p2V_3p3V_25C
    fast_1p32V_m40C fast_1p32V_3p6V_m40C
}
array set sram_corner {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
}

proc corner_libraries {corner} {
    global platform_dir sram_1024 sram_256 io_corner sram_corner
    if {![info exists io_corner($corner)]} {
        fail "unknown corner $corner"
    }
    set libs [list \
        $platform_dir/lib/sg13g2_stdcell_$corner.lib \
        $platform_dir/lib/sg13g2_io_$io_corner($corner).lib]
    foreach sram [list $sram_1024 $sram_256] {
        lappend libs $platform_dir/lib/${sram}_$sram_corner($corner).lib
    }
    return $libs
}
