# Scan chains

source flow/common.tcl
open_stage build/place/place.odb

set block [ord::get_db_block]

# Find the clock port behind a clock pin
# Before the tree a clock reaches its flops straight from the port or through clock gates and buffers. An
# inverted clock has no port, so that its flops stop the stitching instead of joining a rising-edge chain.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match *inv* [[$inst getMaster] getName]]} { return "" }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc is_synchronizer {name} {
    global synchronizer_patterns
    foreach pattern $synchronizer_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc has_reset {inst} {
    expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}
}

# Group the scan flops by clock
set domains [dict keys $scan_chains]
foreach domain $domains {
    set flops($domain) {}
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} { error "scan_stitch: [$inst getName] has no rising-edge clock pin" }
    set domain [clock_port $clock_pin]
    if {$domain ni $domains} { error "scan_stitch: [$inst getName] is clocked by '$domain', which has no chain" }
    set box [$inst getBBox]
    lappend flops($domain) [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Order each domain by location
# The flops are cut into one strip of equal count per chain from west to east, and each strip is walked in
# columns 40 um wide, up one column and down the next.
set column_width 40.0
set chains {}
dict for {domain indexes} $scan_chains {
    set sorted [lsort -real -index 1 $flops($domain)]
    set count [llength $sorted]
    set chain_count [llength $indexes]
    if {$count < $chain_count} { error "scan_stitch: $domain has $count scan flops for $chain_count chains" }
    for {set part 0} {$part < $chain_count} {incr part} {
        set first [expr {$part * $count / $chain_count}]
        set last [expr {($part + 1) * $count / $chain_count - 1}]
        set strip [lrange $sorted $first $last]
        set west [lindex $strip 0 1]
        set keyed {}
        foreach flop $strip {
            lassign $flop inst x y
            set column [expr {int(($x - $west) / $column_width)}]
            lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
        }
        set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]

        # End the chain on a reset flop outside every synchronizer
        # A synchronizer stage whose output also drove a scan output would no longer feed only the next stage,
        # and a flop without a reset would leave its scan output unknown in functional mode until it loads.
        set end [expr {[llength $ordered] - 1}]
        while {$end >= 0 && ([is_synchronizer [[lindex $ordered $end] getName]] || ![has_reset [lindex $ordered $end]])} {
            incr end -1
        }
        if {$end < 0} { error "scan_stitch: chain [lindex $indexes $part] has no reset flop outside a synchronizer" }
        set ordered [concat [lreplace $ordered $end $end] [list [lindex $ordered $end]]]
        lappend chains [lindex $indexes $part] $domain $ordered
    }
}

# Return the net on an output pin, making one if the pin drives nothing
proc output_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_q"]
        $iterm connect $net
    }
    return $net
}

# Return the net of a port, making one if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Connect every scan enable
set enable [port_net $scan_enable_port]
foreach {index domain ordered} $chains {
    foreach inst $ordered {
        [$inst findITerm SCE] connect $enable
    }
}

# Stitch the chains
# The scan outputs are tied low in the RTL. Their tie cells are removed, and each port joins the net of its
# chain's last flop.
set report [open build/place/scan_chains.rpt w]
foreach {index domain ordered} $chains {
    set previous [port_net "$scan_in_port\[$index\]"]
    foreach inst $ordered {
        [$inst findITerm SCD] connect $previous
        set previous [output_net [$inst findITerm Q]]
    }
    set out_port [$block findBTerm "$scan_out_port\[$index\]"]
    if {$out_port eq "NULL"} { error "scan_stitch: no port $scan_out_port\[$index\]" }
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        set loads [lsearch -all -inline -not [lmap iterm [$old_net getITerms] { $iterm isOutputSignal }] 1]
        if {![llength $loads] && ![llength [$old_net getBTerms]]} {
            foreach iterm [$old_net getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                set driving [lmap other [$tie getITerms] { expr {[$other isOutputSignal] && [$other getNet] ne "NULL"} }]
                if {1 ni $driving} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $old_net
        }
    }
    $out_port connect $previous
    puts $report "chain $index clock $domain length [llength $ordered] first [[lindex $ordered 0] getName] last [[lindex $ordered end] getName]"
    puts "scan_stitch: chain $index on $domain, [llength $ordered] flops"
}
close $report

save_stage build/place/scan_stitch
