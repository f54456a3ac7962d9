# Die, core, pads and SRAMs

source flow/settings.tcl
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
}
source flow/read_views.tcl
read_verilog $::env(SYNTH_NETLIST)
link_design touladi
read_sdc constraints/touladi_func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

foreach lib [[ord::get_db] getLibs] {
    set row_site [$lib findSite $site]
    if {$row_site ne "NULL"} {
        break
    }
}
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]

# Cell area by unit
set cell_area 0.0
set flop_count 0
set macros {}
dict set units other {0 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {![$master isCore]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match "sg13g2_dfrbp*" [$master getName]]} {
        incr flop_count
    }
    set unit other
    regexp {^u_core\.(u_[a-z_]+)} [$inst getName] -> unit
    lassign [expr {[dict exists $units $unit] ? [dict get $units $unit] : {0 0.0}}] count sum
    dict set units $unit [list [incr count] [expr {$sum + $area}]]
}
puts "Cells by unit"
puts [format "  %-14s %8s %12s" unit cells "area um2"]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count sum
    puts [format "  %-14s %8d %12.0f" $unit $count $sum]
}

# Scan flops are larger than the plain flops that synthesis leaves
set plain_flop [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set swap_growth [expr {[microns [[[ord::get_db] findMaster $scan_flop] getWidth]] - [microns [$plain_flop getWidth]]}]
set scan_area [expr {$cell_area + $flop_count * $swap_growth * [microns [$plain_flop getHeight]]}]

# SRAMs with their halos
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set width [expr {[microns [$master getWidth]] + 2 * $macro_halo}]
    set height [expr {[microns [$master getHeight]] + 2 * $macro_halo}]
    set macro_area [expr {$macro_area + $width * $height}]
}

# Core box: the L is three quarters of it
# The outline was derived once, from the netlist frozen with the RTL, and stays fixed since: a
# changed netlist moves the utilization, not the box. The derivation is printed beside it.
set free_area [expr {$scan_area / $target_utilization}]
set core_side_raw [expr {sqrt(($free_area + $macro_area) / 0.75)}]
set derived_rows [expr {int(ceil($core_side_raw / (2 * $row_height))) * 2}]
set derived_die [expr {ceil(max($derived_rows * $row_height + 2 * $pad_ring_depth, $pad_limited_die) / 10.0) * 10.0}]
set core_rows $fixed_core_rows
set core_side [expr {$core_rows * $row_height}]
set die_side $fixed_die_side
set utilization [expr {$scan_area / (0.75 * $core_side * $core_side - $macro_area)}]
set core_x0 [expr {floor(($die_side - $core_side) / 2 / $site_width) * $site_width}]
set core_y0 [expr {floor(($die_side - $core_side) / 2 / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + floor($core_side / $site_width) * $site_width}]
set core_y1 [expr {$core_y0 + $core_side}]
set core_xm [expr {$core_x0 + floor(($core_x1 - $core_x0) / 2 / $site_width) * $site_width}]
set core_ym [expr {$core_y0 + $core_rows / 2 * $row_height}]

puts "Floorplan derivation"
puts [format "  synthesized cell area     %10.0f um2 (%d flops)" $cell_area $flop_count]
puts [format "  after the scan swap       %10.0f um2" $scan_area]
puts [format "  free area at %.0f%%         %10.0f um2" [expr {100 * $target_utilization}] $free_area]
puts [format "  SRAMs with halos          %10.0f um2" $macro_area]
puts [format "  core box side, derived    %10.1f um (%.1f before snapping, %d rows)" \
    [expr {$derived_rows * $row_height}] $core_side_raw $derived_rows]
puts [format "  die side, derived         %10.1f um (core + 2 x %.0f, pad limit %.0f)" $derived_die $pad_ring_depth $pad_limited_die]
puts [format "  core box side, fixed      %10.1f um (%d rows)" $core_side $core_rows]
puts [format "  die side, fixed           %10.1f um" $die_side]
puts [format "  utilization of free area  %10.1f%% after the scan swap" [expr {100 * $utilization}]]
puts [format "  core box                  (%.2f %.2f) (%.2f %.2f), notch from (%.2f %.2f)" \
    $core_x0 $core_y0 $core_x1 $core_y1 $core_xm $core_ym]

initialize_floorplan -site $site -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Rows end at the notch
# The top row of the east arm ends there too: the grid generator draws the rail on the notch edge only
# as far as the shorter row above it, which would leave that row's east part unpowered.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < round($core_ym * $dbu)} {
        continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set origin [$row getOrigin]
    set sites [expr {round(($core_xm - $core_x0) / $site_width)}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$row_site getWidth]
}

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Empty quarter
# Nothing is placed or routed here: the next revision puts the coil front end in this quarter.
set notch [list $core_xm $core_ym $core_x1 $core_y1]
create_blockage -region $notch
# The routing blockage starts half a rail above the notch's south edge, whose rail feeds the east arm.
set tech [[ord::get_db] getTech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($core_xm * $dbu)}] [expr {round(($core_ym + $rail_width / 2) * $dbu)}] \
        [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
}

# Pad ring
# The pad LEF has no corner site, so one of the corner cell's size is made here.
make_fake_io_site -name $io_corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site $io_site -vertical_site $io_site -corner_site $io_corner_site -offset $io_offset

proc pad_instance {name} {
    set inst [[ord::get_db_block] findInst u_pad_$name]
    if {$inst eq "NULL"} {
        error "no pad u_pad_$name"
    }
    return $inst
}

# Pads are spread evenly over a stretch of their side
proc spread_pads {row names from to} {
    set pad_width 80.0
    set count [llength $names]
    set gap [expr {($to - $from - $count * $pad_width) / $count}]
    if {$gap < 0} {
        error "[llength $names] pads do not fit between $from and $to on $row"
    }
    set position [expr {$from + $gap / 2}]
    foreach name $names {
        pad_instance $name
        place_pad -row $row -location [expr {round($position)}] u_pad_$name
        set position [expr {$position + $pad_width + $gap}]
    }
}

set side_start [expr {$io_offset + $pad_depth}]
set side_end [expr {$die_side - $io_offset - $pad_depth}]
spread_pads IO_WEST $pads_west $side_start $side_end
spread_pads IO_SOUTH $pads_south $side_start $side_end

# North and east: signal and core supply pads face the arms, I/O supply pads the notch
foreach row {IO_NORTH IO_EAST} pads [list $pads_north $pads_east] middle [list $core_xm $core_ym] {
    set arm [lmap pad $pads { expr {$pad in $notch_pads ? [continue] : $pad} }]
    set beside [lmap pad $pads { expr {$pad in $notch_pads ? $pad : [continue]} }]
    spread_pads $row $arm $side_start $middle
    spread_pads $row $beside [expr {$middle + 60.0}] $side_end
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
place_bondpad -bond $bond_pad -offset [list 5.0 [expr {-$bond_pad_size}]] u_pad_*

# Port pins on Metal5
# A pad's pin reaches from Metal2 to TopMetal2, but signals stop at Metal5, so each port's pin is
# drawn on the Metal5 shape of its pad's pin. The bond pad placement leaves a TopMetal2 pin on
# every port, which goes first.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm pad]
    if {![string match u_pad_* [$inst getName]] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set bterms [[$iterm getNet] getBTerms]
    if {![llength $bterms]} {
        continue
    }
    foreach bpin [[lindex $bterms 0] getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne $metal5} {
                continue
            }
            set rect [$shape getBox]
            $transform apply $rect
            set bpin [odb::dbBPin_create [lindex $bterms 0]]
            odb::dbBox_create $bpin $metal5 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
            $bpin setPlacementStatus FIRM
        }
    }
}
remove_io_rows

# SRAMs by query
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one SRAM for $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_sram {pattern x y orient} {
    global site_width row_height
    set inst [find_macro $pattern]
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {round($y / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "  %-40s %-3s at (%.2f %.2f)" [$inst getName] $orient $x $y]
}

set wide_height [microns [[[find_macro {u_comb_x\.u_template}] getMaster] getHeight]]
set wide_width [microns [[[find_macro {u_comb_x\.u_template}] getMaster] getWidth]]
set history_height [microns [[[find_macro {u_mrc\.u_history_x}] getMaster] getHeight]]

# A comb cluster: template on top with its pins down, previous below with its pins up, the channel between
proc place_cluster {axis x top} {
    global wide_height comb_channel
    place_sram "u_comb_$axis\\.u_template" $x [expr {$top - $wide_height}] R0
    place_sram "u_comb_$axis\\.u_previous" $x [expr {$top - 2 * $wide_height - $comb_channel}] MX
}

puts "SRAMs"
set cluster_top [expr {$core_ym - $macro_halo}]
set cluster_bottom [expr {$cluster_top - 2 * $wide_height - $comb_channel}]
set history_top [expr {$cluster_bottom - 2 * $macro_halo}]

# X and Y along the inner edge of the east arm, their histories in a second row below.
# Macros sit flush with the core edge or with each other's halos: a strip of rows too narrow
# for a TopMetal1 strap would leave its rails unconnected.
set y_left [expr {$core_x1 - $wide_width}]
set x_left [expr {$y_left - 2 * $macro_halo - $wide_width}]
place_cluster x $x_left $cluster_top
place_cluster y $y_left $cluster_top
place_sram {u_mrc\.u_history_x} $x_left [expr {$history_top - $history_height}] R0
place_sram {u_mrc\.u_history_y} $y_left [expr {$history_top - $history_height}] R0

# Z along the inner edge of the north arm, at its top, with its history below
set z_left [expr {$core_xm - $macro_halo - $wide_width}]
set z_top [expr {$core_y1 - $macro_halo}]
place_cluster z $z_left $z_top
set z_bottom [expr {$z_top - 2 * $wide_height - $comb_channel}]
place_sram {u_mrc\.u_history_z} $z_left [expr {$z_bottom - 2 * $macro_halo - $history_height}] R0

# Symbol buffer at the south edge beside the register file, pins up
place_sram {u_symbols\.u_buffer} [expr {$core_x0 + ($core_xm - $core_x0) / 2}] [expr {$core_y0 + $macro_halo}] MX

# Halos
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set_routing_layers -signal $signal_layers

# Record of the derived floorplan for the checks
set record [open $::env(FLOW_DIR)/floorplan.txt w]
puts $record "die_side $die_side"
puts $record "core_box $core_x0 $core_y0 $core_x1 $core_y1"
puts $record "notch $notch"
puts $record "cell_area $cell_area"
puts $record "scan_area $scan_area"
puts $record "macro_area $macro_area"
close $record

write_db $::env(FLOORPLAN_DB)
write_def [file rootname $::env(FLOORPLAN_DB)].def
