#!/bin/sh
# Model-check the slot protocol: both models with the fixes, then each known fault without its fix
set -eu

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/murphi}
threads=${MODEL_THREADS:-4}
mkdir -p "$build"
status=0

# NAME MODEL RUMUR-OPTIONS... : generate, compile and run one verifier
check() {
    name=$1
    model=$2
    shift 2
    rumur --quiet --threads "$threads" --value-type int32_t "$@" --output "$build/$name.c" "$model"
    cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
    if timeout 300 "$build/$name" > "$build/$name.log" 2>&1; then
        result=pass
    else
        result=fail
    fi
    if ! grep -q "^State Space Explored" "$build/$name.log"; then
        result=unfinished
    fi
    found=$(sed -n '/following is the error trace/{n;n;p;q}' "$build/$name.log" | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: //')
    states=$(grep "states, .* rules fired" "$build/$name.log" | sed 's/^[[:space:]]*//; s/ states,.*in / states, /')
}

# NAME MODEL : a fixed model must finish with no error
expect_pass() {
    check "$@"
    printf '%-24s %-10s %s\n' "$1" "$result" "$states"
    if [ "$result" != pass ]; then
        printf '    %s\n' "$found"
        status=1
    fi
}

# NAME MODEL MESSAGE : a model without one fix must fail with MESSAGE
expect_fault() {
    name=$1
    model=$2
    message=$3
    check "$name" "$model"
    if [ "$result" = fail ] && printf '%s' "$found" | grep -q "$message"; then
        printf '%-24s %-10s %s\n' "$name" "found" "$found"
    else
        printf '%-24s %-10s expected "%s", got %s "%s"\n' "$name" "missed" "$message" "$result" "$found"
        status=1
    fi
}

# MODEL CONSTANT=VALUE... : copy of a model with some constants changed
variant() {
    model=$1
    shift
    out="$build/$(basename "$model" .m)-$(printf '%s' "$*" | tr ' =' '_-').m"
    cp "$model" "$out"
    for setting in "$@"; do
        sed -i "s/^  ${setting%%=*}: [^;]*;/  ${setting%%=*}: ${setting#*=};/" "$out"
        grep -q "^  ${setting%%=*}: ${setting#*=};" "$out"
    done
    printf '%s' "$out"
}

# NAME TOPOLOGY BEATS CONSTANT=VALUE... : pipeline model driven by a fixed beat sequence
scripted() {
    python3 - "$build/$1.m" "$here/pipeline.m" "$2" "$3" <<'EOF'
import re, sys
out, model, topology, beats = sys.argv[1:5]
text = open(model).read()
beats = [beat.split() for beat in beats.split(',')]
names = sorted({e for beat in beats for e in beat if e != 'R'})
text = text.replace('index_t: scalarset(INDICES);', 'index_t: 0..%d;' % (len(names) - 1))
text = text.replace('  TOPOLOGY: 3;', '  TOPOLOGY: %d;' % ['list', 'strip', 'fan'].index(topology))
text = text.replace('var\n  topology: topology_t;\n',
                    'var\n  topology: topology_t;\n  step: 0..%d;\n  loaded: boolean;\n  finished: boolean;\n' % len(beats))
text = text.replace('  if command_count = 0 & count > 0 then\n    command_count := count;',
                    '  if command_count = 0 & count > 0 then\n    loaded := true;\n    command_count := count;')
text = text.replace('    fan_pending := topology = fan;\n',
                    '    fan_pending := topology = fan;\n    step := 0;\n    loaded := false;\n    finished := false;\n')
rule = ['rule "clock, scripted beat"\n  true\n==>\nvar\n  none: index_t;\nbegin\n  undefine none;\n  loaded := false;\n  switch step']
for number, beat in enumerate(beats):
    arguments = []
    for position in range(2):
        if position < len(beat) and beat[position] != 'R':
            arguments += ['false', str(names.index(beat[position]))]
        else:
            arguments += ['true', 'none']
    rule.append('  case %d:\n    clock(%d, %s);' % (number, len(beat), ', '.join(arguments)))
rule.append('  else\n    clock(0, true, none, true, none);\n  end;\n'
            '  if loaded & step < %d then\n    step := step + 1;\n  end;\nend;\n' % len(beats))
rule.append('rule "script finished"\n  step = %d & command_count = 0 & stage_count = 0 & queue_count = 0 & result_count = 0\n'
            '==>\nbegin\n  finished := !finished;\nend;\n\n' % len(beats))
start = text.index('rule "clock, beat [R]"')
end = text.index('-- vertex fetch returns in any order')
text = text[:start] + '\n'.join(rule) + text[end:]
open(out, 'w').write(text)
EOF
    model="$build/$1.m"
    shift 3
    for setting in "$@"; do
        sed -i "s/^  ${setting%%=*}: [^;]*;/  ${setting%%=*}: ${setting#*=};/" "$model"
    done
    printf '%s' "$model"
}

echo "message model"
expect_pass message "$here/message.m"
expect_fault message-release "$(variant "$here/message.m" FIX_RELEASE=false)" "deadlock"
expect_fault message-anchor "$(variant "$here/message.m" FIX_ANCHOR=false)" "return to an idle anchor"

echo "pipeline model"
# The free-running lookup is cut to twelve steps from reset and a two-entry queue to stay
# under five minutes. The scripted sequences below go deeper.
expect_pass pipeline "$(variant "$here/pipeline.m" QUEUE=2)" --bound 12 --pack-state off

window="m1 h,m2 h,m3 h,m1 h,m2 h,m3 h,m1 h,m2 h,m3 h,m1 h"
stale="A b1,b2 b3,b4 b5,B C,A D"
anchor="a0 R,b0 a0,b2 R,c0 c1,c2 R"
split="a0 a1,a2 a3,R c0,c1 c2,R"
size="a b,c h,d e,x h,y,z w"

expect_pass case-window "$(scripted case-window strip "$window")"
expect_fault case-window-plan "$(scripted case-window-plan strip "$window" FIX_WINDOW=false)" "deadlock"
expect_pass case-stale "$(scripted case-stale strip "$stale")"
expect_fault case-stale-plan "$(scripted case-stale-plan strip "$stale" FIX_STALE=false)" "resolves to another vertex"
expect_pass case-anchor "$(scripted case-anchor fan "$anchor")"
expect_fault case-anchor-plan "$(scripted case-anchor-plan fan "$anchor" FIX_ANCHOR=false)" "ordinary vertex in an anchor\\|resolves to a released slot"
expect_pass case-split "$(scripted case-split fan "$split" ANCHORS=1)"
expect_fault case-split-plan "$(scripted case-split-plan fan "$split" ANCHORS=1 FIX_SPLIT=false)" "deadlock"
expect_pass case-size "$(scripted case-size strip "$size")"
expect_fault case-size-short "$(scripted case-size-short strip "$size" WINDOW=3)" "deadlock"

# the ownership and data checks themselves, on a lookup that ignores the free bits or the stale-tag rule
careless=$(scripted case-window-careless strip "$window")
sed -i 's/      if !free\[slot\[i\]\] then/      if false then/' "$careless"
expect_fault case-window-careless "$careless" "slot reused while in flight"
blind=$(scripted case-stale-blind strip "$stale" FIX_STALE=false)
sed -i '/"lookup resolves to another vertex"/d' "$blind"
expect_fault case-stale-blind "$blind" "triangle reads another vertex"

if [ "$status" -ne 0 ]; then
    echo "MODEL FAIL"
else
    echo "MODEL PASS"
fi
exit "$status"
