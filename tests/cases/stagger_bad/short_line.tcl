# Group 1 takes its delayed clock after four cells of the line instead of sixteen
set mux [$block findInst {u_core.u_clocks.u_mux_group1.u_cell}]
set tap [[[$block findInst {u_core.u_clocks.u_delay_group1.stage\[3\].u_cell}] findITerm X] getNet]
$mux setDoNotTouch 0
$tap setDoNotTouch 0
set delayed [$mux findITerm A1]
[$delayed getNet] setDoNotTouch 0
$delayed disconnect
$delayed connect $tap
