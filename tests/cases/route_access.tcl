# The ECO's reading of pins without access points (flow/route_access.tcl)
#
#   openroad -no_init -no_splash -exit -log LOG tests/cases/route_access.tcl
#
# with ROUTE_ACCESS_DB set to a placed database. A DRT-1231 message raised the
# way the router raises it, for the SE pin of a scan register with an escaped
# name, must lead to that register, with the session writing a -log file
# (which holds the message only later). A message that names no cell of the
# design must be an error, and messages without DRT-1231 must name no cell,
# which the ECO turns into an error. Prints ROUTE ACCESS PASS or exits 1.

set flow_dir [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow_dir/route_access.tcl
read_db $::env(ROUTE_ACCESS_DB)

set failures 0
proc expect {condition what} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $what"
  } else {
    puts "FAIL: $what"
    incr failures
  }
}

# A scan register whose name the database holds escaped
set target ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string first "\\\[" [$inst getName]] >= 0 && [$inst findITerm SE] ne "NULL"} {
    set target $inst
    break
  }
}
if {$target eq ""} {
  puts "FAIL: no scan register with an escaped name in $::env(ROUTE_ACCESS_DB)"
  exit 1
}
set pin "[$target getName]/SE"

lassign [run_caught {utl::error DRT 1231 "Pin $pin does not have access point"}] failed message text
expect {$failed && [string match *DRT-1231* $message]} "the raised DRT-1231 is caught as the script's error"
set insts [cells_without_access $text]
expect {[llength $insts] == 1 && [lindex $insts 0] eq $target} "the caught messages name [$target getName]"

set text2 "$text$text"
expect {[llength [cells_without_access $text2]] == 1} "a cell named twice is listed once"

set missing [catch {cells_without_access "\[ERROR DRT-1231\] Pin no_such_cell/SE does not have access point"} error]
expect {$missing && [string match "*not in the design*" $error]} "a pin of no cell of the design is an error"

lassign [run_caught {utl::warn DRT 9999 "a message without a pin"}] failed message text
expect {!$failed && [llength [cells_without_access $text]] == 0} "messages without DRT-1231 name no cell"

if {$failures} {
  puts "ROUTE ACCESS FAIL: $failures"
  exit 1
}
puts "ROUTE ACCESS PASS"
