# DEF reading for the ECO checks: die area, components and pins, read up to the special nets

# Returns a dict with diearea (its text), components (name -> {master status x y orient}) and pins
# (name -> the pin's whole statement, spaces normalized).
proc read_def {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set channel [open $path r]
  set section ""
  set statement ""
  set diearea ""
  set components [dict create]
  set pins [dict create]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$section eq ""} {
      if {[regexp {^DIEAREA\s+(.*);$} $line -> box]} {
        set diearea [join $box " "]
      } elseif {[regexp {^(COMPONENTS|PINS)\s+\d+\s*;$} $line -> section]} {
      } elseif {[regexp {^(SPECIALNETS|NETS)\s} $line]} {
        break
      }
      continue
    }
    if {$line eq "END $section"} {
      set section ""
      continue
    }
    append statement " $line"
    if {[string index $line end] ne ";"} {
      continue
    }
    set words [regexp -all -inline {\S+} $statement]
    set statement ""
    if {[lindex $words 0] ne "-"} {
      error "$path: not a $section statement: [join $words " "]"
    }
    set name [lindex $words 1]
    if {$section eq "COMPONENTS"} {
      set at [lsearch -regexp $words {^(PLACED|FIXED|FIRM|COVER|UNPLACED)$}]
      if {$at < 0} {
        error "$path: component $name has no placement"
      }
      set status [lindex $words $at]
      set place [expr {$status eq "UNPLACED" ? {} : [list [lindex $words $at+2] [lindex $words $at+3] [lindex $words $at+5]]}]
      dict set components $name [list [lindex $words 2] $status {*}$place]
    } else {
      dict set pins $name [join $words " "]
    }
  }
  close $channel
  if {$diearea eq "" || [dict size $components] == 0 || [dict size $pins] == 0} {
    error "$path: no die area, components or pins found"
  }
  return [dict create diearea $diearea components $components pins $pins]
}

proc check_arguments {argv usage names} {
  if {[llength $argv] % 2} {
    puts stderr $usage
    exit 2
  }
  set given [dict create]
  foreach {key value} $argv {
    if {[string index $key 0] ne "-" || [string range $key 2 end] ni $names} {
      puts stderr $usage
      exit 2
    }
    dict lappend given [string range $key 2 end] $value
  }
  return $given
}
