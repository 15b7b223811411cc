#!/usr/bin/env bash
# ==========================================================================
# fold_proof.sh
# Release 2.0 RTL proved against patched release 1.3
# ==========================================================================
#
# Usage: tools/fold_proof.sh ORIGIN CLONE WORK
#   ORIGIN  repository with the history of both releases
#   CLONE   clone to make from it, or one made before
#   WORK    real folder for sources and jobs, made afresh
#   FOLD_ID (environment) ID given to the 1.3 copy, 4551_0200 by default
#
# Exits 0 only if every proof passes and every control fails as expected.

set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 ORIGIN CLONE WORK" >&2
    exit 2
fi
origin=$1
clone=$2
work=$(realpath -m "$3")

release_13=7293eca
release_20=ae349ac
id_13=4551_0101
id_20=${FOLD_ID:-4551_0200}

tools=$(cd "$(dirname "$0")" && pwd)
threads=${THREADS:-4}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export TMPDIR=/tmp

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for width in 32 48 64; do
    libs+=("$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x${width}_c2_bm_bist_slow_1p08V_125C.lib")
done

fail() {
    echo "FAIL fold-proof: $*" >&2
    exit 1
}

# ==========================================================================
# Clone and sources
# ==========================================================================

if [ ! -d "$clone" ]; then
    git clone -q "$origin" "$clone"
fi
for commit in $release_13 $release_20; do
    git -C "$clone" cat-file -e "$commit^{commit}" || fail "$clone lacks commit $commit"
done

case $work in
    "$(realpath -m "$clone")"*) fail "WORK must lie outside the clone" ;;
esac
rm -rf "$work"
mkdir -p "$work/src/1.2" "$work/src/2.0" "$work/ref" "$work/form" "$work/jobs"
cd "$work"

{
    echo "origin  $origin"
    echo "clone   $clone"
    echo "1.3     $(git -C "$clone" rev-parse $release_13)"
    echo "2.0     $(git -C "$clone" rev-parse $release_20)"
    echo "id      $id_20"
} > sources.txt

git -C "$clone" archive $release_13 rtl designs eco/eq_round.v.diff eco/eq_apb_regs.v.diff | tar -x -C src/1.2
git -C "$clone" archive $release_20 rtl designs | tar -x -C src/2.0

# Release 1.3: the release 1.2 tree with its two RTL patches, which must
# apply with no offset and no fuzz. All are tried before any is applied.
cp -r src/1.2 src/1.3
for mode in --dry-run ""; do
    for diff in eco/eq_round.v.diff eco/eq_apb_regs.v.diff; do
        result=$(patch -p1 -F0 --force --no-backup-if-mismatch $mode -d src/1.3 -i "$work/src/1.3/$diff" 2>&1) \
            || { echo "$result"; fail "$diff does not apply"; }
        if grep -Eiq 'offset|fuzz|reversed' <<<"$result"; then
            echo "$result"
            fail "$diff does not apply exactly"
        fi
        [ -n "$mode" ] || echo "$result" >> patches.log
    done
done

# Copies with the ID constant of release 2.0, made by one substitution
set_id() {
    local tree=$1 from=$2 to=$3
    cp -r "src/$tree" "src/$tree-id"
    sed -i "s/32'h${from};/32'h${to};/" "src/$tree-id/rtl/eq_apb_regs.v"
    [ "$(grep -c "32'h${to};" "src/$tree-id/rtl/eq_apb_regs.v")" -eq 1 ] || fail "ID not set in $tree-id"
    diff "src/$tree/rtl/eq_apb_regs.v" "src/$tree-id/rtl/eq_apb_regs.v" >> ids.log || true
}
set_id 1.3 $id_13 "$id_20"
set_id 1.2 4551_0100 "$id_20"

# ==========================================================================
# References and gate forms
# ==========================================================================

design_files() {
    python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$work/src/$1/designs/$2.json"
}

reference() {
    local tree=$1 level=$2
    # shellcheck disable=SC2046
    (cd "src/$tree" && gatesyn ref --top "$level" $(printf -- '--lib %s ' "${libs[@]}") --threads "$threads" \
        -o "$work/ref/$tree-$level.v" --findings "$work/ref/$tree-$level.findings" \
        $(design_files "$tree" "$level")) \
        > "ref/$tree-$level.log" 2>&1 || { tail -20 "ref/$tree-$level.log"; fail "reference of $tree $level"; }
}

gate_form() {
    local tree=$1 level=$2
    # shellcheck disable=SC2046
    (cd "src/$tree" && SYNTH_THREADS=$threads gatesyn "$tools/fold_form.tcl" "$level" \
        "$work/form/$tree-$level.gates.v" $(design_files "$tree" "$level")) \
        > "form/$tree-$level.log" 2>&1 || { tail -20 "form/$tree-$level.log"; fail "gate form of $tree $level"; }
    [ -s "form/$tree-$level.gates.v" ] || fail "no gate form of $tree $level"
}

levels=(urial_eq eq_channel)
for level in "${levels[@]}"; do
    for tree in 1.2-id 1.3 1.3-id 2.0; do
        reference $tree "$level"
    done
    for tree in 1.2-id 1.3 1.3-id 2.0; do
        gate_form $tree "$level"
    done
done

# ==========================================================================
# Jobs
# ==========================================================================

lib_list=$(printf "'%s', " "${libs[@]}")
lib_list=${lib_list%, }

declare -A clocks=([urial_eq]="core_clk, apb_clk" [eq_channel]="core_clk")
declare -A control_rule=([urial_eq]=off [eq_channel]=on)

failed=0
misses=0
row_format='%-10s %-18s %-11s %-11s %-4s %-14s %-4s %-11s %-4s %-10s %-6s %s\n'
printf "$row_format" level job golden candidate exit verdict want points open registers wall_s "first difference, result" \
    > summary.txt

# One job: level, name, golden and candidate as ref:TREE or form:TREE, the
# exit code wanted, and "miss" where no answer (exit 2) is a listed miss
run_job() {
    local level=$1 name=$2 golden=$3 candidate=$4 want=$5 miss=${6:-}
    local dir=$work/jobs/$level-$name
    mkdir -p "$dir/inputs"
    design_input "$golden" "$level" "$dir/inputs/golden.v"
    design_input "$candidate" "$level" "$dir/inputs/candidate.v"
    cp "ref/2.0-$level.v.boxes" "$dir/inputs/golden.v.boxes"
    sed -e "s|@TOP@|$level|g" -e "s|@LIBS@|$lib_list|" -e "s|@CLOCKS@|${clocks[$level]}|" \
        -e "s|@CONTROL_RULE@|${control_rule[$level]}|" -e "s|@THREADS@|$threads|" \
        "$tools/fold_proof.yaml" > "$dir/job.yaml"

    local start=$SECONDS status=0
    (cd "$dir" && eqcheck --config job.yaml > check.log 2>&1) || status=$?
    local wall=$((SECONDS - start))

    local row verdict compared open_points registers first result
    row=$(python3 - "$dir/report.json" "$status" "$want" "$miss" <<'EOF'
import json
import sys

path, status, want, miss = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), sys.argv[4]
try:
    with open(path) as handle:
        report = json.load(handle)
    comparison = report["comparison"]
    points = report["designs"][0]["compare_points"]
    verdict = report["verdict"]
except (OSError, ValueError, KeyError, IndexError) as error:
    print(f"no-report - - - - FAIL:{error.__class__.__name__}")
    sys.exit(0)

registers = report.get("registers") or {}
unpaired = registers.get("unpaired") or [0, 0]
open_points = points["open"] + points["agreed_open"] + points["broken"]
compared = f"{comparison['compare_points_compared']}/{comparison['compare_points_comparable']}"
paired = f"{registers.get('paired', 0)}+{unpaired[0]}/{unpaired[1]}"
differences = comparison["differences"]
first = differences[0]["golden"] if differences else "-"

if want == 0:
    good = (status == 0 and verdict == "EQUIVALENT" and comparison["sat_result"] == "UNSAT"
            and comparison["compare_points_compared"] == comparison["compare_points_comparable"]
            and open_points == 0 and comparison["differences_found"] == 0)
else:
    good = status == want and verdict == "NOT-EQUIVALENT" and comparison["differences_found"] > 0

if good:
    result = "ok"
elif miss and status == 2:
    result = "miss"
else:
    result = "FAIL"
print(verdict, compared, open_points, paired, first, result)
EOF
)
    read -r verdict compared open_points registers first result <<<"$row"
    printf "$row_format" "$level" "$name" "$golden" "$candidate" "$status" "$verdict" "$want" "$compared" \
        "$open_points" "$registers" "$wall" "$first, $result" >> summary.txt
    case $result in
        ok) ;;
        miss) misses=$((misses + 1)) ;;
        *) failed=1 ;;
    esac
}

design_input() {
    local kind=${1%%:*} tree=${1#*:} level=$2 target=$3
    case $kind in
        ref) cp "ref/$tree-$level.v" "$target" ;;
        form) cp "form/$tree-$level.gates.v" "$target" ;;
        *) fail "unknown design $1" ;;
    esac
}

# Proofs: each release's RTL against the other's form, the two forms
# against each other, and each form against its own RTL
for level in "${levels[@]}"; do
    run_job "$level" fold         ref:1.3-id  form:2.0    0
    run_job "$level" fold-back    ref:2.0     form:1.3-id 0
    run_job "$level" fold-forms   form:1.3-id form:2.0    0
    run_job "$level" form-1.3     ref:1.3-id  form:1.3-id 0
    run_job "$level" form-2.0     ref:2.0     form:2.0    0
done

# Controls, which must differ. Where a difference is present, the checker
# no longer pairs the RTL's unread register bits with the form's and needs
# a trace to conclude. Its search for one is bounded in time, and the same
# job at the top ended 1 in some runs and 2 in others. No answer from a
# control of the RTL is therefore a listed miss, and the forms, whose
# registers all pair by name, carry the controls that must end 1.
run_job urial_eq   control-id         ref:1.3     form:2.0 1 miss
run_job urial_eq   control-id-forms   form:1.3    form:2.0 1
run_job urial_eq   control-clip       ref:1.2-id  form:2.0 1 miss
run_job urial_eq   control-clip-forms form:1.2-id form:2.0 1
run_job eq_channel control-clip       ref:1.2-id  form:2.0 1 miss
run_job eq_channel control-clip-forms form:1.2-id form:2.0 1

cat summary.txt
if [ $failed -ne 0 ]; then
    fail "a job did not end as expected (see $work/summary.txt)"
fi
echo "PASS fold-proof ($misses listed misses)"
