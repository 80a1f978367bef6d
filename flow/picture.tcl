# ============================================================================
# picture.tcl : layout picture of a stage's DEF
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_def $::env(PICTURE_DEF)

# The NIC's M7 blockages cover the whole block, so they are left out of the
# picture. The database is not written back.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq $nic_layer} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Rails and tracks hide the cells at this scale.
save_image -resolution 0.25 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/V1 false} \
  -display_option {Layers/V2 false} \
  -display_option {Layers/M3 false} \
  -display_option {Layers/V3 false} \
  -display_option {Layers/M4 false} \
  -display_option {Layers/V4 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/V6 false} \
  -display_option {Layers/V7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/V8 false} \
  $::env(PICTURE_FILE)
