# Picture of one stage's DEF, for the documents: PICTURE_STAGE names the stage
source flow/cavern_dwa/config.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
set stage $::env(PICTURE_STAGE)
read_def $::env(BUILD_DIR)/$stage.def

file mkdir $::env(BUILD_DIR)/reports
# The grid hides the cells, so it shows only on the power grid's own picture.
set options {}
if {$stage ne "2_5_pdn"} {
  set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
save_image -width 1600 {*}$options $::env(BUILD_DIR)/reports/$stage.png
