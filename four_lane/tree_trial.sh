#!/usr/bin/env bash
# usage: four_lane/tree_trial.sh PLACED_ODB [TRIAL...]
# Builds the clock tree on a copy of a placed database (its SDC beside it) as
# the tree stage does, once for each trial, up to the first legalization, and
# prints for each the clock nets over the kit's fanout limit, the clock pins
# off the tree, the clock buffers by master, the clk registers' slow arrivals on
# both clock wires, the worst clock slews and the tree builder's run time.
# FLOW_CONFIG names the configuration (four_lane/config.mk), TRIAL_WORK the
# scratch folder and TRIAL_THREADS the thread count (4). TRIAL_PRE_CTS replaces
# the configuration's PRE_CTS_TCL: the recorded table was made with the
# stepping's hook, low_power/pre_cts.tcl, before the gate clusters were
# adopted into four_lane/pre_cts.tcl. With TRIAL_STAGE=full
# the configuration's own post hook runs before the figures, trims included.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
placed=$(realpath "$1")
shift
config=$root/${FLOW_CONFIG:-four_lane/config.mk}
work=$(realpath -m "${TRIAL_WORK:-$root/build/tree_trial}")
threads=${TRIAL_THREADS:-4}
[ -f "$placed" ] && [ -f "${placed%.odb}.sdc" ] || { echo "FAIL tree trial: no $placed with its SDC"; exit 1; }
mkdir -p "$work"

# trials
# Each changes the configuration's CTS_ARGS, or follows its PRE_CTS_TCL with
# a step of its own (groups, clusters).
settings=$("$root/scripts/flow_settings.sh" "$config" CTS_ARGS PRE_CTS_TCL POST_CTS_TCL)
base=$(sed -n 's/^CTS_ARGS=//p' <<<"$settings")
pre_cts=${TRIAL_PRE_CTS:-$(sed -n 's/^PRE_CTS_TCL=//p' <<<"$settings")}
post_cts=
[ "${TRIAL_STAGE:-}" = full ] && post_cts=$(sed -n 's/^POST_CTS_TCL=//p' <<<"$settings")
[ -n "$base" ] || { echo "FAIL tree trial: $config sets no CTS_ARGS"; exit 1; }
smaller=$(sed 's/-sink_clustering_max_diameter [0-9]*/-sink_clustering_max_diameter 50/' <<<"$base")
declare -A trials=(
    [stock]="$base"
    [levels]="$base -sink_clustering_levels 2"
    [balance]="$base -balance_levels"
    [static]="$base -num_static_layers 2"
    [diameter]="$smaller"
    [branch40]="$base -branching_point_buffers_distance 40"
    [branch80]="$base -branching_point_buffers_distance 80"
    [branch120]="$base -branching_point_buffers_distance 120"
    [groups]="$base"
    [clusters]="$base"
)
names=${*:-stock levels balance static diameter branch40 branch80 branch120 groups clusters}

# gate groups, read after the configuration's own hook
cat >"$work/groups.tcl" <<'TCL'
if {$::env(TREE_TRIAL_PRE_CTS) ne ""} {
    source $::env(TREE_TRIAL_PRE_CTS)
}

# A tree of at most 56 sinks has at most eight leaves (four_lane/gate_clusters.tcl says why),
# so a gate with more registers gets them split into groups of at most 56
# along the wider side of their spread, each behind a buf_8 beside the gate.
# The builder then builds the gate's own net over these buffers.
set group_limit 56
set block [ord::get_db_block]

proc clock_groups {sinks count} {
    if {$count == 1} {
        return [list $sinks]
    }
    set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
    set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set low [expr {$count / 2}]
    set cut [expr {([llength $sinks] * $low + $count / 2) / $count}]
    return [concat [clock_groups [lrange $sinks 0 [expr {$cut - 1}]] $low] \
        [clock_groups [lrange $sinks $cut end] [expr {$count - $low}]]]
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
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
    if {[llength $sinks] <= $group_limit} continue

    # The builder keys its sinks by place and drops all but one of those that
    # share it, so the buffers stand a row apart.
    lassign [$gate getLocation] x y
    set count [expr {([llength $sinks] + $group_limit - 1) / $group_limit}]
    foreach group [clock_groups $sinks $count] {
        set name clock_group_[incr index]
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation $x [incr y $row_height]
        $buffer setPlacementStatus PLACED
    }
    puts "tree trial: [$net getName], [llength $sinks] sinks in $count groups"
}
TCL

# gate clusters, read after the configuration's own hook
cat >"$work/clusters.tcl" <<TCL
if {\$::env(TREE_TRIAL_PRE_CTS) ne ""} {
    source \$::env(TREE_TRIAL_PRE_CTS)
}
source $root/four_lane/gate_clusters.tcl
TCL

# figures, read as the tree stage's post hook
cat >"$work/figures.tcl" <<'TCL'
if {$::env(TREE_TRIAL_POST_CTS) ne ""} {
    source $::env(TREE_TRIAL_POST_CTS)
}

set block [ord::get_db_block]
set figures [open $::env(TREE_TRIAL_FIGURES) w]
set fanout_limit 8

# clock nets from the clock ports through buffers, inverters and clock gates
set queue {}
foreach port {clk apb_pclk} {
    lappend queue [[$block findBTerm $port] getNet]
}
set over 0
array set buffers {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set tree($net) 1
    set sinks 0
    set driver [lmap port [$net getBTerms] { $port getName }]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver [$inst getName]
            continue
        }
        incr sinks
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|slgcp)} $master]} continue
        set tree_cell($inst) 1
        if {[string match sg13g2_buf* $master]} {
            incr buffers($master)
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
        }
    }
    if {$sinks > $fanout_limit} {
        incr over
        puts $figures "net [$net getName] $sinks $driver"
    }
}

# Every register and clock gate must hang on the tree: a tree cell whose
# input the builder left unconnected cuts its registers off without an error.
# The SRAM clock pins are off the tree until its own branch is built.
set clocked 0
set reached 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} continue
    incr clocked
    if {[info exists tree([$pin getNet])]} {
        incr reached
    }
}
puts $figures "reached $reached $clocked"
puts $figures "over $over"
foreach master [lsort [array names buffers]] {
    puts $figures "buffers $master $buffers($master)"
}

# worst output slew of the clock gates and of the tree's buffers at slow
set_propagated_clock [all_clocks]
set gate_slew 0
set buffer_slew 0
foreach cell [get_cells -filter "ref_name =~ sg13g2_buf* || ref_name == sg13g2_slgcp_1"] {
    if {![info exists tree_cell([sta::sta_to_db_inst $cell])]} continue
    set pin [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set slew [get_property $pin slew_max]
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        set gate_slew [expr {max($gate_slew, $slew)}]
    } else {
        set buffer_slew [expr {max($buffer_slew, $slew)}]
    }
}
puts $figures [format "slew %.3f %.3f" $gate_slew $buffer_slew]

# clk register arrivals at slow
# The tree stage estimates on the sign-off's clock wire (low_power/clock_rc.tcl,
# read before the tree), and then on the platform's own.
source $::env(TREE_TRIAL_ROOT)/flow/sram_clock.tcl
proc report_spread {figures wire} {
    lassign [dict get [register_arrivals] slow] mean low high
    puts $figures [format "spread %s %.3f %.3f %.3f" $wire $low $high [expr {$high - $low}]]
}
report_spread $figures clock_rc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_spread $figures platform
close $figures
TCL

failed=0
for name in $names; do
    [ -n "${trials[$name]:-}" ] || { echo "FAIL tree trial: no trial $name"; failed=1; continue; }
    run=$work/$name
    results=$run/results/ihp-sg13g2/molding_tpd/base
    rm -rf "$run"
    mkdir -p "$results"
    cp "$placed" "$results/3_place.odb"
    cp "${placed%.odb}.sdc" "$results/3_place.sdc"
    hook=$pre_cts
    case $name in
        groups | clusters) hook=$work/$name.tcl ;;
    esac
    TREE_TRIAL_FIGURES=$run/figures.txt TREE_TRIAL_ROOT=$root TREE_TRIAL_PRE_CTS=$pre_cts TREE_TRIAL_POST_CTS=$post_cts \
        timeout 3600 make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" \
        DESIGN_CONFIG="$config" WORK_HOME="$run" NUM_CORES="$threads" \
        CTS_ARGS="${trials[$name]}" PRE_CTS_TCL="$hook" POST_CTS_TCL="$work/figures.tcl" \
        do-4_1_cts >"$run/make.log" 2>&1
    if [ $? -ne 0 ] || [ ! -f "$run/figures.txt" ]; then
        echo "FAIL tree trial: $name did not finish, see $run/make.log"
        failed=1
    fi
done

# table
format='%-12s %5s  %-11s  %-22s  %-22s  %-22s  %-11s  %s\n'
printf "$format" trial over "on the tree" "clock buffers" "slow clk, clock_rc" "slow clk, platform" "slew g/b" "tree s"
for name in $names; do
    figures=$work/$name/figures.txt
    [ -f "$figures" ] || continue
    log=$work/$name/logs/ihp-sg13g2/molding_tpd/base/4_1_cts.log
    seconds=$(sed -n 's/^Took \([0-9]*\) seconds: clock_tree_synthesis.*/\1/p' "$log")
    printf "$format" "$name" \
        "$(sed -n 's/^over //p' "$figures")" \
        "$(awk '$1 == "reached" { print $2 "/" $3 }' "$figures")" \
        "$(awk '$1 == "buffers" { sub(/sg13g2_/, "", $2); printf "%s %s ", $2, $3 }' "$figures")" \
        "$(awk '$1 == "spread" && $2 == "clock_rc" { print $3 " to " $4 ", " $5 }' "$figures")" \
        "$(awk '$1 == "spread" && $2 == "platform" { print $3 " to " $4 ", " $5 }' "$figures")" \
        "$(awk '$1 == "slew" { print $2 "/" $3 }' "$figures")" \
        "${seconds:-<5}"
done
for name in $names; do
    figures=$work/$name/figures.txt
    [ -f "$figures" ] || continue
    read -r reached clocked < <(sed -n 's/^reached //p' "$figures")
    if [ "${reached:-0}" != "${clocked:-}" ]; then
        echo "FAIL tree trial: $name leaves $((clocked - reached)) of $clocked clock pins off the tree"
        failed=1
    fi
done
echo
echo "clock nets over the fanout limit (net, sinks, driver)"
for name in $names; do
    [ -f "$work/$name/figures.txt" ] && sed -n "s/^net /$name: /p" "$work/$name/figures.txt"
done
exit $failed
