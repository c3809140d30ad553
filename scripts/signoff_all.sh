#!/usr/bin/env bash
# Rebuilds both levels to GDS and their hand-off views, then runs sign-off and the own scripts on them.
set -u
cd "$(dirname "$0")/.."
threads=8
out=build/signoff_all
mkdir -p $out
failed=()

run() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > $out/$name.log 2>&1; then
    echo "   passed"
  else
    echo "   FAILED, last lines of $out/$name.log:"
    tail -n 15 $out/$name.log | sed 's/^/   /'
    failed+=("$name")
  fi
}

# signoff exits 0 on OPEN, so the verdict line decides
verdict() {
  signoff run "$@" | tee /dev/stderr | grep -q '^SIGNOFF PASS'
}

# BUILD
run build_rx make handoff-drx_rx
run build_top make handoff-drx_top

# SIGN-OFF
run signoff_rx verdict signoff/drx_rx.toml --out build/signoff/drx_rx -j $threads
run signoff_top verdict signoff/drx_top.toml --out build/signoff/drx_top -j $threads

# OWN SCRIPTS
run targets make targets
run scan_sim make scan-sim
run xcheck make xcheck

echo
if [ ${#failed[@]} -eq 0 ]; then
  echo "every level signed off and every own script passed"
else
  echo "not signed off: ${failed[*]}"
  exit 1
fi
