# =============================================================================
# eco_route.tcl : detailed route of an ECO on a routed database
# =============================================================================

# Sourced by the ECO stages of both levels once the changed nets' wires are
# destroyed and the incremental global route has ended.
#
# On a routed database, detailed_route can stop with DRT-1231 (a pin without
# an access point) on a net that the stage did not change. The message
# names the pin; the wires of that pin's net are then destroyed too, so that
# the router connects it afresh from its guide, and the route runs again.
# A route that ends with markers left in its report is treated the same
# way: the wires of every net that a marker names, and of every net on a
# cell within 0.5 um of a marker, are destroyed and the route runs again.
# Rerouting the named nets alone gave the same 12 markers again on the
# final revision's partition, where they sit at pins of cells that abut.
# Where an attempt ends with as many markers as the attempt before it,
# no further attempt is made: in the final revision both levels then kept
# the same count in every later attempt (12 on the partition, 177 and 31 on
# the top), and the full reroute from the guides that follows there
# (eco/reroute.tcl) clears them. The stage fails after five attempts on
# DRT-1231, or on any other error; markers left after the last attempt are
# reported and left to sign-off's routing check.

proc eco_detailed_route {block drc_report} {
  set attempts 5
  set previous -1
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      set nets [eco_marker_nets $block $drc_report]
      set count [eco_marker_count $drc_report]
      puts "ECO route: attempt $attempt completed with $count markers"
      if {$count == 0 || [llength $nets] == 0 || $attempt == $attempts} {
        return
      }
      if {$count == $previous} {
        puts "ECO route: attempt $attempt left as many markers as attempt [expr {$attempt - 1}], no further attempt"
        return
      }
      set previous $count
      foreach net $nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      puts "ECO route: wires of [llength $nets] nets at the markers destroyed"
      continue
    }
    set pins [regexp -all -inline -- {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0 || $attempt == $attempts} {
      error "ECO route: attempt $attempt stopped with $message"
    }
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO route: no instance for pin $pin of $message"
      }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO route: no net on pin $pin of $message"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "ECO route: attempt $attempt stopped with DRT-1231 on $pin, wires of net [$net getName] destroyed"
    }
  }
}

# Markers in a router report
proc eco_marker_count {drc_report} {
  set file [open $drc_report]
  set count [regexp -all -line -- {^violation type:} [read $file]]
  close $file
  return $count
}

# Signal and clock nets that the markers of a router report name, and
# those on the cells within 0.5 um of a marker, each once
proc eco_marker_nets {block drc_report} {
  set file [open $drc_report]
  set text [read $file]
  close $file
  set nets {}
  foreach {line sources} [regexp -all -inline -line -- {^\s*srcs:(.*)$} $text] {
    foreach source [regexp -all -inline -- {\S+} $sources] {
      if {![string match net:* $source]} {
        continue
      }
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL"} {
        error "ECO route: marker names $source, which is no net"
      }
      lappend nets $net
    }
  }
  set unit  [$block getDbUnitsPerMicron]
  set boxes {}
  set number {-?[0-9.]+}
  foreach {line x1 y1 x2 y2} [regexp -all -inline -- "bbox = \\(($number), ($number)\\) - \\(($number), ($number)\\)" $text] {
    lappend boxes [list [expr {round(($x1 - 0.5) * $unit)}] [expr {round(($y1 - 0.5) * $unit)}] \
                        [expr {round(($x2 + 0.5) * $unit)}] [expr {round(($y2 + 0.5) * $unit)}]]
  }
  if {[llength $boxes] > 0} {
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      foreach near $boxes {
        lassign $near x1 y1 x2 y2
        if {[$box xMin] <= $x2 && [$box xMax] >= $x1 && [$box yMin] <= $y2 && [$box yMax] >= $y1} {
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
              lappend nets [$iterm getNet]
            }
          }
          break
        }
      }
    }
  }
  set unique {}
  foreach net $nets {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && $net ni $unique} {
      lappend unique $net
    }
  }
  return $unique
}
