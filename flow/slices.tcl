# SLICE PLACEMENT
# The registers of each window are placed before the rest of the design, in
# bit order: a register word stands upright in a column with bit 0 at the
# bottom, and a column holds as many words as its height allows. Columns are
# spread over the window's free width and bits over its height, so the logic
# between stages has room between them. The registers are then set FIRM,
# which global and detailed placement keep, and the rest of the design is
# placed around them.
source flow/slice_windows.tcl

proc slice_word {name} {
  regsub {\$.*$} $name {} base
  if {[regexp {^(.*)\[([0-9]+)\]$} $base -> word bit]} {
    return [list $word $bit]
  }
  return [list $base 0]
}

proc slice_members {block prefixes} {
  set members {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set name [plain_name [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lappend members $inst
        break
      }
    }
  }
  return $members
}

proc place_slice_window {block window box prefixes} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_width 0.054
  set row_height 0.27
  set core_llx [expr {double([$core xMin]) / $dbu}]
  set core_lly [expr {double([$core yMin]) / $dbu}]
  lassign $box llx lly urx ury

  # Words of the window, each a list of its bits.
  set members [slice_members $block $prefixes]
  if {![llength $members]} {
    error "slice window $window: no register matches $prefixes"
  }
  set words [dict create]
  set flop_width 0.0
  foreach inst $members {
    lassign [slice_word [plain_name [$inst getName]]] word bit
    dict set words $word $bit $inst
    set flop_width [expr {max($flop_width, double([[$inst getMaster] getWidth]) / $dbu)}]
  }
  set names [lsort -dictionary [dict keys $words]]
  set bits 1
  foreach word $names {
    set bits [expr {max($bits, [tcl::mathfunc::max {*}[dict keys [dict get $words $word]]] + 1)}]
  }

  # Rows and free columns inside the window.
  set first_row [expr {int(ceil(($lly - $core_lly) / $row_height - 1e-6))}]
  set last_row [expr {int(floor(($ury - $core_lly) / $row_height + 1e-6)) - 1}]
  set rows [expr {$last_row - $first_row + 1}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set x0 [expr {double([$bbox xMin]) / $dbu}]
    set x1 [expr {double([$bbox xMax]) / $dbu}]
    set y0 [expr {double([$bbox yMin]) / $dbu}]
    set y1 [expr {double([$bbox yMax]) / $dbu}]
    if {$x1 <= $llx || $x0 >= $urx || $y1 <= $lly || $y0 >= $ury} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      error "slice window $window overlaps macro [$inst getName]"
    }
    lappend blocked [list $x0 [expr {$core_llx + ceil(($x1 - $core_llx) / $site_width - 1e-6) * $site_width}]]
  }
  # Free spans start and end on the site grid inside the window.
  set llx [expr {$core_llx + ceil(($llx - $core_llx) / $site_width - 1e-6) * $site_width}]
  set urx [expr {$core_llx + floor(($urx - $core_llx) / $site_width + 1e-6) * $site_width}]
  set free {}
  set x $llx
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span x0 x1
    if {$x0 - $x >= $flop_width} {
      lappend free [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$urx - $x >= $flop_width} {
    lappend free [list $x $urx]
  }

  # Column slots with at least four sites of logic between neighbours.
  set pitch_least [expr {$flop_width + 4 * $site_width}]
  set slots {}
  foreach span $free {
    lassign $span x0 x1
    for {set x $x0} {$x + $flop_width <= $x1 + 1e-6} {set x [expr {$x + $pitch_least}]} {
      lappend slots $x
    }
  }

  # Words fill columns in name order, each with its bits on every step-th row
  # and one step between words. The widest step whose columns fit is taken,
  # so a roomy window spreads its bits over its height.
  set step [expr {max(1, $rows / $bits)}]
  while 1 {
    set columns {{}}
    set height 0
    foreach word $names {
      set need [expr {([tcl::mathfunc::max {*}[dict keys [dict get $words $word]]] + 1) * $step}]
      if {$need > $rows} {
        set columns {}
        break
      }
      if {$height + $need > $rows} {
        lappend columns {}
        set height 0
      }
      lset columns end [concat [lindex $columns end] [list [list $word $height]]]
      set height [expr {$height + $need + $step}]
    }
    if {[llength $columns] && [llength $columns] <= [llength $slots]} {
      break
    }
    if {$step == 1} {
      error "slice window $window: [llength $names] words of up to $bits bits need more than [llength $slots] columns of $rows rows"
    }
    incr step -1
  }
  set spread [expr {double([llength $slots]) / [llength $columns]}]

  # Row orientation by index from the core's lower edge.
  set orients [dict create]
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    dict set orients [expr {int(round((double($y) / $dbu - $core_lly) / $row_height))}] [$row getOrient]
  }

  set placed 0
  set column_index 0
  foreach column $columns {
    set x [lindex $slots [expr {int($column_index * $spread)}]]
    foreach entry $column {
      lassign $entry word offset
      dict for {bit inst} [dict get $words $word] {
        set row [expr {$first_row + $offset + $bit * $step}]
        set y [expr {$core_lly + $row * $row_height}]
        $inst setOrient [dict get $orients $row]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        incr placed
      }
    }
    incr column_index
  }
  puts [format "slice %-22s %4d registers %3d words of up to %2d bits in %2d columns, bit step %d" \
    $window $placed [llength $names] $bits [llength $columns] $step]
  return $placed
}

set block [ord::get_db_block]
set sliced 0
foreach {window box prefixes} $slice_windows {
  incr sliced [place_slice_window $block $window $box $prefixes]
}
puts "slices: $sliced registers placed in [expr {[llength $slice_windows] / 3}] windows"
