# Picture of a gpm stage

source flow/settings.tcl

# Read the views and the placed design without its power grid
read_lef $tech_lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(DEF_FILE)

# Draw the cells and macros
# Keep 0.25 um a pixel, the coarsest scale at which the viewer still draws standard cells,
# unless the caller asks for a coarser picture of the wiring.
set resolution 0.25
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE_FILE)
