foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set resolution 0.1
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}

# The M8 and M9 mesh covers the whole die, so a picture of the routing leaves out the supplies
set options {}
if {[info exists ::env(IMAGE_SIGNALS_ONLY)] && $::env(IMAGE_SIGNALS_ONLY)} {
  foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9} {
    lappend options -display_option [list $control false]
  }
}
save_image -resolution $resolution {*}$options $::env(IMAGE_PNG)
