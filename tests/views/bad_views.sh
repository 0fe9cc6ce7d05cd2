#!/bin/sh
set -e
good=$1
bad=$2
shift 2
top=kampen_ipu

rm -rf "$bad"
mkdir -p "$bad"
for file in "$@"; do ln -s "$(realpath "$file")" "$bad/"; done
rm "$bad/$top.lef" "$bad/${top}_slow.lib" "$bad/${top}_fast.lib" "$bad/$top.v" "$bad/${top}_slow.spef"
rm -f "$bad/${top}_capture_150.sdc"

# ABSTRACT
# Supply pins on TopMetal2, and feature bits 1 and 2 swapped
sed -e '/^  PIN V[DS][DS]$/,/^  END V[DS][DS]$/s/LAYER TopMetal1/LAYER TopMetal2/' \
  -e 's/feat_in_data\[1\]/feat_in_data[@]/g' -e 's/feat_in_data\[2\]/feat_in_data[1]/g' -e 's/feat_in_data\[@\]/feat_in_data[2]/g' \
  "$good/$top.lef" > "$bad/$top.lef"

# TIMING VIEWS
# The slow view loses the pin imu_valid and gets 5 ns of setup on m_axis_tready. The typical view stands
# under the fast name.
sed -e 's/pin("imu_valid")/pin("imu_valid_spare")/' -e '/pin("m_axis_tready")/,/pin("m_axis_tvalid")/s/ values("-\?[0-9.]*,/ values("5.0,/' \
  "$good/${top}_slow.lib" > "$bad/${top}_slow.lib"
ln -s "$(realpath "$good/${top}_typ.lib")" "$bad/${top}_fast.lib"

# NETLIST
# scan_out[3] left open
sed -E 's/\.(X|Q)\(scan_out\[3\]\)/.\1(scan_out_open)/' "$good/$top.v" > "$bad/$top.v"

# PARASITICS
# The nominal SPEF under the slow name
ln -s "$(realpath "$good/${top}_typ.spef")" "$bad/${top}_slow.spef"

# CONSTRAINTS
# The shift mode under the capture name, which holds scan_en by case analysis, and the 137 MHz functional
# mode under the 150 MHz name
ln -s "$(realpath "$good/${top}_shift_150.sdc")" "$bad/${top}_capture_150.sdc"
rm -f "$bad/${top}_func_150.sdc"
ln -s "$(realpath "$good/${top}_func_137.sdc")" "$bad/${top}_func_150.sdc"
