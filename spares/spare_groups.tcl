# The spare-cell fabric: groups of unused cells placed by region of the
# floorplan after global placement, for the fixes that follow tape-out.
# Logic spares have every input tied and their outputs open, and are
# dont_touch. The spare flip-flops have data tied low and reset inactive, hang
# on clk or apb_pclk for the tree builder, and are stitched into the chains of
# their clocks by scan_stitch.tcl, which runs next.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] .. flow srams.tcl]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# floorplan geometry for the site finder
set core [$block getCoreArea]
set boxes {}
dict for {name sram} [find_srams] {
    set box [$sram getBBox]
    lappend boxes [format {"%s": [%.3f, %.3f, %.3f, %.3f]} $name \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set scratch [file join $::env(RESULTS_DIR) spares]
file mkdir $scratch
set geometry [open $scratch/geometry.json w]
puts $geometry [format {{"core": [%.3f, %.3f, %.3f, %.3f], "srams": {%s}, "halo": %s, "reach": %s}} \
    [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]] \
    [join $boxes ", "] $::env(SRAM_HALO) $::env(SPARE_REACH)]
close $geometry

# group sites
utl::info FLW 980 [exec python3 [file join [file dirname [info script]] spare_sites.py] \
    $scratch/geometry.json $scratch/sites.txt]
set sites {}
set file [open $scratch/sites.txt]
while {[gets $file line] >= 0} {
    lappend sites $line
}
close $file

# The groups nearest the APB registers clock their flip-flops by apb_pclk,
# for fixes in the register block.
set apb_x 0
set apb_y 0
set apb_count 0
foreach inst [$block getInsts] {
    if {[string match u_apb_regs.* [$inst getName]] && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set apb_x [expr {$apb_x + [microns [$box xMin]]}]
        set apb_y [expr {$apb_y + [microns [$box yMin]]}]
        incr apb_count
    }
}
if {$apb_count == 0} {
    utl::error FLW 981 "spares: no APB register found"
}
set apb_x [expr {$apb_x / $apb_count}]
set apb_y [expr {$apb_y / $apb_count}]
set by_distance {}
set index 0
foreach site $sites {
    lassign $site x y
    lappend by_distance [list [expr {abs($x - $apb_x) + abs($y - $apb_y)}] $index]
    incr index
}
set apb_groups [lmap item [lrange [lsort -real -index 0 $by_distance] 0 3] { lindex $item 1 }]

# cells of a group, with the inputs that are tied low
set kinds {
    inv0 sg13g2_inv_1 {A}
    inv1 sg13g2_inv_1 {A}
    nand0 sg13g2_nand2_1 {A B}
    nand1 sg13g2_nand2_1 {A B}
    nor0 sg13g2_nor2_1 {A B}
    nor1 sg13g2_nor2_1 {A B}
    aoi sg13g2_a21oi_1 {A1 A2 B1}
    oai sg13g2_o21ai_1 {A1 A2 B1}
    mux sg13g2_mux2_1 {A0 A1 S}
    xor sg13g2_xor2_1 {A B}
    xnor sg13g2_xnor2_1 {A B}
    buf sg13g2_buf_1 {A}
    delay sg13g2_dlygate4sd1_1 {A}
    flop0 sg13g2_sdfrbpq_1 {D}
    flop1 sg13g2_sdfrbpq_1 {D}
}

# rows by height, for the orientation of each cell
set rows {}
foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [$row getOrient]
}
set row_height [expr {round(3.78 * $dbu)}]
set row_origin [lindex [lsort -integer [dict keys $rows]] 0]

proc place_cell {inst x y} {
    upvar rows rows row_height row_height row_origin row_origin
    set row_y [expr {$row_origin + $row_height * round(double($y - $row_origin) / $row_height)}]
    set site [expr {round(0.48 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    $inst setLocation [expr {$site * round(double($x) / $site)}] $row_y
    if {[dict exists $rows $row_y]} {
        $inst setOrient [dict get $rows $row_y]
    }
    $inst setPlacementStatus PLACED
}

set low_masters [[ord::get_db] findMaster sg13g2_tielo]
set high_master [[ord::get_db] findMaster sg13g2_tiehi]
set created 0
set group 0
set untouchable {}
foreach site $sites {
    lassign $site x y region
    set prefix [format spare%02d $group]
    set clock [expr {$group in $apb_groups ? "apb_pclk" : "clk"}]
    set members {}

    # ties, four low and one high, none above eight inputs
    # A net may not share its name with a cell, which the Verilog netlist
    # would write as one identifier.
    set lows {}
    for {set tie 0} {$tie < 4} {incr tie} {
        set inst [odb::dbInst_create $block $low_masters ${prefix}_low$tie]
        set net [odb::dbNet_create $block ${prefix}_tie_low$tie]
        [$inst findITerm L_LO] connect $net
        lappend lows $net
        lappend members $inst
    }
    set inst [odb::dbInst_create $block $high_master ${prefix}_high]
    set high [odb::dbNet_create $block ${prefix}_tie_high]
    [$inst findITerm L_HI] connect $high
    lappend members $inst

    # logic and flip-flops
    set tied 0
    foreach {role master inputs} $kinds {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$role]
        foreach pin $inputs {
            [$inst findITerm $pin] connect [lindex $lows [expr {$tied % 4}]]
            incr tied
        }
        if {[string match flop* $role]} {
            [$inst findITerm RESET_B] connect $high
            [$inst findITerm CLK] connect [$block findNet $clock]
        } else {
            lappend untouchable $inst
        }
        lappend members $inst
    }
    lappend untouchable {*}[lrange $members 0 4]

    # two rows of cells about the site, for the detailed placer to legalize
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set centre_x [expr {round($x * $dbu)}]
    set centre_y [expr {round($y * $dbu)}]
    set cursor [expr {$centre_x - $width / 4}]
    set line 0
    foreach inst $members {
        if {$line == 0 && $cursor > $centre_x + $width / 4} {
            set cursor [expr {$centre_x - $width / 4}]
            set line 1
        }
        place_cell $inst $cursor [expr {$centre_y + $line * $row_height}]
        incr cursor [[$inst getMaster] getWidth]
    }
    incr created [llength $members]
    utl::info FLW 982 [format "spares: group %s in %s at (%.0f, %.0f), flip-flops on %s" $prefix $region $x $y $clock]
    incr group
}

# dont_touch after the supply connection, which skips such cells
global_connect
foreach inst $untouchable {
    $inst setDoNotTouch 1
}
utl::info FLW 983 "spares: $group groups, $created cells"
