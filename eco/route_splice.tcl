# The patch's new wires, as the router wrote them to DEF, encoded onto the nets of the patch database.
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set patch_nets [dict create]
set input [open $::env(ECO_RECORDS)/route_nets.txt]
while {[gets $input name] >= 0} {
  dict set patch_nets $name 1
}
close $input

# each net's routing statement from the DEF's NETS section
set routing [dict create]
set input [open $::env(ECO_RECORDS)/route_routed.def]
set in_nets 0
set statement ""
while {[gets $input line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} break
  append statement " " [string trim $line]
  if {[string index [string trimright $line] end] eq ";"} {
    if {[regexp {^\s*-\s+(\S+)} $statement -> name] && [dict exists $patch_nets $name]} {
      dict set routing $name $statement
    }
    set statement ""
  }
}
close $input

proc cse_encode {net statement} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set start [string first "+ ROUTED" $statement]
  if {$start < 0} {
    error "route: [$net getName] has no routing in the routed DEF"
  }
  set tokens [regexp -all -inline {\S+} [string range $statement [expr {$start + 8}] end]]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set x ""
  set y ""
  set i 0
  set count [llength $tokens]
  while {$i < $count} {
    set token [lindex $tokens $i]
    switch -- $token {
      ";" - "+" {
        break
      }
      NEW {
        incr i
        continue
      }
      TAPER {
        incr i
        continue
      }
      RECT {
        lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        incr i 7
        continue
      }
      "(" {
        set values {}
        incr i
        while {[lindex $tokens $i] ne ")"} {
          lappend values [lindex $tokens $i]
          incr i
        }
        incr i
        lassign $values new_x new_y extension
        if {$new_x ne "*"} {
          set x $new_x
        }
        if {$new_y ne "*"} {
          set y $new_y
        }
        if {$extension ne ""} {
          $encoder addPoint $x $y $extension
        } else {
          $encoder addPoint $x $y
        }
        continue
      }
    }
    set layer [$tech findLayer $token]
    if {$layer ne "NULL" && [lindex $tokens [expr {$i - 1}]] in {NEW ROUTED} || $i == 0} {
      if {$layer eq "NULL"} {
        error "route: no layer $token in the routing of [$net getName]"
      }
      $encoder newPath $layer ROUTED
      incr i
      continue
    }
    set via [$tech findVia $token]
    if {$via ne "NULL"} {
      $encoder addTechVia $via
    } else {
      set via [$block findVia $token]
      if {$via eq "NULL"} {
        error "route: unknown word $token in the routing of [$net getName]"
      }
      $encoder addVia $via
    }
    incr i
  }
  $encoder end
}

set copied 0
dict for {name statement} $routing {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  cse_encode $net $statement
  incr copied
}
set missing {}
dict for {name value} $patch_nets {
  set net [$block findNet $name]
  if {![dict exists $routing $name] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "route: [llength $missing] nets of the patch have no routing, [lrange $missing 0 4]"
}
puts "route: wires of $copied nets copied from the routed DEF"
write_db $::env(ECO_OUTPUT_ODB)
