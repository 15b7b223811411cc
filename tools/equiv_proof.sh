#!/usr/bin/env bash
# ==========================================================================
# equiv_proof.sh
# Release 3.0 RTL proved against release 2.0, unit by unit
# ==========================================================================
#
# Usage: tools/equiv_proof.sh ORIGIN CLONE WORK
#   ORIGIN          repository with the history of both releases
#   CLONE           clone to make from it, or one made before
#   WORK            real folder for sources and jobs, made afresh
#   EQUIV_BASE      (environment) release 2.0 commit, 1822ed1 by default
#   EQUIV_TREE      (environment) retimed commit, 6c19157 by default
#   EQUIV_UNITS     (environment) units to run, all by default
#   EQUIV_PARALLEL  (environment) units run at once, 3 by default
#   EQUIV_ID        (environment) ID given to the 2.0 copy, 4551_0300 by default
#
# Exits 0 only if every job ends as its class wants.

set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 ORIGIN CLONE WORK" >&2
    exit 2
fi
origin=$1
clone=$2
work=$(realpath -m "$3")

base=${EQUIV_BASE:-1822ed1}
tree=${EQUIV_TREE:-6c19157}
id_30=${EQUIV_ID:-4551_0300}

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
    echo "FAIL equiv-proof: $*" >&2
    exit 1
}

# ==========================================================================
# Clone and sources
# ==========================================================================

if [ ! -d "$clone" ]; then
    git clone -q "$origin" "$clone"
fi
for commit in "$base" "$tree"; do
    git -C "$clone" cat-file -e "$commit^{commit}" || fail "$clone lacks commit $commit"
done

case $work in
    "$(realpath -m "$clone")"*) fail "WORK must lie outside the clone" ;;
esac
rm -rf "$work"
mkdir -p "$work/src/2.0" "$work/src/3.0" "$work/ref" "$work/form" "$work/jobs"
cd "$work"

{
    echo "origin  $origin"
    echo "clone   $clone"
    echo "2.0     $(git -C "$clone" rev-parse "$base")"
    echo "3.0     $(git -C "$clone" rev-parse "$tree")"
    echo "id      $id_30"
    echo
    git -C "$clone" diff --stat "$base" "$tree" -- rtl
} > sources.txt

git -C "$clone" archive "$base" rtl designs | tar -x -C src/2.0
git -C "$clone" archive "$tree" rtl designs | tar -x -C src/3.0

# Replace text in a copy, which must hold it exactly once
edit() {
    local file=$1 old=$2 new=$3
    python3 - "$file" "$old" "$new" <<'EOF' || fail "edit of $1"
import sys

path, old, new = sys.argv[1:]
with open(path) as handle:
    text = handle.read()
if text.count(old) != 1:
    sys.exit(f"{path}: {text.count(old)} matches of {old!r}")
with open(path, "w") as handle:
    handle.write(text.replace(old, new))
EOF
    echo "$file: $old -> $new" >> edits.log
}

# Release 2.0 with the ID of release 3.0, the one intended difference
cp -r src/2.0 src/2.0-id
id_line=$(grep -o "ID_VALUE *= 32'h[0-9a-fA-F_]*;" src/2.0/rtl/eq_apb_regs.v) || fail "no ID in release 2.0"
edit src/2.0-id/rtl/eq_apb_regs.v "$id_line" "ID_VALUE       = 32'h${id_30};"

# Unit copies with the ports of the other release. Release 2.0 gains the
# unused func_entry input of the scheduler and the merge, which every job
# holds low, and release 3.0's hold_entry becomes an internal wire.
cp -r src/2.0-id src/2.0-unit
edit src/2.0-unit/rtl/eq_scheduler.v "    input  wire         rst_n," \
    "    input  wire         rst_n,
    input  wire         func_entry,"
edit src/2.0-unit/rtl/eq_merge.v "    input  wire        rst_n," \
    "    input  wire        rst_n,
    input  wire        func_entry,"
cp -r src/3.0 src/3.0-unit
edit src/3.0-unit/rtl/eq_mbist.v "    output wire        hold_entry,
" ""
edit src/3.0-unit/rtl/eq_mbist.v "    assign hold_entry =" "    wire hold_entry ="

# Controls: release 3.0 copies with one real difference each
cp -r src/3.0 src/3.0-clip
edit src/3.0-clip/rtl/eq_round.v "smp_data <= 16'h8001;" "smp_data <= 16'h8000;"
cp -r src/3.0-unit src/3.0-ready
edit src/3.0-ready/rtl/eq_scheduler.v \
    "assign lane_leaves_new[c]  = (open_next ? dropping_next : ~ch_enable[c]) | credit_next_held;" \
    "assign lane_leaves_new[c]  = (open_next ? dropping_next : ~ch_enable[c]);"
cp -r src/3.0-unit src/3.0-tail
edit src/3.0-tail/rtl/eq_merge.v \
    "wire [1:0]  tail_if_free   = prefetch_tail + {1'b0, push & prefetch_held};" \
    "wire [1:0]  tail_if_free   = prefetch_tail + {1'b0, push};"
cp -r src/3.0 src/3.0-top-ready
cp src/3.0-ready/rtl/eq_scheduler.v src/3.0-top-ready/rtl/eq_scheduler.v

# Register unit with the capture limited to the held channel's request in
# CORE_CFG. Its only difference from release 2.0 is then the state that the
# specification names, which the job must find.
cp -r src/3.0 src/3.0-cfg
edit src/3.0-cfg/rtl/eq_apb_regs.v "    wire cfg_capture = |(cfg_req & cfg_ack);
    wire cfg_pending = |cfg_req;" \
    "    wire [3:0] cfg_req_held = cfg_req & channel_bit & {4{core_state == CORE_CFG}};
    wire cfg_capture = |(cfg_req_held & cfg_ack);
    wire cfg_pending = |cfg_req_held;"

# ==========================================================================
# Units
# ==========================================================================

# Files of each unit below a level; a level takes its design description
declare -A unit_files=(
    [eq_sync]="rtl/eq_sync.v"
    [eq_reset_sync]="rtl/eq_reset_sync.v"
    [eq_mbist]="rtl/eq_mbist.v"
    [eq_scheduler]="rtl/eq_scheduler.v"
    [eq_merge]="rtl/eq_sram.v rtl/eq_merge.v"
    [eq_apb_regs]="rtl/eq_sync.v rtl/eq_apb_regs.v"
)

# The top's job keeps the partitions and the register unit as boxes,
# which the unit jobs cover, and its own units whole.
declare -A unit_boxes=([urial_eq]="eq_channel eq_apb_regs")

declare -A clocks=(
    [eq_channel]="core_clk" [eq_sync]="clk" [eq_reset_sync]="clk" [eq_mbist]="clk"
    [eq_scheduler]="clk" [eq_merge]="clk" [eq_apb_regs]="core_clk, apb_clk" [urial_eq]="core_clk, apb_clk"
)
declare -A control_rule=(
    [eq_channel]=on [eq_sync]=on [eq_reset_sync]=on [eq_mbist]=on
    [eq_scheduler]=on [eq_merge]=on [eq_apb_regs]=off [urial_eq]=off
)

# Resets of the sequential jobs, all asserted for one tick at the start
declare -A resets=(
    [eq_scheduler]="rst_n: 0"
    [eq_merge]="rst_n: 0, sram_rst_n: 0"
    [eq_apb_regs]="apb_rst_n: 0, core_rst_n: 0, func_rst_n: 0"
    [urial_eq]="core_rst_n: 0, apb_rst_n: 0"
)

# The top is compared in the functional and BIST modes, with test_mode
# held low. Toggling test_mode between edges is no mode of the block.
declare -A constants=(
    [eq_scheduler]="func_entry: 0"
    [eq_merge]="func_entry: 0"
    [urial_eq]="test_mode: 0, scan_en: 0"
)

# Wall budget of each job in seconds. The top's relation search needs
# more than the 1800 s that ran out in trials.
declare -A budget=([urial_eq]=3600)

design_files() {
    local tree=$1 unit=$2
    if [ -n "${unit_files[$unit]:-}" ]; then
        echo "${unit_files[$unit]}"
    else
        python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
            "$work/src/$tree/designs/$unit.json"
    fi
}

reference() {
    local tree=$1 unit=$2 boxes=()
    for module in ${unit_boxes[$unit]:-}; do
        boxes+=(--blackbox "$module")
    done
    # shellcheck disable=SC2046
    (cd "src/$tree" && gatesyn ref --top "$unit" $(printf -- '--lib %s ' "${libs[@]}") --threads "$threads" \
        "${boxes[@]}" -o "$work/ref/$tree-$unit.v" --findings "$work/ref/$tree-$unit.findings" \
        $(design_files "$tree" "$unit")) \
        > "ref/$tree-$unit.log" 2>&1 || { tail -20 "ref/$tree-$unit.log"; fail "reference of $tree $unit"; }
}

gate_form() {
    local tree=$1 unit=$2
    # shellcheck disable=SC2046
    (cd "src/$tree" && FORM_BOXES="${unit_boxes[$unit]:-}" SYNTH_THREADS=$threads \
        gatesyn "$tools/fold_form.tcl" "$unit" "$work/form/$tree-$unit.gates.v" $(design_files "$tree" "$unit")) \
        > "form/$tree-$unit.log" 2>&1 || { tail -20 "form/$tree-$unit.log"; fail "gate form of $tree $unit"; }
    [ -s "form/$tree-$unit.gates.v" ] || fail "no gate form of $tree $unit"
}

# Trees of each unit: release 2.0, release 3.0, then the controls
declare -A unit_trees=(
    [eq_channel]="2.0-id 3.0 3.0-clip"
    [eq_sync]="2.0-id 3.0"
    [eq_reset_sync]="2.0-id 3.0"
    [eq_mbist]="2.0-id 3.0-unit"
    [eq_scheduler]="2.0-unit 3.0-unit 3.0-ready"
    [eq_merge]="2.0-unit 3.0-unit 3.0-tail"
    [eq_apb_regs]="2.0-id 3.0 3.0-cfg"
    [urial_eq]="2.0-id 3.0 3.0-top-ready"
)
all_units="eq_channel eq_sync eq_reset_sync eq_mbist eq_scheduler eq_merge eq_apb_regs urial_eq"
units=${EQUIV_UNITS:-$all_units}

for unit in $units; do
    [ -n "${unit_trees[$unit]:-}" ] || fail "unknown unit $unit"
    for tree in ${unit_trees[$unit]}; do
        reference "$tree" "$unit"
        gate_form "$tree" "$unit"
    done
done

# ==========================================================================
# Jobs
# ==========================================================================

lib_list=$(printf "'%s', " "${libs[@]}")
lib_list=${lib_list%, }

row_format='%-13s %-15s %-10s %-20s %-20s %-4s %-14s %-11s %-6s %s\n'
mkdir -p rows

# One job: unit, name, claim (paired or sequential), golden and candidate
# as ref:TREE or form:TREE, and the class of the result wanted:
#   proof    exit 0, every point compared and proved
#   differs  exit 1, the points that differ listed
#   fails    exit 1 or 2, anything but a pass
#   attempt  exit 0 or 2; 2 leaves the unit on simulation, 1 is a fault
run_job() {
    local unit=$1 name=$2 claim=$3 golden=$4 candidate=$5 want=$6
    local dir=$work/jobs/$unit-$name
    mkdir -p "$dir/inputs"
    design_input "$golden" "$unit" "$dir/inputs/golden.v"
    design_input "$candidate" "$unit" "$dir/inputs/candidate.v"
    local first_tree=${unit_trees[$unit]%% *}
    cp "ref/$first_tree-$unit.v.boxes" "$dir/inputs/golden.v.boxes"

    local claim_lines
    case $claim in
        paired)
            claim_lines="mode: strict
registers: paired"
            ;;
        sequential)
            claim_lines="mode: reset
registers: free
reset: {${resets[$unit]}}
reset_cycles: 1"
            ;;
        *) fail "unknown claim $claim" ;;
    esac
    claim_lines+="
constants: {${constants[$unit]:-}}"

    local wall=${budget[$unit]:-1800}
    sed -e "s|@TOP@|$unit|g" -e "s|@LIBS@|$lib_list|" -e "s|@CLOCKS@|${clocks[$unit]}|" \
        -e "s|@CONTROL_RULE@|${control_rule[$unit]}|" -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
        "$tools/equiv_proof.yaml" | CLAIM=$claim_lines awk '$0 == "@CLAIM@" { print ENVIRON["CLAIM"]; next } { print }' \
        > "$dir/job.yaml"

    local start=$SECONDS status=0
    (cd "$dir" && eqcheck --config job.yaml > check.log 2>&1) || status=$?
    local seconds=$((SECONDS - start))

    local row verdict compared first result
    row=$(python3 - "$dir/report.json" "$status" "$want" <<'EOF'
import json
import sys

path, status, want = sys.argv[1], int(sys.argv[2]), sys.argv[3]
try:
    with open(path) as handle:
        report = json.load(handle)
    comparison = report["comparison"]
    points = report["designs"][0]["compare_points"]
    verdict = report["verdict"]
except (OSError, ValueError, KeyError, IndexError) as error:
    print(f"no-report - - FAIL:{error.__class__.__name__}")
    sys.exit(0)

open_points = points["open"] + points["agreed_open"] + points["broken"]
compared = f"{comparison['compare_points_compared']}/{comparison['compare_points_comparable']}"
# Points that differ, from the trace or else from the diagnosis of
# points that differ under the registers that names pair
differences = comparison["differences"]
failing = (report.get("diagnosis") or {}).get("failing") or []
count = comparison["differences_found"] or (report.get("diagnosis") or {}).get("failing_found", 0)
names = [point["golden"] for point in differences or failing]
with open(path.replace("report.json", "differing.txt"), "w") as handle:
    handle.writelines(f"{point['golden']} {point['candidate']}\n" for point in differences or failing)
first = f"{names[0]}({count})" if names else "-"
proved = (status == 0 and verdict == "EQUIVALENT" and comparison["sat_result"] == "UNSAT"
          and comparison["compare_points_compared"] == comparison["compare_points_comparable"]
          and open_points == 0 and comparison["differences_found"] == 0)
differs = status == 1 and verdict == "NOT-EQUIVALENT" and comparison["differences_found"] > 0

if want == "proof":
    good = proved
elif want == "differs":
    good = differs
elif want == "fails":
    good = status in (1, 2) and not proved
else:
    good = proved or status == 2

if not good:
    result = "FAIL"
elif proved:
    result = "proved"
elif status == 2 and want == "attempt":
    result = "no answer, on simulation"
elif status == 2:
    result = "not-proved"
else:
    result = "differs"
print(verdict, compared, first.replace(" ", "_"), result)
EOF
)
    read -r verdict compared first result <<<"$row"
    printf "$row_format" "$unit" "$name" "$claim" "$golden" "$candidate" "$status" "$verdict" "$compared" \
        "$seconds" "$first, $result" >> "rows/$unit.txt"
}

design_input() {
    local kind=${1%%:*} tree=${1#*:} unit=$2 target=$3
    case $kind in
        ref) cp "ref/$tree-$unit.v" "$target" ;;
        form) cp "form/$tree-$unit.gates.v" "$target" ;;
        *) fail "unknown design $1" ;;
    esac
}

# Each release's RTL against the other's form, the two forms against each
# other, and each form against its own RTL
proof_chain() {
    local unit=$1 claim=$2 old=$3 new=$4
    run_job "$unit" fold       "$claim" "ref:$old"  "form:$new" proof
    run_job "$unit" fold-back  "$claim" "ref:$new"  "form:$old" proof
    run_job "$unit" fold-forms "$claim" "form:$old" "form:$new" proof
    run_job "$unit" form-2.0   paired   "ref:$old"  "form:$old" proof
    run_job "$unit" form-3.0   paired   "ref:$new"  "form:$new" proof
}

# Register state of the first point that differs in a job of the register
# unit, from the leaves of the diagnosis, each vector MSB first and '-' for
# a bit that the point does not rest on. Every point that differs must be a
# bit of resp_data. With "held" the state must be the one of the
# specification: CORE_CFG, with the held channel's cfg_req low and its
# cfg_ack high.
register_state() {
    local name=$1 want=$2
    python3 - "$work/jobs/eq_apb_regs-$name/report.json" "$name" "$want" >> rows/eq_apb_regs-state.txt <<'EOF'
import json
import re
import sys

path, name, want = sys.argv[1:]
try:
    with open(path) as handle:
        diagnosis = json.load(handle)["diagnosis"]
    failing = diagnosis["failing"]
    leaves = failing[0]["leaves"]
    point = failing[0]["golden"].split("$")[0]
except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
    print(f"{name:<13} no state: {error.__class__.__name__}, FAIL")
    sys.exit(0)

bits = {}
for leaf, value in leaves.items():
    match = re.fullmatch(r"([A-Za-z_.]+)(?:\[(\d+)\])?(?:\$\w+)?(?::q)?", leaf)
    if match:
        bits[(match[1], int(match[2] or 0))] = str(value)

widths = {"core_state": 3, "cfg_req": 4, "cfg_ack": 4, "hold_coef_channel": 2}
vectors = {signal: "".join(bits.get((signal, bit), "-") for bit in reversed(range(width)))
           for signal, width in widths.items()}
states = {"000": "CORE_IDLE", "001": "CORE_WAKE", "010": "CORE_CFG", "011": "CORE_RELEASE", "100": "CORE_ACK"}
text = " ".join(f"{signal} {vector}" for signal, vector in vectors.items())
pattern = vectors["core_state"].replace("-", ".")
text += " (" + " or ".join(state for code, state in states.items() if re.fullmatch(pattern, code)) + ")"

others = [point["golden"] for point in failing if not point["golden"].startswith("resp_data[")]
result = "recorded"
if others or len(failing) != diagnosis["failing_found"]:
    result = f"FAIL: {diagnosis['failing_found']} points differ, {len(failing)} listed, other than resp_data: {others[:3]}"
elif want == "held":
    channel = vectors["hold_coef_channel"]
    held = int(channel, 2) if "-" not in channel else None
    found = (held is not None and vectors["core_state"] == "010"
             and vectors["cfg_req"][3 - held] == "0" and vectors["cfg_ack"][3 - held] == "1")
    result = "as specified" if found else "FAIL: not the state of the specification"
print(f"{name:<13} {point:<13} {text}, {result}")
EOF
}

# Jobs of one unit, in the order of its rows
run_unit() {
    local unit=$1 old new control
    read -r old new control <<<"${unit_trees[$unit]}"
    case $unit in
        eq_channel)
            proof_chain "$unit" paired "$old" "$new"
            run_job "$unit" control-clip       paired "form:$old" "form:$control" differs
            ;;
        eq_sync | eq_reset_sync | eq_mbist)
            proof_chain "$unit" paired "$old" "$new"
            ;;
        eq_scheduler | eq_merge)
            run_job "$unit" paired             paired "ref:$old"  "form:$new" fails
            proof_chain "$unit" sequential "$old" "$new"
            run_job "$unit" control            sequential "ref:$old" "form:$control" differs
            ;;
        eq_apb_regs)
            run_job "$unit" paired             paired "ref:$old"  "form:$new" fails
            run_job "$unit" paired-forms       paired "form:$old" "form:$new" differs
            register_state paired-forms any
            run_job "$unit" paired-held        paired "form:$old" "form:$control" differs
            register_state paired-held held
            run_job "$unit" sequential         sequential "ref:$old" "form:$new" attempt
            run_job "$unit" form-2.0           paired "ref:$old"  "form:$old" proof
            run_job "$unit" form-3.0           paired "ref:$new"  "form:$new" proof
            ;;
        urial_eq)
            run_job "$unit" sequential         sequential "ref:$old" "form:$new" attempt
            run_job "$unit" form-2.0           paired "ref:$old"  "form:$old" proof
            run_job "$unit" form-3.0           paired "ref:$new"  "form:$new" proof
            run_job "$unit" control            sequential "ref:$old" "form:$control" differs
            ;;
    esac
}

# Units run side by side, each job at its own thread count, the longest
# first. A unit that stops short leaves a non-zero status and fails the run.
parallel=${EQUIV_PARALLEL:-3}
running=0
declare -A unit_of=()

reap() {
    local id status=0
    wait -n -p id || status=$?
    echo "$status" > "rows/${unit_of[$id]}.status"
    running=$((running - 1))
}

for unit in urial_eq eq_apb_regs eq_merge eq_scheduler eq_channel eq_mbist eq_sync eq_reset_sync; do
    case " $units " in *" $unit "*) ;; *) continue ;; esac
    while [ $running -ge "$parallel" ]; do
        reap
    done
    run_unit "$unit" > "rows/$unit.log" 2>&1 &
    unit_of[$!]=$unit
    running=$((running + 1))
done
while [ $running -gt 0 ]; do
    reap
done

failed=0
printf "$row_format" unit job claim golden candidate exit verdict points wall_s "first difference, result" \
    > summary.txt
for unit in $units; do
    if [ "$(cat "rows/$unit.status" 2>/dev/null)" != 0 ]; then
        echo "$unit stopped short:" >&2
        tail -5 "rows/$unit.log" >&2
        failed=1
    fi
    cat "rows/$unit.txt" >> summary.txt 2>/dev/null || true
done
if [ -f rows/eq_apb_regs-state.txt ]; then
    { echo; echo "register unit, first point that differs"; cat rows/eq_apb_regs-state.txt; } >> summary.txt
fi
! grep -q "FAIL" summary.txt || failed=1

# A search that gave no answer is no proof. Its unit is listed as resting
# on simulation, and the closing line counts it.
on_simulation=$(awk '/no answer, on simulation$/ { print $1 }' summary.txt | sort -u | tr '\n' ' ')
echo "not proved, resting on simulation: ${on_simulation:-none}" >> summary.txt

cat summary.txt
if [ $failed -ne 0 ]; then
    fail "a job did not end as its class wants (see $work/summary.txt)"
fi
echo "PASS equiv-proof: every job ended as its class wants, $(wc -w <<<"$on_simulation") units not proved"
