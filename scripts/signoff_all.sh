#!/usr/bin/env bash
# Rebuilds both levels to GDS and their hand-off views, then runs sign-off and the own scripts on them.
set -u
cd "$(dirname "$0")/.."
threads=8
out=build/signoff_all
mkdir -p $out
rm -f $out/failed

run() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" > $out/$name.log 2>&1; then
    echo "   $name passed"
  else
    echo "   $name FAILED, last lines of $out/$name.log:"
    tail -n 15 $out/$name.log | sed 's/^/   /'
    echo "$name" >> $out/failed
  fi
}

# signoff exits 0 on OPEN, so the verdict line decides
verdict() {
  signoff run "$@" | tee /dev/stderr | grep -q '^SIGNOFF PASS'
}

# BUILD AND SIGN-OFF
# The partition's sign-off reads only the partition, so it runs beside the top's build, on four cores.
run build_rx make handoff-drx_rx
run signoff_rx verdict signoff/drx_rx.toml --out build/signoff/drx_rx -j 4 &
run build_top make handoff-drx_top
wait

# The own scripts read the flow's databases and extraction, not sign-off's outputs, so they run beside the top's
# sign-off, one after another on the cores that it leaves.
run signoff_top verdict signoff/drx_top.toml --out build/signoff/drx_top -j $threads &

# OWN SCRIPTS
run targets make targets
run scan_sim make scan-sim
run xcheck make xcheck
wait

echo
if [ ! -s $out/failed ]; then
  echo "every level signed off and every own script passed"
else
  echo "not signed off: $(tr '\n' ' ' < $out/failed)"
  exit 1
fi
