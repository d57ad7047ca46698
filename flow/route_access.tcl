# Router messages and pins without access points

# Run a script and catch the messages that it writes as they are written.
# The session's -log file is written in blocks, so a message is not in it
# until far later, and the file cannot be read back in the session.
# Returns {failed message text}: whether the script failed, its error, and
# every message.
proc run_caught {script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  return [list $failed $message $text]
}

# The cells of the pins that the router's messages name as without access
# points (DRT-1231). The names are those of the database, escapes included.
# A name that is not a cell of the design is an error.
proc cells_without_access {text} {
  set insts {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, whose cell is not in the design"
    }
    if {[lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return $insts
}

# Take the routed wires off the signal nets of a cell; returns their number
proc take_wires_off {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
