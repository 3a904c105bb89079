# Layout picture from a DEF

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros and pins, without the supply mesh and rails that would cover them
set hidden {}
foreach control {Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$hidden $::env(PICTURE_FILE)
