#!/bin/sh
# Stream out a level's final DEF with its cells' layouts
set -e
out=$OUT
tech=$out/klayout.lyt
lefs=$(for lef in $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef $LEFS; do realpath $lef; done)
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
  --template $PLATFORM_DIR/KLayout/asap7.lyt --output $tech \
  --lef-files $lefs --reference-dir $(realpath $out)

# The SRAM views have no layout of their own
GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=$LEVEL \
  -rd in_def=$out/final.def -rd in_files="$GDS_FILES" -rd seal_file= \
  -rd out_file=$out/final.gds -rd tech_file=$tech -rd layer_map= \
  -r $FLOW_HOME/util/def2stream.py
