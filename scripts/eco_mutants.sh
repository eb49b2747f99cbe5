#!/usr/bin/env bash
# Hand mutants of the lines that eco/rtl.patch changes, each built from a copy of the patched RTL and run on
# the runs that eco/tb.patch adds. Usage: scripts/eco_mutants.sh [NAME...]
set -uo pipefail
cd "$(dirname "$0")/.."

# A mutant named in EQUIVALENT changes nothing at the ports, so it must survive. Set EQUIVALENT= to hold
# it to the same rule as the others.
equivalent=" ${EQUIVALENT-rename_clear} "
parallel=${PARALLEL:-4}
root=build/eco/mutants
source=build/eco/src/rtl/torun_registers.sv

names=()
edits=()
add() {
    names+=("$1")
    edits+=("$2")
}

# stall condition and precedence
add clear_over_set "s#if (union_valid && !union_ready) begin#if (union_valid \&\& !union_ready \&\& !status_clear_stall) begin#"
add ready_dropped "s#if (union_valid && !union_ready) begin#if (union_valid) begin#"
add ready_inverted "s#if (union_valid && !union_ready) begin#if (union_valid \&\& union_ready) begin#"
add valid_dropped "s#if (union_valid && !union_ready) begin#if (!union_ready) begin#"
add stall_or "s#if (union_valid && !union_ready) begin#if (union_valid || !union_ready) begin#"
add set_zero "s#output_stall_q <= 1'b1;#output_stall_q <= 1'b0;#"
add clear_one "/end else if (status_clear_stall) begin/{n;s#1'b0#1'b1#}"
add clear_inverted "s#end else if (status_clear_stall) begin#end else if (!status_clear_stall) begin#"
add reset_one "0,/output_stall_q <= 1'b0;/s#output_stall_q <= 1'b0;#output_stall_q <= 1'b1;#"

# clear decode
add clear_bit2 "/assign status_clear_stall/s#req_wdata\[3\]#req_wdata[2]#"
add clear_bit0 "/assign status_clear_stall/s#req_wdata\[3\]#req_wdata[0]#"
add clear_without_write "s#status_clear_stall = write_access#status_clear_stall = access#"
add clear_without_address "s#status_clear_stall = write_access && word_addr == ADDR_STATUS && #status_clear_stall = write_access \&\& #"
add clear_at_control "/assign status_clear_stall/s#ADDR_STATUS#ADDR_CONTROL#"
add clear_address_not "/assign status_clear_stall/s#==#!=#"
add clear_or "s#status_clear_stall = write_access &&#status_clear_stall = write_access ||#"

# read data
add read_bit2 "s#{28'd0, output_stall_q, fe_busy | sweep_busy,#{28'd0, fe_busy | sweep_busy, output_stall_q,#"
add read_bit4 "s#{28'd0, output_stall_q, fe_busy#{27'd0, output_stall_q, 1'b0, fe_busy#"
add read_constant "s#{28'd0, output_stall_q#{28'd1, output_stall_q#"
add read_in_control "s#{31'd0, enable_q}#{28'd0, output_stall_q, 2'd0, enable_q}#"
add read_in_tiles "s#read_data = tiles_q;#read_data = tiles_q | {28'd0, output_stall_q, 3'd0};#"
add read_in_stall_cycles "s#read_data = stall_read_data;#read_data = stall_read_data | {28'd0, output_stall_q, 3'd0};#"
add read_in_unmapped "/default: /s#read_data = '0;#read_data = {28'd0, output_stall_q, 3'd0};#"

# a renamed local signal, invisible at the ports
add rename_clear "s#status_clear_stall#status_clear_output#g"

if [ $# -gt 0 ]; then
    selected=" $* "
else
    selected=" none ${names[*]} "
fi

make --no-print-directory eco-src > /dev/null || exit 1
make --no-print-directory BENCH_DIR=$root $root/fakeram_256x64.v > /dev/null || exit 1
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("build/eco/design.json"))["files"]))')

# the runs that the testbench patch adds to design.json
mapfile -t runs < <(python3 -c 'import json
old = json.load(open("design.json"))["bench"]["plusargs"]
new = json.load(open("build/eco/design.json"))["bench"]["plusargs"]
print("\n".join(run for run in new if run not in old))')
if [ ${#runs[@]} -eq 0 ]; then
    echo "eco/tb.patch adds no run"
    exit 1
fi

# build the mutant in its own folder, one thread, and run every new run
check() {
    local name=$1
    local edit=$2
    local dir=$root/$name
    local caught=()
    rm -rf "$dir"
    mkdir -p "$dir"
    cp "$source" "$dir/torun_registers.sv"
    if [ -n "$edit" ]; then
        sed -i "$edit" "$dir/torun_registers.sv"
        if cmp -s "$dir/torun_registers.sv" "$source"; then
            echo "NOT APPLIED" > "$dir/result"
            return
        fi
    fi
    if ! verilator --binary --timing --timescale 1ns/1ps -j 1 -Wno-fatal -Wno-lint -Wno-style --top-module torun_pbe_tb \
            -Mdir "$dir/obj" -o torun_pbe_tb ${rtl_files/$source/$dir/torun_registers.sv} build/eco/src/tb/torun_pbe_tb.sv \
            build/eco/src/tb/models/*.sv $root/fakeram_256x64.v > "$dir/build.log" 2>&1; then
        echo "BUILD FAILED" > "$dir/result"
        return
    fi
    for plusargs in "${runs[@]}"; do
        local run
        run=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
        timeout 600 "$dir/obj/torun_pbe_tb" $plusargs +period_ns="$period" > "$dir/$run.log" 2>&1 < /dev/null
        local code=$?
        local last
        last=$(grep -v '^- ' "$dir/$run.log" | tail -n 1)
        if ! [ $code -eq 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$dir/$run.log"; then
            caught+=("$run")
        fi
    done
    if [ ${#caught[@]} -eq 0 ]; then
        echo "SURVIVED" > "$dir/result"
    else
        echo "caught by ${caught[*]}" > "$dir/result"
    fi
}

# the unchanged copy first, then the mutants, a few at a time
all_names=(none "${names[@]}")
all_edits=("" "${edits[@]}")
for index in "${!all_names[@]}"; do
    [[ $selected == *" ${all_names[$index]} "* ]] || continue
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
        wait -n
    done
    check "${all_names[$index]}" "${all_edits[$index]}" &
done
wait

status=0
for name in "${all_names[@]}"; do
    [[ $selected == *" $name "* ]] || continue
    result=$(cat "$root/$name/result" 2>/dev/null || echo "NO RESULT")
    if [ "$name" = none ]; then
        if [ "$result" = SURVIVED ]; then
            echo "none: every new run passes on the unchanged copy"
        else
            echo "none: $result on the unchanged copy"
            status=1
        fi
    elif [[ $equivalent == *" $name "* ]]; then
        if [ "$result" = SURVIVED ]; then
            echo "$name: SURVIVED, as an equivalent mutant"
        else
            echo "$name: $result, though marked equivalent"
            status=1
        fi
    else
        echo "$name: $result"
        [[ $result == "caught by "* ]] || status=1
    fi
done
exit $status
