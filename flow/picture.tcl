set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_place_detail"}]
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "$build/placed.png"}]

read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  if {[file exists $lef]} {
    read_lef $lef
  }
}
read_def $build/$stage.def

# PICTURE
# Cells, macros and pins, without the supply straps that would hide them.
save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $image
