# ============================================================================
# finish.tcl : fill, final database and layout picture
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/procedures.tcl

set_thread_count $::env(THREADS)
set ::clock_tree_built 1
open_stage 5_eco

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fill cells only: decaps added after routing can break spacing to wires.
filler_placement $fill_cells
global_connect
check_placement

save_stage 6_final

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# OpenROAD cannot read this flow's databases, so it draws the picture from
# the DEF.
exec env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$build_dir/6_final.def \
  PICTURE_FILE=$build_dir/6_final.png \
  openroad -no_splash -exit $flow_dir/picture.tcl >@ stdout 2>@ stderr
