#!/usr/bin/env bash
# =============================================================================
# run_murphi.sh: build and check the Murphi protocol models
# =============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
model_dir=$root/model
work=${MURPHI_WORK:-$root/build/murphi}
# check: the models must pass; seeded: every seeded fault must be caught
mode=${1:-check}
threads=4
limit_seconds=240

mkdir -p "$work"
command -v rumur >/dev/null || { echo "rumur is not installed (apt-get install rumur)" >&2; exit 1; }

# -----------------------------------------------------------------------------
# Build and run one model
# -----------------------------------------------------------------------------

# verify NAME SOURCE DEADLOCK_MODE: exit status of the verifier, log in $work
verify() {
    local name=$1 source=$2 deadlock=$3
    rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
        --output "$work/$name.c" "$source"
    gcc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread
    local status=0
    timeout "$limit_seconds" "$work/$name" > "$work/$name.log" 2>&1 || status=$?
    return $status
}

summary() {
    grep -E "states, .* rules fired" "$work/$1.log" | tail -1 | sed 's/^[[:space:]]*//'
}

failures=0

expect_pass() {
    local name=$1
    shift
    if verify "$name" "$@"; then
        echo "PASS  $name: $(summary "$name")"
    else
        echo "FAIL  $name (see $work/$name.log)"
        grep -m 3 -E "Assertion failed|Invariant|deadlock|error" "$work/$name.log" || true
        failures=$((failures + 1))
    fi
}

expect_catch() {
    local name=$1 message=$2
    shift 2
    if verify "$name" "$@"; then
        echo "MISS  $name: seeded fault not caught"
        failures=$((failures + 1))
    elif grep -q -- "$message" "$work/$name.log"; then
        echo "CAUGHT $name: $message"
    else
        echo "MISS  $name: failed without \"$message\" (see $work/$name.log)"
        failures=$((failures + 1))
    fi
}

# derive SOURCE NAME SED_ARGS...: copy of a model with edits, which must apply
derive() {
    local source=$1 name=$2
    shift 2
    sed "$@" "$source" > "$work/$name.m"
    if cmp -s "$source" "$work/$name.m"; then
        echo "derived model $name is unchanged; its edit no longer applies" >&2
        exit 1
    fi
    echo "$work/$name.m"
}

walk=$model_dir/walk_protocol.m
loop=$model_dir/rs_loop.m

# -----------------------------------------------------------------------------
# Models as written
# -----------------------------------------------------------------------------

if [ "$mode" = check ]; then
    expect_pass walk_protocol "$walk" stuck
    pages=$(derive "$walk" walk_protocol_pages \
        -e 's/^  PAGE_COUNT  : 1;/  PAGE_COUNT  : 2;/' \
        -e 's/^  CTX_COUNT   : 2;/  CTX_COUNT   : 1;/')
    expect_pass walk_protocol_pages "$pages" stuck
    expect_pass rs_loop "$loop" stuttering
fi

# -----------------------------------------------------------------------------
# Seeded faults
# -----------------------------------------------------------------------------

if [ "$mode" = seeded ]; then
    model=$(derive "$walk" seeded_late_lookup \
        -e 's/batch\[s\].tag   := inv_accepted & !inv_scanned;/batch[s].tag   := false;/')
    expect_catch seeded_late_lookup "outlives mmu_inv_done" "$model" stuck

    model=$(derive "$walk" seeded_mark_queued \
        -e 's/if (entry\[e\].state = walking | entry\[e\].state = ready | entry\[e\].state = replaying) &/if entry[e].state != free \&/')
    expect_catch seeded_mark_queued "deadlock" "$model" stuck

    model=$(derive "$walk" seeded_skip_walking \
        -e 's/if (entry\[e\].state = walking | entry\[e\].state = ready | entry\[e\].state = replaying) &/if (entry[e].state = ready | entry[e].state = replaying) \&/')
    expect_catch seeded_skip_walking "outlives mmu_inv_done" "$model" stuck

    model=$(derive "$walk" seeded_keep_write \
        -e '/entry\[e\].stale := true;/{n;d}')
    expect_catch seeded_keep_write "outlives mmu_inv_done" "$model" stuck

    model=$(derive "$walk" seeded_done_early \
        -e 's/inv_accepted & inv_scanned & !tagged_in_flight() & !stale_any()/inv_accepted \& inv_scanned \& !stale_any()/')
    expect_catch seeded_done_early "outlives mmu_inv_done" "$model" stuck

    model=$(derive "$walk" seeded_buffer_unmarked \
        -e 's/^      batch\[s\].tag := true;/      batch[s].tag := batch[s].tag | batch[s].state != buffered;/')
    expect_catch seeded_buffer_unmarked "outlives mmu_inv_done" "$model" stuck

    model=$(derive "$loop" seeded_free_on_append \
        -e 's/write_pending & append_entry != engine.entry then/write_pending then/')
    expect_catch seeded_free_on_append "entry freed with records on its list" "$model" stuttering

    model=$(derive "$loop" seeded_port_conflict \
        -e 's/^       !(write.valid & sram_of(write.slot) = sram_of(current)) then/       true then/')
    expect_catch seeded_port_conflict "write and read on one SRAM" "$model" stuttering

    # Oldest-ready order needs three entries, because with two the engine is
    # busy with one of them whenever the other becomes ready.
    model=$(derive "$loop" seeded_lowest_index \
        -e 's/^  ENTRY_COUNT  : 2;/  ENTRY_COUNT  : 3;/' \
        -e 's/^  SLOT_COUNT   : 4;/  SLOT_COUNT   : 6;/' \
        -e 's/^  PAGE_COUNT   : 2;/  PAGE_COUNT   : 3;/' \
        -e 's/^  QUEUE_DEPTH  : 2;/  QUEUE_DEPTH  : 1;/' \
        -e 's/if mark != PAGE_COUNT & quiet then/if mark != PAGE_COUNT then/' \
        -e 's/start := oldest(ready);/start := ENTRY_COUNT; for f : entry_id do if start = ENTRY_COUNT \& entry[f].state = ready then start := f; end; endfor;/')
    expect_catch seeded_lowest_index "oldest ready entry" "$model" stuttering
fi

if [ "$mode" != check ] && [ "$mode" != seeded ]; then
    echo "unknown mode $mode" >&2
    exit 2
fi

if [ "$failures" -ne 0 ]; then
    echo "$failures model check(s) failed"
    exit 1
fi
echo "all model checks passed"
