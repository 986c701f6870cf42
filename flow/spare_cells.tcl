# Spare gates for metal-only changes, in tied-off groups on a grid over the rows

# The groups are fixed before global placement, so the placer spreads the logic around them. Added after it, they
# displaced about 850 placed cells in legalization.

# There are no spare flops. The sign-off's register pairing has no entry for a register that is neither in the RTL
# nor test logic, a flop with its clock tied low is an unclocked endpoint, and the tree builder stops on a dont_touch
# flop. An SDFH outside the chains would also fail the floorplan check.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set vt_suffix [regsub {^TAPCELL} $::env(TAP_CELL_NAME) {}]

# Group: a tie-low cell first, then the gates whose inputs it holds
# The four-input gates and the AO21 let a wide detect close in four levels, where two-input gates took seven.
# NAND4 and NOR4 come only in drives below x1, which the don't-use list bars, so the group has AND4 and OR4.
set gates [list nand2 NAND2x1$vt_suffix nor2 NOR2x1$vt_suffix inv INVx2$vt_suffix and4 AND4x2$vt_suffix \
  or4 OR4x2$vt_suffix ao21 AO21x2$vt_suffix buf BUFx4f$vt_suffix]
set tie_master {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_TIELOW" && [string match *$vt_suffix [$master getName]]} {
      set tie_master [$master getName]
    }
  }
}
set group [list tie $tie_master {*}$gates]
set group_width 0
foreach {role master_name} $group {
  set master [[ord::get_db] findMaster $master_name]
  if {$master_name eq "" || $master eq "NULL" || $master_name in $::env(DONT_USE_CELLS)} {
    utl::error FLW 945 "No usable spare cell for $role ($master_name)"
  }
  incr group_width [$master getWidth]
}

# About 1% of the cells
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
    incr placed
  }
}
set gates_per_group [expr {[llength $gates] / 2}]
set group_count [expr {int(ceil(0.01 * $placed / $gates_per_group))}]

# Keep-outs: macros with their halos, and placement blockages
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Taps and end caps already stand in the rows, indexed by row
set taps_at {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isFixed]} {
    set box [$inst getBBox]
    dict lappend taps_at [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box u0 v0 u1 v1
    if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
      return 1
    }
  }
  return 0
}

# Rows by their y. A macro placed by script has no halo in the database, but its rows were cut back by the row
# halo, so a group must also lie inside a row.
set rows_at {}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] $row
  set free_area [expr {$free_area + double([$box dx]) * [$box dy]}]
  foreach keep_out $keep_outs {
    lassign $keep_out u0 v0 u1 v1
    set width [expr {min([$box xMax], $u1) - max([$box xMin], $u0)}]
    set height [expr {min([$box yMax], $v1) - max([$box yMin], $v0)}]
    if {$width > 0 && $height > 0} {
      set free_area [expr {$free_area - double($width) * $height}]
    }
  }
}
set row_ys [lsort -integer [dict keys $rows_at]]
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Grid pitch: square cells of the free area, rounded to whole rows in y and whole sites in x
set pitch [expr {sqrt($free_area / $group_count)}]
set row_step [expr {max(1, round($pitch / $row_height))}]
set pitch_y [expr {$row_step * $row_height}]
set pitch_x [expr {$site_width * round($free_area / ($group_count * $pitch_y) / $site_width)}]

# Groups
set placed_groups 0
set spare_names {}
set tie_nets {}
set used_rows {}
for {set grid_row 0} {$grid_row * $row_step + $row_step / 2 < [llength $row_ys]} {incr grid_row} {
  set y [lindex $row_ys [expr {$grid_row * $row_step + $row_step / 2}]]
  set row_taps [expr {[dict exists $taps_at $y] ? [dict get $taps_at $y] : {}}]
  for {set column 0} {1} {incr column} {
    set grid_x [expr {[$core xMin] + $site_width * round(($column + 0.5) * $pitch_x / $site_width)}]
    if {$grid_x + $group_width > [$core xMax]} break
    # Nearest free spot within a quarter pitch, clear of taps, macros and blockages
    set row {}
    for {set step 0} {$step * $site_width <= $pitch_x / 4} {incr step} {
      foreach x [list [expr {$grid_x + $step * $site_width}] [expr {$grid_x - $step * $site_width}]] {
        set x1 [expr {$x + $group_width}]
        set y1 [expr {$y + $row_height}]
        if {[overlaps $x $y $x1 $y1 $keep_outs] || [overlaps $x $y $x1 $y1 $row_taps]} continue
        foreach candidate [dict get $rows_at $y] {
          set box [$candidate getBBox]
          if {[$box xMin] <= $x && $x1 <= [$box xMax]} {
            set row $candidate
          }
        }
        if {$row ne ""} break
      }
      if {$row ne ""} break
    }
    if {$row eq ""} continue

    set prefix spare_${grid_row}_$column
    set net [odb::dbNet_create $block ${prefix}_tie_net]
    set left $x
    foreach {role master_name} $group {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      incr left [[$inst getMaster] getWidth]
      foreach iterm [$inst getITerms] {
        if {$role eq "tie" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend spare_names [$inst getName]
    }
    lappend tie_nets [$net getName]
    dict set used_rows $y [$row getName]
    incr placed_groups
  }
}
global_connect

# Repair and buffer removal must leave the spares and their ties alone
set_dont_touch $spare_names
set_dont_touch $tie_nets

if {!$placed_groups} {
  utl::error FLW 946 "No grid point has room for a spare group"
}
set used_ys [lsort -integer [dict keys $used_rows]]
set first_y [lindex $used_ys 0]
set last_y [lindex $used_ys end]
set spare_area [expr {$placed_groups * $group_width * double($row_height) / ($dbu * $dbu)}]
utl::info FLW 947 [format "%d spare gates in %d groups (%.1f um2) for %d placed cells" \
  [expr {$placed_groups * $gates_per_group}] $placed_groups $spare_area $placed]
utl::info FLW 948 [format "Spare grid pitch %.3f um in x and %.3f um in y, rows %s (y %.3f um) to %s (y %.3f um)" \
  [expr {$pitch_x / double($dbu)}] [expr {$pitch_y / double($dbu)}] [dict get $used_rows $first_y] \
  [expr {$first_y / double($dbu)}] [dict get $used_rows $last_y] [expr {$last_y / double($dbu)}]]
