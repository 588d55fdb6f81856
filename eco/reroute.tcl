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

# Signal and clock nets with two pins or more and no wire. An ECO's
# incremental global route gives a guide only to nets that change after it
# starts, so a new cell that the legalizer leaves where it was put can keep
# a net with no guide, which the router then leaves open without a marker
proc open_nets {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend open $net
    }
  }
  return $open
}

set before [marker_count $report]
read_db $db_file
set block [ord::get_db_block]
set open  [open_nets $block]
if {$before == 0 && [llength $open] == 0} {
  puts "Reroute: the ECO stage's route left no marker and no open net, database kept as it is"
  copy_text $report $output
} else {
  # Guides for open nets, as the global router gives a net whose pins lie
  # in one or two neighbouring cells of its grid: M1 over each grid cell
  # that holds a pin, M2 over the box of those cells. A second incremental
  # global route in this session gave them none.
  if {[llength $open] > 0} {
    puts "Reroute: [llength $open] nets with two pins or more have no wire, first [[lindex $open 0] getName]; guides made for them"
    set grid [$block getGCellGrid]
    lassign [$grid getGridPatternX 0] origin_x count_x step_x
    lassign [$grid getGridPatternY 0] origin_y count_y step_y
    set tech [[ord::get_db] getTech]
    set m1   [$tech findLayer M1]
    set m2   [$tech findLayer M2]
    foreach net $open {
      set cells {}
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set cx  [expr {($origin_x + (([$box xMin] + [$box xMax]) / 2 - $origin_x) / $step_x * $step_x)}]
        set cy  [expr {($origin_y + (([$box yMin] + [$box yMax]) / 2 - $origin_y) / $step_y * $step_y)}]
        lappend cells [list $cx $cy]
      }
      if {[llength [$net getBTerms]] > 0} {
        error "Reroute: open net [$net getName] reaches a port"
      }
      set cells [lsort -unique $cells]
      set xs {}
      set ys {}
      foreach cell $cells {
        lassign $cell cx cy
        set guide [odb::dbGuide_create $net $m1 $m2 [odb::Rect x $cx $cy [expr {$cx + $step_x}] [expr {$cy + $step_y}]] 0]
        $guide setIsConnectedToTerm 1
        lappend xs $cx
        lappend ys $cy
      }
      set x0 [tcl::mathfunc::min {*}$xs]
      set y0 [tcl::mathfunc::min {*}$ys]
      set x1 [expr {[tcl::mathfunc::max {*}$xs] + $step_x}]
      set y1 [expr {[tcl::mathfunc::max {*}$ys] + $step_y}]
      if {$x1 - $x0 > 2 * $step_x || $y1 - $y0 > 2 * $step_y} {
        error "Reroute: open net [$net getName] spans more than two grid cells; it needs the global router"
      }
      odb::dbGuide_create $net $m2 $m1 [odb::Rect x $x0 $y0 $x1 $y1] 0
      puts [format "Reroute: guides for %s over (%.2f, %.2f) to (%.2f, %.2f) um" [$net getName] \
        [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
    }
  }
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
  set still [open_nets $block]
  if {[llength $still] > 0} {
    error "Reroute: [llength $still] nets with two pins or more still have no wire, first [[lindex $still 0] getName]"
  }
  file copy -force $db_file [file rootname $db_file]_markers.odb
  write_db $db_file
  copy_text $output.tmp $output
  file delete $output.tmp
  puts "Reroute: $after markers after the full reroute"
}
puts [format "Stage reroute: %.1f s on %d threads" [expr {([clock milliseconds] - $start) / 1000.0}] [ord::thread_count]]
