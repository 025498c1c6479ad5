#!/usr/bin/env bash
# The body of `make signoff`, once the base's GDS and sign-off's extraction of its final
# layout are built: the sign-off command on the base and on the metal-only ECO, the
# hand-off views and the own checks of both.
#
# The base's sign-off starts at once, in the background. The ECO's stages follow in the
# foreground, and the ECO's sign-off starts in the background as soon as its GDS is
# written, beside the base's. The views and the own checks of the base, then those of the
# ECO, run in the foreground while the two sign-off runs go on. Under --record the two
# runs each write runs/signoff.csv, so the ECO's starts only when the base's has ended.
# Every part runs whatever another part gave, and the script fails if any part failed;
# a part that could not start for want of its input counts as failed.
#
# Environment: MAKE, SIGNOFF (the sign-off command), SIGNOFF_FLAGS, SIGNOFF_JOBS
set -u

make_cmd=${MAKE:-make}
signoff_cmd=${SIGNOFF:-signoff}
flags=${SIGNOFF_FLAGS:-}
jobs=${SIGNOFF_JOBS:-4}
base_log=build/signoff_base.log
eco_log=build/signoff_eco.log

record=0
for flag in $flags; do
  [ "$flag" = "--record" ] && record=1
done

failed=0
stamp() {
  echo "=== $1 ($(date -u +%H:%M:%S))"
}

# Run one configuration's sign-off with its output in a log
run_signoff() {
  "$signoff_cmd" run "signoff/$1.toml" $flags -j "$jobs" > "$2" 2>&1
}

mkdir -p build
rm -f "$base_log" "$eco_log"
stamp "base: sign-off started"
run_signoff rdo_ranker "$base_log" &
base_pid=$!

# The ECO's stages up to its GDS, then its sign-off beside the base's
eco_pid=""
eco_stages=0
stamp "ECO: stages to the GDS"
if $make_cmd --no-print-directory eco-synth eco-gds; then
  eco_stages=1
  if [ "$record" = 0 ]; then
    stamp "ECO: sign-off started"
    run_signoff rdo_ranker_eco "$eco_log" &
    eco_pid=$!
  fi
else
  failed=1
  stamp "ECO: stages FAILED, so its sign-off does not run"
fi

# Views and own checks, the base's first
for target in views own-checks eco-views eco-own-checks; do
  stamp "make $target"
  if ! $make_cmd --no-print-directory "$target"; then
    failed=1
    stamp "make $target FAILED"
  fi
done

stamp "waiting for the base's sign-off"
wait "$base_pid" || failed=1
stamp "base: sign-off"
cat "$base_log"

if [ "$record" = 1 ] && [ "$eco_stages" = 1 ]; then
  stamp "ECO: sign-off started"
  run_signoff rdo_ranker_eco "$eco_log" || failed=1
elif [ -n "$eco_pid" ]; then
  stamp "waiting for the ECO's sign-off"
  wait "$eco_pid" || failed=1
fi
stamp "ECO: sign-off"
if [ -s "$eco_log" ]; then
  cat "$eco_log"
else
  echo "the ECO's sign-off did not run"
  failed=1
fi
stamp "signoff done, status $failed"
exit "$failed"
