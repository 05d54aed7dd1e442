# setup and hold slack of the paths through each changed pin, in both modes
proc touched_paths {file} {
  set out [open $file w]
  foreach line [split [string trim [exec cat $::env(REPORTS_DIR)/eco1_endpoints.txt]] \n] {
    lassign [split $line " "] through endpoint
    foreach {delay scene} {max slow min fast max shift_slow min shift_fast} {
      set path [lindex [find_timing_paths -through [get_pins $through] -to [get_pins $endpoint] \
        -path_delay $delay -corner $scene] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      puts $out "$through $endpoint $delay $scene $slack"
    }
  }
  close $out
}
