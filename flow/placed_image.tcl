# Writes a small picture of the placement: cell density in grey (bins of four
# pixels square), SRAMs in green and pins in red. The GUI's own picture of 65,000 cells does not stay under
# 300 KB, so the pixels are computed here and written as a PNG with Tcl's zlib.

proc placed_image {path width} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set scale [expr {double($width) / [$die dx]}]
    set height [expr {int([$die dy] * $scale) + 1}]
    set bin 4
    set bins_x [expr {$width / $bin + 1}]
    set bin_area [expr {double($bin * $bin) / $scale / $scale}]

    # cell area in each bin, SRAMs and pins marked by pixel
    set density [lrepeat [expr {$bins_x * ($height / $bin + 1)}] 0.0]
    set kind [lrepeat [expr {$width * $height}] 0]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x0 [expr {int(([$box xMin] - [$die xMin]) * $scale)}]
        set x1 [expr {min($width - 1, int(([$box xMax] - [$die xMin]) * $scale))}]
        set y0 [expr {int(([$die yMax] - [$box yMax]) * $scale)}]
        set y1 [expr {min($height - 1, int(([$die yMax] - [$box yMin]) * $scale))}]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            for {set y $y0} {$y <= $y1} {incr y} {
                for {set x $x0} {$x <= $x1} {incr x} {
                    lset kind [expr {$y * $width + $x}] 1
                }
            }
        } else {
            set index [expr {($y0 / $bin) * $bins_x + $x0 / $bin}]
            lset density $index [expr {[lindex $density $index] + double([$box getDX]) * [$box getDY]}]
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set x [expr {min($width - 3, int(([$box xMin] - [$die xMin]) * $scale))}]
                set y [expr {min($height - 3, int(([$die yMax] - [$box yMax]) * $scale))}]
                foreach dy {0 1 2} {
                    foreach dx {0 1 2} {
                        lset kind [expr {($y + $dy) * $width + $x + $dx}] 2
                    }
                }
            }
        }
    }

    # rows of RGB pixels, each after a filter byte of zero
    set rows {}
    for {set y 0} {$y < $height} {incr y} {
        append rows \x00
        for {set x 0} {$x < $width} {incr x} {
            set index [expr {$y * $width + $x}]
            switch [lindex $kind $index] {
                1 { append rows [binary format ccc 0x70 0xc0 0x50] }
                2 { append rows [binary format ccc 0xe0 0x20 0x20] }
                default {
                    set used [lindex $density [expr {($y / $bin) * $bins_x + $x / $bin}]]
                    set level [expr {min(255, int(24 + 231 * $used / $bin_area))}]
                    append rows [binary format ccc $level $level $level]
                }
            }
        }
    }

    set file [open $path wb]
    puts -nonewline $file \x89PNG\r\n\x1a\n
    foreach {type data} [list IHDR [binary format IIccccc $width $height 8 2 0 0 0] \
            IDAT [zlib compress $rows 9] IEND {}] {
        puts -nonewline $file [binary format I [string length $data]]
        puts -nonewline $file $type$data
        puts -nonewline $file [binary format I [zlib crc32 $type$data]]
    }
    close $file
}
