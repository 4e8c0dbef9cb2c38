# Diode names for antenna repair in a new session on a routed database
#
# OpenROAD's repair_antennas names each diode ANTENNA_<n>. The counter is set
# once a session, at the first call, to the lowest n that is free, and then
# counts up without looking again. A database whose diodes leave gaps in the
# numbering (the post-route rounds remove some) therefore gets a name that
# exists, dbInst::create gives no instance, and the session ends on signal 11
# in RepairAntennas::setDiodeLoc. This is what stopped the clamp revision's
# route session on the base of RTL 3144495 (gaps at 93 and 94, 393 diodes).
#
# This fills every gap below the highest diode with a placeholder instance,
# makes a call of no iterations so that the counter starts above the highest
# diode, and removes the placeholders again. Nothing is placed or connected,
# and no name of the base changes. It must run before any other call of
# repair_antennas in the session.

proc pec_antenna_names {} {
  set block [ord::get_db_block]
  set numbers {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> n]} {
      lappend numbers [scan $n %d]
    }
  }
  set top 0
  foreach n $numbers {
    if {$n > $top} { set top $n }
  }
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL" || $master eq ""} {
    error "antenna names: no master sg13g2_antennanp"
  }
  set holders {}
  for {set n 1} {$n <= $top} {incr n} {
    if {[$block findInst ANTENNA_$n] eq "NULL"} {
      set inst [odb::dbInst_create $block $master ANTENNA_$n]
      if {$inst eq "NULL" || $inst eq ""} {
        error "antenna names: no placeholder ANTENNA_$n"
      }
      lappend holders $inst
    }
  }
  repair_antennas -iterations 0
  foreach inst $holders {
    odb::dbInst_destroy $inst
  }
  puts "antenna names: [llength $numbers] diodes up to ANTENNA_$top,\
    [llength $holders] gaps held, new diodes from ANTENNA_[expr {$top + 1}]"
}

pec_antenna_names
