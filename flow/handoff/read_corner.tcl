# Timing views of one corner, as the sign-off reads them

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
