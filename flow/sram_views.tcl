# Run-time SRAM views

lassign $argv out_dir
set macros [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $out_dir

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

foreach macro $macros {
    # Drop the 0.04 ns pin slew limit, which no cell meets; the SDC sets the design's own
    set lines {}
    set dropped 0
    foreach line [split [slurp $kit/lib/${macro}_TT_1p8V_25C.lib] \n] {
        if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
            incr dropped
            continue
        }
        lappend lines $line
    }
    if {$dropped == 0} { error "$macro: no 0.04 ns max_transition found in its Liberty" }
    spill $out_dir/$macro.lib [join $lines \n]
    puts "sram_views: $macro.lib without $dropped pin slew limits"

    # Give every input pin a gate area, so that antenna repair sees the nets into the macro
    set lines {}
    set pin ""
    set patched 0
    foreach line [split [slurp $kit/lef/$macro.lef] \n] {
        lappend lines $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin $name }
        if {$pin ne "" && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            lappend lines "      ANTENNAGATEAREA 0.06 ;"
            incr patched
            set pin ""
        }
    }
    if {$patched == 0} { error "$macro: no input pin found in its LEF" }
    spill $out_dir/$macro.lef [join $lines \n]
    puts "sram_views: $macro.lef with gate area on $patched input pins"
}
