#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/murphi"
threads=4
limit=300

for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "model: $tool not found (rumur is the Debian package rumur)" >&2
        exit 2
    fi
done
mkdir -p "$out"
summary="$out/summary.txt"
printf '%-22s %-10s %12s %12s %8s  %s\n' run result states rules seconds verdict > "$summary"
failures=0

# A run takes a model, the deadlock mode, the expected result (pass, or an
# extended regular expression for the error it must report) and constant
# overrides NAME=VALUE.
run() {
    local name=$1 model=$2 deadlock=$3 expect=$4
    shift 4
    local source="$out/$name.m"
    cp "$here/$model" "$source"
    for setting in "$@"; do
        local key=${setting%%=*} value=${setting#*=}
        if ! grep -q "^  $key: " "$source"; then
            echo "model: $name: no constant $key in $model" >&2
            failures=$((failures + 1))
            return
        fi
        sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$source"
    done

    if ! rumur --threads "$threads" --pack-state off --deadlock-detection "$deadlock" \
            --output "$out/$name.c" "$source" > "$out/$name.gen.log" 2>&1 \
        || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
        echo "model: $name: build failed, see $out/$name.gen.log and $name.cc.log" >&2
        printf '%-22s %-10s\n' "$name" build >> "$summary"
        failures=$((failures + 1))
        return
    fi

    local start end status result
    start=$(date +%s)
    timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
    status=$?
    end=$(date +%s)

    local counts states rules
    counts=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1)
    states=$(echo "$counts" | awk '{print $1}')
    rules=$(echo "$counts" | awk '{print $3}')

    if [ "$status" -eq 124 ]; then
        result=timeout
    elif grep -q 'No error found' "$out/$name.log" && [ "$status" -eq 0 ]; then
        result=pass
    elif grep -q 'error(s) found' "$out/$name.log"; then
        result=error
    else
        result=crash
    fi

    local verdict=ok
    if [ "$expect" = pass ]; then
        [ "$result" = pass ] || verdict=MISMATCH
    else
        if [ "$result" != error ] || ! grep -qE "$expect" "$out/$name.log"; then
            verdict=MISMATCH
        fi
    fi
    [ "$verdict" = ok ] || failures=$((failures + 1))
    printf '%-22s %-10s %12s %12s %8s  %s\n' "$name" "$result" "${states:--}" "${rules:--}" \
        $((end - start)) "$verdict" | tee -a "$summary"
}

# RING MESSAGES
run ring_normal ring_messages.m stuck pass
run ring_abort ring_messages.m stuck pass \
    FRAME_ROWS=3 RUN_AHEAD=1 CAMERA_ABORTS=true DISPLAY_WAITS=false

# SCHEDULER PIPELINE
run pipe_normal sched_pipeline.m stuttering pass
run pipe_long_frames sched_pipeline.m stuttering pass \
    FRAME_ROWS=5 FLIGHT_DEPTH=1 RUN_AHEAD=1 FILL_LINES=false
run pipe_long_fill sched_pipeline.m stuttering pass \
    FRAME_ROWS=5 FLIGHT_DEPTH=1 RUN_AHEAD=1 BIND_QUEUE_EMPTY=true

# BINDING BEHIND A CLAIM
# A queued span of the earlier display frame, or a lost head in flight, holds the pointer while
# ingest runs into a newer camera frame. The binding raises a pointer exactly SLOTS rows below the
# arrived count once the next row has started in its slot.
run pipe_bind_queued sched_pipeline.m stuttering pass \
    FRAME_ROWS=5 FLIGHT_DEPTH=1 RUN_AHEAD=1
run pipe_bind_lost_head sched_pipeline.m stuttering pass \
    FRAME_ROWS=5 FLIGHT_DEPTH=1 RUN_AHEAD=1 BIND_QUEUE_EMPTY=true LOST_HEAD_READS=true

# RULES AS FIRST WRITTEN
# Each of these must fail, with the counterexample in its log. A binding that moves the pointer
# forward retires rows that a queued span still needs as well as rows in flight, so either error
# may come first. In the pipeline model a row in the slice address register may be passed before a
# row still to be issued.
bind_forward="fetch of a row that was overwritten|clamp of a row the ring still holds"
release_frees="retirement of a row (still to be fetched|being fetched)"
run cex_no_head_window ring_messages.m stuck "deadlock" RETIRE_HEAD_WINDOW=false
run cex_release_frees ring_messages.m stuck "retirement of a row still to be fetched" \
    HOLD_IN_FLIGHT=false
run cex_older_frame_free ring_messages.m stuck "fetch of a row that was overwritten" \
    FREE_OLDER_FRAME=true
run cex_bind_moves_pointer ring_messages.m stuck "$bind_forward" BIND_KEEPS_POINTER=false
run cex_eager_retire ring_messages.m stuck "clamp of a row the ring still holds" \
    RETIRE_ON_DEMAND=false
run cex_pipe_bind_pointer sched_pipeline.m stuttering "$bind_forward" BIND_KEEPS_POINTER=false
run cex_pipe_release_frees sched_pipeline.m stuttering "$release_frees" HOLD_IN_FLIGHT=false
run cex_pipe_no_margin sched_pipeline.m stuttering "fetch of a row that was overwritten" \
    FRAME_ROWS=5 FLIGHT_DEPTH=1 RUN_AHEAD=1 FILL_LINES=false HELD_MARGIN=0
run cex_pipe_eager_retire sched_pipeline.m stuttering "clamp of a row the ring still holds" \
    RETIRE_ON_DEMAND=false
run cex_pipe_no_raise sched_pipeline.m stuttering "fetch of a row that was overwritten" \
    FRAME_ROWS=5 FLIGHT_DEPTH=1 RUN_AHEAD=1 BIND_RAISES_POINTER=false
# A raise only beyond SLOTS rows leaves a pointer exactly SLOTS rows below, where ingest may
# already have started the next row over it, and the newly bound frame's span reads it unclamped.
run cex_pipe_raise_beyond sched_pipeline.m stuttering "fetch of a row that was overwritten" \
    FRAME_ROWS=5 FLIGHT_DEPTH=1 RUN_AHEAD=1 BIND_RAISES_STARTED=false
run cex_pipe_raise_beyond_lost sched_pipeline.m stuttering "fetch of a row that was overwritten" \
    FRAME_ROWS=5 FLIGHT_DEPTH=1 RUN_AHEAD=1 BIND_QUEUE_EMPTY=true LOST_HEAD_READS=true \
    BIND_RAISES_STARTED=false

if [ "$failures" -ne 0 ]; then
    echo "model: $failures run(s) did not give the expected result" >&2
    exit 1
fi
echo "model: every run gave the expected result"
