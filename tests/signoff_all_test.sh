#!/usr/bin/env bash
# Test of scripts/signoff_all.sh, the body of `make signoff`, with stub commands in place
# of make and the sign-off command: the order of its parts, the ECO's sign-off beside the
# base's without --record and after it with --record, and its status when a part fails.
# Each case states what it expects, and the test fails if any case differs.
# SIGNOFF_ALL_SCRIPT names another script to test (the bad case's).
set -u
here=$(cd "$(dirname "$0")/.." && pwd)
script=$(realpath "${SIGNOFF_ALL_SCRIPT:-$here/scripts/signoff_all.sh}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/scripts"
cp "$script" "$work/scripts/signoff_all.sh"
cd "$work"

# Stub make: logs each call's targets, sleeps, and fails the calls named in FAIL_TARGETS
cat > stub_make.sh <<'EOF'
#!/usr/bin/env bash
targets=""
for arg in "$@"; do case $arg in --*) ;; *) targets="$targets $arg";; esac; done
echo "make$targets start" >> trace
sleep 0.3
for target in ${FAIL_TARGETS:-}; do
  case " $targets " in *" $target "*) echo "make$targets failed" >> trace; exit 2;; esac
done
echo "make$targets end" >> trace
EOF
# Stub sign-off: logs its start and end, and fails the configuration FAIL_CONFIG
cat > stub_signoff.sh <<'EOF'
#!/usr/bin/env bash
config=$(basename "$2" .toml)
echo "signoff $config $3 start" >> trace
sleep 1
echo "signoff $config end" >> trace
echo "stub verdict $config"
[ "$config" = "${FAIL_CONFIG:-}" ] && exit 1
exit 0
EOF
chmod +x stub_make.sh stub_signoff.sh

failures=0
# run_case NAME EXPECTED_STATUS CHECK... -- ENV...: each CHECK is "A<B" (line A of the
# trace comes before line B) or "!A" (no line A)
run_case() {
  local name=$1 expected=$2
  shift 2
  local checks=()
  while [ "$1" != "--" ]; do checks+=("$1"); shift; done
  shift
  rm -f trace
  env "$@" MAKE=./stub_make.sh SIGNOFF=./stub_signoff.sh SIGNOFF_JOBS=4 \
    bash scripts/signoff_all.sh > out 2>&1
  local status=$? bad=""
  [ "$status" = "$expected" ] || bad="status $status, expected $expected"
  for check in "${checks[@]}"; do
    if [ "${check:0:1}" = "!" ]; then
      grep -qx "${check:1}" trace && bad="$bad; '${check:1}' ran"
    else
      local first=${check%%<*} second=${check#*<}
      local a b
      a=$(grep -nx "$first" trace | head -1 | cut -d: -f1)
      b=$(grep -nx "$second" trace | head -1 | cut -d: -f1)
      if [ -z "$a" ] || [ -z "$b" ] || [ "$a" -ge "$b" ]; then
        bad="$bad; '$first' not before '$second'"
      fi
    fi
  done
  if [ -n "$bad" ]; then
    echo "FAIL $name: ${bad#; }"
    sed 's/^/    /' trace
    failures=$((failures + 1))
  else
    echo "pass $name"
  fi
}

# Without --record the ECO's sign-off starts after its GDS and before the base's ends
run_case release 0 \
  "make eco-synth eco-gds end<signoff rdo_ranker_eco --release start" \
  "signoff rdo_ranker_eco --release start<signoff rdo_ranker end" \
  "make views end<make own-checks start" \
  "make eco-views end<make eco-own-checks start" \
  -- SIGNOFF_FLAGS=--release
# With --record the ECO's sign-off starts after the base's has ended
run_case record 0 \
  "signoff rdo_ranker end<signoff rdo_ranker_eco --record start" \
  "make eco-own-checks end<signoff rdo_ranker_eco --record start" \
  -- SIGNOFF_FLAGS=--record
# The ECO's stages fail: no ECO sign-off, every other part runs, status 1
run_case eco_stages_fail 1 \
  "!signoff rdo_ranker_eco --release start" \
  "make eco-synth eco-gds failed<make eco-own-checks end" \
  "signoff rdo_ranker --release start<signoff rdo_ranker end" \
  -- SIGNOFF_FLAGS=--release FAIL_TARGETS=eco-gds
# An own check fails: the rest runs, status 1
run_case own_checks_fail 1 \
  "make own-checks failed<make eco-own-checks end" \
  "signoff rdo_ranker_eco --release start<signoff rdo_ranker_eco end" \
  -- SIGNOFF_FLAGS=--release FAIL_TARGETS=own-checks
# Either sign-off fails: status 1
run_case base_signoff_fail 1 -- SIGNOFF_FLAGS=--release FAIL_CONFIG=rdo_ranker
run_case eco_signoff_fail 1 -- SIGNOFF_FLAGS=--release FAIL_CONFIG=rdo_ranker_eco
run_case eco_record_fail 1 -- SIGNOFF_FLAGS=--record FAIL_CONFIG=rdo_ranker_eco

if [ "$failures" -ne 0 ]; then
  echo "signoff_all test: $failures cases failed"
  exit 1
fi
echo "signoff_all test: every case passed"
