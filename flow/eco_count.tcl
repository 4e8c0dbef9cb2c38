# Functional ECO: cells added, removed, moved and resized since the base database

# Fillers and diodes are left out, as sign-off's frozen check leaves them out.
proc cells_of {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set cells [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $db
  return $cells
}
set base [cells_of $::env(PEC_ECO_START)]
set revision [cells_of $::env(PEC_ECO_FINAL)]

set report [open $::env(PEC_ECO_CHANGES) w]
set count [dict create added 0 removed 0 moved 0 resized 0]
set changed [dict create]
dict for {name cell} $revision {
  if {![dict exists $base $name]} {
    puts $report "added $name [lindex $cell 0]"
    dict incr count added
  }
}
dict for {name cell} $base {
  if {![dict exists $revision $name]} {
    puts $report "removed $name [lindex $cell 0]"
    dict incr count removed
    continue
  }
  lassign [dict get $revision $name] master location orient
  if {$location ne [lindex $cell 1] || $orient ne [lindex $cell 2]} {
    puts $report "moved $name"
    dict incr count moved
    dict set changed $name 1
  }
  if {$master ne [lindex $cell 0]} {
    puts $report "resized $name [lindex $cell 0] $master"
    dict incr count resized
    dict set changed $name 1
  }
}
close $report

# A resized base cell counts against the budget as a moved one does.
dict with count {
  utl::info FLW 9198 "$added cells added, $removed removed, $moved moved, $resized resized"
  if {$added + [dict size $changed] > 300} {
    utl::error FLW 9199 "[expr {$added + [dict size $changed]}] cells added, moved or resized, more than 300"
  }
}
