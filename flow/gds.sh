#!/bin/sh
# GDS of a routed level: its DEF with the cells' layouts, by KLayout and the
# platform's layer map. Usage: gds.sh TOP DEF GDS
set -e
top=$1
def=$2
gds=$3
platform=$PLATFORM_DIR
folder=$(dirname "$def")

# The technology's LEF paths are kept absolute, so the GDS keeps its vias
# wherever the DEF is read from.
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $folder/klayout.lyt --reference-dir $folder \
  --lef-files $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_128x64.lef \
  $BLOCK_LEFS

# The kit ships no layout of the fakeram or fakeregfile macros, which stay
# black boxes. At the top the partitions' own GDS are merged in.
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$top -rd in_def=$def \
  -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $BLOCK_LAYOUTS" \
  -rd seal_file= -rd out_file=$gds -rd tech_file=$folder/klayout.lyt -rd layer_map= \
  -r $FLOW_HOME/util/def2stream.py

# Written again without timestamps, so that the same layout always gives
# the same file and a level above can tell that its partition is unchanged.
$PYTHON_EXE - "$gds" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(sys.argv[1], options)
PYTHON
