#!/bin/bash
# Copy of the RTL in which the result stream's TVALID register has lost its reset
root=$(cd "$(dirname "$0")/../.." && pwd)
copy=$root/build/checks/faults/rtl_unreset_valid
rm -rf "$copy"
mkdir -p "$copy"
cp "$root"/rtl/*.sv "$copy"/
sed -i '/if (!rst_n) begin/{n;/head_valid <= 1.b0;/d}' "$copy/asd_output.sv"
! cmp -s "$root/rtl/asd_output.sv" "$copy/asd_output.sv" || { echo "unreset_output_valid: pattern not found in rtl/asd_output.sv"; exit 1; }
echo "$copy"
