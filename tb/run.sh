#!/usr/bin/env bash
# Testbench runs in Verilator

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=${DESIGN_JSON:-design.json}
out=${TB_OUT:-build/tb}
jobs=${TB_JOBS:-6}
extra=${TB_PLUSARGS:-}

if [ ! -f "$design" ]; then
    echo "run.sh: $design not found, so nothing can be built"
    echo "0 passed, 1 failed"
    exit 1
fi

# Read sources, runs and the core clock from the design description
eval "$(python3 - "$design" <<'EOF'
import glob, json, shlex, sys

design = json.load(open(sys.argv[1]))
bench = design.get("bench") or {}

def expand(names):
    found = []
    for name in names or []:
        found += sorted(glob.glob(name)) or [name]
    return found

def listed(value):
    return [] if value is None else value if isinstance(value, list) else [value]

rtl = expand(listed(design.get("files")))
tb = expand(listed(bench.get("files"))) or ["tb/tb_morwong_tnl.sv"]
tb += [path for path in sorted(glob.glob("tb/models/*.sv")) if path not in tb]
inc = listed(design.get("inc")) + listed(bench.get("inc"))
inc += [folder for folder in dict.fromkeys(path.rsplit("/", 1)[0] if "/" in path else "." for path in tb) if folder not in inc]
runs = listed(bench.get("plusargs")) or [f"+test={name}" for name in (
    "workload latency small_draws versions viewport lights protocol arith apb reset_core reset_apb backpressure").split()]
clocks = listed(design.get("clocks"))
period = clocks[0].get("period_ns") if clocks and isinstance(clocks[0], dict) else None
defines = listed(design.get("defines")) + listed(bench.get("defines"))
if isinstance(design.get("defines"), dict) or isinstance(bench.get("defines"), dict):
    defines = [f"{k}={v}" for table in (design.get("defines"), bench.get("defines")) if isinstance(table, dict) for k, v in table.items()]

print(f"top={shlex.quote(bench.get('top') or 'tb_morwong_tnl')}")
print(f"timescale={shlex.quote(bench.get('timescale') or '1ns/1ps')}")
print(f"rtl=({' '.join(map(shlex.quote, rtl))})")
print(f"tb=({' '.join(map(shlex.quote, tb))})")
print(f"inc=({' '.join(shlex.quote('-I' + path) for path in inc)})")
print(f"defines=({' '.join(shlex.quote('-D' + str(value)) for value in defines)})")
print(f"runs=({' '.join(shlex.quote(str(run)) for run in runs)})")
print(f"period={shlex.quote('' if period is None else f'+period_ns={period:g}')}")
EOF
)" || { echo "run.sh: $design could not be read"; echo "0 passed, 1 failed"; exit 1; }

# Pick runs by name from the command line
if [ $# -gt 0 ]; then
    chosen=()
    for name in "$@"; do
        chosen+=("+test=$name")
    done
    runs=("${chosen[@]}")
fi

# Add the kit's cell models where the RTL instantiates kit cells
cells=()
if grep -q "sky130_fd_sc_hd__" "${rtl[@]}" 2>/dev/null; then
    models=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
    cells=(-v "$models/primitives.v" -v "$models/sky130_fd_sc_hd.v")
fi

# Build once
mkdir -p "$out"
echo "building $top: ${#rtl[@]} design files, ${#tb[@]} bench files"
started=$(date +%s)
if ! verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --x-initial unique --x-assign unique -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module "$top" -o bench \
        --Mdir "$out/obj" "${inc[@]}" "${defines[@]}" "${cells[@]}" "${rtl[@]}" "${tb[@]}" \
        > "$out/build.log" 2>&1; then
    grep -m 5 "%Error" "$out/build.log"
    echo "run.sh: the bench does not build; see $out/build.log"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
fi
echo "built in $(( $(date +%s) - started )) s"

# Judge one run as the sign-off command does
judge() {
    local log=$1
    local body
    body=$(sed '/^- .*Verilog \$finish/,$d; /^- S i m u l a t i o n/,$d' "$log")
    if grep -q "BENCH FAIL" "$log"; then
        echo "BENCH FAIL"
    elif grep -q -E "%(Error|Fatal)" "$log"; then
        grep -m 1 -E "%(Error|Fatal)" "$log"
    elif [ "$(echo "$body" | grep -v -E '^(FIGURE |SIGNOFF |- )' | grep -v '^ *$' | tail -n 1)" != "BENCH PASS" ]; then
        echo "no BENCH PASS at the end"
    fi
}

# Run one plusarg set
one() {
    local args=$1
    local name
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_.,=+-]/_/g')
    local log="$out/run.$name.log"
    local begin
    begin=$(date +%s.%N)
    timeout 600 "$out/obj/bench" +verilator+seed+1 $args $extra $period > "$log" 2>&1
    local code=$?
    local seconds
    seconds=$(awk -v a="$begin" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
    local trouble
    trouble=$(judge "$log")
    if [ $code -ne 0 ] && [ -z "$trouble" ]; then
        trouble="exit status $code"
    fi
    if [ -z "$trouble" ]; then
        printf "PASS  %-16s %6.1f s\n" "$name" "$seconds"
    else
        printf "FAIL  %-16s %6.1f s  %s (%s)\n" "$name" "$seconds" "$trouble" "$log"
    fi
}
export -f one judge
export out extra period

printf "%s\n" "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'one "$@"' _ {} | tee "$out/summary.txt"

passed=$(grep -c "^PASS" "$out/summary.txt")
failed=$(( ${#runs[@]} - passed ))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
