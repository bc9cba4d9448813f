#!/usr/bin/env bash
# usage: scripts/own_checks.sh [--stage 6_final|3_place] [--self-test] RESULTS
# Runs the project's own checks on one stage of RESULTS: the database, its
# netlist where the flow wrote one, its SPEF and the GDS. With --self-test it
# runs each check on a bad input instead, where it must fail. Work and logs go
# to OWN_WORK (build/own by default). FLOW_CONFIG names the flow configuration
# (flow/config.mk by default), ABSTRACT with ABSTRACT_REFERENCE adds the
# comparison of an abstract with the one it replaces (with ABSTRACT_ORDER=1 by
# edge, layer and order along each edge on a 1.5:1 die, and its self-test
# cases), and SPARES_PLACED adds the spare-cell check against that placed
# database.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
stage=6_final
self_test=0
while [ $# -gt 1 ]; do
    case $1 in
        --stage) stage=$2; shift 2 ;;
        --self-test) self_test=1; shift ;;
        *) break ;;
    esac
done
results=$(realpath "$1")
cd "$root"
work=$(realpath -m "${OWN_WORK:-$root/build/own}")
logs=$work/logs
mkdir -p "$logs"
database=$results/$stage.odb
placed=${CHECK_PLACED_ODB:-$results/3_place.odb}
passed=0
failed=0

# run NAME WANTED TEXT COMMAND...: WANTED is pass or fail, each with TEXT in the output
run() {
    local name=$1 wanted=$2 text=$3
    shift 3
    local start=$SECONDS
    "$@" >"$logs/$name.log" 2>&1
    local status=$?
    grep -v -e '^$' -e '^OpenROAD ' -e '^Features included' -e 'licensed under' -e '^\[INFO ORD-0030\]' "$logs/$name.log" |
        sed 's/^/    /' | head -120
    local result=FAIL
    if [ "$wanted" = pass ] && [ $status -eq 0 ] && grep -q -- "$text" "$logs/$name.log"; then
        result=ok
    elif [ "$wanted" = fail ] && [ $status -ne 0 ] && grep -q -- "$text" "$logs/$name.log"; then
        result=ok
    fi
    echo "$result $name (exit $status, $((SECONDS - start)) s)"
    if [ $result = ok ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

# the placed stage has no netlist, SPEF or GDS of its own, and no clock tree
netlist=$results/$stage.v
flush_netlist=$netlist
if [ ! -f "$netlist" ]; then
    netlist=$database
    flush_netlist=
fi
layout=$results/$stage.gds
[ "$stage" = 3_place ] && layout=$database
tree=
[ "$stage" = 3_place ] && tree=--quick-tree
openroad="openroad -exit -no_init -threads 2"
python=${PYTHON_EXE:-python3}

# The flow SDC reads the core period and the APB scan budget from the
# environment, where the flow puts its configuration's settings, so the clock
# report times the configuration's clocks only when they are exported here too.
flow_config=${FLOW_CONFIG:-flow/config.mk}
sdc_settings=$(scripts/flow_settings.sh "$flow_config" CORE_PERIOD SCAN_APB_BUDGET) ||
    { echo "FAIL flow settings of $flow_config not read"; echo "0 passed, 1 failed"; exit 1; }
while IFS='=' read -r name value; do
    [ -z "$value" ] || export "$name=$value"
done <<<"$sdc_settings"
echo "flow configuration $flow_config, CORE_PERIOD ${CORE_PERIOD:-not set}, SCAN_APB_BUDGET ${SCAN_APB_BUDGET:-not set}"

if [ $self_test -eq 0 ]; then
    run scan_flush pass "SCAN FLUSH PASS" env SCAN_WORK="$work/scan" scripts/scan_flush.sh "$database" \
        ${flush_netlist:+"$flush_netlist"}
    run xsim_rtl pass "XSIM PASS" env XSIM_WORK="$work/xsim_rtl" scripts/xsim.sh rtl
    run xsim_netlist pass "XSIM PASS" env XSIM_WORK="$work/xsim" scripts/xsim.sh "$netlist"
    run floorplan pass "check_floorplan: passed" \
        env CHECK_ODB="$database" FLOW_CONFIG="$flow_config" $openroad scripts/check_floorplan.tcl
    run clock_report pass "least slew margin" env CLOCK_WORK="$work/clock" scripts/clock_report.sh $tree "$database"
    run topmetal2 pass "0 shapes on TopMetal2" "$python" scripts/check_topmetal2.py "$layout"
    run utilization pass "at the first placement" \
        env UTILIZATION_ODB="$database" CHECK_PLACED_ODB="$placed" $openroad scripts/check_utilization.tcl

    # drop-in: the abstract against the one it replaces, where both are named
    if [ -n "${ABSTRACT:-}${ABSTRACT_REFERENCE:-}" ]; then
        order=
        [ "${ABSTRACT_ORDER:-0}" = 1 ] && order=--order
        run abstract pass "check_abstract: passed" \
            "$python" scripts/check_abstract.py $order "${ABSTRACT_REFERENCE:-}" "${ABSTRACT:-}"
    fi

    # spare fabric: the database against the placed one of its run
    if [ -n "${SPARES_PLACED:-}" ]; then
        run spares pass "check_spares: PASS" \
            "$python" scripts/check_spares.py --work "$work/spares" "$database" "$SPARES_PLACED"
    fi
else
    bad=$work/self_test
    mkdir -p "$bad"
    missing=$bad/missing

    # scan: a flop skipped in chain 3, in the netlist and in the database, and a
    # port buffer whose input net keeps the port's name
    env BREAK_ODB="$database" BREAK_OUT_ODB="$bad/broken_chain.odb" BREAK_NETLIST="$bad/broken_chain.v" \
        $openroad tests/scan/break_chain.tcl >"$logs/break_chain.log" 2>&1
    run scan_flush_broken_netlist fail "SCAN FLUSH FAIL" \
        env SCAN_WORK="$bad/scan" scripts/scan_flush.sh "$database" "$bad/broken_chain.v"
    run scan_flush_broken_database fail "chains hold" \
        env SCAN_WORK="$bad/scan" scripts/scan_flush.sh "$bad/broken_chain.odb"
    env NAME_ODB="$database" NAME_OUT_ODB="$bad/port_net_name.odb" \
        $openroad tests/scan/port_net_name.tcl >"$logs/port_net_name.log" 2>&1
    run scan_flush_port_net_name fail "has the name of a port" \
        env SCAN_WORK="$bad/scan" scripts/scan_flush.sh "$bad/port_net_name.odb"
    run scan_flush_missing fail "no database" env SCAN_WORK="$bad/scan" scripts/scan_flush.sh "$missing.odb"

    # reset: the dec_rows flop tied out of reset
    env CUT_ODB="$database" CUT_NETLIST="$bad/cut_reset.v" \
        $openroad tests/xsim/cut_reset.tcl >"$logs/cut_reset.log" 2>&1
    run xsim_cut_reset fail "dec_rows unknown" env XSIM_WORK="$bad/xsim" scripts/xsim.sh "$bad/cut_reset.v"
    run xsim_missing fail "no file" env XSIM_WORK="$bad/xsim" scripts/xsim.sh "$missing.v"

    # floorplan: sv1 flipped, routing allowed on TopMetal1, chain ends bounded to 20 um
    run floorplan_test pass "3 passed, 0 failed" \
        env CHECK_WORK="$bad/floorplan" FLOW_CONFIG="$flow_config" scripts/check_floorplan_test.sh "$database"
    if [ "$stage" != 3_place ]; then
        run floorplan_missing fail "no placed database" \
            env CHECK_ODB="$database" CHECK_PLACED_ODB="$missing.odb" FLOW_CONFIG="$flow_config" \
            $openroad scripts/check_floorplan.tcl
    fi

    # clock: a clock-path slew limit of 20 ps in both modes, an SRAM clock pin
    # over its Liberty limit, and no parasitics
    for mode in func shift; do
        sdc=flow/molding_tpd.sdc
        [ $mode = shift ] && sdc=flow/molding_tpd_shift.sdc
        { cat $sdc; echo 'set_max_transition 0.020 -clock_path [all_clocks]'; } >"$bad/${mode}_limit.sdc"
        { cat $sdc; echo 'set_assigned_transition 1.0 [get_pins u_soft_store.sv3.macro/A_CLK]'; } >"$bad/${mode}_slow_pin.sdc"
    done
    run clock_report_limit fail "over the 20 ps limit" \
        env CLOCK_WORK="$bad/clock" CLOCK_CORNERS=typ CLOCK_FUNC_SDC="$bad/func_limit.sdc" \
        CLOCK_SHIFT_SDC="$bad/shift_limit.sdc" scripts/clock_report.sh $tree "$database"
    run clock_report_liberty fail "ps limit at u_soft_store.sv3.macro/A_CLK" \
        env CLOCK_WORK="$bad/clock" CLOCK_CORNERS=typ CLOCK_FUNC_SDC="$bad/func_slow_pin.sdc" \
        CLOCK_SHIFT_SDC="$bad/shift_slow_pin.sdc" scripts/clock_report.sh $tree "$database"
    if [ "$stage" != 3_place ]; then
        run clock_report_missing fail "no parasitics file" \
            env CLOCK_WORK="$bad/clock" CLOCK_CORNERS=typ CLOCK_SPEF="$missing.spef" scripts/clock_report.sh "$database"
    fi

    # TopMetal2: two wide lines 3 um apart added to the layout
    "$python" tests/topmetal2/add_topmetal2.py "$layout" "$bad/topmetal2.gds" >"$logs/add_topmetal2.log" 2>&1
    run topmetal2_added fail "edge pairs under 5.0 um" "$python" scripts/check_topmetal2.py "$bad/topmetal2.gds"
    run topmetal2_missing fail "no layout" "$python" scripts/check_topmetal2.py "$missing.gds"

    # utilization: the SRAMs removed
    env REMOVE_ODB="$database" REMOVE_OUT_ODB="$bad/no_srams.odb" \
        $openroad tests/utilization/remove_srams.tcl >"$logs/remove_srams.log" 2>&1
    run utilization_no_srams fail "is under" \
        env UTILIZATION_ODB="$bad/no_srams.odb" CHECK_PLACED_ODB="$placed" $openroad scripts/check_utilization.tcl
    run utilization_missing fail "no database" \
        env UTILIZATION_ODB="$missing.odb" CHECK_PLACED_ODB="$placed" $openroad scripts/check_utilization.tcl
    run utilization_placed_missing fail "no database" \
        env UTILIZATION_ODB="$database" CHECK_PLACED_ODB="$missing.odb" $openroad scripts/check_utilization.tcl

    # abstract: the committed base abstract with scan_out[1] one track along its
    # edge, and with scan_in[0] on the other layer of its edge
    reference=views/base/molding_tpd.lef
    for fault in move layer; do
        "$python" tests/abstract/edit_abstract.py $fault $reference "$bad/abstract_$fault.lef" \
            >"$logs/abstract_$fault.log" 2>&1
    done
    run abstract_moved_pin fail "pin scan_out\[1\]: shapes" \
        "$python" scripts/check_abstract.py $reference "$bad/abstract_move.lef"
    run abstract_changed_layer fail "pin scan_in\[0\]: shapes" \
        "$python" scripts/check_abstract.py $reference "$bad/abstract_layer.lef"
    run abstract_missing fail "no abstract" "$python" scripts/check_abstract.py $reference "$missing.lef"

    # abstract by order: the stepping's abstract against itself and spread
    # over a 1.5:1 die, and with two west pins swapped, dec_valid on the west
    # edge, scan_out[1] off the north edge, scan_in[0] on the other layer and
    # the spread die at 1.52:1
    if [ "${ABSTRACT_ORDER:-0}" = 1 ]; then
        reference=views/low_power/molding_tpd.lef
        for fault in spread swap edge inside layer aspect; do
            "$python" tests/abstract/edit_abstract.py $fault $reference "$bad/abstract_order_$fault.lef" \
                >"$logs/abstract_order_$fault.log" 2>&1
        done
        run abstract_order_same pass "check_abstract: passed" \
            "$python" scripts/check_abstract.py --order $reference $reference
        run abstract_order_spread pass "check_abstract: passed" \
            "$python" scripts/check_abstract.py --order $reference "$bad/abstract_order_spread.lef"
        run abstract_order_swapped fail "west edge: slot_data\[1\] at y" \
            "$python" scripts/check_abstract.py --order $reference "$bad/abstract_order_swap.lef"
        run abstract_order_other_edge fail "pin dec_valid on the west edge, reference east" \
            "$python" scripts/check_abstract.py --order $reference "$bad/abstract_order_edge.lef"
        run abstract_order_no_edge fail "pin scan_out\[1\] lies on no edge" \
            "$python" scripts/check_abstract.py --order $reference "$bad/abstract_order_inside.lef"
        run abstract_order_changed_layer fail "pin scan_in\[0\]: LAYER Metal2, reference Metal4" \
            "$python" scripts/check_abstract.py --order $reference "$bad/abstract_order_layer.lef"
        run abstract_order_aspect fail "die aspect 1.5200" \
            "$python" scripts/check_abstract.py --order $reference "$bad/abstract_order_aspect.lef"
        run abstract_order_missing fail "no abstract" \
            "$python" scripts/check_abstract.py --order $reference "$missing.lef"
    fi

    # spares: the small fabric's faults, and group 00 removed from the database
    if [ -n "${SPARES_PLACED:-}" ]; then
        run spares_test pass "passed, 0 failed" env SPARES_TEST_WORK="$bad/spares" tests/spares/run.sh
        env FAULT_ODB="$database" FAULT_OUT="$bad/no_spare_group.odb" FAULT="remove_group 00" \
            $openroad tests/spares/fault.tcl >"$logs/remove_spare_group.log" 2>&1
        run spares_removed_group fail "group 00 removed" \
            "$python" scripts/check_spares.py --work "$bad/spares_check" "$bad/no_spare_group.odb" "$SPARES_PLACED"
        run spares_missing fail "no database" \
            "$python" scripts/check_spares.py --work "$bad/spares_check" "$missing.odb" "$SPARES_PLACED"
    fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
