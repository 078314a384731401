# Timing views and abstract of a level that holds hardened blocks, by the flow's view script
#
# flow/views.tcl reads the platform's and the plane store macro's Liberty
# only. The views of the blocks the level holds (the tile at the top) are read
# here first, at the same corner, and the script is then run as it stands.

foreach library $::env(VIEW_BLOCK_LIBERTY) {
  if {![file readable $library]} {
    puts "error: missing block view $library"
    exit 1
  }
  read_liberty $library
}
source [file join [file dirname [file normalize [info script]]] views.tcl]
