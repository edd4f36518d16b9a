# Parasitics of two extractions compared

# Seen failing on bad inputs: a SPEF that does not exist stopped it with "parasitics: FAIL no SPEF file", an
# empty one with "FAIL empty SPEF file", and a copy of the hand-off SPEF without every fiftieth net, or cut
# short at 20 MB, with "FAIL handoff lacks 1113 routed nets" (38658 cut short) from the capacitance sums.

source flow/settings.tcl

proc fail {message} {
    puts "parasitics: FAIL $message"
    exit 1
}

set database $::env(PARASITICS_DATABASE)
set corner $::env(PARASITICS_CORNER)
set spef_files $::env(PARASITICS_SPEFS)
set labels $::env(PARASITICS_LABELS)
set missing_limit $::env(PARASITICS_MISSING_LIMIT)
set report_file $::env(PARASITICS_REPORT)
set path_count 5

# Check the inputs
if {[llength $spef_files] != 2 || [llength $labels] != 2} {
    fail "two SPEF files and two labels expected, got [llength $spef_files] and [llength $labels]"
}
foreach spef $spef_files {
    if {![file isfile $spef]} { fail "no SPEF file $spef" }
    if {[file size $spef] == 0} { fail "empty SPEF file $spef" }
}
if {![file isfile $database]} { fail "no database $database" }
file mkdir [file dirname $report_file]
set report [open $report_file w]

proc note {line} {
    global report
    puts "parasitics: $line"
    puts $report $line
}

# Read the corner
set libraries [list $kit_libs/sky130_fd_sc_hd__$corner.lib]
foreach master $sram_masters {
    lappend libraries $views_dir/$master.lib
}
foreach library $libraries {
    if {![file isfile $library]} { fail "no library $library" }
    read_liberty $library
}
read_db $database
set block [ord::get_db_block]
note "layout $database at $corner"
foreach label $labels spef $spef_files {
    note "$label parasitics $spef"
}

# List the routed signal nets and the clock nets
set routed_file [file tempfile routed_path routed.txt]
set clock_file [file tempfile clock_path clocks.txt]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    puts $routed_file [$net getName]
    incr routed
    if {[$net getSigType] eq "CLOCK"} { puts $clock_file [$net getName] }
}
close $routed_file
close $clock_file
if {!$routed} { fail "$database has no routed nets" }

# Sum the capacitance of each file
set status [catch {
    exec python3 scripts/spef_total.py --labels [join $labels ,] --clock-nets $clock_path \
        --expect-nets $routed_path --missing-limit $missing_limit {*}$spef_files 2>@1
} totals]
file delete $routed_path $clock_path
foreach line [split $totals \n] {
    if {[regsub {^spef_total: } $line {} line] && $line ne "PASS"} { note $line }
}
if {$status} { fail "the capacitance sums stopped" }

# Time each file in its own scene
set ::clock_tree_built 1
set ::SIGNOFF_ROLE [dict get {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast} $corner]
read_sdc -mode func $func_sdc
foreach label $labels spef $spef_files {
    read_spef -name $label $spef
    define_scene $label -mode func -liberty $libraries -spef $label
}

# Report the worst setup paths of each file
foreach label $labels {
    set paths [find_timing_paths -path_delay max -scenes $label -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack]
    set ranked [lsort -real -index 0 [lmap path $paths {
        list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]
    }]]
    if {[llength $ranked] < $path_count} { fail "$label has [llength $ranked] setup paths, $path_count expected" }
    note [format "%s worst setup slack %.3f ns" $label [lindex $ranked 0 0]]
    set rank 0
    foreach entry [lrange $ranked 0 [expr {$path_count - 1}]] {
        lassign $entry slack start end
        note [format "%s path %d slack %.3f ns from %s to %s" $label [incr rank] $slack $start $end]
    }
    set hold_paths [find_timing_paths -path_delay min -scenes $label -group_path_count 1 -sort_by_slack]
    if {![llength $hold_paths]} { fail "$label has no hold path" }
    note [format "%s worst hold slack %.3f ns to %s" $label [get_property [lindex $hold_paths 0] slack] \
        [get_full_name [get_property [lindex $hold_paths 0] endpoint]]]
}
close $report

# Check that every section was written
set stream [open $report_file r]
set text [read $stream]
close $stream
foreach label $labels {
    set sections [list "$label parasitics " "$label holds " "$label clock nets " "$label signal nets " \
        "$label all nets " "$label worst setup slack " "$label worst hold slack "]
    for {set rank 1} {$rank <= $path_count} {incr rank} {
        lappend sections "$label path $rank slack "
    }
    foreach section $sections {
        if {[string first "\n$section" "\n$text"] < 0} { fail "no line \"$section...\" in $report_file" }
    }
}
if {[string first "over [lindex $labels 1] by net" $text] < 0} { fail "no comparison by net in $report_file" }
puts "parasitics: report $report_file"
puts "parasitics: PASS"
