#!/bin/sh
# Out-of-context resources of coord_gen and slm_ctrl, release 1.0 against the working tree

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(mkdir -p "${1:-$root/build/budget}" && cd "${1:-$root/build/budget}" && pwd) || exit 2
release=${RELEASE:-95c88dc}
seed=${SEED:-1}
start=$(date +%s)

# release tree from git, extracted again when the stamp of a finished extraction is missing
base=$out/base
if [ "$(cat "$out/base.commit" 2>/dev/null)" != "$release" ] || [ ! -d "$base" ]; then
  rm -rf "$base" "$base.partial" "$out/base.commit"
  mkdir -p "$base.partial"
  git -C "$root" archive "$release" | tar -x -C "$base.partial" || exit 2
  mv "$base.partial" "$base"
  echo "$release" > "$out/base.commit"
fi

# Both trees go through the working tree's own scripts with ROOT pointed at the tree, so
# the flow and flags are the same and only the RTL differs. The runs go side by side.
pids=""
for tree in before after; do
  rtl=$base
  [ "$tree" = after ] && rtl=$root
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

python3 "$root/tools/ooc_resources.py" --seed "$seed" --before "release 1.0 ($release)" \
  --coord-gen "$out/before_coord_gen" "$out/after_coord_gen" \
  --ctrl "$out/before_slm_ctrl" "$out/after_slm_ctrl" --output "$out/budget.md"
result=$?
[ "$status" -ne 0 ] && echo "ooc_budget: an out-of-context run failed" && result=2
echo "ooc_budget: $(( $(date +%s) - start )) s wall time"
exit $result
