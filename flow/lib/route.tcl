source flow/lib/kit.tcl
set level $::env(LEVEL)
source flow/$level/setup.tcl
source flow/$level/clock.tcl
source flow/$level/route.tcl
set out $::env(OUT)

# A route too long for one working session runs in parts. ROUTE_END_ITER=N ends a part after the
# router's pass N (passes count from 0) and writes 6_2_route_part.odb, and ROUTE_RESUME=1 starts the
# next part from it. On a database that holds wires the router's first three passes work
# incrementally and keep the wires they find, and its later passes repair the markers as usual: a
# part of ORFS's gcd on this machine, stopped after pass 1 with 9 markers, resumed to none with its
# wire length unchanged. Note that a resumed part pays for a whole pass again before it repairs
# anything: top route 4, resumed after top route 3's first pass, took 1 h 21 min at twelve threads
# for its first pass (31,096 markers to 27,075), and its second had changed the count by 1% when
# it was stopped a fifth of the way through.
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
# ROUTE_PART=1: the first part of a level that sets route_part_passes, a pass at a time
set stepped [expr {[info exists ::env(ROUTE_STEPPED)] && $::env(ROUTE_STEPPED)}]
if {[info exists ::env(ROUTE_PART)] && $::env(ROUTE_PART) && [info exists route_part_passes]} {
  set end_iter [expr {$route_part_passes - 1}]
  set stepped 1
}
set resume [expr {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME)}]
# ROUTE_RESUME_FROM names the part to resume: the last part, or a part that the route ECO changed
set resume_from [expr {[info exists ::env(ROUTE_RESUME_FROM)] ? $::env(ROUTE_RESUME_FROM) : "6_2_route_part"}]
if {$resume} {
  read_db $out/$resume_from.odb

  # A resumed router looks for a pin only among the access points inside the worker that holds
  # the wire's end, and a wire from the last part can end on a pin's M2 shape one gcell away from
  # them. That stopped the first resumed part of top route 3 with DRT-1231, so such nets lose
  # their wires here and are routed again from their guides.
  set block [ord::get_db_block]
  set grid [[$block getGCellGrid] getGridX]
  set gcell [expr {[lindex $grid 1] - [lindex $grid 0]}]
  set stripped 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }

    # upper pin shapes, each with the gcells of its pin's preferred access points
    set shapes {}
    foreach iterm [$net getITerms] {
      set transform [[$iterm getInst] getTransform]
      set cells {}
      foreach ap [$iterm getPrefAccessPoints] {
        set point [odb::new_Point {*}[$ap getPoint]]
        $transform apply $point
        lappend cells [expr {[$point x] / $gcell}],[expr {[$point y] / $gcell}]
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getRoutingLevel] < 2} {
            continue
          }
          set lower [odb::new_Point [$box xMin] [$box yMin]]
          set upper [odb::new_Point [$box xMax] [$box yMax]]
          $transform apply $lower
          $transform apply $upper
          lappend shapes [list [$layer getName] \
            [expr {min([$lower x], [$upper x])}] [expr {min([$lower y], [$upper y])}] \
            [expr {max([$lower x], [$upper x])}] [expr {max([$lower y], [$upper y])}] $cells]
        }
      }
    }
    if {$shapes eq {}} {
      continue
    }

    # wire points on those shapes
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set strip 0
    while {!$strip} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      lassign [$decoder getPoint] x y
      set layer [[$decoder getLayer] getName]
      set cell [expr {$x / $gcell}],[expr {$y / $gcell}]
      foreach shape $shapes {
        lassign $shape name x0 y0 x1 y1 cells
        if {$name eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1
            && $cells ne {} && $cell ni $cells} {
          set strip 1
          break
        }
      }
    }
    if {$strip} {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  puts "wires removed before the resumed route: $stripped"
} else {
  read_db $out/6_1_grt.odb
}

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# ROUTE_STEPPED=1 runs the router one pass at a time, so that a part can end at a pass's end before
# a deadline (ROUTE_DEADLINE, in seconds since 1970) and write its database. A database read in a
# new session holds no markers, so a pass that only repairs markers does nothing there: on ORFS's
# gcd, resumed after its first pass (63 markers), one incremental pass found 49 and the next
# repair pass left none, where the ordinary resume runs three incremental passes first. A resumed
# part therefore starts with one incremental pass and goes on with repair passes. The passes'
# arguments are the router's: size, offset, maze iterations, DRC, marker and fixed shape costs,
# marker decay, rip-up mode (0 markers, 1 all, 2 near markers, 3 incremental) and whether to
# follow the guides. The repair passes' costs double every seven passes.
if {$stepped} {
  set deadline [expr {[info exists ::env(ROUTE_DEADLINE)] ? $::env(ROUTE_DEADLINE) : 0}]
  detailed_route -single_step_dr -output_drc $out/reports/route_drc.rpt -verbose 1
  if {$resume} {
    set passes {{7 0 3 8 0 8 0.95 3 1}}
  } else {
    set passes {{7 0 3 8 0 8 0.95 1 1} {7 -2 3 8 8 8 0.95 1 1} {7 -5 3 8 8 8 0.95 1 1}}
  }
  for {set round 0} {$round < 4} {incr round} {
    set scale [expr {1 << $round}]
    foreach offset {0 -1 -2 -3 -4 -5 -6} {
      lappend passes [list 7 $offset 8 [expr {8 * $scale}] [expr {32 * $scale}] [expr {8 * $scale}] 0.95 0 1]
    }
  }
  set markers -1
  set longest 0
  set count 0
  foreach pass $passes {
    if {$count >= $end_iter + 1} {
      break
    }
    if {$deadline > 0 && [clock seconds] + 1.2 * $longest + 600 > $deadline} {
      puts "route: pass $count not started, the deadline is too near"
      break
    }
    set start [clock seconds]
    drt::step_dr {*}$pass
    set took [expr {[clock seconds] - $start}]
    set longest [expr {max($longest, $took)}]
    set markers [drt::detailed_route_num_drvs]
    puts "route: pass $count ($pass) took $took s, $markers markers"
    incr count
    if {$markers == 0} {
      break
    }
  }
  drt::step_end
  # a resumed part that ends with markers is written apart from the part it started from, and
  # the next part resumes from it (ROUTE_RESUME_FROM=6_2_route_resumed)
  if {$markers == 0} {
    write_db $out/6_2_route.odb
  } elseif {$resume} {
    write_db $out/6_2_route_resumed.odb
  } else {
    write_db $out/6_2_route_part.odb
  }
} else {
  # the markers of each pass are written as well, so that a stopped route still shows them
  detailed_route -output_drc $out/reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $end_iter -verbose 1
  if {$end_iter < 64} {
    write_db $out/6_2_route_part.odb
  } else {
    write_db $out/6_2_route.odb
  }
}
