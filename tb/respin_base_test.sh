#!/usr/bin/env bash
# Revision 1 checks against the base RTL

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${TB_OUT:-build/tb_respin_base}
failed=0

expect() {
    local what=$1
    local outcome=$2
    if [ "$outcome" = yes ]; then
        echo "ok    $what"
    else
        echo "FAIL  $what"
        failed=$((failed + 1))
    fi
}

has() {
    grep -q -- "$2" "$1" && echo yes || echo no
}

# Break a copy of the cases for the model's check
echo "model: revision checks on a copy of tests/cases"
cases="$out/cases"
rm -rf "$cases"
mkdir -p "$out"
cp -r tests/cases "$cases"
python3 model/tnl_model.py --check "$cases" --revision 1 > "$out/model_whole.log" 2>&1
expect "the whole copy passes at revision 1" "$([ $? -eq 0 ] && echo yes || echo no)"

# Drop the revision 1 outputs of diffuse_sign, and the colors of color_flag
rm "$cases/diffuse_sign/expect.r1.hex" "$cases/color_flag/color.hex"
python3 model/tnl_model.py --check "$cases" --revision 0 > "$out/model_r0.log" 2>&1
expect "revision 0 fails on the missing color.hex" "$([ $? -ne 0 ] && has "$out/model_r0.log" "color_flag: MISSING color.hex")"
python3 model/tnl_model.py --check "$cases" --revision 1 > "$out/model_r1.log" 2>&1
expect "revision 1 fails on diffuse_sign without expect.r1.hex" "$([ $? -ne 0 ] && has "$out/model_r1.log" "diffuse_sign: MISMATCH expect.hex")"

# Run the respin test on the base RTL at both revisions
echo "bench: test respin on the RTL of design.json"
TB_OUT="$out" bash tb/run.sh respin > "$out/bench_r0.txt" 2>&1
expect "revision 0 passes" "$([ $? -eq 0 ] && echo yes || echo no)"
cp "$out/run.test=respin.log" "$out/respin_r0.log" 2>/dev/null
TB_OUT="$out" TB_PLUSARGS="+revision=1 +print_errors=1000" bash tb/run.sh respin > "$out/bench_r1.txt" 2>&1
status=$?
log="$out/run.test=respin.log"
expect "revision 1 fails" "$([ $status -ne 0 ] && has "$log" "BENCH FAIL")"
expect "revision 1 sees a specular term where diffuse_sign drops it" "$(has "$log" "ERROR output beat")"
expect "revision 1 finds COLOR_SATURATION clear after a saturated draw" "$(has "$log" "first read after draw 2: COLOR_SATURATION reads 0, expected 1")"
expect "revision 1 finds the flag in neither read of the sweep" "$(has "$log" "exactly one must show it")"
expect "revision 1 finds the flag not set again after rst_n" "$(has "$log" "set again after rst_n: COLOR_SATURATION reads 0, expected 1")"
expect "revision 1 finds the flag lost across presetn" "$(has "$log" "first read after presetn: COLOR_SATURATION reads 0, expected 1")"
expect "revision 1 finds no flag in a whole case above 1.0" "$(has "$log" "case color_flag: a vertex had a channel above 1.0, COLOR_SATURATION never read 1")"

echo "$failed failed"
[ "$failed" -eq 0 ]
