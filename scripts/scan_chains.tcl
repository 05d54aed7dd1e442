source [file join [file dirname [info script]] design.tcl]

set check scan_chains
set failures {}

if {[catch {
  set block [read_design]
  lassign [check_scan $block [env_or CHAIN_FILE ""]] failures figures
} message]} {
  cannot_run $check $message
}

finish $check $failures [join $figures ", "]
