#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
work=build/checks
results=build/flow/results/asap7/quay_nms/base
placed_source=${PLACED_ODB:-$results/3_place.odb}
cts_source=${CTS_ODB:-$results/4_cts.odb}
openroad_run="openroad -exit -no_init -threads 4"
mkdir -p "$work/inputs" "$work/logs"
misses=0

# INPUTS
# The flow may rewrite its results while this runs, so every check reads a copy.
cp "$placed_source" "$work/inputs/placed.odb" || exit 1
cp "$cts_source" "$work/inputs/cts.odb" || exit 1

make_bad() {
    local fault=$1 good=$2
    FAULT=$fault GOOD_ODB=$good BAD_ODB=$work/inputs/$fault.odb \
        $openroad_run tests/checks/make_bad_input.tcl >"$work/logs/make_$fault.log" 2>&1 || {
        echo "MISS  $fault: the bad input could not be made (see $work/logs/make_$fault.log)"
        misses=$((misses + 1))
    }
}

# A good input passes with exit 0 and its closing line.
expect_pass() {
    local name=$1 closing=$2
    shift 2
    if env "$@" >"$work/logs/$name.log" 2>&1 && grep -q "$closing" "$work/logs/$name.log"; then
        echo "ok    $name passes"
    else
        echo "MISS  $name: the good input did not pass (see $work/logs/$name.log)"
        misses=$((misses + 1))
    fi
}

# A bad input fails with a non-zero exit and the line that names its fault, so a crash is no catch.
expect_fail() {
    local name=$1 pattern=$2
    shift 2
    if env "$@" >"$work/logs/$name.log" 2>&1; then
        echo "MISS  $name: the bad input passed (see $work/logs/$name.log)"
        misses=$((misses + 1))
    elif grep -Eq "$pattern" "$work/logs/$name.log"; then
        echo "ok    $name fails: $(grep -Em1 "$pattern" "$work/logs/$name.log")"
    else
        echo "MISS  $name: failed without the expected line '$pattern' (see $work/logs/$name.log)"
        misses=$((misses + 1))
    fi
}

# CHECK_LAYOUT
for fault in cell_in_notch wire_in_notch strap_in_notch via_in_notch slvt_swap; do
    make_bad $fault "$work/inputs/placed.odb"
done
expect_pass layout_placed "^check_layout: passed" LAYOUT_ODB=$work/inputs/placed.odb $openroad_run scripts/check_layout.tcl
expect_fail layout_cell_in_notch "^FAIL  instances in the keep-out: 1 " \
    LAYOUT_ODB=$work/inputs/cell_in_notch.odb $openroad_run scripts/check_layout.tcl
expect_fail layout_wire_in_notch "^FAIL  signal and clock wires and vias in the keep-out: 1 and 1" \
    LAYOUT_ODB=$work/inputs/wire_in_notch.odb $openroad_run scripts/check_layout.tcl
expect_fail layout_strap_in_notch "^FAIL  special wires and vias in the keep-out: 1 and 0" \
    LAYOUT_ODB=$work/inputs/strap_in_notch.odb $openroad_run scripts/check_layout.tcl
expect_fail layout_via_in_notch "^FAIL  special wires and vias in the keep-out: 0 and 1" \
    LAYOUT_ODB=$work/inputs/via_in_notch.odb $openroad_run scripts/check_layout.tcl
expect_fail layout_slvt_swap "^FAIL  SLVT cells" \
    LAYOUT_ODB=$work/inputs/slvt_swap.odb $openroad_run scripts/check_layout.tcl

# CHECK_LAYOUT ON THE STRIP
strip_results=build/flow/results/asap7/quay_nms/strip
cp "${STRIP_PLACED_ODB:-$strip_results/3_place.odb}" "$work/inputs/strip_placed.odb" || exit 1
cp "$strip_results/2_1_floorplan.odb" "$work/inputs/strip_netlist.odb" || exit 1
for fault in cell_in_strip wire_in_strip vox_pin_on_notch_wall; do
    make_bad $fault "$work/inputs/strip_placed.odb"
done
make_bad netlist_shrunk "$work/inputs/strip_netlist.odb"
strip_layout="VARIANT=strip FLOORPLAN_ODB=$work/inputs/strip_netlist.odb"
expect_pass layout_strip_placed "^check_layout: passed" $strip_layout \
    LAYOUT_ODB=$work/inputs/strip_placed.odb $openroad_run scripts/check_layout.tcl
expect_fail layout_cell_in_strip "^FAIL  instances in the keep-out: 1 " $strip_layout \
    LAYOUT_ODB=$work/inputs/cell_in_strip.odb $openroad_run scripts/check_layout.tcl
expect_fail layout_wire_in_strip "^FAIL  signal and clock wires and vias in the keep-out: 1 and 1" $strip_layout \
    LAYOUT_ODB=$work/inputs/wire_in_strip.odb $openroad_run scripts/check_layout.tcl
expect_fail layout_vox_pin_on_notch_wall "^FAIL  vox_ pins on the moved notch walls \(off: 1 " $strip_layout \
    LAYOUT_ODB=$work/inputs/vox_pin_on_notch_wall.odb $openroad_run scripts/check_layout.tcl
expect_fail layout_strip_netlist_shrunk "^FAIL  scan-inserted netlist .* of the free L with the strip \\(target 54%, at most 55%\\)" VARIANT=strip \
    FLOORPLAN_ODB=$work/inputs/netlist_shrunk.odb LAYOUT_ODB=$work/inputs/strip_placed.odb \
    $openroad_run scripts/check_layout.tcl

# SCAN CHAINS IN CHECK_FLOORPLAN
for fault in chain_crossed chain_on_first_stage; do
    make_bad $fault "$work/inputs/placed.odb"
done
floorplan_odb=$results/2_1_floorplan.odb
expect_pass chains_placed "^check_floorplan: " \
    PLACED_ODB=$work/inputs/placed.odb FLOORPLAN_ODB=$floorplan_odb $openroad_run scripts/check_floorplan.tcl
expect_fail chains_crossed "^FAIL  eight chains .*(clocked by 'clk_core'|2 scan loads after)" \
    PLACED_ODB=$work/inputs/chain_crossed.odb FLOORPLAN_ODB=$floorplan_odb $openroad_run scripts/check_floorplan.tcl
expect_fail chains_first_stage "^FAIL  eight chains .*ends on the synchronizer stage" \
    PLACED_ODB=$work/inputs/chain_on_first_stage.odb FLOORPLAN_ODB=$floorplan_odb $openroad_run scripts/check_floorplan.tcl

# SIZE_DIE
# The synthesised netlist a fifth smaller puts the row buffers into the strip, and 1,000 more flops break the
# die-area goal.
cp "$results/1_synth.odb" "$work/inputs/synth.odb" || exit 1
for fault in netlist_cut_fifth netlist_grown; do
    make_bad $fault "$work/inputs/synth.odb"
done
expect_pass size_die_synth "^Side 200.88 um" SYNTH_ODB=$work/inputs/synth.odb DIE_MK=$work/inputs/die.mk \
    $openroad_run flow/size_die.tcl
expect_fail size_die_cut_fifth "no side on the grid suits the netlist .*row buffers would enter it" \
    SYNTH_ODB=$work/inputs/netlist_cut_fifth.odb DIE_MK=$work/inputs/die_cut_fifth.mk $openroad_run flow/size_die.tcl
expect_fail size_die_grown "no side on the grid suits the netlist .*over the goal" \
    SYNTH_ODB=$work/inputs/netlist_grown.odb DIE_MK=$work/inputs/die_grown.mk $openroad_run flow/size_die.tcl

# STRIP WALL IN CHECK_FLOORPLAN
make_bad macro_at_strip_wall "$work/inputs/placed.odb"
expect_fail floorplan_macro_at_strip_wall "^FAIL  no macro in the strip \\(u_row_buffers" \
    PLACED_ODB=$work/inputs/macro_at_strip_wall.odb FLOORPLAN_ODB=$floorplan_odb $openroad_run scripts/check_floorplan.tcl

# FEED_POINTS
for fault in vss_pins_removed strap_removed; do
    make_bad $fault "$work/inputs/placed.odb"
done
expect_pass feed_placed "^feed_points: passed" LAYOUT_ODB=$work/inputs/placed.odb SOURCES_TOML=$work/feed/sources.toml \
    $openroad_run scripts/feed_points.tcl
# The first VDD point moves 2 um east, off its strap and into the gap beside it.
awk 'NR == 4 { sub(/\["M7", [0-9.]+,/, sprintf("[\"M7\", %.3f,", substr($2, 1, length($2) - 1) + 2.0)) } { print }' \
    "$work/feed/sources.toml" >"$work/feed/off_strap.toml"
expect_fail feed_off_strap "^FAIL  VDD points off the M7 straps of VDD: 1 " \
    LAYOUT_ODB=$work/inputs/placed.odb CHECK_TOML=$work/feed/off_strap.toml $openroad_run scripts/feed_points.tcl
expect_fail feed_vss_pins_removed "^FAIL  VSS has 0 feed points" \
    LAYOUT_ODB=$work/inputs/vss_pins_removed.odb SOURCES_TOML=$work/feed/vss_pins_removed.toml $openroad_run scripts/feed_points.tcl
expect_fail feed_strap_removed "^FAIL  VDD points off the M7 straps of VDD: [1-9]" \
    LAYOUT_ODB=$work/inputs/strap_removed.odb SOURCES_TOML=$work/feed/strap_removed.toml $openroad_run scripts/feed_points.tcl

# REPORT_CLOCK_TREE
make_bad clock_pin_open "$work/inputs/cts.odb"
expect_pass clock_tree_slow "^report_clock_tree: slow corner complete" \
    CORNER=slow LAYOUT_ODB=$work/inputs/cts.odb $openroad_run scripts/report_clock_tree.tcl
expect_pass clock_tree_fast "^report_clock_tree: fast corner complete" \
    CORNER=fast LAYOUT_ODB=$work/inputs/cts.odb $openroad_run scripts/report_clock_tree.tcl
expect_fail clock_tree_before_cts "^FAIL  clk_core has no clock buffer" \
    CORNER=slow LAYOUT_ODB=$work/inputs/placed.odb $openroad_run scripts/report_clock_tree.tcl
expect_fail clock_tree_pin_open "^FAIL  no clock reaches 1 register clock pins" \
    CORNER=slow LAYOUT_ODB=$work/inputs/clock_pin_open.odb $openroad_run scripts/report_clock_tree.tcl
expect_fail clock_tree_unknown_corner "CORNER must be slow, typical or fast" \
    CORNER=nominal LAYOUT_ODB=$work/inputs/cts.odb $openroad_run scripts/report_clock_tree.tcl

# CHECK_ABSTRACT
# The abstract comes from make views on the base outline. Its pins and keep-out are those of the placed copy.
if cp build/views/base/quay_nms.lef "$work/inputs/abstract.lef"; then
    # A 1 um obstruction on M3 at the notch's centre, and the VSS pin taken out.
    awk '/^  SIZE/ { width = $2; height = $4 } { print }
        /^    LAYER M3 ;/ && !done { printf "      RECT %.3f %.3f %.3f %.3f ;\n", width * 0.75, height * 0.75, width * 0.75 + 1, height * 0.75 + 1; done = 1 }' \
        "$work/inputs/abstract.lef" >"$work/inputs/abstract_obstruction_in_notch.lef"
    awk '/^  PIN VSS$/ { skip = 1 } !skip { print } /^  END VSS$/ { skip = 0 }' \
        "$work/inputs/abstract.lef" >"$work/inputs/abstract_vss_removed.lef"
    expect_pass abstract_base "^check_abstract: passed" \
        LAYOUT_ODB=$work/inputs/placed.odb ABSTRACT_LEF=$work/inputs/abstract.lef $openroad_run scripts/views/check_abstract.tcl
    expect_fail abstract_obstruction_in_notch "^FAIL  obstructions in the keep-out: 1 " \
        LAYOUT_ODB=$work/inputs/placed.odb ABSTRACT_LEF=$work/inputs/abstract_obstruction_in_notch.lef \
        $openroad_run scripts/views/check_abstract.tcl
    expect_fail abstract_vss_removed "^FAIL  supply pin VSS is missing" \
        LAYOUT_ODB=$work/inputs/placed.odb ABSTRACT_LEF=$work/inputs/abstract_vss_removed.lef \
        $openroad_run scripts/views/check_abstract.tcl
else
    echo "MISS  check_abstract: no abstract to test (make views VARIANT=base)"
    misses=$((misses + 1))
fi

# MODEL_SUMMARY
# The SS model under the FF model's name stands for a fast view written with the slow corner loaded.
mkdir -p "$work/inputs/models" "$work/inputs/models_slow_fast"
if cp build/views/base/quay_nms_SS.lib build/views/base/quay_nms_FF.lib "$work/inputs/models/"; then
    cp build/views/base/quay_nms_SS.lib "$work/inputs/models_slow_fast/quay_nms_FF.lib"
    expect_pass models_base "^model_summary: complete" \
        python3 scripts/views/model_summary.py "$work/inputs/models/quay_nms_SS.lib" "$work/inputs/models/quay_nms_FF.lib"
    expect_fail models_slow_fast "^FAIL  the FF model's clock-to-output is not below the SS model's" \
        python3 scripts/views/model_summary.py "$work/inputs/models/quay_nms_SS.lib" "$work/inputs/models_slow_fast/quay_nms_FF.lib"
else
    echo "MISS  model_summary: no models to test (make views VARIANT=base)"
    misses=$((misses + 1))
fi

# PIN ORDER
# Two west-edge pins that trade places stand for a kept pin moved by the strip.
if [ -s build/views/base/quay_nms_pins.csv ]; then
    awk -F, 'NR == 4 {row = $0; next} NR == 5 {print; print row; next} {print}' build/views/base/quay_nms_pins.csv \
        > "$work/inputs/pins_swapped.csv"
    expect_pass pin_order_same "^check-pin-order: .* pins of the strip equal the base's" \
        make -s check-pin-order PIN_TABLE_STRIP=build/views/base/quay_nms_pins.csv
    expect_fail pin_order_swapped "^[<>] " make -s check-pin-order PIN_TABLE_STRIP="$work/inputs/pins_swapped.csv"
else
    echo "MISS  pin order: no base pin table (make views VARIANT=base)"
    misses=$((misses + 1))
fi

if [ $misses -gt 0 ]; then
    echo "run_bad_inputs: $misses misses"
    exit 1
fi
echo "run_bad_inputs: every bad input failed and every good input passed"
