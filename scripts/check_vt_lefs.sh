#!/bin/sh
# Cell outlines of the three threshold flavours
set -eu
lef_dir=${1:?usage: check_vt_lefs.sh LEF_DIRECTORY}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Replace the flavour in cell names and implant layers
plain() {
  sed -E -e 's/_ASAP7_75t_(R|L|SL)\b/_ASAP7_75t_VT/g' -e 's/\b(R|L|SL)VT(N|P)\b/VT\2/g' \
    "$lef_dir/asap7sc7p5t_28_$1_1x_220121a.lef" > "$work/$1.lef"
  echo "$1: $(grep -c '^MACRO' "$work/$1.lef") cells"
}

plain R
status=0
for flavour in L SL; do
  plain $flavour
  if diff "$work/R.lef" "$work/$flavour.lef"; then
    echo "R and $flavour: identical apart from names and implant layers"
  else
    echo "R and $flavour: differ"
    status=1
  fi
done
exit $status
