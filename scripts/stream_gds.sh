#!/bin/sh
# stream a level's final DEF to GDS with the kit's cells and any hardened blocks merged in
# usage: stream_gds.sh OUT_DIR DESIGN [BLOCK_LEF BLOCK_GDS ...]
set -e
out=$1
design=$2
shift 2
platform=$FLOW_HOME/platforms/asap7
python=${PYTHON_EXE:-python3}

lefs=""
gds="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds"
for file in "$@"; do
  case $file in
    *.lef) lefs="$lefs $file" ;;
    *.gds) gds="$gds $file" ;;
    *) echo "stream_gds: $file is neither LEF nor GDS"; exit 1 ;;
  esac
done

# the layer file names its LEFs relative to the DEF's folder, or the GDS loses its vias
$python $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $out/klayout.lyt --reference-dir $out --use-relative-paths \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram7_64x256.lef $platform/lef/fakeregfile_128x64.lef $lefs

# the kit's sram macros have no layout
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$design -rd in_def=$out/final.def -rd in_files="$gds" \
  -rd seal_file="" -rd out_file=$out/final.gds -rd tech_file=$out/klayout.lyt -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
