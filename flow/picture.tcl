source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libs.tcl

read_technology
read_def $build_dir/$::env(PICTURE_STAGE).def

# Cells, macros, pins and signal wires, with the supply grid and fill left out.
# Rows thinner than about a pixel are not drawn, hence the fixed scale.
save_image -resolution 0.22 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list {Instances/Physical/Fill cell} false] \
  -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Names false} $::env(PICTURE)
