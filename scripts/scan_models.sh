#!/usr/bin/env bash
# Cell models for gate-level simulation on ASAP7, from the kit's Liberty.
# Usage: scan_models.sh OUTPUT_FOLDER NETLIST...
set -u
out=$1
shift
kit_lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

# every flavour
script=""
for vt in LVT SLVT RVT; do
  for file in "$kit_lib_dir"/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_SS_nldm_211120.lib.gz \
      "$kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz" \
      "$kit_lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"; do
    [ -f "$file" ] || { echo "no Liberty file $file"; exit 2; }
    script+="read_liberty -ignore_miss_func -overwrite $file; "
  done
done
yosys -q -l "$out/cells.log" -p "$script write_verilog -noattr $out/cells.v" > /dev/null \
  || { echo "yosys could not write the cell models"; exit 2; }

# Liberty gives no function for the integrated clock gates, so every gate
# size in the netlist runs on the bench model of ICGx1.
: > "$out/clock_gates.v"
for master in $(grep -ho '^ *ICGx[0-9a-zA-Z]*_ASAP7_75t_[A-Z]*' "$@" | sort -u); do
  [ -f "$root/tb/models/$master.sv" ] && continue
  cat >> "$out/clock_gates.v" <<EOF
module $master (input CLK, input ENA, input SE, output GCLK);
  ICGx1_ASAP7_75t_L model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
EOF
done
