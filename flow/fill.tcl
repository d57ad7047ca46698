# Row fill

# Fill the rows with decap and filler cells. Each threshold flavor needs its own.
proc fill_rows {} {
  global vt_flavors
  set fillers {}
  foreach flavor $vt_flavors {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$flavor
    }
  }
  filler_placement $fillers
}
