# ROUTE AGAIN ROUND LEFTOVER VIOLATIONS (trial route-cleanup1)
# Takes off the wires of each signal net that a violation in CLEANUP_REPORT names, and of every signal
# net on a cell within 2 um of the violation's box, then runs the detailed router for at most 10
# passes on the nets without wires. Run through ORFS's "run" target on a routed database
# (CLEANUP_ODB, CLEANUP_SDC in the results folder), with the violation report written to
# CLEANUP_OUT. Its procedure ran once, at commit 2370887 from an uncommitted copy of the ECO's
# procedures, at 3 threads, on main-full8's route stage with two markers taken from main-full9's route
# reports: 432 nets lost their wires, the router's first pass rose to 18 GB and had 780 violations
# a fifth of the way through, and the command stopped after 11 minutes on a pin without access point
# (DRT-1231), so the ECO does not do this.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLEANUP_ODB) $::env(CLEANUP_SDC)

proc count_violations {report} {
  set file [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $violations
}

proc free_violation_surroundings {report distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($distance * $dbu)}]
  set nets {}
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [regexp {^\s*violation type:} $line]} continue
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^net:(.+)$} $source -> name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
      continue
    }
    if {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
        [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
      continue
    }
    close $file
    error "cleanup: unexpected line in $report: $line"
  }
  close $file
  if {[llength $boxes] == 0} {
    error "cleanup: no violation box in $report"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set other [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
  set freed 0
  foreach net [dict values $nets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  return $freed
}

set start [clock seconds]
set freed [free_violation_surroundings $::env(CLEANUP_REPORT) 2.0]
puts "cleanup: wires of $freed nets taken off"
detailed_route -output_drc $::env(CLEANUP_OUT) -output_maze $::env(RESULTS_DIR)/maze_cleanup.log \
  -verbose 1 -droute_end_iter 10
puts "cleanup: [count_violations $::env(CLEANUP_OUT)] violations after [expr {[clock seconds] - $start}] s"
