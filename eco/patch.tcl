# The patch of eco/cones.py on the release 1.0 routed database: the cones' cells and nets, the new registers as
# scan flops, their clock gate on a nearby leaf of the ungated tree, the changed registers' D pins moved to their
# new cones, and the gates that no longer drive anything swept. Nothing is placed or routed here.
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set records $::env(ECO_RECORDS)
file mkdir $records

proc cse_is_physical {inst} {
  set type [[$inst getMaster] getType]
  return [expr {$type ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}}]
}

proc cse_unloaded {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

proc cse_sweepable {inst} {
  set master [[$inst getMaster] getName]
  if {[cse_is_physical $inst] || [[$inst getMaster] getType] eq "BLOCK"} {
    return 0
  }
  return [expr {![regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]}]
}

# gates that drive nothing in the release itself are left alone
set idle_before [dict create]
foreach inst [$block getInsts] {
  if {[cse_sweepable $inst] && [cse_unloaded $inst]} {
    dict set idle_before [$inst getName] 1
  }
}
puts "patch: [dict size $idle_before] gates of the release drive nothing"

# the patch
set new_nets [dict create]
set new_insts {}
set reconnected {}
set registers {}
set gates {}
set moves {}
set loaded_nets {}
set shared_clocks {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    register - gate - cell {
      lassign $fields kind name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "patch: no master $master_name"
      }
      if {[$block findInst $name] ne "NULL"} {
        error "patch: an instance $name is already in the database"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setSourceType DIST
      lappend new_insts $inst
      if {$kind eq "register"} {
        lappend registers $inst
      } elseif {$kind eq "gate"} {
        lappend gates $inst
      }
    }
    pin - reconnect {
      lassign $fields kind name pin ref
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "patch: no instance $name"
      }
      regexp {^(\S+) (.*)$} $ref -> ref_kind ref_name
      switch $ref_kind {
        net {
          set net [$block findNet $ref_name]
          if {$net eq "NULL"} {
            error "patch: no net $ref_name"
          }
          # a release net that gains a pin is routed again: left out, 19 of them stayed open on the new pins
          lappend loaded_nets $ref_name
        }
        new {
          if {![dict exists $new_nets $ref_name]} {
            dict set new_nets $ref_name [odb::dbNet_create $block $ref_name]
          }
          set net [dict get $new_nets $ref_name]
        }
        default {
          error "patch: cannot connect $name/$pin to $ref"
        }
      }
      set iterm [$inst findITerm $pin]
      if {$kind eq "reconnect"} {
        lappend reconnected [list $name [[$iterm getNet] getName]]
        $iterm disconnect
      }
      $iterm connect $net
    }
    move {
      lassign $fields kind name ref
      set net [$block findNet $name]
      regexp {^(\S+) (.*)$} $ref -> ref_kind ref_name
      if {$net eq "NULL" || $ref_kind ne "new"} {
        error "patch: cannot move the loads of $name to $ref"
      }
      lappend moves [list $net $ref_name]
    }
    clock {
      lappend shared_clocks [lrange $fields 1 end]
    }
    default {
      error "patch: unknown line $line"
    }
  }
}
close $patch

# loads of each rectification point move to its new logic; the new cells that read the point's release net stay
set moved 0
foreach entry $moves {
  lassign $entry net name
  set target [dict get $new_nets $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getSourceType] ne "DIST"} {
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
  }
  lappend reconnected [list $name [$net getName]]
}
puts "patch: $moved loads of [llength $moves] points moved to their new logic"

# new registers whose clock gate the database already has: place.tcl picks the nearest copy
set out [open $records/shared_clocks.txt w]
foreach entry $shared_clocks {
  puts $out [join $entry "\t"]
}
close $out

puts "patch: [llength $new_insts] cells, [dict size $new_nets] nets, [llength $registers] registers,\
  [llength $gates] clock gates, [expr {[llength $reconnected] - [llength $moves]}] registers moved to new cones"

# every new net has exactly one driver
dict for {name net} $new_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "patch: new net $name has $drivers drivers"
  }
}

# dead gates, swept until none is left
set swept {}
set changed_nets [dict create]
foreach entry $reconnected {
  dict set changed_nets [lindex $entry 1] 1
}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {[cse_sweepable $inst] && ![dict exists $idle_before [$inst getName]] && [cse_unloaded $inst]} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets $net
      }
    }
    lappend swept [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset changed_nets [$net getName]
        odb::dbNet_destroy $net
      } else {
        dict set changed_nets [$net getName] 1
      }
    }
  }
}
puts "patch: [llength $swept] gates swept"
set out [open $records/swept.txt w]
foreach entry $swept {
  puts $out [join $entry "\t"]
}
close $out

dict for {name net} $new_nets {
  dict set changed_nets $name 1
}
foreach name $loaded_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set changed_nets $name 1
  }
}
set out [open $records/patch_nets.txt w]
puts $out [join [lsort [dict keys $changed_nets]] "\n"]
close $out
set out [open $records/new_cells.txt w]
foreach inst $new_insts {
  puts $out [join [list [$inst getName] [[$inst getMaster] getName]] "\t"]
}
close $out

write_db $::env(ECO_OUTPUT_ODB)
