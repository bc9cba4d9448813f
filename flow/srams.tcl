# The one instance of an SRAM master whose path holds the given label, such as
# ch0 in u_chan_buffer.ch0.macro.
proc find_sram {master_name label} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {[regexp "(^|\[./\])$label\[./\]" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 910 "[llength $found] instances of $master_name named $label"
    }
    return [lindex $found 0]
}

proc find_srams {} {
    foreach name {ch0 ch1 ch2 ch3} {
        dict set srams $name [find_sram RM_IHPSG13_1P_256x32_c2_bm_bist $name]
    }
    foreach name {sv0 sv1 sv2 sv3} {
        dict set srams $name [find_sram RM_IHPSG13_1P_256x48_c2_bm_bist $name]
    }
    return $srams
}

# The pin-band registers of an SRAM: the flops that its outputs feed and the
# flops that drive its inputs, through buffers and delay cells that repair may
# have put between them. Each comes as {register direction pins}, with the
# SRAM pins that it reaches. Tied pins and the clock have none.
proc pin_band_registers {sram} {
    set found {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "A_CLK"} continue
        if {[$iterm isOutputSignal]} {
            set direction out
            set registers [band_loads $net 0]
        } else {
            set direction in
            set registers [band_driver $net 0]
        }
        foreach register $registers {
            dict lappend found "$register $direction" $iterm
        }
    }
    return [lmap {key pins} $found { list {*}$key $pins }]
}

proc band_cell {inst kind} {
    set master [[$inst getMaster] getName]
    switch $kind {
        flop { return [regexp {^sg13g2_s?df} $master] }
        buffer { return [regexp {^sg13g2_(buf|dlygate|dlyb)} $master] }
    }
}

proc band_loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[band_cell $inst flop]} {
            lappend found $inst
        } elseif {$depth < 8 && [band_cell $inst buffer]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[band_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

proc band_driver {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[band_cell $inst flop]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$depth < 8 && [band_cell $inst buffer] && $input ne "NULL" && [$input getNet] ne "NULL"} {
            return [band_driver [$input getNet] [expr {$depth + 1}]]
        }
        return {}
    }
    return {}
}
