# ----------------------------------------------------------------------
# layout_image.tcl : picture of the placed layout
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set build $::env(BUILD)

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
# The placed design unless another stage is named
set stage place
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}
read_def $build/$stage.def

# Cells are drawn only where a row is a pixel high or more, so the picture
# is made at 0.25 um a pixel and scaled down afterwards. The supply mesh is
# left out because it would cover the cells.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
