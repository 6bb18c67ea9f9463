#!/bin/bash
# Streams the final DEF with the kit's cell layouts into build/iotlb/6_final.gds
set -euo pipefail
results=${1:-build/iotlb}
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}

# The layer table lists LEF paths relative to the DEF's folder, so it is
# written there; streamed from elsewhere the GDS would lose its vias.
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$results/klayout.lyt" \
    --lef-files "$platform/lef/asap7_tech_1x_201209.lef" \
        "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
        "$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
        "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
        "$platform/lef/fakeram7_128x64.lef" \
        "$platform/lef/fakeram7_64x256.lef" \
    --reference-dir "$results"

# The SRAMs have no layout in the kit and stay as their LEF outlines.
GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz \
    -rd design_name=iotlb \
    -rd in_def="$results/6_final.def" \
    -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds" \
    -rd seal_file="" \
    -rd out_file="$results/6_final.gds" \
    -rd tech_file="$results/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"
test -s "$results/6_final.gds"
