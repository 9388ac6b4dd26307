# SRAM read data: one register at each dout1 pin
# A dout1 pin may carry 27.56 fF, which a register within about 40 um of its pin keeps to. Global
# placement holds the capture registers of banks 0 to 3 in fences beside their read faces, and
# placement's repair then buffers the longer dout1 nets, up to 540 um from the pin (run s9). Before
# the clock tree is built, the buffers between each dout1 pin and its register are removed and each
# register is put at its pin, in two rows along the read face (a register is 9.66 um wide and the pins
# stand 12.5 um apart, so alternate pins leave each row 60% free for the cells already there).
# Legalization then takes each register to the nearest free site. The tree is built for these
# places, so its leaves and the clk1 pads fit them. Row C's banks have no rows at their read face and
# are left as they are. Repair leaves every dout1 net alone from then on (protect_read_data).

proc capture_macros {stage} {
  set chip [ord::get_db_block]
  set macros {}
  foreach bank $::capture_banks {
    set macro [$chip findInst "u_corner_turn.g_bank\\\[$bank\\\].u_sram.u_macro"]
    if {$macro eq "NULL"} {
      error "$stage: no SRAM instance for bank $bank"
    }
    lappend macros $macro
  }
  return $macros
}

proc capture_pins {macro} {
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Buffers from a dout1 pin to its register, and the register's input
proc capture_chain {stage iterm} {
  set net [$iterm getNet]
  set buffers {}
  while {1} {
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        lappend loads $other
      }
    }
    if {[llength $loads] != 1} {
      error "$stage: [$net getName] drives [llength $loads] cells, one register or buffer expected"
    }
    set load [lindex $loads 0]
    set master [[[$load getInst] getMaster] getName]
    if {[string match *df* $master]} {
      return [list $buffers $load]
    }
    if {![regexp {__(clk)?buf_\d+$} $master]} {
      error "$stage: [$net getName] drives $master, a register or buffer expected"
    }
    lappend buffers [[$load getInst] getName]
    set net [[[$load getInst] findITerm X] getNet]
  }
}

proc capture_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Removes the buffers on the dout1 nets of banks 0 to 3, and with MOVE set puts each register at its
# pin. Returns a line for the stage's summary. Legalization is left to the caller.
proc capture_registers {stage move} {
  set macros [capture_macros $stage]
  set buffers {}
  foreach macro $macros {
    foreach iterm [capture_pins $macro] {
      lappend buffers {*}[lindex [capture_chain $stage $iterm] 0]
    }
  }
  # remove_buffers with no name would strip every buffer in the design
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
  set moved 0
  set checked 0
  foreach macro $macros {
    lassign [box_microns [$macro getBBox]] mx0 my0 mx1 my1
    set pins {}
    foreach iterm [capture_pins $macro] {
      lassign [capture_chain $stage $iterm] left load
      if {[llength $left] > 0} {
        error "$stage: buffers left on [[$iterm getNet] getName]: $left"
      }
      incr checked
      lappend pins [list $iterm $load {*}[capture_pin_centre $iterm]]
    }
    if {!$move} {
      continue
    }
    set rank 0
    foreach entry [lsort -real -index 2 $pins] {
      lassign $entry iterm load px py
      set flop [$load getInst]
      set height [microns [[$flop getMaster] getHeight]]
      set width [microns [[$flop getMaster] getWidth]]
      # One free row between the macro edge and the first row of registers
      set offset [expr {(2 + $rank % 2) * $height}]
      set y [expr {abs($py - $my0) < abs($py - $my1) ? $my0 - $offset : $my1 + $offset - $height}]
      $flop setLocation [dbu [expr {$px - $width / 2}]] [dbu $y]
      $flop setPlacementStatus PLACED
      incr moved
      incr rank
    }
  }
  return "capture registers: [llength $buffers] buffers removed, $moved of $checked registers put at their dout1 pins"
}

# Register distance from its pin, largest over banks 0 to 3, in um
proc capture_distance {stage} {
  set worst 0.0
  foreach macro [capture_macros $stage] {
    foreach iterm [capture_pins $macro] {
      lassign [capture_chain $stage $iterm] left load
      lassign [capture_pin_centre $iterm] px py
      lassign [capture_pin_centre $load] lx ly
      set worst [expr {max($worst, abs($px - $lx) + abs($py - $ly))}]
    }
  }
  return $worst
}

# Marks every dout1 net dont_touch and returns them. The mark is stored in the database, so the caller
# unsets it once its repair is done: the antenna rounds must still be able to put diodes on them.
proc protect_read_data {} {
  set nets {}
  foreach macro [instances_of $::sram_master] {
    foreach iterm [$macro getITerms] {
      if {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [get_nets [[$iterm getNet] getName]]
      }
    }
  }
  set_dont_touch $nets
  return $nets
}
