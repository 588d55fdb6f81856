# =============================================================================
# macros.tcl : btb_way array placement, halos and taps
# =============================================================================

set block     [ord::get_db_block]
set core      [$block getCoreArea]
set dbu       [$block getDbUnitsPerMicron]
set site      [[lindex [$block getRows] 0] getSite]
set site_step [expr {double([$site getWidth]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_low  [expr {double([$core yMin]) / $dbu}]

# Site-grid position at or beyond x, counted from the core edge
proc on_site_grid {x direction} {
  global core_left site_step
  set sites [expr {($x - $core_left) / $site_step}]
  set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  return [expr {$core_left + $sites * $site_step}]
}

# -----------------------------------------------------------------------------
# Arrays by master and bank
# -----------------------------------------------------------------------------

set arrays {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set bank [expr {[string match *odd* [$inst getName]] ? "odd" : "even"}]
  dict set arrays [$master getName] $bank $inst
}

# Width of an array master in um
proc array_width {master} {
  global arrays dbu
  return [expr {double([[[dict get $arrays $master even] getMaster] getWidth]) / $dbu}]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Every array sits on the south core edge. The kit puts all array pins on the
# west side of the macro, so the west target and the east tag array are
# mirrored to turn their pins towards the channel of their own bank.
set tag_width  [array_width fakeram_256x64]
set tag_west   [on_site_grid [expr {($core_left + $core_east) / 2 - $tag_width}] down]
set tag_east   [on_site_grid [expr {$tag_west + $tag_width}] up]
set odd_target [on_site_grid [expr {$core_east - [array_width fakeram_256x128]}] down]

set placements [list \
  fakeram_256x128 even $core_left  MY \
  fakeram_256x64  even $tag_west   R0 \
  fakeram_256x64  odd  $tag_east   MY \
  fakeram_256x128 odd  $odd_target R0]

foreach {master bank x orientation} $placements {
  set inst [dict get $arrays $master $bank]
  place_macro -macro_name [$inst getName] -location [list $x $core_low] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%-16s %-4s %-24s x %7.3f  y %6.3f  %s" $master $bank [$inst getName] $x $core_low $orientation]
}

# -----------------------------------------------------------------------------
# Channel mouths
# -----------------------------------------------------------------------------

# The placer packs the channel between each bank's tag and target arrays,
# and global routing then overflows where the channel opens to the north.
# A soft blockage there was ignored by legalization, which left six router
# markers and a short at the odd mouth in run route-2. The rows are cut
# under each mouth instead, ahead of the taps, so that no placement or
# legalization step can put a cell there and the cut rows get end caps.
set mouth_depth  [expr {round(8.0 * $dbu)}]
set mouth_height [expr {round(2.0 * $dbu)}]
set mouths       {}
foreach bank {even odd} {
  set tag    [[dict get $arrays fakeram_256x64 $bank] getBBox]
  set target [[dict get $arrays fakeram_256x128 $bank] getBBox]
  set west   [expr {min([$tag xMax], [$target xMax])}]
  set east   [expr {max([$tag xMin], [$target xMin])}]
  set top    [$tag yMax]
  lappend mouths [list $west [expr {$top - $mouth_depth}] $east [expr {$top + $mouth_height}]]
  odb::dbBlockage_create $block {*}[lindex $mouths end]
  puts [format "Rows cut under the %s channel mouth, x %.2f to %.2f um, y %.2f to %.2f um" $bank \
    [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] \
    [expr {double($top - $mouth_depth) / $dbu}] [expr {double($top + $mouth_height) / $dbu}]]
}

set site_dbu [$site getWidth]
foreach row [$block getRows] {
  set box  [$row getBBox]
  set cuts {}
  foreach mouth $mouths {
    lassign $mouth west low east high
    if {[$box yMax] > $low && [$box yMin] < $high && [$box xMax] > $west && [$box xMin] < $east} {
      lappend cuts [list $west $east]
    }
  }
  if {[llength $cuts] == 0} {
    continue
  }
  lassign [$row getOrigin] x y
  set name   [$row getName]
  set orient [$row getOrient]
  set end    [$box xMax]
  odb::dbRow_destroy $row
  set piece 0
  foreach cut [concat [lsort -integer -index 0 $cuts] [list [list $end $end]]] {
    lassign $cut west east
    set sites [expr {($west - $x) / $site_dbu}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$piece $site $x $y $orient HORIZONTAL $sites $site_dbu
      incr piece
    }
    set x [expr {$x + (($east - $x + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  }
}

# -----------------------------------------------------------------------------
# Halos and taps
# -----------------------------------------------------------------------------

# Rows stop 2 um short of every array to keep cells off the column of M4
# pins along the array edge
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   2 \
  -halo_width_y   2
