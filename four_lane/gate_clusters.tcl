# gate clusters
# The tree builder clusters a net's sinks only when it has more than 200 of
# them. A smaller net's H-tree ends in 2^L leaf buffers, L the first level
# with fewer than eight sinks a region, and the levels above get a buffer
# only where their wire reaches the buffer distance, which a gate's registers
# seldom span, so a gate with 57 to 200 registers can have 16 or 32 leaves
# on its first buffer. Such a gate's registers are clustered here as the
# builder clusters larger nets, by CTS_ARGS, and the cluster nets are left
# out of the tree. The builder then sees one buffer for each cluster, and
# with at most 56 of them it makes at most eight leaves.
set block [ord::get_db_block]
set cts_args $::env(CTS_ARGS)
proc cts_value {options name} {
    return [lindex $options [expr {[lsearch -exact $options $name] + 1}]]
}
set cluster_size [cts_value $cts_args -sink_clustering_size]
set cluster_diameter [expr {[cts_value $cts_args -sink_clustering_max_diameter] * [$block getDbUnitsPerMicron]}]
set cluster_master [[ord::get_db] findMaster [cts_value $cts_args -sink_clustering_buffer]]
set fanout_limit 8
set unclustered_limit 200

# halves along the wider side, in proportion, until each part holds at most a
# cluster's sinks within the cluster diameter
proc clock_clusters {sinks size diameter} {
    set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
    set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $sinks] <= $size && $width + $height <= $diameter} {
        return [list $sinks]
    }
    set parts [expr {max(2, ([llength $sinks] + $size - 1) / $size)}]
    set sinks [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set cut [expr {([llength $sinks] * ($parts / 2) + $parts / 2) / $parts}]
    return [concat [clock_clusters [lrange $sinks 0 [expr {$cut - 1}]] $size $diameter] \
        [clock_clusters [lrange $sinks $cut end] $size $diameter]]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
set places {}
set cluster_nets {}
foreach cell [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
    set gate [sta::sta_to_db_inst $cell]
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    set count [llength $sinks]
    if {$count <= $fanout_limit * ($fanout_limit - 1) || $count > $unclustered_limit} continue

    set clusters [clock_clusters $sinks $cluster_size $cluster_diameter]
    foreach cluster $clusters {
        set name clock_leaf_[incr index]
        set buffer [odb::dbInst_create $block $cluster_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        foreach sink $cluster {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $output
        }

        # The builder keys its sinks by place and drops all but one of those
        # that share it, which leaves a buffer's input unconnected.
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 1 }]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $cluster { lindex $sink 2 }]] / double([llength $cluster]))}]
        while {[dict exists $places $x,$y]} {
            incr y $row_height
        }
        dict set places $x,$y 1
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend cluster_nets [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == X"]]
    }
    if {[llength $clusters] > $fanout_limit * ($fanout_limit - 1)} {
        utl::warn FLW 1002 "gate clusters: [$net getName] has [llength $clusters] clusters, more than the builder keeps within eight leaves"
    }
    utl::info FLW 1000 "gate clusters: [$net getName], $count registers in [llength $clusters] clusters"
}
if {[llength $cluster_nets]} {
    set_cts_config -skip_nets $cluster_nets
}
utl::info FLW 1001 "gate clusters: $index cluster buffers before the tree"
