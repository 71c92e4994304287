#!/usr/bin/env bash
# scripts/spef_merge.py on two small SPEF files: a listed net comes from the second file under its
# full name, the others stay, and a listed net missing from a file stops the merge.
set -u
cd "$(dirname "$0")/../../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
write_spef() {
  local file=$1 res=$2
  cat > "$file" <<SPEF
*SPEF "IEEE 1481-1998"
*DESIGN "case"
*NAME_MAP
*1 clk
*2 u_a\[1\]
*3 data

*D_NET *1 1.0
*CONN
*I *2:A I
*RES
1 *1 *2:A $res
*END

*D_NET *3 2.0
*CONN
*RES
1 *3 *3:1 $res
*END
SPEF
}
write_spef "$work/base.spef" 10.0
# the second file numbers its names the other way round
sed -e 's/^\*1 clk/*9 clk/' -e 's/\*1\b/*9/g' -e 's/ 10\.0$/ 77.0/' "$work/base.spef" > "$work/other.spef"
printf 'clk\n' > "$work/names.txt"
failed=0
if python3 scripts/spef_merge.py "$work/base.spef" "$work/other.spef" "$work/names.txt" "$work/out.spef" \
  && grep -q '^1 clk u_a\\\[1\\\]:A 77.0' "$work/out.spef" && grep -q '^1 \*3 \*3:1 10.0' "$work/out.spef" \
  && [ "$(grep -c '^\*D_NET' "$work/out.spef")" -eq 2 ]; then
  echo "case spef_merge: the listed net is taken from the second file"
else
  echo "case spef_merge: merged file wrong"
  failed=1
fi
printf 'clk\nnot_there\n' > "$work/names.txt"
if python3 scripts/spef_merge.py "$work/base.spef" "$work/other.spef" "$work/names.txt" "$work/out2.spef" \
  > "$work/missing.log" 2>&1; then
  echo "case spef_missing: expected a failure, the merge passed"
  failed=1
elif grep -q "1 of 2 nets found" "$work/missing.log"; then
  echo "case spef_missing: fails as it should (1 of 2 nets found)"
else
  echo "case spef_missing: failed without the expected message"
  cat "$work/missing.log"
  failed=1
fi
exit $failed
