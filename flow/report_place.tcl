# Placed outline, utilization and pin bands (placed_figures.tcl), then placed
# timing at the slow corner, with scan flops, clock gates, derates and
# uncertainty in, and the SRAM clock lead modelled (sram_clock_lead.tcl).
# The violating endpoints are grouped by unit, so that each unit's owner sees
# his paths.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] placed_figures.tcl]

source [file join [file dirname [info script]] sram_clock_lead.tcl]
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/3_place_timing.rpt w]
set wns [sta::worst_slack_cmd max]
set slow_wns [worst_slack -max -corner slow]
set slow_tns [total_negative_slack -max -corner slow]
set fast_hold [worst_slack -min -corner fast]
puts $report [format "slow setup WNS %.3f ns, TNS %.1f ns; fast hold WNS %.3f ns" $slow_wns $slow_tns $fast_hold]
puts [format "placed timing: slow setup WNS %.3f ns, TNS %.1f ns; fast hold WNS %.3f ns" $slow_wns $slow_tns $fast_hold]

# SRAM read paths into the pin-band registers, and the input paths from them
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set read [[lindex [find_timing_paths -path_delay max -corner slow -through $sram_outputs] 0] slack]
set write [[lindex [find_timing_paths -path_delay max -corner slow -to $sram_inputs] 0] slack]
set write_hold [[lindex [find_timing_paths -path_delay min -corner fast -to $sram_inputs] 0] slack]
set line [format "SRAM paths: read slow setup %.3f ns, input slow setup %.3f ns, input fast hold %.3f ns" \
    [sta::time_sta_ui $read] [sta::time_sta_ui $write] [sta::time_sta_ui $write_hold]]
puts $report $line
puts "placed timing: $line"

# unit of a pin: the first level of its instance path, or the port's name
proc unit_of {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[string first / $name] < 0} {
        regsub {\[\d+\]$} $name {} name
        return "port $name"
    }
    set path [lindex [split $name /] 0]
    if {[regexp {^(lane\[\d+\]|[^.]+)\.} $path -> unit]} {
        return $unit
    }
    return "top"
}

# violating endpoints by unit pair
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
set units {}
foreach end $ends {
    set path [$end path]
    set key "[unit_of [[$path start_path] pin]] -> [unit_of [$end pin]]"
    set slack [$end slack]
    if {![dict exists $units $key]} {
        dict set units $key [list 0 $slack 0.0]
    }
    lassign [dict get $units $key] count worst total
    if {$slack <= $worst} {
        set worst_end($key) $end
    }
    dict set units $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}
puts $report "\nviolating endpoints by unit (start -> end): count, worst slack, total"
foreach key [lsort -real -index {1 1} [lmap {key value} $units { list $key $value }]] {
    lassign $key name figures
    lassign $figures count worst total
    puts $report [format "  %-40s %6d %8.3f %10.2f" $name $count [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}

puts $report "\nworst path of each unit pair: start, end, logic levels"
foreach key [lsort -real -index {1 1} [lmap {key value} $units { list $key $value }]] {
    set name [lindex $key 0]
    set end $worst_end($name)
    set levels [expr {([llength [[$end path] pins]] - 2) / 2}]
    puts $report [format "  %-40s %s -> %s, %d levels" $name \
        [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]] $levels]
}

puts $report "\nworst paths"
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 \
    >> $::env(REPORTS_DIR)/3_place_timing.rpt

# layout picture
source [file join [file dirname [info script]] placed_image.tcl]
placed_image $::env(REPORTS_DIR)/3_place.png 640
