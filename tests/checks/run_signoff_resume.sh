#!/usr/bin/env bash
# Runs scripts/signoff.sh with a stand-in make and sign-off, which only write marker files, and checks its resume.
set -u
cd "$(dirname "$0")/../.."
work=$PWD/build/checks/signoff_resume
rm -rf "$work"
mkdir -p "$work/bin" "$work/repo/build"
misses=0

# COPY OF THE CHECKOUT
if git rev-parse --is-inside-work-tree >/dev/null 2>&1; then
    git ls-files -z | xargs -0 tar cf - | tar xf - -C "$work/repo" || exit 1
else
    tar cf - --exclude=./build --exclude=./.git . | tar xf - -C "$work/repo" || exit 1
fi
cd "$work/repo"
git init -q && git add -A && git -c user.name=check -c user.email=check@localhost commit -qm copy || exit 1

# STAND-INS
# The strip's ECO can be made to hang once it has written, as a run stopped by the end of a session would.
cat >"$work/bin/make" <<'END'
#!/usr/bin/env bash
target="" variant=base
for argument in "$@"; do
    case $argument in
        FLOW_VARIANT=*) variant=${argument#FLOW_VARIANT=} ;;
        *=* | -*) ;;
        *) [ -z "$target" ] && target=$argument ;;
    esac
done
results=build/flow/results/asap7/quay_nms
echo "$target $variant" >>build/calls.txt
case $target in
    global-route) mkdir -p $results/base && echo grt >$results/base/5_1_grt.odb ;;
    final) echo route >$results/base/6_1_fill.odb ;;
    strip-cts) mkdir -p $results/strip && echo cts >$results/strip/4_cts.odb ;;
    strip-global-route) echo grt >$results/strip/5_1_grt.odb ;;
    strip-final) echo route >$results/strip/6_1_fill.odb ;;
    eco)
        echo eco >>$results/$variant/6_1_fill.odb
        if [ "$variant" = strip ] && [ -n "${HANG_STRIP_ECO:-}" ]; then sleep 600; fi
        ;;
    eco-route) echo eco-route >>$results/$variant/6_1_fill.odb ;;
esac
END
printf '#!/usr/bin/env bash\necho "SIGNOFF PASS stand-in"\n' >"$work/bin/signoff"
chmod +x "$work/bin/make" "$work/bin/signoff"
export PATH=$work/bin:$PATH MAKE=make

expect() {
    if [ "$2" = "$3" ]; then
        echo "pass  $1"
    else
        echo "MISS  $1: expected '$3', got '$2'"
        misses=$((misses + 1))
    fi
}
fill() { tr '\n' ' ' <build/flow/results/asap7/quay_nms/$1/6_1_fill.odb; }

# STOPPED IN THE STRIP'S ECO
HANG_STRIP_ECO=1 setsid bash scripts/signoff.sh >"$work/first.log" 2>&1 &
for _ in $(seq 100); do
    grep -q "^eco strip" build/calls.txt 2>/dev/null && break
    sleep 0.2
done
kill -- -$!
wait $! 2>/dev/null
expect "stopped run wrote the strip's ECO" "$(fill strip)" "route eco "

# RESUME IN A CHECKOUT LAID AGAIN
sleep 1
git ls-files -z | xargs -0 touch
: >build/calls.txt
SIGNOFF_RESUME=1 bash scripts/signoff.sh >"$work/resume.log" 2>&1
expect "resume exit status" "$?" 0
expect "stages kept" "$(grep -c ' kept ' "$work/resume.log")" 7
expect "stages built" "$(grep -E '^(global-route|final|strip-|eco)' build/calls.txt | tr '\n' ' ')" "eco strip eco-route strip "
expect "strip ECO from its copy" "$(fill strip)" "route eco eco-route "
expect "base unchanged" "$(fill base)" "route eco eco-route "
expect "results dated after the checkout" "$(find build/flow -type f ! -newer scripts/signoff.sh | wc -l)" 0

# A STAGE BUILT AGAIN TAKES ITS LATER STAGES WITH IT
rm build/signoff_steps/strip_final.done
: >build/calls.txt
SIGNOFF_RESUME=1 bash scripts/signoff.sh >"$work/again.log" 2>&1
expect "later stages built again" "$(grep -E '^(global-route|final|strip-|eco)' build/calls.txt | tr '\n' ' ')" \
    "strip-final base eco strip eco-route strip "

# A COMMIT THAT CHANGES NO BUILD INPUT KEEPS EVERY STAGE
echo changed >>README.md
echo changed >>signoff/quay_nms.toml
git -c user.name=check -c user.email=check@localhost commit -qam documents || exit 1
: >build/calls.txt
SIGNOFF_RESUME=1 bash scripts/signoff.sh >"$work/documents.log" 2>&1
expect "stages kept after a commit of documents" "$(grep -c ' kept ' "$work/documents.log")" 9
expect "nothing built after a commit of documents" \
    "$(grep -E '^(global-route|final|strip-|eco)' build/calls.txt | tr '\n' ' ')" ""

# A COMMITTED CHANGE OF THE ROUTED ECO PASS BUILDS ONLY THAT PASS AGAIN, FROM THE COPY TAKEN BEFORE IT
echo "# changed" >>flow/eco_route.tcl
git -c user.name=check -c user.email=check@localhost commit -qam eco-route || exit 1
: >build/calls.txt
SIGNOFF_RESUME=1 bash scripts/signoff.sh >"$work/eco_route.log" 2>&1
expect "stages kept after a commit of the routed ECO pass" "$(grep -c ' kept ' "$work/eco_route.log")" 7
expect "routed ECO passes built again" "$(grep -E '^(global-route|final|strip-|eco)' build/calls.txt | tr '\n' ' ')" \
    "eco-route base eco-route strip "
expect "base routed ECO pass from its copy" "$(fill base)" "route eco eco-route "
expect "strip routed ECO pass from its copy" "$(fill strip)" "route eco eco-route "

# A COMMITTED CHANGE OF THE ECO BUILDS BOTH ECO STAGES AGAIN
echo "# changed" >>flow/eco.tcl
git -c user.name=check -c user.email=check@localhost commit -qam eco || exit 1
: >build/calls.txt
SIGNOFF_RESUME=1 bash scripts/signoff.sh >"$work/eco.log" 2>&1
expect "stages kept after a commit of the ECO" "$(grep -c ' kept ' "$work/eco.log")" 5
expect "ECO stages built again" "$(grep -E '^(global-route|final|strip-|eco)' build/calls.txt | tr '\n' ' ')" \
    "eco base eco-route base eco strip eco-route strip "
expect "base ECO from its copy" "$(fill base)" "route eco eco-route "

# A COMMITTED CHANGE OF A BUILD INPUT BUILDS EVERY STAGE AGAIN, FROM AN EMPTY FLOW FOLDER
echo "// changed" >>rtl/quay_nms.v
git -c user.name=check -c user.email=check@localhost commit -qam rtl || exit 1
: >build/calls.txt
: >build/flow/old_result
SIGNOFF_RESUME=1 bash scripts/signoff.sh >"$work/input.log" 2>&1
expect "stages kept after a commit of the RTL" "$(grep -c ' kept ' "$work/input.log")" 0
expect "first stage built after a commit of the RTL" "$(head -n 1 build/calls.txt)" "global-route base"
expect "earlier results removed after a commit of the RTL" "$(ls build/flow/old_result 2>/dev/null)" ""

# BAD INPUT: A CHECKOUT WHOSE BUILD INPUTS HAVE CHANGES
echo "// changed" >>flow/config.mk
SIGNOFF_RESUME=1 bash scripts/signoff.sh >"$work/changed.log" 2>&1
expect "resume refused on a changed checkout" "$?" 1

if [ $misses -eq 0 ]; then
    echo "SIGNOFF RESUME PASS"
else
    echo "SIGNOFF RESUME FAIL ($misses misses)"
    exit 1
fi
