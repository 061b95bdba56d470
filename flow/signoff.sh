#!/usr/bin/env bash
# make signoff: builds both levels to GDS, judges them with the sign-off
# command and the project's own checks, and writes the hand-off views.
#
# usage: flow/signoff.sh LOGS DRY THREADS
#   LOGS     folder for one log a step and summary.txt
#   DRY      non-empty for make -n: every step is listed in order, none judged
#   THREADS  the flow's thread count; the sign-off runs beside a build get
#            the machine's other cores
#
# Steps that judge a level run beside the next build where they can: the
# partition's sign-off and checks while the top is built, and the top's
# sign-off while the checks across both levels run. A failed step does not
# stop the later ones, but a step is not run on a level that did not build.
set -u
logs=$1
dry=$2
threads=$3
make_cmd=${MAKE:-make}
summary=$logs/summary.txt
port=yes
top=yes
cores=$(nproc)

# step NAME NEEDS [quiet] [CORES]
# NEEDS is none, port or top; quiet keeps the output in the log alone, for a
# step that runs beside another; CORES caps the sign-off command's cores
step() {
  local name=$1 needs=$2 quiet=${3:-} step_cores=${4:-} ready=yes status verdict
  case $needs in
    port) ready=$port ;;
    top) ready=$top ;;
  esac
  echo "make signoff: $name"
  if [ "$ready" = no ]; then
    echo "FAIL  $name  (not run, a level did not build)" >> "$summary"
    return 0
  fi
  if [ -n "$quiet" ] && [ -z "$dry" ]; then
    $make_cmd --no-print-directory "$name" ${step_cores:+SIGNOFF_CORES=$step_cores} > "$logs/$name.log" 2>&1
    status=$?
  else
    $make_cmd --no-print-directory "$name" ${step_cores:+SIGNOFF_CORES=$step_cores} 2>&1 | tee "$logs/$name.log"
    status=${PIPESTATUS[0]}
  fi
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$logs/$name.log" | tail -n 1 | cut -d ' ' -f 1-2)
  if [ "$status" = 0 ] && { [[ $name != signoff-* ]] || [ "$verdict" = "SIGNOFF PASS" ] || [ -n "$dry" ]; }; then
    echo "$([ -n "$dry" ] && echo LISTED || echo PASS)  $name" >> "$summary"
  else
    echo "FAIL  $name${verdict:+  ($verdict)}" >> "$summary"
    case $name in
      gds-port) port=no; top=no ;;
      abstract-port | gds-top) top=no ;;
    esac
  fi
}

# beside COMMAND...: runs the steps in the background, or in order for a dry run
beside() {
  if [ -n "$dry" ]; then
    "$@"
  else
    "$@" &
  fi
}

port_checks() {
  step signoff-port port quiet "$1"
  for name in check-gray check-floorplan-port check-final-port scan-shift-port scan-selftest \
    check-shift-si-port shift-si-selftest; do
    step "$name" port quiet
  done
}

# the partition, then its views
step gds-port none
step abstract-port port

# the top's build, with the partition's sign-off and checks beside it
beside port_checks $(( cores > threads + 2 ? cores - threads : 2 ))
step check-xstate none
step gds-top top
wait

# the checks across both levels, with the top's sign-off beside them
beside step signoff-top top quiet $(( cores > 6 ? cores - 4 : 2 ))
for name in check-flat-timing check-clocks gray-report check-slvt check-floorplan-top check-final-top \
  check-latency scan-shift-top check-shift-si-top; do
  step "$name" top
done
wait

step handoff top
# the partition is built anew, so its views get a digest of their own
step port-views-digest port
step view-digest-selftest port

# hold buffers by class and the shift power of both levels
for name in hold-classes-port shift-power-port; do
  step "$name" port
done
for name in hold-classes-top shift-power-top; do
  step "$name" top
done

echo "make signoff$([ -n "$dry" ] && echo ' (dry run, nothing was judged)'), logs in $logs"
cat "$summary"
! grep -q '^FAIL' "$summary"
