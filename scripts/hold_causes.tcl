# hold cells by the endpoints their fan-out reaches and the source that feeds them
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
# The four-lane speed grade's setup stage names its port path cells setup_port_hold_N.
proc is_hold {inst} {
    set name [$inst getName]
    expr {[string match hold* $name] || [string match eco_hold* $name] || [string match setup_port_hold* $name]}
}
proc endpoints {inst} {
    set result {}
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold $load] || ([string match sg13g2_buf* [[$load getMaster] getName]] && ![string match clk* [$load getName]])} {
            lappend result {*}[endpoints $load]
        } else {
            lappend result "[[$load getMaster] getName] [[$iterm getMTerm] getName] [$load getName]"
        }
    }
    foreach port [$net getBTerms] { lappend result "port [$port getName] -" }
    return $result
}
proc source_of {inst} {
    set net [[$inst findITerm A] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} {
            set ports [$net getBTerms]
            if {[llength $ports]} { return "port [[lindex $ports 0] getName] -" }
            return "none - -"
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[is_hold $cell] || ([string match sg13g2_buf* $master] && ![string match clk* [$cell getName]])} {
            set net [[$cell findITerm A] getNet]
            continue
        }
        return "$master [[$driver getMTerm] getName] [$cell getName]"
    }
}
set out [open $::env(HOLD_OUT) w]
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set ends [endpoints $inst]
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] [source_of $inst] [join $ends |]] \t]
}
close $out
