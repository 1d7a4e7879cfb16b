#!/usr/bin/env bash
# ============================================================================
# eco_tests_bad.sh
# ECO bench run on the base RTL and on damaged copies
# ============================================================================
# Usage: scripts/eco_tests_bad.sh, after make eco-src. Each case runs
# +test=eco on its RTL and must fail with its own message.

cd "$(dirname "$0")/.."
src=build/pampas_mie_eco/src
out=build/pampas_mie_eco/bad
run="+test=eco +period_ns=0.833"
[ -f "$src/.applied" ] || { echo "eco_tests_bad: no patched copy, run make eco-src"; exit 2; }
rm -rf "$out"
mkdir -p "$out"
missed=0

# damage NAME FILE OLD NEW: a copy of the ECO RTL with one text replaced
damage() {
    mkdir -p "$out/$1"
    cp -r "$src/rtl" "$out/$1/rtl"
    sed -i "s/$3/$4/" "$out/$1/rtl/$2"
    if cmp -s "$src/rtl/$2" "$out/$1/rtl/$2"; then
        echo "eco_tests_bad: $1 found nothing to change in $2"
        exit 2
    fi
}

# expect NAME RTL_DIR TEXT: the run fails and its log holds TEXT
expect() {
    local log="$out/$1.log"
    make -s eco-sim ECO_RTL_FILES="$(ls "$2"/*.v | tr '\n' ' ')" SIM_ARGS="$run" > "$log" 2>&1
    if grep -q "^BENCH PASS" "$log"; then
        echo "MISSED  $1: the run passed"
        missed=$((missed + 1))
    elif grep -q "$3" "$log"; then
        echo "failed  $1: $(grep -m1 "$3" "$log" | cut -c1-150)"
    else
        echo "MISSED  $1: the run failed otherwise: $(grep -m1 -E 'ERROR|FAIL' "$log" | cut -c1-120)"
        missed=$((missed + 1))
    fi
}

# also NAME TEXT: the log of the last run of NAME holds TEXT too
also() {
    local log="$out/$1.log"
    if grep -q "$2" "$log"; then
        echo "failed  $1: $(grep -m1 "$2" "$log" | cut -c1-150)"
    else
        echo "MISSED  $1: no '$2' in its log"
        missed=$((missed + 1))
    fi
}

# Base RTL: reads never pass a fill entry
expect base rtl "slot 5 behind a fill of slot 2.*should have passed"
also base "write behind 2 fill entries.*reads of other slots held S4 but should have passed"
also base "read of slot 3 held S4 behind the fill of slot 1 but should have passed"
also base "CTRL written after the ring reset.*should have passed"

# Reads pass a fill entry of their own slot too
damage same_slot mie_order_table.v "(entry_slot != request_slot)" "1'b1"
expect same_slot "$out/same_slot/rtl" "read of slot 3 behind a fill of slot 3.*should have waited"

# Writes pass like reads
damage write_passes mie_order_table.v "read_passes = query_is_read \& !base_rule" "read_passes = !base_rule"
expect write_passes "$out/write_passes/rtl" "write of slot 0 behind a fill of slot 4.*should have waited"

# Reads pass an eviction entry of another slot
damage eviction_passes mie_order_table.v "!(entry_fill \& request_passes" "!(request_passes"
expect eviction_passes "$out/eviction_passes/rtl" "before the B of the leaf"

# The core never takes the bit
damage core_ignores_bit mie_config.v "base_rule <= xfer_ctrl\[1\];" "base_rule <= 1'b0;"
expect core_ignores_bit "$out/core_ignores_bit/rtl" "base rule, read of slot 7.*should have waited"

# The ring node never keeps the bit
damage ring_ignores_bit mie_ring_node.v "ctrl_base_rule_q <= frame_data\[1\];" "ctrl_base_rule_q <= 1'b0;"
expect ring_ignores_bit "$out/ring_ignores_bit/rtl" "CTRL after a rule change"

# One entry of the table never matches, for the first four, which fills take
for entry in 0 1 2 3; do
    damage "entry_${entry}_ignored" mie_order_table.v "match_vector\[match_index\] = entry_match(" \
        "match_vector[match_index] = (match_index != $entry) \\&\\& entry_match("
    if [ "$entry" -eq 0 ]; then
        expect entry_0_ignored "$out/entry_0_ignored/rtl" "read of slot 3 behind a fill of slot 3:.*should have waited"
    else
        expect "entry_${entry}_ignored" "$out/entry_${entry}_ignored/rtl" "in entry $entry:.*should have waited"
    fi
done

# A replay ignores only its own fill entry, as in the base revision. Fill
# entries of one group hold different slots, so its own is the one of its slot.
terms=$(for i in $(seq 15 -1 0); do printf 'entry_slot[%d] == query_slot, ' "$i"; done)
damage replay_own_fill mie_order_table.v "query_replay ? entry_fill : 16'd0" "query_replay ? (entry_fill \\& {${terms%, }}) : 16'd0"
expect replay_own_fill "$out/replay_own_fill/rtl" "watchdog"

# Writes wait for fill entry 0 alone, or ignore fill entry 3, which only a
# fourth walk takes
match="match_vector\[match_index\] = entry_match("
damage write_entry_0_only mie_order_table.v "$match" \
    "match_vector[match_index] = (query_is_read || match_index == 0 || !entry_fill[match_index]) \\&\\& entry_match("
expect write_entry_0_only "$out/write_entry_0_only/rtl" \
    "write behind 2 fill entries.*passed S4 before that read's fill entry retired"
also write_entry_0_only "write behind 4 fill entries.*passed S4 before that read's fill entry retired"
damage write_ignores_entry_3 mie_order_table.v "$match" \
    "match_vector[match_index] = (query_is_read || match_index != 3 || !entry_fill[match_index]) \\&\\& entry_match("
expect write_ignores_entry_3 "$out/write_ignores_entry_3/rtl" \
    "write behind 4 fill entries.*passed S4 before that read's fill entry retired"

# Eviction entries retire when the write back starts, before its B, or only
# once the replay has passed S4
retire="(state == W_FAIL) | (state == W_DONE);"
damage eviction_retired_early mie_walker.v "$retire" "(state == W_FAIL) | (state == W_DONE) | (state == E_START);"
expect eviction_retired_early "$out/eviction_retired_early/rtl" "walk 2 retired its eviction entry too early"
damage eviction_retired_late mie_walker.v "$retire" "(state == W_FAIL) | (state == W_IDLE);"
# Late retirement hangs the leaf eviction case of the first part, so the
# run ends in the watchdog before the replay check of the second part
expect eviction_retired_late "$out/eviction_retired_late/rtl" "watchdog"

# The core follows the ring node's bit in every cycle, or a ring reset keeps
# the ring node's bit
damage core_follows_ring mie_config.v "base_rule <= xfer_ctrl\[1\];" \
    "base_rule <= xfer_ctrl[1]; else base_rule <= xfer_ctrl[1];"
expect core_follows_ring "$out/core_follows_ring/rtl" "ring reset alone.*passed but should have waited"
damage ring_reset_keeps_bit mie_ring_node.v "ctrl_base_rule_q <= 1'b0;" "ctrl_base_rule_q <= ctrl_base_rule_q;"
expect ring_reset_keeps_bit "$out/ring_reset_keeps_bit/rtl" "CTRL bit 1 after a ring reset"

echo "$missed missed"
[ "$missed" -eq 0 ]
