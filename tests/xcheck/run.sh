#!/bin/sh
# Four-state reset check of l15_top in Icarus. Extra arguments go to the simulation (+skip_reset).
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/xcheck
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work/rtl"
cd "$root"

# The RTL is Verilog-2005 and the macro models are SystemVerilog, so each RTL file is read
# through a copy that declares its keywords.
rtl=""
for file in $(ls rtl/common/*.v rtl/bank/*.v rtl/top/*.v | grep -v '^rtl/top/clkgen\.v$'); do
  copy=$work/rtl/$(basename "$file")
  { echo '`begin_keywords "1364-2005"'; cat "$file"; echo '`end_keywords'; } > "$copy"
  rtl="$rtl $copy"
done

# The kit's data SRAM model ORs each write into the old word, and Icarus cannot parse its specify
# block, which holds only placeholders. Both are corrected in a copy.
sed -e '/^ *specify/,/^ *endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" > "$work/fakeram_256x128.v"

iverilog -g2012 -o "$work/xcheck.vvp" -s l15_xcheck_tb \
  macros/clkgen/l15_clkgen_pkg.sv macros/l15_fault_pkg.sv \
  $rtl \
  macros/fakeram7_64x256.v macros/fakeregfile_64x64.v macros/clkgen/clkgen_model.v \
  "$work/fakeram_256x128.v" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  tests/xcheck/l15_xcheck_tb.v

vvp -n "$work/xcheck.vvp" "$@" | tee "$work/xcheck.log"
grep -q '^XCHECK PASS' "$work/xcheck.log"
