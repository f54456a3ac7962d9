# Timing views at the slow and fast corners

set slow_libs [list $::env(STDCELL_SLOW_LIB) $::env(IO_SLOW_LIB) {*}$::env(SRAM_SLOW_LIBS)]
set fast_libs [list $::env(STDCELL_FAST_LIB) $::env(IO_FAST_LIB) {*}$::env(SRAM_FAST_LIBS)]
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}

# One scene per mode and corner, defined ahead of the mode's constraints so that their port
# budgets see the mode's own clock arrivals
proc read_mode {mode} {
    global slow_libs fast_libs
    if {$mode ni [lmap known [get_modes] { get_name $known }]} {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    }
    read_sdc -mode $mode constraints/touladi_$mode.sdc
}
