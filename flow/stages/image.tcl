set block $::env(BLOCK)
source flow/$block/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db $::env(BUILD)/$block/$stage.odb

# PICTURE
# Cells, macros and pins without the supply straps and the signal wires, which at this width
# would cover everything. Clock wires stay.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : $image_width}]
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  $::env(BUILD)/$block/${block}_[regsub {^\d+(_\d+)?_} $stage {}].png
