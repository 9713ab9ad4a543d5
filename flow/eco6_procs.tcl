# procedures that both ends of ECO 6 run on the released database

proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco6: no instance $name"
  }
  return $inst
}

proc find_net {block name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

# Each line of the joins file moves one pin to a net, made if it is new. Spares and their tie
# nets are dont_touch; the mark is lifted for the move and set again. Returns the nets whose
# pins change, with the change that moved them, and the cells touched.
proc apply_joins {block file} {
  set changed {}
  set cells {}
  set joins [open $file]
  gets $joins
  while {[gets $joins line] >= 0} {
    lassign [split $line \t] change step name pin net_name
    if {$step ne "move"} {
      error "eco6: unknown step $step"
    }
    set inst [find_instance $block $name]
    dict set cells [$inst getName] [[$inst getMaster] getName]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco6: $name has no pin $pin"
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set changed [$old getName] $change
      set old_touch [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $old_touch
    }
    set net [find_net $block $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
    }
    set net_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_touch
    $inst setDoNotTouch $touch
    dict set changed [$net getName] $change
    puts "eco6: $change $name/$pin from [expr {$old eq "NULL" ? "open" : [$old getName]}] to [$net getName]"
  }
  close $joins
  return [list $changed $cells]
}

# The routing of the named nets as a DEF writes it: the text of each net's entry after its
# pins, by net name.
proc read_def_routing {file names} {
  set wanted {}
  foreach name $names {
    dict set wanted $name 1
  }
  set routing {}
  set handle [open $file]
  set section ""
  set current ""
  while {[gets $handle line] >= 0} {
    if {[string match "NETS *" $line]} {
      set section nets
      continue
    }
    if {$section ne "nets"} {
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "-"} {
      set current [string map {\\ ""} [lindex $words 1]]
      if {![dict exists $wanted $current]} {
        set current ""
      } else {
        dict set routing $current ""
      }
    }
    if {$current ne ""} {
      dict append routing $current " $line"
    }
  }
  close $handle
  return $routing
}

# One net's wire from its DEF entry: each ROUTED or NEW path is a layer, points (a star keeps
# the last coordinate), a patch rectangle after a point, and vias, which move the path to the
# via's top layer.
proc encode_def_wire {block net text} {
  set tech [[$block getDb] getTech]
  set start [string first "+ ROUTED " $text]
  if {$start < 0} {
    return 0
  }
  set body [string range $text [expr {$start + 9}] end]
  set body [regsub {\+ USE.*$} $body ""]
  set body [string trimright [string trim $body] " ;"]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set paths 0
  foreach path [split [regsub -all { NEW } " $body" "\n"] \n] {
    set path [string trim $path]
    if {$path eq ""} {
      continue
    }
    set tokens [regexp -all -inline {\S+} $path]
    set layer [$tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} {
      error "eco6: [$net getName]: no layer [lindex $tokens 0]"
    }
    $encoder newPath $layer ROUTED
    incr paths
    set x ""
    set y ""
    set index 1
    while {$index < [llength $tokens]} {
      set token [lindex $tokens $index]
      if {$token eq "("} {
        set close [lsearch -start $index $tokens ")"]
        set point [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        if {[lindex $point 0] ne "*"} {
          set x [lindex $point 0]
        }
        if {[lindex $point 1] ne "*"} {
          set y [lindex $point 1]
        }
        if {[llength $point] == 3} {
          $encoder addPoint $x $y [lindex $point 2]
        } else {
          $encoder addPoint $x $y
        }
        set index [expr {$close + 1}]
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] dx1 dy1 dx2 dy2
        $encoder addRect $dx1 $dy1 $dx2 $dy2
        set index [expr {$index + 7}]
      } else {
        set via [$tech findVia $token]
        if {$via eq "NULL"} {
          error "eco6: [$net getName]: cannot read '$token' in its routing"
        }
        $encoder addTechVia $via
        incr index
      }
    }
  }
  $encoder end
  return $paths
}
