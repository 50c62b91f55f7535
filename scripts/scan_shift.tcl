# ============================================================================
# scan_shift.tcl
# Netlist and traced scan chains for the shift simulation
# ============================================================================

set database $::env(SCAN_DB)
set out_dir  $::env(SCAN_OUT)

read_db $database
set block [ord::get_db_block]
set top   [$block getName]

# ----------------------------------------------------------------------------
# Chains of a hardened child
# ----------------------------------------------------------------------------

# A child traced beforehand from its own database (SCAN_CHILD) is simulated
# from its netlist, and its chains are followed through it.
set child ""
set child_chains [dict create]
set child_flops  [dict create]
if {[info exists ::env(SCAN_CHILD)] && $::env(SCAN_CHILD) ne ""} {
    set table [open $::env(SCAN_CHILD)/chains.txt]
    foreach line [split [read $table] "\n"] {
        switch [lindex $line 0] {
            top   { set child [lindex $line 1] }
            chain { dict set child_chains [lindex $line 1] [lrange $line 2 4] }
        }
    }
    close $table
    set table [open $::env(SCAN_CHILD)/flops.txt]
    foreach line [split [read $table] "\n"] {
        if {[llength $line] >= 3} {
            dict lappend child_flops [lindex $line 0] [lrange $line 1 2]
        }
    }
    close $table
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Physical-only cells carry no logic and are left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
if {[info exists ::env(SCAN_TRACE_ONLY)]} {
    # A child's netlist comes from its views, so only its chains are needed.
} elseif {[llength $physical]} {
    write_verilog -remove_cells $physical $out_dir/netlist.v
} else {
    write_verilog $out_dir/netlist.v
}

# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Follows a net forward through buffers and inverters to the scan inputs,
# black-box pins and ports that it reaches. Each stop is
# {kind object inversions}, with kind flop, box or port.
proc scan_sinks {net inversions} {
    set stops {}
    set pending [list [list $net $inversions]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net parity
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
                lappend stops [list port $bterm $parity]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                if {[string match {scan_in\[*} $pin]} {
                    lappend stops [list box $iterm $parity]
                }
            } elseif {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend stops [list flop $inst $parity]
            } elseif {[is_repeater $inst]} {
                set next [output_iterm $inst]
                if {$next eq "NULL" || [$next getNet] eq "NULL"} continue
                set step [string match INV* [[$inst getMaster] getName]]
                lappend pending [list [$next getNet] [expr {$parity ^ $step}]]
            }
        }
    }
    return $stops
}

# Follows scan_out[bit] back through buffers and inverters to its driver.
proc scan_source {bit} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$bit\]"] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "nothing" }
        set inst [$driver getInst]
        if {![is_repeater $inst]} { return "[$inst getName]/[[$driver getMTerm] getName]" }
        set net [[$inst findITerm A] getNet]
    }
    return "nothing"
}

proc bit_index {name} {
    regexp {\[(\d+)\]$} $name -> bit
    return $bit
}

set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} { lappend scan_inputs $bterm }
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} { lappend scan_outputs $bterm }
}
set scan_inputs [lsort -command {apply {{a b} {expr {[bit_index [$a getName]] - [bit_index [$b getName]]}}}} $scan_inputs]

set errors {}
set chains {}
set boxed {}
set through {}
set on_chain [dict create]
set reached_outputs [dict create]

foreach input $scan_inputs {
    set bit [bit_index [$input getName]]
    set net [$input getNet]
    if {$net eq "NULL"} {
        lappend errors "scan_in\[$bit\] is not connected"
        continue
    }

    set flops {}
    set parity 0
    set state open
    while {$state eq "open"} {
        set stops [scan_sinks $net $parity]
        if {[llength $stops] != 1} {
            set names [lmap stop $stops {[lindex $stop 1] getName}]
            lappend errors "chain $bit: [llength $stops] scan loads after [llength $flops] flops ([join $names {, }])"
            set state broken
            break
        }
        lassign [lindex $stops 0] kind object parity
        switch $kind {
            port {
                set end_bit [bit_index [$object getName]]
                dict incr reached_outputs $end_bit
                set state done
            }
            box {
                set inst [[$object getInst] getName]
                set pin  [[$object getMTerm] getName]
                set child_bit [bit_index $pin]
                if {[[[$object getInst] getMaster] getName] eq $child} {
                    if {![dict exists $child_chains $child_bit]} {
                        lappend errors "chain $bit enters $inst/$pin, which starts no traced chain of $child"
                        set state broken
                        break
                    }
                    lassign [dict get $child_chains $child_bit] child_end child_length child_parity
                    foreach flop [dict get $child_flops $child_bit] {
                        lassign $flop name flop_parity
                        if {[dict exists $on_chain $inst/$name]} {
                            lappend errors "chain $bit: $inst/$name is reached twice"
                            set state broken
                            break
                        }
                        dict set on_chain $inst/$name $bit
                        lappend flops [list $name [expr {$parity ^ $flop_parity}] $inst]
                    }
                    if {$state ne "open"} break
                    lappend through [list $bit $inst $child_bit]
                    set parity [expr {$parity ^ $child_parity}]
                    set net [[[$object getInst] findITerm "scan_out\[$child_end\]"] getNet]
                    if {$net eq "NULL"} {
                        lappend errors "chain $bit: $inst/scan_out\[$child_end\] is open"
                        set state broken
                    }
                    continue
                }
                set state box
                set back_pin "scan_out\[$child_bit\]"
                set source [scan_source $bit]
                if {$source ne "$inst/$back_pin"} {
                    lappend errors "chain $bit enters $inst/$pin, but scan_out\[$bit\] is driven by $source"
                } else {
                    dict incr reached_outputs $bit
                }
                lappend boxed [list $bit $inst $pin]
            }
            flop {
                if {[dict exists $on_chain [$object getName]]} {
                    lappend errors "chain $bit: [$object getName] is reached twice"
                    set state broken
                    break
                }
                dict set on_chain [$object getName] $bit
                set parity [expr {$parity ^ 1}]
                lappend flops [list [$object getName] $parity ""]
                set net [[$object findITerm QN] getNet]
                if {$net eq "NULL"} {
                    lappend errors "chain $bit: QN of [$object getName] is open"
                    set state broken
                }
            }
        }
    }
    if {$state eq "done"} {
        lappend chains [list $bit $end_bit $parity $flops]
    }
}

# Every scan flop must sit on exactly one chain.
set unchained 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
        incr unchained
        if {$unchained <= 5} { lappend errors "[$inst getName] is on no chain" }
    }
}
if {$unchained > 5} { lappend errors "[expr {$unchained - 5}] more scan flops are on no chain" }

foreach bit [dict keys $reached_outputs] {
    if {[dict get $reached_outputs $bit] > 1} {
        lappend errors "scan_out\[$bit\] ends [dict get $reached_outputs $bit] chains"
    }
}

# ----------------------------------------------------------------------------
# Tables for the testbench
# ----------------------------------------------------------------------------

set table [open $out_dir/chains.txt w]
puts $table "top $top"
puts $table "ports [llength $scan_inputs] [llength $scan_outputs]"
foreach item $boxed {
    lassign $item bit inst pin
    puts $table "box $bit $inst $pin"
}
foreach chain $chains {
    lassign $chain bit end_bit parity flops
    puts $table "chain $bit $end_bit [llength $flops] $parity"
}
foreach item $through {
    puts $table "through $item"
}
foreach error $errors {
    puts $table "error $error"
}
close $table

# The netlist writes each odb name as one escaped identifier, without the
# backslashes that odb keeps before brackets.
set probes [open $out_dir/probes.vh w]
set parities [open $out_dir/flops.hex w]
set names [open $out_dir/flops.txt w]
set index 0
foreach chain $chains {
    foreach flop [lindex $chain 3] {
        lassign $flop name parity inst
        set escaped [string map {\\ {}} $name]
        if {$inst eq ""} {
            puts $probes "assign probe\[$index\] = dut.\\$escaped .QN;"
        } else {
            puts $probes "assign probe\[$index\] = dut.$inst.\\$escaped .QN;"
        }
        puts $parities $parity
        puts $names "[lindex $chain 0] $escaped $parity $inst"
        incr index
    }
}
close $probes
close $parities
close $names

# ----------------------------------------------------------------------------
# Black-box views
# ----------------------------------------------------------------------------

# Hardened children are simulated as empty shells, so their outputs float.
set shells [open $out_dir/boxes.v w]
set written {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]] || [$master getName] eq $child} continue
    if {[$master getName] in $written} continue
    lappend written [$master getName]
    set buses [dict create]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set direction [expr {[$mterm getIoType] eq "OUTPUT" ? "output" : "input"}]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
            set high [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $bit) : $bit}]
            dict set buses $base [list $direction $high]
        } else {
            dict set buses $name [list $direction -1]
        }
    }
    puts $shells "module [$master getName] ([join [dict keys $buses] {, }]);"
    dict for {name item} $buses {
        lassign $item direction high
        if {$high < 0} {
            puts $shells "    $direction $name;"
        } else {
            puts $shells "    $direction \[$high:0\] $name;"
        }
    }
    puts $shells "endmodule"
}
close $shells

puts "traced [llength $chains] chains, [llength $boxed] into black boxes, $index flops, [llength $errors] errors"
