# ---------------------------------------------------------------
# layout_image.tcl : picture of a level's layout
# ---------------------------------------------------------------

source flow/common/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cell outlines, ports and the upper straps; the cells' own shapes, the
# rails and the names would hide the rows
save_image -width 480 \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal2 false} \
  -display_option {Layers/Metal3 false} \
  -display_option {Layers/Via1 false} \
  -display_option {Layers/Via2 false} \
  -display_option {Layers/Via3 false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Misc/Instances/Pins false} \
  -display_option {Misc/Instances/Blockages false} \
  $::env(IMAGE)
