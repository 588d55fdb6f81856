# =============================================================================
# reroute.tcl : full detailed reroute of an ECO database, in a session of its own
# =============================================================================

# Final revision only (eco/layout.mk), after the base's ECO stage at either
# level. When the ECO stage's router report (REROUTE_REPORT) holds markers,
# the stage's database (REROUTE_DB) is read in a new session, the wires of
# every signal and clock net are destroyed, the guides of the ECO stage's
# incremental global route are kept, and detailed_route runs from them.
# The database is written back in place, and the stage's own database is
# kept beside it as *_markers.odb. With no marker in the report, the
# database is left as it is.
#
# On the final revision's partition the ECO stage's route ended with 12
# markers at pins of abutting cells (the clock gate's clock nets, two hold
# buffers). Rerouting the nets at the markers, in the stage's session, gave
# the same 12 markers in each of four attempts, and so did a reroute of
# every net from the guides in that session. The same full reroute of the
# written database in a new session ended with none.
#
# Markers left after the reroute are reported here and left to sign-off's
# routing check, as the ECO stage leaves its own.

set start   [clock milliseconds]
set db_file $::env(REROUTE_DB)
set report  $::env(REROUTE_REPORT)
set output  $::env(REROUTE_OUTPUT)
set_thread_count $::env(THREADS)

proc marker_count {file} {
  if {![file exists $file]} {
    error "Reroute: no router report $file"
  }
  set handle [open $file]
  set count  [regexp -all -line -- {^violation type:} [read $handle]]
  close $handle
  return $count
}

# A copy written now, so that make finds it newer than the database
proc copy_text {from to} {
  set handle [open $from]
  set text   [read $handle]
  close $handle
  set handle [open $to w]
  puts -nonewline $handle $text
  close $handle
}

set before [marker_count $report]
if {$before == 0} {
  puts "Reroute: the ECO stage's route left no marker, database kept as it is"
  copy_text $report $output
} else {
  read_db $db_file
  set block   [ord::get_db_block]
  set nets    0
  set missing {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend missing [$net getName]
    }
  }
  if {[llength $missing] > 0} {
    error "Reroute: [llength $missing] routed nets without a guide, first [lindex $missing 0]"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr nets
  }
  puts "Reroute: $before markers from the ECO stage; wires of $nets signal and clock nets destroyed, guides kept"
  detailed_route -output_drc $output.tmp -droute_end_iter 10 -verbose 1
  set after [marker_count $output.tmp]
  file copy -force $db_file [file rootname $db_file]_markers.odb
  write_db $db_file
  copy_text $output.tmp $output
  file delete $output.tmp
  puts "Reroute: $after markers after the full reroute"
}
puts [format "Stage reroute: %.1f s on %d threads" [expr {([clock milliseconds] - $start) / 1000.0}] [ord::thread_count]]
