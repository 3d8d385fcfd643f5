# ============================================================================
# abstract.tcl                   Pin access through abstract obstructions
# ============================================================================

# write_abstract_lef -bloat_occupied_layers draws one obstruction over each
# occupied layer, which also covers the signal pins, and the parent's router
# then finds no access to some of them (DRT-0073). open_pin_access cuts each
# pin layer's obstruction back from every pin on the north or south edge,
# 0.3 um either side of it and from the edge to the pin's inner end, which
# leaves planar access from outside the block. Pins on other edges are not
# handled and stop the script.
proc open_pin_access {lef} {
  set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  set width  [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  set clearance 0.3

  set stream [open $lef]
  set text [read $stream]
  close $stream
  set start [string first "\n  OBS\n" $text]
  set head [string range $text 0 [expr {$start - 1}]]
  set obstructions [string range $text $start end]

  # Single-rectangle signal pins by layer
  set pins {}
  foreach {match layer x0 y0 x1 y1} [regexp -all -inline \
      {LAYER (Metal[1-5]) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;\s+END\s+END} $head] {
    dict lappend pins $layer [list $x0 $y0 $x1 $y1]
  }

  dict for {layer boxes} $pins {
    if {![regexp "\n\\s*LAYER $layer ;\n\\s*RECT\\s+(\\S+) (\\S+) (\\S+) (\\S+) ;\n" $obstructions \
        whole left bottom right top]} {
      continue
    }

    # Notches
    set cuts [list $left $right]
    set notches {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set a [expr {max($left, $x0 - $clearance)}]
      set b [expr {min($right, $x1 + $clearance)}]
      lappend cuts $a $b
      if {$y1 >= $height - 0.001} {
        lappend notches [list $a $b top $y0]
      } elseif {$y0 <= 0.001} {
        lappend notches [list $a $b bottom $y1]
      } elseif {$x0 <= 0.001 || $x1 >= $width - 0.001} {
        error "open_pin_access: pin at ($x0, $y0) on $layer lies on an east or west edge"
      }
    }

    # One column of obstruction between neighbouring cut lines
    set cuts [lsort -real -unique $cuts]
    set rects {}
    for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
      set a [lindex $cuts $i]
      set b [lindex $cuts [expr {$i + 1}]]
      set low $bottom
      set high $top
      foreach notch $notches {
        lassign $notch na nb edge depth
        if {$na <= $a && $nb >= $b} {
          if {$edge eq "top"} {
            set high [expr {min($high, $depth)}]
          } else {
            set low [expr {max($low, $depth)}]
          }
        }
      }
      set last [lindex $rects end]
      if {[llength $rects] > 0 && [lindex $last 1] == $low && [lindex $last 3] == $high} {
        lset rects end 2 $b
      } else {
        lappend rects [list $a $low $b $high]
      }
    }

    set lines "\n    LAYER $layer ;\n"
    foreach rect $rects {
      lassign $rect a low b high
      append lines [format "     RECT  %.3f %.3f %.3f %.3f ;\n" $a $low $b $high]
    }
    set obstructions [string map [list $whole $lines] $obstructions]
  }

  set stream [open $lef w]
  puts -nonewline $stream "$head$obstructions"
  close $stream
}
