#!/bin/bash
set -u

status=0

# One line a step with the version of its tool. Arguments: step, the start of the tool's version line,
# command. That start is cut off, so that the base digest's record outside tools/ names steps, not tools.
version() {
  local step=$1 prefix=$2
  shift 2
  local output line
  if ! output=$("$@" 2> /dev/null); then
    echo "versions: $step: '$*' failed" >&2
    status=1
    return
  fi
  line=$(printf '%s\n' "$output" | head -1 | sed -E 's/[[:space:]]+$//')
  line=${line#"$prefix"}
  if [ -z "$line" ]; then
    echo "versions: $step: '$*' printed no version" >&2
    status=1
    return
  fi
  printf '%s\t%s\n' "$step" "$line"
}

# STEPS
version synthesis "gatesyn " "${GATESYN:-gatesyn}" --version
version layout "laypnr " "${LAYPNR:-laypnr}" --version
version openroad "" "${OPENROAD:-openroad}" -version
version yosys "Yosys " "${YOSYS:-yosys}" -V
version klayout "KLayout " "${KLAYOUT:-klayout}" -v
version signoff "signoff " signoff --version

exit $status
