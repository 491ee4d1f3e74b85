source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(DEF)

# The clock view shows the routed clock nets alone over the macros; the routed view all signal
# wires. Supply nets are left out in both, since the straps would cover the rest.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {$::env(VIEW) eq "clock"} {
  lappend options -display_option {Nets/Signal false} -display_option {Instances/StdCells/* false}
}
save_image -resolution 4 {*}$options $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  puts stderr "no picture written"
  exit 1
}
