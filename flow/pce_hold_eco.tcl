# ============================================================================
# pce_hold_eco.tcl
# Block delay cells on thin hops into the lanes
# ============================================================================

source [file dirname [info script]]/common.tcl

# Flat timing reads a hop into a lane input worse than the block does on
# the lane's fast view. In R29 the block read +9.7 ps at FF on
# quad0_rd_data[335] into u_lane0 and flat timing -0.2 ps, and 6 other
# hops into u_lane0 and u_lane1 read 8.2 to 9.9 ps worse flat. Each lane
# input whose hold slack at FF is under the threshold below therefore gets
# one HB1 delay cell in front of its lane pin, on the routed block. The
# cell adds about 13 ps at FF and 25 ps at SS, where every lane input of
# R29 kept at least 107 ps of setup slack. A pin with less setup slack than
# the guard at SS keeps its hop as it is.
set step   $::env(HOLD_STEP)
set spef   $build_dir/reports/5_hold.spef
set list   $build_dir/reports/5_hold_pins.txt
set log    $build_dir/reports/5_hold.rpt
set hold_threshold 14.0
set setup_guard    40.0
set delay_master   HB1xp67_ASAP7_75t_R

proc log_line {text} {
    set file [open $::log a]
    puts $file $text
    close $file
    puts "hold eco: $text"
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it runs in a session whose
# database is never written.
if {$step eq "extract"} {
    file delete $log $list
    read_db $build_dir/5_swap.odb
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    exit
}

# ----------------------------------------------------------------------------
# Load, one corner, extracted parasitics
# ----------------------------------------------------------------------------

set corner [dict get {select FF guard SS insert FF} $step]
read_db $build_dir/5_swap.odb
set block [ord::get_db_block]
read_views [kit_flavours [db_cell_names]] $corner 0
read_spef $spef
set ::clock_tree_built 1
read_constraints

proc lane_inputs {} {
    set lanes [get_cells -filter "ref_name == $::lane_master"]
    return [get_pins -of_objects $lanes -filter "direction == input && name != clk"]
}

# ----------------------------------------------------------------------------
# Thin hops at FF
# ----------------------------------------------------------------------------

if {$step eq "select"} {
    set stream [open $list w]
    set count 0
    foreach end [find_timing_paths -path_delay min -to [lane_inputs] -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max $hold_threshold] {
        puts $stream [format "%s %.2f" [get_full_name [$end pin]] [get_property $end slack]]
        incr count
    }
    close $stream
    log_line [format "lane inputs under %.1f ps of hold slack at FF: %d" $hold_threshold $count]
    exit
}

# ----------------------------------------------------------------------------
# Setup guard at SS
# ----------------------------------------------------------------------------

set stream [open $list]
set chosen [split [string trim [read $stream]] \n]
close $stream

if {$step eq "guard"} {
    set kept {}
    foreach line $chosen {
        if {$line eq ""} continue
        lassign $line name hold
        set path [lindex [find_timing_paths -path_delay max -to [get_pins $name]] 0]
        if {$path eq ""} { error "no setup path to $name" }
        set setup [get_property $path slack]
        if {$setup < $setup_guard} {
            log_line [format "%s: hold %.2f ps, setup %.2f ps at SS, left as it is" $name $hold $setup]
            continue
        }
        lappend kept [format "%s %.2f %.2f" $name $hold $setup]
    }
    set stream [open $list w]
    puts $stream [join $kept \n]
    close $stream
    log_line "lane inputs that take a delay cell: [llength $kept]"
    exit
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------

# Each cell is created at its hop's driver and drives the lane pin alone,
# and only the new cells are legalized. The incremental global route
# starts first, because it routes only the nets that change after it.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M5-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.10
global_route -start_incremental -allow_congestion

set db [ord::get_db]
set master [$db findMaster $delay_master]
if {$master eq "NULL"} { error "$delay_master is not in the database" }
set added {}
set touched {}
set index 0
foreach line $chosen {
    if {$line eq ""} continue
    lassign $line name hold setup
    regexp {^(.*)/([^/]+)$} $name -> lane_name term_name
    set load [[$block findInst $lane_name] findITerm $term_name]
    set net [$load getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set location [lrange [$load getAvgXY] 1 2]
    } else {
        set location [[$driver getInst] getLocation]
    }
    set cell_name lane_hold_$index
    set cell [odb::dbInst_create $block $master $cell_name]
    set hop [odb::dbNet_create $block ${cell_name}_net]
    $load disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $hop
    $load connect $hop
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    lappend added $cell
    lappend touched $net $hop
    incr index
}
log_line "delay cells added: [llength $added]"
set stream [open $build_dir/reports/hold_buffers_hold.txt w]
foreach cell $added { puts $stream [$cell getName] }
close $stream
if {![llength $added]} {
    file copy -force $build_dir/5_swap.odb $build_dir/5_hold.odb
    log_line "no thin hop, database unchanged"
    exit
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach net $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/5_hold_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router can stop on a pin beside a new cell that it finds without an
# access point (DRT-1231). That pin's net is then routed again too.
set drc_report $build_dir/reports/5_hold_drc.rpt
for {set attempt 0} {$attempt < 8} {incr attempt} {
    set router_log $build_dir/reports/5_hold_route_$attempt.log
    if {![catch {tee -file $router_log [list detailed_route -output_drc $drc_report -save_guide_updates -verbose 1]} message]} break
    if {![regexp {Pin (\S+) does not have access point} [exec cat $router_log] -> pin_name]} { error $message }
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
    set net [[[$block findInst $inst_name] findITerm $term_name] getNet]
    log_line "no access point at $pin_name, its net [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set markers [regexp -all {violation type} [exec cat $drc_report]]
log_line "router markers after the delay cells: $markers"
if {$markers} { error "$markers router markers after the delay cells" }
if {![design_is_routed -verbose]} { error "nets left unrouted after the delay cells" }
save_stage 5_hold

# ----------------------------------------------------------------------------
# Hold at FF after the route
# ----------------------------------------------------------------------------

# The database is already written, so this extraction cannot reach it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/5_hold_routed.spef
read_spef $build_dir/reports/5_hold_routed.spef
set worst ""
foreach line $chosen {
    if {$line eq ""} continue
    set path [lindex [find_timing_paths -path_delay min -to [get_pins [lindex $line 0]]] 0]
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
log_line [format "worst hold slack at FF on the changed hops: %.2f ps, block hold WNS %.2f ps" \
    $worst [sta::time_sta_ui [sta::worst_slack_cmd min]]]
