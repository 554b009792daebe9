# A failing case is caught only when the bench itself failed it: Poppy built
# the bench, the run ended at the bench's own $finish or $fatal, the exit
# status agrees with the errors that Poppy counted, and the bench printed an
# ERROR line (its own message, an $error or a failed assertion). A compile or
# elaboration error, a run killed by the time limit, a crash and a run whose
# only failure is the bench's time limit or watchdog are not caught.
# $1 log, $2 status file written by --status with --status-ended, $3 exit of
# the run. Sets finding and returns 0 when caught.
unit_verdict() {
  local log=$1 status_file=$2 code=$3
  local ran ended errors first

  ran=$(sed -n 1p "$status_file" 2>/dev/null)
  ended=$(sed -n 2p "$status_file" 2>/dev/null)

  # BUILD
  if [ "$ran" = refused ]; then
    first=$(grep -m1 ': error: ' "$log")
    finding="not caught, the bench did not build: ${first:-no compiler message}"
    return 1
  fi
  if [ "$code" -eq 124 ]; then
    finding="not caught, the run was killed at the time limit"
    return 1
  fi
  case $ran in
    "ran "[0-9]*) errors=${ran#ran } ;;
    *)
      finding="not caught, the bench did not run (status '${ran:-missing}', exit $code)"
      return 1 ;;
  esac

  # END OF RUN
  case $ended in
    finish\ *|fatal\ *) ;;
    *)
      finding="not caught, the run did not end at the bench's \$finish or \$fatal ('${ended:-no end}', exit $code)"
      return 1 ;;
  esac
  if [ "$code" -ne "$(( errors > 0 ? 1 : 0 ))" ]; then
    finding="not caught, exit $code does not agree with $errors errors counted"
    return 1
  fi

  # THE BENCH'S OWN CHECK
  first=$(grep -m1 '^ERROR' "$log")
  if [ -n "$first" ]; then
    finding="caught: $first"
    return 0
  fi
  if grep -q '^1 passed, 0 failed' "$log"; then
    finding="not caught, the bench passed"
  elif grep -Eq 'time limit|watchdog' "$log"; then
    finding="not caught, only the bench's time limit ended the run: $(grep -E -m1 'time limit|watchdog' "$log")"
  else
    finding="not caught, the run ended without an error from the bench"
  fi
  return 1
}
