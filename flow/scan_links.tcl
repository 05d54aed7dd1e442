# the net on a flop's QN, made if the logic leaves it unread
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# the first stage of a synchronizer never ends a chain, so its output is always read
proc ends_on_synchronizer {inst} {
  return [string match *.u_sync_*.stage* [$inst getName]]
}
