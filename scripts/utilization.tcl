source [file join [file dirname [info script]] design.tcl]

set check utilization
set failures {}
set figures {}

if {[catch {
  set limit [env_or UTILIZATION_LIMIT 56]
  read_kit
  foreach outline {base rev2} {
    set variable [string toupper $outline]_DEF
    if {![info exists ::env($variable)]} {
      error "$variable is not set"
    }
    need_file $::env($variable)
    if {$outline eq "rev2"} {
      odb::dbChip_destroy [[ord::get_db] getChip]
    }
    read_def $::env($variable)
    lassign [utilization [ord::get_db_block]] percent cells macros core
    puts [format "  %s: cells and taps %.1f um2, macros %.1f um2, core %.1f um2" $outline $cells $macros $core]
    lappend figures [format "%s %.1f%%" $outline $percent]
    if {$outline eq "rev2" && $percent > $limit} {
      lappend failures [format "rev2 utilization %.2f%% is over %s%%" $percent $limit]
    }
  }
} message]} {
  cannot_run $check $message
}

finish $check $failures "[join $figures {, }] (rev2 limit [env_or UTILIZATION_LIMIT 56]%)"
