#!/bin/sh
# ==========================================================================
# pin_order_faults.sh  Pin stage against damaged pin order tables
# ==========================================================================

# Usage: tests/cases/pin_order_faults.sh [database], from the repository root.
set -u

input=${1:-build/vdu/macros.odb}
work=build/pin_order_faults
openroad=${OPENROAD:-openroad}
mkdir -p "$work"

# Damaged tables
sed 's/csr_vtype\[0:8\]/csr_vtype[0:7]/' flow/pin_order.txt > "$work/missing.txt"
sed 's/^\(east  *18  *\)uop_data\[384:511\]/\1uop_data[384:512]/' flow/pin_order.txt > "$work/unknown.txt"
sed 's/^\(north  *6  *\)rob_retire_tag\[0:7\]/\1rob_flush_tag[0:7]/' flow/pin_order.txt > "$work/twice.txt"
sed 's/^\(south  *5  \)/south   7  /' flow/pin_order.txt > "$work/rows.txt"
sed 's/^pitch  *east  *0\.192/pitch  east   0.000/' flow/pin_order.txt > "$work/stacked.txt"

failures=0
for fault in "missing:port csr_vtype\[8\] is missing" "unknown:lists uop_data\[512\], which is no port" \
             "twice:rob_flush_tag\[0\] listed twice" "rows:south rows out of order" \
             "stacked:is out of order on the east edge"; do
  name=${fault%%:*}
  finding=${fault#*:}
  cmp -s flow/pin_order.txt "$work/$name.txt" && { echo "FAIL  $name: the table was not damaged"; failures=$((failures + 1)); continue; }
  if VDU_BUILD=$work PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} VDU_PIN_ORDER=$work/$name.txt \
       VDU_INPUT=$input VDU_OUTPUT=$work/$name.odb \
       $openroad -no_init -no_splash -exit flow/pins.tcl > "$work/$name.log" 2>&1; then
    echo "FAIL  $name: the pin stage passed a damaged table"
    failures=$((failures + 1))
  elif ! grep -q "$finding" "$work/$name.log"; then
    echo "FAIL  $name: the pin stage stopped without '$finding'"
    failures=$((failures + 1))
  else
    echo "pass  $name: $finding"
  fi
done
[ $failures -eq 0 ] || exit 1
echo "the pin stage stopped on every damaged table"
