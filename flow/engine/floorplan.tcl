# Sizes and places of the top's floorplan, read from the die and the masters.
# Every other script of the top sources this one. The flow runs hooks inside
# procs, so the values live in a namespace.

namespace eval engine {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]

  # MARGINS (um)
  variable strip $::env(ENGINE_STRIP)        ;# port register strip along each edge
  variable channel $::env(ENGINE_CHANNEL)    ;# between tile columns
  variable spine $::env(ENGINE_SPINE)        ;# between the tile rows
  variable band_gap $::env(ENGINE_BAND_GAP)  ;# between the SRAMs and the south tile row

  variable columns 6
  variable rows 2

  # DIE
  set die [$block getDieArea]
  variable die_width [expr {[$die dx] / double($dbu)}]
  variable die_height [expr {[$die dy] / double($dbu)}]

  # MASTERS
  set tile_master [[ord::get_db] findMaster cre_tile]
  variable tile_width [expr {[$tile_master getWidth] / double($dbu)}]
  variable tile_height [expr {[$tile_master getHeight] / double($dbu)}]
  set ram_master [[ord::get_db] findMaster fakeram7_256x256]
  variable ram_width [expr {[$ram_master getWidth] / double($dbu)}]
  variable ram_height [expr {[$ram_master getHeight] / double($dbu)}]

  # BANDS, SOUTH TO NORTH
  variable band_bottom $strip
  variable band_top [expr {$band_bottom + $ram_height + $band_gap}]
  variable spine_bottom [expr {$band_top + $tile_height}]
  variable spine_top [expr {$spine_bottom + $spine}]
  variable spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
  variable middle_x [expr {$die_width / 2.0}]

  # Lower left corner of tile column c and row r (row 0 is the north row).
  proc column_x {column} {
    variable strip
    variable channel
    variable tile_width
    return [expr {$strip + $column * ($tile_width + $channel)}]
  }

  proc row_y {row} {
    variable band_top
    variable spine_top
    return [expr {$row == 0 ? $spine_top : $band_top}]
  }

  # Centre of the span that a column owns, channels shared half and half.
  proc column_middle {column} {
    variable tile_width
    return [expr {[column_x $column] + $tile_width / 2.0}]
  }

  # Instances of a master, keyed by the first index in their names
  # (g_tile[7].u_tile is tile 7).
  proc instances_of {master_name} {
    variable block
    set found [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      if {![regexp {(\d+)} [$inst getName] -> index]} {
        error "cannot tell the index of [$inst getName]"
      }
      dict set found $index $inst
    }
    return $found
  }

  # Registers whose D an input port drives, by instance name.
  proc capture_registers {} {
    variable block
    set capture [dict create]
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"
          || [regexp {^(clk|scan_en|scan_in|rst_n|block_id)} $name]} {
        continue
      }
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      # Through the buffers and delay cells that repair put in front, and
      # through one gate: the valid and credit inputs reach their registers
      # through an AND, and on the ungated branch those registers came 48 ps
      # after the port registers' mean at SS, against 37 (engine run 21).
      set nets [list [list $net 0]]
      while {[llength $nets] > 0} {
        set nets [lassign $nets item]
        lassign $item net gates
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set capture [$inst getName] 1
            continue
          }
          if {[$master isSequential] || [$master getType] ne "CORE"} {
            continue
          }
          set logic [expr {![regexp {^(BUF|HB)} [$master getName]]}]
          if {$gates + $logic > 1} {
            continue
          }
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [list [$out getNet] [expr {$gates + $logic}]]
            }
          }
        }
      }
    }
    return $capture
  }

  proc um {value} {
    variable dbu
    return [expr {round($value * $dbu)}]
  }

  # The die must hold exactly what the margins add up to.
  set need_width [expr {2 * $strip + $columns * $tile_width + ($columns - 1) * $channel}]
  set need_height [expr {2 * $strip + $rows * $tile_height + $spine + $ram_height + $band_gap}]
  if {abs($need_width - $die_width) > 0.01 || abs($need_height - $die_height) > 0.01} {
    error "die $die_width x $die_height does not match the floorplan's $need_width x $need_height"
  }
}
