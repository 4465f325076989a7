set design $::env(DESIGN)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(STAGE_DIR)/$design.def

# The supply grid hides the cells, so it is left out of the picture.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(STAGE_DIR)/$design.png
