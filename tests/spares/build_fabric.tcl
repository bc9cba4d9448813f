# A small layout in the base's die and SRAM places with a spare fabric of 14
# groups, a few design cells and flops, clocks and eight scan chains, written
# to FABRIC_DIR as placed.odb and final.odb. The final database has a clock
# buffer and a clock gate that the placed one lacks, and an ECO that uses a
# spare NAND2 and a spare flop. Beside them it writes final databases with
# one fault each, named by the fault.

set lef_dir [expr {[info exists ::env(PLATFORM_DIR)] ? "$::env(PLATFORM_DIR)/lef" : "$::env(FLOW_HOME)/platforms/ihp-sg13g2/lef"}]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $sram_dir/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
set out $::env(FABRIC_DIR)
set db [ord::get_db]

proc dbu {value} {
    return [expr {round($value * 1000)}]
}

# die, core and rows of the base
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip molding_tpd]
$block setDefUnits 1000
$block setDieArea [odb::Rect die 0 0 [dbu 2023.68] [dbu 1357.02]]
$block setCoreArea [odb::Rect core [dbu 10.08] [dbu 11.34] [dbu 2013.6] [dbu 1345.68]]
set site [[lindex [$db getLibs] 0] findSite CoreSite]
for {set row 0} {$row < 353} {incr row} {
    odb::dbRow_create $block ROW_$row $site [dbu 10.08] [expr {[dbu 11.34] + $row * [dbu 3.78]}] \
        [expr {$row % 2 ? "MX" : "R0"}] HORIZONTAL 4170 [dbu 0.48]
}

proc place {inst x y {orient R0}} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}
proc cell {master name x y {orient R0}} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    place $inst $x $y $orient
    return $inst
}
proc net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}
proc connect {inst pin net} {
    [$inst findITerm $pin] connect [net $net]
}
proc port {name direction} {
    set bterm [odb::dbBTerm_create [net $name] $name]
    $bterm setIoType $direction
}

# SRAMs
set srams {
    u_chan_buffer.ch0.macro RM_IHPSG13_1P_256x32_c2_bm_bist 10.08 1224.72 R0
    u_chan_buffer.ch1.macro RM_IHPSG13_1P_256x32_c2_bm_bist 10.08 982.80 MX
    u_chan_buffer.ch2.macro RM_IHPSG13_1P_256x32_c2_bm_bist 10.08 249.48 R0
    u_chan_buffer.ch3.macro RM_IHPSG13_1P_256x32_c2_bm_bist 10.08 11.34 MX
    u_soft_store.sv0.macro RM_IHPSG13_1P_256x48_c2_bm_bist 626.40 1224.72 R0
    u_soft_store.sv1.macro RM_IHPSG13_1P_256x48_c2_bm_bist 626.40 11.34 MX
    u_soft_store.sv2.macro RM_IHPSG13_1P_256x48_c2_bm_bist 1416.96 1224.72 R0
    u_soft_store.sv3.macro RM_IHPSG13_1P_256x48_c2_bm_bist 1416.96 11.34 MX
}
foreach {name master x y orient} $srams {
    [cell $master $name $x $y $orient] setPlacementStatus LOCKED
}

# ports
foreach name {clk apb_pclk scan_en} {
    port $name INPUT
}
for {set chain 0} {$chain < 8} {incr chain} {
    port scan_in\[$chain\] INPUT
    port scan_out\[$chain\] OUTPUT
}

# design cells by region, each driving a net of its own, and fill and an
# antenna diode far from every group, which the reach leaves out
set design {
    30 1130  200 1190  400 1130  260 1190
    100 480  350 650  223 780
    30 150  200 230  420 150  260 230
    500 1150  560 200  540 560
    700 400  1050 680  1320 1100  1900 850  1500 450
}
set index 0
foreach {x y} $design {
    connect [cell sg13g2_nand2_1 design_$index $x $y] Y design_$index
    incr index
}
cell sg13g2_fill_2 fill_0 1320 1330
cell sg13g2_antennanp antenna_0 1330 1330

# design flops, one a chain: clk on chains 0 to 6, apb_pclk on chain 7
for {set chain 0} {$chain < 8} {incr chain} {
    set flop [cell sg13g2_sdfrbpq_1 design_flop_$chain 526 [expr {$chain < 4 ? 300 + 30 * $chain : 950 + 30 * $chain}]]
    connect $flop CLK [expr {$chain == 7 ? "apb_pclk" : "clk"}]
    connect $flop D design_$chain
    connect $flop SCE scan_en
    lappend chains($chain) $flop
}

# spare groups: centre, and the clock of their flops
set groups {
    00 120 1160 clk   01 330 1160 clk   02 223 560 clk   03 120 190 clk
    04 330 190 clk    05 526 1000 apb_pclk   06 526 350 apb_pclk
    07 800 450 apb_pclk   08 800 900 apb_pclk   09 1300 450 clk
    10 1300 900 clk   11 1800 450 clk   12 1800 900 clk   13 1000 680 clk
}
set roles {
    inv0 sg13g2_inv_1 inv1 sg13g2_inv_1 nand0 sg13g2_nand2_1 nand1 sg13g2_nand2_1
    nor0 sg13g2_nor2_1 nor1 sg13g2_nor2_1 aoi sg13g2_a21oi_1 oai sg13g2_o21ai_1
    mux sg13g2_mux2_1 xor sg13g2_xor2_1 xnor sg13g2_xnor2_1 buf sg13g2_buf_1
    delay sg13g2_dlygate4sd1_1 flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1
    low0 sg13g2_tielo low1 sg13g2_tielo low2 sg13g2_tielo low3 sg13g2_tielo high sg13g2_tiehi
}
set clk_chain 0
foreach {group cx cy clock} $groups {
    # two rows of cells from 20 um west of the centre
    set x [expr {$cx - 20}]
    set y [expr {11.34 + 3.78 * round(($cy - 11.34) / 3.78)}]
    set row 0
    set tied 0
    foreach {role master} $roles {
        set inst [cell $master spare${group}_$role [expr {10.08 + 0.48 * round(($x - 10.08) / 0.48)}] \
            [expr {$y + 3.78 * $row}] [expr {$row ? "MX" : "R0"}]]
        set x [expr {$x + [[$inst getMaster] getWidth] / 1000.0}]
        if {$row == 0 && $x > $cx + 20} {
            set row 1
            set x [expr {$cx - 20}]
        }
        set spare($role) $inst
    }
    foreach tie {low0 low1 low2 low3 high} {
        set pin [expr {$tie eq "high" ? "L_HI" : "L_LO"}]
        connect $spare($tie) $pin spare${group}_$tie
    }

    # logic inputs tied low in turn over the four tie-low cells, outputs open
    foreach {role master} $roles {
        if {[string match flop* $role] || [string match low* $role] || $role eq "high"} continue
        foreach iterm [$spare($role) getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [net spare${group}_low[expr {$tied % 4}]]
                incr tied
            }
        }
        $spare($role) setDoNotTouch 1
    }

    # flops: data low, reset high, on their clock and in a chain of it
    foreach role {flop0 flop1} {
        connect $spare($role) D spare${group}_low[expr {$tied % 4}]
        incr tied
        connect $spare($role) RESET_B spare${group}_high
        connect $spare($role) CLK $clock
        connect $spare($role) SCE scan_en
        if {$clock eq "apb_pclk"} {
            lappend chains(7) $spare($role)
        } else {
            lappend chains([expr {$clk_chain % 7}]) $spare($role)
            incr clk_chain
        }
    }
}

# stitch: scan_in, the flops, scan_out, with a buffer at the head of chain 0
# and a delay cell ahead of the first spare of chain 3
for {set chain 0} {$chain < 8} {incr chain} {
    set previous scan_in\[$chain\]
    set last [lindex $chains($chain) end]
    foreach flop $chains($chain) {
        if {$chain == 0 && $previous eq "scan_in\[0\]"} {
            set buffer [cell sg13g2_buf_1 scan_buffer_0 526 240]
            connect $buffer A $previous
            set previous scan_buffer_0
            connect $buffer X $previous
        }
        if {$chain == 3 && [string match spare* [$flop getName]] && [$block findInst scan_delay_3] eq "NULL"} {
            set delay [cell sg13g2_dlygate4sd3_1 scan_delay_3 530 520]
            connect $delay A $previous
            set previous scan_delay_3
            connect $delay X $previous
        }
        connect $flop SCD $previous
        set previous [expr {$flop eq $last ? "scan_out\[$chain\]" : "scan_[$flop getName]"}]
        connect $flop Q $previous
    }
}
write_db $out/placed.odb

# clock tree: a buffer on clk and a clock gate on apb_pclk
proc reclock {port master name input output} {
    set driver [cell $master $name 526 1150]
    foreach iterm [[net $port] getITerms] {
        $iterm disconnect
        $iterm connect [net ${name}_out]
    }
    connect $driver $input $port
    connect $driver $output ${name}_out
    return $driver
}
reclock clk sg13g2_buf_16 clkbuf_0_clk A X
connect [reclock apb_pclk sg13g2_slgcp_1 apb_gate CLK GCLK] GATE design_0

# ECO: spare13_nand0 takes two design nets and drives a register's name into
# design_16, and spare10_flop1 samples design_17 and drives design_18
set nand [$block findInst spare13_nand0]
$nand setDoNotTouch 0
foreach pin {A B} source {design_14 design_15} {
    [$nand findITerm $pin] disconnect
    connect $nand $pin $source
}
connect $nand Y u_regs.early_stop_off_q
connect [$block findInst design_16] A u_regs.early_stop_off_q
set flop [$block findInst spare10_flop1]
[$flop findITerm D] disconnect
connect $flop D design_17
connect [$block findInst design_18] A [[$flop findITerm Q] getNet]
write_db $out/final.odb
