# Named wire shapes

# Decode a routed wire with each via named, in a sorted list
# The via objects of two databases differ, so only this form compares.
proc named_shapes {wire} {
  set shapes {}
  foreach shape [wire_shapes $wire] {
    set via [lindex $shape 6]
    if {[llength $via]} {
      lset shape 6 0 [[lindex $via 0] getName]
    }
    lappend shapes $shape
  }
  return [lsort $shapes]
}
