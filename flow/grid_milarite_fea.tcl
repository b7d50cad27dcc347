# ============================================================================
# grid_milarite_fea.tcl : top power grid, M1 rails to M9 bump pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Alignment to the partitions
# ----------------------------------------------------------------------------

# The M7 pairs and the bump columns are laid out from the centre of the
# partitions' supply pins. The partition pitch is nine M7 pitches and three
# bump pitches, so every lane sees the same grid: an M7 pair straddles its
# centre line, with the VDD bump column west of it and the VSS column east.
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set core      [$block getCoreArea]
set core_x    [um [$core xMin]]
set lane      [lindex [instances_of $block $partition_cell] 0]
set lane_box  [[$lane findITerm VDD] getBBox]
set lane_mid  [um [expr {([$lane_box xMin] + [$lane_box xMax]) / 2}]]

proc stripe_offset {centre origin pitch} {
  set offset [expr {fmod($centre - $origin, $pitch)}]
  return [format %.3f [expr {$offset < 0 ? $offset + $pitch : $offset}]]
}

# pdngen puts the centre line of a group's first strap (VSS) at the offset
set m7_half   [expr {([dict get $m7_strap width] + [dict get $m7_strap spacing]) / 2}]
dict set m7_strap offset [stripe_offset [expr {$lane_mid - $m7_half}] $core_x [dict get $m7_strap pitch]]

lassign $bump_pitch bump_pitch_x bump_pitch_y
set column_offset [expr {$bump_pitch_x / 4}]
set bump_columns [dict create \
  VDD [stripe_offset [expr {$lane_mid - $column_offset}] 0 $bump_pitch_x] \
  VSS [stripe_offset [expr {$lane_mid + $column_offset}] 0 $bump_pitch_x]]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap] {
  add_pdn_stripe -grid core -layer $layer \
    -width   [dict get $strap width] \
    -spacing [dict get $strap spacing] \
    -pitch   [dict get $strap pitch] \
    -offset  [dict get $strap offset]
}

# M9 bundles, one a bump column and centred on it. M8 and M9 straps stay
# under the deck's 2 um maximum width, and pdngen drops a strap of the same
# net that stands 2 um or less from its neighbour, hence the 2.2 um gaps.
set m9_width [dict get $m9_bundle width]
set m9_step  [expr {$m9_width + [dict get $m9_bundle spacing]}]
set m9_count [dict get $m9_bundle count]
foreach net {VDD VSS} {
  for {set index 0} {$index < $m9_count} {incr index} {
    set centre [expr {[dict get $bump_columns $net] + ($index - ($m9_count - 1) / 2.0) * $m9_step}]
    add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width -pitch $bump_pitch_x \
      -offset [stripe_offset $centre $core_x $bump_pitch_x]
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at the default 34 nm break the 45 nm spacing rule, and V8 arrays
# at the default pitch break the GDS wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Partitions, fed from the M7 straps into their M6 pins
define_pdn_grid -name partitions -macro -cells $partition_cell -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Log banks, whose supply pins are M4 bars. Dense M5 and M6 over each bank
# spread its current across the bars.
define_pdn_grid -name banks -macro -cells $bank_cell -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
foreach {layer strap} [list M5 $bank_m5_strap M6 $bank_m6_strap] {
  add_pdn_stripe -grid banks -layer $layer \
    -width   [dict get $strap width] \
    -spacing [dict get $strap spacing] \
    -pitch   [dict get $strap pitch] \
    -offset  [dict get $strap offset]
}
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ----------------------------------------------------------------------------
# Bump pins
# ----------------------------------------------------------------------------

# Each bump is a square pad over the M9 bundle of its rail. The block's
# supply pins are the pieces of that bundle under the pads, so the grid is
# fed where the pads' via arrays land and nowhere else. VDD rows and VSS
# rows alternate, half a pitch apart, and the array is centred on the die.
set die        [$block getDieArea]
set m9         [[ord::get_db_tech] findLayer $supply_pin_layer]
set half_pad   [expr {$bump_size / 2}]
set rows       [expr {int(floor(([um [$die dy]] - $bump_size) / $bump_pitch_y + 0.5))}]
set first_row  [expr {([um [$die dy]] - ($rows - 0.5) * $bump_pitch_y) / 2}]
set bump_rows  [dict create VDD $first_row VSS [expr {$first_row + $bump_pitch_y / 2}]]

foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }

  set count 0
  for {set x [dict get $bump_columns $net_name]} {$x + $half_pad <= [um [$die xMax]]} {set x [expr {$x + $bump_pitch_x}]} {
    if {$x - $half_pad < [um [$die xMin]]} {
      continue
    }
    for {set row 0} {$row < $rows} {incr row} {
      set y  [expr {[dict get $bump_rows $net_name] + $row * $bump_pitch_y}]
      set x0 [expr {round(($x - $half_pad) * $dbu)}]
      set y0 [expr {round(($y - $half_pad) * $dbu)}]
      set x1 [expr {round(($x + $half_pad) * $dbu)}]
      set y1 [expr {round(($y + $half_pad) * $dbu)}]
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        set bx0 [expr {max($x0, $sx0)}]
        set by0 [expr {max($y0, $sy0)}]
        set bx1 [expr {min($x1, $sx1)}]
        set by1 [expr {min($y1, $sy1)}]
        if {$bx0 < $bx1 && $by0 < $by1} {
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $m9 $bx0 $by0 $bx1 $by1
          $bpin setPlacementStatus FIRM
        }
      }
      incr count
    }
  }
  puts "bump pins: $net_name $count pads of $bump_size um"
}
