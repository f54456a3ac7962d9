# Timing views at the slow corner

read_liberty $::env(STDCELL_SLOW_LIB)
read_liberty $::env(IO_SLOW_LIB)
foreach lib $::env(SRAM_SLOW_LIBS) {
    read_liberty $lib
}
