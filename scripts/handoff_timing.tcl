source [file join [file dirname [info script]] design.tcl]

set corner $::env(CORNER)
set out $::env(OUT)

# the routed block flat, or the test top around the block's views
read_kit
if {$::env(ROLE) eq "flat"} {
  read_kit_liberty $corner
  suppress_message ORD 2011
  need_file $::env(NETLIST)
  read_verilog $::env(NETLIST)
  link_design qujing
  need_file $::env(SPEF)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
} else {
  need_file $::env(BLOCK_LEF)
  read_lef $::env(BLOCK_LEF)
  read_kit_liberty $corner
  need_file $::env(BLOCK_LIB)
  read_liberty $::env(BLOCK_LIB)
  read_verilog $::env(NETLIST)
  link_design qujing_top
}
need_file $::env(SDC)
read_sdc $::env(SDC)

# worst setup and hold slack of the paths from or to each port
proc keep_worst {side paths end} {
  upvar worst worst
  foreach path $paths {
    set key [list $side [get_full_name [get_property $path $end]]]
    set slack [get_property $path slack]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
}

# An input is searched alone: a search from all inputs at once kept, for an
# endpoint that several inputs reach, a path other than the worst one from
# each of them (rpt_ready read 14 ps too good in mode shift). Clock ports
# start no path of their own.
set worst {}
foreach side {max min} {
  foreach port [all_inputs -no_clocks] {
    keep_worst $side [find_timing_paths -from $port -path_delay $side -group_path_count 1 \
      -endpoint_path_count 1] startpoint
  }
  keep_worst $side [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1] endpoint
}

set file [open $out.slack w]
foreach port [get_ports *] {
  set line [get_full_name $port]
  foreach side {max min} {
    set key [list $side [get_full_name $port]]
    if {[dict exists $worst $key]} {
      append line [format " %.2f" [dict get $worst $key]]
    } else {
      append line " -"
    }
  }
  puts $file $line
}
close $file

# the budgets as read, and the clock arrival at each register they count from
if {$::env(ROLE) eq "flat"} {
  write_sdc -no_timestamp $out.sdc
  set text [read [set file [open $out.sdc]]]
  close $file
  set file [open $out.arrival w]
  set names {}
  foreach {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set names $name 1
  }
  foreach name [dict keys $names] {
    set pin [get_pins $name]
    set arrivals {}
    foreach property {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall} {
      lappend arrivals [format %.3f [get_property $pin $property]]
    }
    puts $file "$name $arrivals"
  }
  close $file
}
