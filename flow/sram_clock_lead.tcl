# SRAM clock lead, modelled before the clock tree
# The tree will clock every SRAM about 0.8 ns (slow corner) ahead of the
# registers around it. Until the tree exists the flow models that lead as an
# ideal latency on the SRAM clock pins. This setting is the flow's only: the
# sign-off SDC has none, because sign-off times the built tree. The speed grade
# models a larger lead (SRAM_CLOCK_LEAD).
set sram_clock_pins [get_pins -of_objects [get_cells * -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name == A_CLK"]
if {[llength $sram_clock_pins] != 8} {
    utl::error FLW 940 "sram clock lead: [llength $sram_clock_pins] SRAM clock pins"
}
set sram_clock_lead 0.8
if {[info exists ::env(SRAM_CLOCK_LEAD)]} {
    set sram_clock_lead $::env(SRAM_CLOCK_LEAD)
}
set_clock_latency [expr {-$sram_clock_lead}] $sram_clock_pins
