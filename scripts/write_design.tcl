source [file join [file dirname [info script]] design.tcl]

read_design
if {[file extension $::env(OUT)] eq ".v"} {
  write_verilog $::env(OUT)
} else {
  write_def $::env(OUT)
}
