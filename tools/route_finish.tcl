# The router can stop with a few end-of-line markers at register pins, which the marker
# repair then clears in small windows.
set left [finish_route]
if { $left > 0 } {
  error "$left routing markers are left"
}
