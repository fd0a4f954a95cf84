#!/bin/sh
# Out-of-context resources of coord_gen and slm_ctrl, release 1.0 against release 1.1, both from git

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(mkdir -p "${1:-$root/build/budget}" && cd "${1:-$root/build/budget}" && pwd) || exit 2
seed=${SEED:-1}
start=$(date +%s)

# The stage yaw is the change from release 1.0 to release 1.1, and later changes to the
# control plane are not counted against its budget, so both trees come from git. A tree is
# extracted again when the stamp of a finished extraction is missing or names another commit.
release=${RELEASE:-95c88dc}
yaw_release=${YAW_RELEASE:-10a2cc4}

extract() {
  if [ "$(cat "$out/$1.commit" 2>/dev/null)" != "$2" ] || [ ! -d "$out/$1" ]; then
    rm -rf "$out/$1" "$out/$1.partial" "$out/$1.commit"
    mkdir -p "$out/$1.partial"
    git -C "$root" archive "$2" | tar -x -C "$out/$1.partial" || exit 2
    mv "$out/$1.partial" "$out/$1"
    echo "$2" > "$out/$1.commit"
  fi
}

extract base "$release"
extract yaw "$yaw_release"

# Both trees go through the working tree's own scripts with ROOT pointed at the tree, so
# the flow and flags are the same and only the RTL differs. The runs go side by side.
pids=""
for tree in before after; do
  rtl=$out/base
  [ "$tree" = after ] && rtl=$out/yaw
  for unit in coord_gen slm_ctrl; do
    rm -rf "$out/${tree}_$unit"
    ROOT=$rtl OUT=$out/${tree}_$unit SEEDS=$seed sh "$root/syn/ooc/$unit.sh" \
      > "$out/${tree}_$unit.txt" 2>&1 &
    pids="$pids $!"
  done
done

status=0
for pid in $pids; do
  wait "$pid" || status=2
done
for run in before_coord_gen before_slm_ctrl after_coord_gen after_slm_ctrl; do
  echo "$run:"
  sed 's/^/  /' "$out/$run.txt"
done

python3 "$root/tools/ooc_resources.py" --seed "$seed" --before "release 1.0 ($release)" --after "release 1.1 ($yaw_release)" \
  --coord-gen "$out/before_coord_gen" "$out/after_coord_gen" \
  --ctrl "$out/before_slm_ctrl" "$out/after_slm_ctrl" --output "$out/budget.md"
result=$?
[ "$status" -ne 0 ] && echo "ooc_budget: an out-of-context run failed" && result=2
echo "ooc_budget: $(( $(date +%s) - start )) s wall time"
exit $result
