# port budgets as sign-off reads them
# The constraints give each port budget a reference register near the mean clock arrival. Sign-off takes that
# register's clock arrival on the data path's own side (the late arrival for setup, the early one for hold) and
# credits no clock path that it shares with the register at the other end. The router takes the other side at
# output ports and credits the shared path, which put its output setup up to 53 ps below sign-off's (record
# H2). Sourced before the constraints, this file sets each delay that has a reference pin against the clock's
# ideal edge instead, shifted by the reference register's arrival on the delay's side, which is sign-off's
# reading. A generated clock reaches a port with its source's latency and a credit for the shared path, so its
# budgets keep the router's reading. Only the flow's final figures are read so; its repairs keep the router's
# own reading.
namespace eval ::port_budgets {
  variable shifted {}
  variable kept {}
}

# arrival of the clock's rising edge at a register's clock pin, after the edge itself, early (min) or late (max)
proc ::port_budgets::arrival {pin clock side} {
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set edge [sta::time_sta_ui [lindex $waveform 0]]
  set at [get_property [get_pins $pin] arrival_${side}_rise]
  if {$at eq "" || ![string is double $at]} {
    error "port_budgets: no $side arrival of $clock at [get_full_name [get_pins $pin]]"
  }
  expr {$at - $edge}
}

proc ::port_budgets::set_delay {real kind args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    return [$real {*}$args]
  }
  set pin [lindex $args $at+1]
  set args [lreplace $args $at $at+1]
  set at [lsearch -exact $args -clock]
  if {$at < 0} {
    error "port_budgets: a delay with a reference pin and no clock"
  }
  set clock [lindex $args $at+1]
  # a generated clock's budgets keep the router's reading (see above)
  if {[get_property [lindex [get_clocks $clock] 0] is_generated]} {
    variable kept
    lappend kept $clock
    return [$real {*}$args -reference_pin $pin]
  }
  if {[lsearch -exact $args -clock_fall] >= 0} {
    error "port_budgets: a delay against the falling edge of $clock with a reference pin"
  }
  set sides {}
  foreach side {max min} {
    if {[lsearch -exact $args -$side] >= 0} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set rest [lsearch -all -inline -not -regexp $args {^-(max|min)$}]
  set at [lsearch -regexp $rest {^-?([0-9]+\.?[0-9]*|\.[0-9]+)([eE]-?[0-9]+)?$}]
  if {$at < 0} {
    error "port_budgets: no delay value in: $args"
  }
  set value [lindex $rest $at]
  foreach side $sides {
    set shift [arrival $pin $clock $side]
    set delay [expr {$kind eq "input" ? $value + $shift : $value - $shift}]
    variable shifted
    lappend shifted [list $kind $side $clock [get_full_name [get_pins $pin]] $shift]
    $real -$side {*}[lreplace $rest $at $at $delay]
  }
}

foreach kind {input output} {
  if {[info commands ::port_budgets::real_$kind] eq ""} {
    rename ::set_${kind}_delay ::port_budgets::real_$kind
    interp alias {} ::set_${kind}_delay {} ::port_budgets::set_delay ::port_budgets::real_$kind $kind
  }
}
