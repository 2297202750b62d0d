# Pins of release 1.1

# Place every signal pin where release 1.1 has it
set table [open [file join [file dirname [info script]] pins_1.1.txt]]
set placed 0
while {[gets $table line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign $line name layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $table
utl::info FLW 342 "Placed $placed pins as release 1.1 has them."
