#!/usr/bin/env bash
# ============================================================================
# tests_bad.sh
# Tamper run on damaged copies of the walker
# ============================================================================
# Usage: scripts/tests_bad.sh. Each copy runs +test=tamper and must fail with
# its own message, one that the run on the base RTL does not print.

cd "$(dirname "$0")/.."
out=build/tests_bad
run="+test=tamper +period_ns=0.833"
rm -rf "$out"
mkdir -p "$out"
missed=0

# damage NAME SED_SCRIPT: a copy of the RTL with mie_walker.v edited
damage() {
    mkdir -p "$out/$1"
    cp -r rtl "$out/$1/rtl"
    sed -i "$2" "$out/$1/rtl/mie_walker.v"
    if cmp -s rtl/mie_walker.v "$out/$1/rtl/mie_walker.v"; then
        echo "tests_bad: $1 found nothing to change in mie_walker.v"
        exit 2
    fi
}

# expect NAME TEXT: the copy's run fails, and its log holds TEXT
expect() {
    local log="$out/$1.log"
    make -s sim RTL_FILES="$(ls "$out/$1/rtl"/*.v | tr '\n' ' ')" SIM_ARGS="$run" > "$log" 2>&1
    if grep -q "^BENCH PASS" "$log"; then
        echo "MISSED  $1: the run passed"
        missed=$((missed + 1))
    elif grep -q "$2" "$out/base.log"; then
        echo "MISSED  $1: the base RTL prints '$2' as well"
        missed=$((missed + 1))
    elif grep -q "$2" "$log"; then
        echo "failed  $1: $(grep -m1 "$2" "$log" | cut -c1-150)"
    else
        echo "MISSED  $1: the run failed otherwise: $(grep -m1 -E 'ERROR|FAIL' "$log" | cut -c1-120)"
        missed=$((missed + 1))
    fi
}

# Base RTL, whose own failures the copies must not be credited with
make -s sim SIM_ARGS="$run" > "$out/base.log" 2>&1
if ! grep -q "^BENCH " "$out/base.log"; then
    tail -n 20 "$out/base.log"
    echo "tests_bad: the run on the base RTL did not finish"
    exit 2
fi
echo "base    $(grep -c '^ERROR' "$out/base.log") errors, $(grep '^BENCH ' "$out/base.log")"

# A failed direct update does not set tree_error
damage no_tree_error "s/assign set_tree_error = fail_free_valid | (state == E_FAIL);/assign set_tree_error = fail_free_valid;/"
expect no_tree_error "sticky bits .* after the failed direct update"

# The path check of the direct update is ignored, so the changed node and the
# victim are written back
damage path_written "/E_DIRECT_VERIFY: begin/,/end/ s/state <= E_FAIL;/state <= E_DIRECT_UPDATE;/"
expect path_written "leaf (0, [0-9]*) was written to memory after the direct update"

# The path is not checked before it is changed: no first pass, so the
# ancestor is incremented and each node written before the next is read
damage no_first_pass "s/check_pass <= 1'b1;/check_pass <= 1'b0;/"
expect no_first_pass "read node (1, [0-9]*) 1 times, not once in each pass"

# The same for a cached ancestor alone, which is incremented and written
# at once, while the root store keeps its first pass
damage cached_no_first_pass "s/state <= first_pass ? E_DIRECT_START : E_ANC_WRITE;/check_pass <= 1'b0; state <= E_ANC_WRITE;/"
expect cached_no_first_pass "through cached node (2, [0-9]*) read node (1, [0-9]*) 1 times"

# The walk fails with the direct update
damage walk_fails "/E_FAIL: begin/,/end/ s/state <= victim_return;/state <= W_FAIL;/"
expect walk_fails "the walk of line [0-9]* failed with the direct update"

# The victim's tag is written back and another way is chosen, so the dropped
# leaf stays in the cache. The kept way is pinned for that choice, since the
# pointer can come back to it. The same walk still chooses the kept leaf
# again and never ends.
damage victim_kept "/^  reg  \\[3:0\\]   pins_held;$/a\\
  reg          retry = 1'b0;
/^      E_ANC_READ: begin$/i\\
      E_FAIL: begin\\
        tag_request = 1'b1;\\
        tag_write = 1'b1;\\
        tag_set = target_set;\\
        tag_word = chosen_word;\\
      end
/E_FAIL: begin/,/end/ s/state <= victim_return;/retry <= 1'b1; state <= V_READ;/
s/pins_held <= pin_ways | pin_a_bit | pin_b_bit;/pins_held <= pin_ways | pin_a_bit | pin_b_bit | (retry ? (4'd1 << chosen_way) : 4'd0);/
/^        V_DECIDE: begin$/a\\
          retry <= 1'b0;"
expect victim_kept "watchdog"

# The victim's tag is never cleared, which the case of a failed walk's victim
# catches
damage tag_left "s/        tag_request = victim_found;/        tag_request = 1'b0;/"
expect tag_left "after a failed walk chose its victim there"

echo "$missed missed"
[ "$missed" -eq 0 ]
