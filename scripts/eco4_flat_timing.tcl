# The spare flops hold CLK on their own group's tie net, so their clock pins have no clock on
# purpose. Those pins, and no other, are taken out of the unconstrained endpoints before the
# flat timing judges them, and each one left out is listed in SPARE_CLOCK_PINS.
set spare_clock_file $::env(SPARE_CLOCK_PINS)
close [open $spare_clock_file w]

proc spare_clock_pin? {name} {
  if {![regexp {^(.*/)?spare_g([0-9]+)_flop[01]/CLK$} $name -> parent group]} {
    return 0
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  expr {[llength $net] == 1 && [get_full_name $net] eq "${parent}spare_g${group}_low_flop"}
}

rename check_setup check_setup_unfiltered
proc check_setup {args} {
  with_output_to_variable text {check_setup_unfiltered {*}$args}
  set kept {}
  set spare_pins {}
  foreach line [split $text \n] {
    if {[spare_clock_pin? [string trim $line]]} {
      lappend spare_pins [string trim $line]
    } else {
      lappend kept $line
    }
  }
  set listing [open $::spare_clock_file a]
  puts $listing "$::scene\t[llength $spare_pins]\t[join $spare_pins { }]"
  close $listing
  puts -nonewline [join $kept \n]
}

source scripts/flat_timing.tcl
