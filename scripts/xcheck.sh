#!/usr/bin/env bash
# four-state check of the top's control outputs after reset, once as it stands and once without any reset, which
# the check must reject
set -uo pipefail
cd "$(dirname "$0")/.."

work=${XCHECK_DIR:-build/xcheck}
seed=${SEED:-1}
mkdir -p "$work"

"${PYTHON:-/usr/bin/python3}" - "$work/files.f" <<'PYTHON'
import json
import os
import sys
from pathlib import Path

design = json.loads(Path(os.environ.get("XCHECK_DESIGN", "designs/fpb_top.json")).read_text())
models = sorted(str(path) for path in Path("tb/models").glob("*.sv"))
Path(sys.argv[1]).write_text("\n".join(models + design["files"] + design["bench"]["files"]) + "\n")
PYTHON

# a run passes when the simulator exits 0 and the bench's last line is BENCH PASS
run() {
  local name=$1
  shift
  tools/simulate.sh "$work/files.f" fpb_tb "$seed" +test=xcheck +period_ns=0.943 "$@" > "$work/$name.log" 2>&1
  local status=$?
  grep -E "ERROR|BENCH" "$work/$name.log" | sed 's/^[0-9.]* ns //' | sort | uniq -c | sort -rn | head -12
  [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$work/$name.log" | tail -n 1)" = "BENCH PASS" ]
}

echo "== reset held for 20 cycles"
run reset20 +reset_cycles=20
good=$?
echo "== no reset, which must fail"
run no_reset +reset_cycles=0
bad=$?

if [ "$good" -ne 0 ]; then
  echo "xcheck: FAIL, a control output is unknown after a 20-cycle reset (log $work/reset20.log)"
  exit 1
fi
if [ "$bad" -eq 0 ]; then
  echo "xcheck: FAIL, the check accepted a start without reset (log $work/no_reset.log)"
  exit 1
fi
echo "xcheck: pass"
