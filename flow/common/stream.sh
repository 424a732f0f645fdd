#!/bin/bash
# Stream a level's final DEF to GDS

set -euo pipefail
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$OUT/logs"

# Write a layer technology whose LEF list counts from the DEF's folder
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for vt in L R SL; do
    lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
done
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
    --output "$OUT/klayout.lyt" --lef-files $lefs $EXTRA_LEFS --reference-dir "$OUT"

# Merge the cell layouts into the routed DEF
gds_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds"
gds_files="$gds_files $platform/gds/asap7sc7p5t_28_SL_220121a.gds $EXTRA_GDS"
echo "stream: writing $OUT/final.gds"
GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name="$LEVEL" -rd in_def="$OUT/final.def" -rd in_files="$gds_files" -rd seal_file="" \
    -rd out_file="$OUT/final.gds" -rd tech_file="$OUT/klayout.lyt" -rd layer_map="" \
    -r $FLOW_HOME/util/def2stream.py 2>&1 | tee "$OUT/logs/stream.log"
test -s "$OUT/final.gds"
