source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)

# Cells are too small to draw at this scale, so their density is shown instead; the supply nets
# would cover it.
save_image -resolution 4 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  puts stderr "no picture written"
  exit 1
}
