set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops of the same size and threshold, names kept; the asynchronously
# cleared flops have no scan twin and stay as they are
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
  set scan [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# synthesis ties the test enable of the clock gates it adds low, but every gate
# must pass the clock in shift; the ties left without a load go
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set opened 0
foreach inst $gates {
  set test_enable [$inst findITerm SE]
  set tie [$test_enable getNet]
  if {$tie eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }
}
puts "scan swap: $opened clock gates opened by scan_en"
