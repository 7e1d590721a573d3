#!/usr/bin/env bash
# make signoff: every level from a clean checkout, the hand-off views and the project's own checks.
#
# Two chains share the machine. The base runs to GDS and through its ECO; the strip outline starts from the
# base's database after the tree and routes while the base is signed off. Only one detailed router runs at a
# time, since each takes 21 to 27 GB (runs/runs.rst), so the order is:
#   1. base to global route
#   2. base route and GDS          | strip floorplan, placement, tree and global route
#   3. base ECO and routed ECO (a clean base is kept as it is)
#   4. strip route, GDS, ECO and   | base own checks, sign-off (--record) and views, xcheck, bad-input check
#      routed ECO
#   5. strip own checks, sign-off (--record) and views, then the pin-order check of the two outlines
# Each stage runs at the thread count that made the recorded layouts, since the placer and the router give the
# same result only at the same count. A failing build stops its chain; every check of a built outline runs, and
# the command fails if any of them fails. The sign-off that overlaps the strip's router has a raised OOM score,
# so that a shortage of memory ends a check (which then fails) and never the router.
#
# The whole command takes longer than a working session. With SIGNOFF_RESUME=1 (make signoff-resume) it keeps
# every build stage that finished with the same committed build inputs, and builds the rest; the checks all run
# again.
set -u
cd "$(dirname "$0")/.."
MAKE=${MAKE:-make}
LOGS=build/signoff_logs
STEPS=build/signoff_steps
RESULTS=build/flow/results/asap7/quay_nms
RESUME=${SIGNOFF_RESUME:-0}

# A finished build stage leaves a marker with the content of the committed build inputs that it and the stages
# before it read: the RTL, constraints, flow scripts, make files and this script (which sets each stage's thread
# count). The ECO scripts are read only by the ECO stages, so a change to flow/eco_route.tcl builds the routed
# ECO passes again and keeps every stage before them, and one to flow/eco.tcl builds both ECO stages of each
# outline again. A commit that changes only documents, records, tests, check scripts or sign-off configurations
# keeps every stage; one that changes any other input builds again from the first stage. A checkout whose build
# inputs have uncommitted changes leaves no marker.
BUILD_INPUTS="Makefile design.json rtl constraints flow scripts/signoff.sh"
ECO_INPUTS="flow/eco.tcl flow/eco_clock_slew.tcl"
ECO_ROUTE_INPUTS="flow/eco_route.tcl flow/eco_route_extract.tcl flow/slot_nets.py"
declare -A UNREAD=(
    [base_global_route]="$ECO_INPUTS $ECO_ROUTE_INPUTS"
    [base_final]="$ECO_INPUTS $ECO_ROUTE_INPUTS"
    [strip_tree]="$ECO_INPUTS $ECO_ROUTE_INPUTS"
    [strip_global_route]="$ECO_INPUTS $ECO_ROUTE_INPUTS"
    [strip_final]="$ECO_INPUTS $ECO_ROUTE_INPUTS"
    [base_eco]="$ECO_ROUTE_INPUTS"
    [strip_eco]="$ECO_ROUTE_INPUTS"
    [base_eco_route]=""
    [strip_eco_route]=""
)
CLEAN=0
if [ -z "$(git status --porcelain -- $BUILD_INPUTS 2>/dev/null)" ] && git rev-parse -q --verify HEAD >/dev/null 2>&1
then
    CLEAN=1
fi
# stage_key NAME: the content key of the committed build inputs that stage NAME and the stages before it read,
# or nothing in a checkout whose build inputs have changes.
stage_key() {
    [ $CLEAN = 1 ] || return 0
    git ls-tree -r HEAD -- $BUILD_INPUTS | awk -v unread="${UNREAD[$1]}" '
        BEGIN { n = split(unread, names, " "); for (i = 1; i <= n; i++) skip[names[i]] = 1 }
        !($4 in skip)' | sha1sum | cut -d ' ' -f 1
}
if [ "$RESUME" = 1 ]; then
    [ $CLEAN = 1 ] || { echo "signoff: a resume needs a git checkout whose build inputs have no changes"; exit 1; }
    mkdir -p "$LOGS" "$STEPS"
    # Results are kept only when some stage finished and every finished stage that reads no ECO script has
    # these build inputs. Otherwise make would take results of other inputs, once dated after the checkout, as
    # current. An ECO stage whose scripts changed is built again from the copy of the database taken before it.
    kept=0
    for marker in "$STEPS"/*.done; do
        [ -e "$marker" ] || continue
        name=$(basename "$marker" .done)
        case $name in
            *_eco | *_eco_route) continue ;;
        esac
        if [ "$(head -n 1 "$marker")" = "$(stage_key "$name")" ]; then
            kept=1
        else
            kept=0
            break
        fi
    done
    if [ $kept = 1 ]; then
        [ -d build/flow ] && { python3 scripts/redate_results.py build/flow || exit 1; }
    else
        echo "signoff: no finished stage has these build inputs, so the build starts from an empty flow folder"
        rm -rf build/flow "$STEPS"
        mkdir -p "$STEPS"
    fi
else
    rm -rf "$LOGS" "$STEPS"
    rm -f "$RESULTS"/*/6_1_fill.before_*.odb
    mkdir -p "$LOGS" "$STEPS"
fi
SIGNOFF_JOBS=${SIGNOFF_JOBS:-12}
SIGNOFF_JOBS_SHARED=${SIGNOFF_JOBS_SHARED:-4}
OWN_LAYOUT_CHECKS=${OWN_LAYOUT_CHECKS:-check-layout clock-tree-report check-feed-points density-report scan-shift}

stamp() { echo "signoff: $(date -u +%FT%TZ) $*"; }

# step NAME COMMAND...: runs a command into its own log and reports its end.
step() {
    local name=$1
    shift
    stamp "start $name"
    if "$@" >"$LOGS/$name.log" 2>&1; then
        stamp "done $name"
    else
        stamp "FAILED $name (log $LOGS/$name.log)"
        return 1
    fi
}

# The build stages that depend on each one, whose markers go when it is built again.
declare -A LATER=(
    [base_global_route]="base_final base_eco base_eco_route strip_tree strip_global_route strip_final strip_eco strip_eco_route"
    [base_final]="base_eco base_eco_route strip_final strip_eco strip_eco_route"
    [base_eco]="base_eco_route"
    [base_eco_route]=""
    [strip_tree]="strip_global_route strip_final strip_eco strip_eco_route"
    [strip_global_route]="strip_final strip_eco strip_eco_route"
    [strip_final]="strip_eco strip_eco_route"
    [strip_eco]="strip_eco_route"
    [strip_eco_route]=""
)

# build NAME COMMAND...: a build stage, kept on a resume when its marker has this checkout's build-input key.
build() {
    local name=$1 later key
    shift
    key=$(stage_key "$name")
    if [ "$RESUME" = 1 ] && [ "$(head -n 1 "$STEPS/$name.done" 2>/dev/null)" = "$key" ]; then
        stamp "kept $name (built $(sed -n 2p "$STEPS/$name.done"))"
        return 0
    fi
    rm -f "$STEPS/$name.done"
    for later in ${LATER[$name]}; do
        rm -f "$STEPS/$later.done" "$RESULTS"/*/6_1_fill.before_$later.odb
    done
    step "$name" "$@" || return 1
    if [ -n "$key" ]; then
        printf '%s\n%s\n' "$key" "$(date -u +%FT%TZ)" >"$STEPS/$name.done"
    fi
}

# in_place VARIANT NAME COMMAND...: the ECO stages rewrite 6_1_fill.odb, so a stopped try, or a stage built again
# after its scripts changed, starts again from the copy taken before it, never from its own result. The copy is
# kept until the stage before it is built again.
in_place() {
    local fill=$RESULTS/$1/6_1_fill.odb
    local copy=$RESULTS/$1/6_1_fill.before_$2.odb
    shift 2
    # The copy comes back dated now, so that the final report and GDS of the database that it replaces are
    # made again even when the stage keeps the database as it is (flow/flow.mk, eco-route).
    if [ -f "$copy" ]; then
        cp "$copy" "$fill" || return 1
    else
        cp -p "$fill" "$copy" || return 1
    fi
    "$@"
}

toml() { [ "$1" = base ] && echo signoff/quay_nms.toml || echo "signoff/quay_nms-$1.toml"; }

# checks VARIANT JOBS: the own checks, the recorded sign-off run and the views of one routed outline.
checks() {
    local variant=$1 jobs=$2 status=0
    step "own_checks_$variant" $MAKE -k $OWN_LAYOUT_CHECKS FLOW_VARIANT=$variant || status=1
    step "signoff_$variant" signoff run "$(toml $variant)" -j "$jobs" --record || status=1
    grep -E "^SIGNOFF " "$LOGS/signoff_$variant.log" | tail -n 1 | grep . || stamp "no verdict line for $variant"
    step "views_$variant" $MAKE views VARIANT=$variant || status=1
    return $status
}

status=0
base_built=0
strip_built=0

if build base_global_route $MAKE global-route FLOW_VARIANT=base NUM_CORES=8; then
    build base_final $MAKE final FLOW_VARIANT=base NUM_CORES=8 ROUTE_CORES=8 &
    base_pid=$!
    ( build strip_tree $MAKE strip-cts NUM_CORES=6 && build strip_global_route $MAKE strip-global-route NUM_CORES=3 ) &
    strip_pid=$!
    wait $base_pid && base_routed=1 || base_routed=0
    wait $strip_pid && strip_placed=1 || strip_placed=0
    if [ $base_routed = 1 ] && build base_eco in_place base base_eco $MAKE eco FLOW_VARIANT=base NUM_CORES=12 \
        && build base_eco_route in_place base base_eco_route $MAKE eco-route FLOW_VARIANT=base NUM_CORES=12; then
        base_built=1
    fi
    if [ $base_built = 1 ]; then
        ( echo 1000 >/proc/self/oom_score_adj
          s=0
          checks base "$SIGNOFF_JOBS_SHARED" || s=1
          step xcheck $MAKE xcheck || s=1
          step check_bad_inputs $MAKE check-bad-inputs || s=1
          exit $s ) &
        checks_pid=$!
    fi
    if [ $strip_placed = 1 ] && [ $base_routed = 1 ] \
        && build strip_final $MAKE strip-final NUM_CORES=8 ROUTE_CORES=12 \
        && build strip_eco in_place strip strip_eco $MAKE eco FLOW_VARIANT=strip NUM_CORES=12 \
        && build strip_eco_route in_place strip strip_eco_route $MAKE eco-route FLOW_VARIANT=strip NUM_CORES=12; then
        strip_built=1
    fi
    if [ $base_built = 1 ]; then
        wait $checks_pid || status=1
    fi
    if [ $strip_built = 1 ]; then
        checks strip "$SIGNOFF_JOBS" || status=1
    fi
fi

[ $base_built = 1 ] || { stamp "the base was not built"; status=1; }
[ $strip_built = 1 ] || { stamp "the strip outline was not built"; status=1; }
if [ $base_built = 1 ] && [ $strip_built = 1 ]; then
    step check_pin_order $MAKE check-pin-order || status=1
fi
for variant in base strip; do
    [ -f "$LOGS/signoff_$variant.log" ] && echo "quay_nms-$variant: $(grep -E '^SIGNOFF ' "$LOGS/signoff_$variant.log" | tail -n 1)"
done
stamp "end, status $status"
exit $status
