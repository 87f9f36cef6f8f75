lassign $argv corner log_path report_path exit_code port_wires most_negative

set faults {}
set summary {}
set failing {}

proc fault {text} { lappend ::faults $text }

if {$exit_code != 0} { fault "the simulator exited with $exit_code" }
if {![file exists $log_path]} {
  puts "timed shift $corner: FAIL: no log $log_path"
  exit 1
}
set file [open $log_path r]
set lines [split [string trimright [read $file]] "\n"]
close $file

# LOG LINES
set annotations 0
set passed 0
set checks_seen 0
set chains_right 0
set clamped_note ""
foreach line $lines {
  if {[string match {\[sdf\] *} $line]} {
    incr annotations
    set fields {
      cells {cells ([0-9]+)/([0-9]+) matched \(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\)}
      paths {IOPATH ([0-9]+) \(([0-9]+) applied\)}
      wires {INTERCONNECT/PORT ([0-9]+) \(([0-9]+) applied, ([0-9]+) unresolved\)}
      checks {TIMINGCHECK ([0-9]+) \(([0-9]+) applied\)}
      clamped {negative delays clamped ([0-9]+)}
      skipped {skipped constructs ([0-9]+)}
      errors {parse errors ([0-9]+)}
      infeasible {([0-9]+) infeasible}
      macros {macro shells: ([0-9]+)/([0-9]+) matched}
    }
    foreach {name pattern} $fields {
      set found [regexp -inline -- $pattern $line]
      if {$found eq ""} {
        fault "the annotation report has no '$name' figure"
        set $name {}
        continue
      }
      set $name [lrange $found 1 end]
    }
    if {[llength $cells] == 4} {
      lassign $cells matched total missing mismatched
      if {$matched != $total || $missing || $mismatched} {
        fault "cells: $matched of $total matched, $missing not found, $mismatched of another type"
      }
    }
    if {[llength $paths] == 2 && [lindex $paths 0] != [lindex $paths 1]} {
      fault "IOPATH: [lindex $paths 1] of [lindex $paths 0] applied"
    }
    # The wires into the block's output ports end outside the annotated scope, so the simulator leaves them out.
    if {[llength $wires] == 3} {
      lassign $wires wire_total wire_applied unresolved
      if {$unresolved || $wire_total - $wire_applied != $port_wires} {
        fault "INTERCONNECT: $wire_applied of $wire_total applied, $unresolved unresolved,\
          $port_wires into output ports"
      }
    }
    if {[llength $checks] == 2 && [lindex $checks 0] != [lindex $checks 1]} {
      fault "TIMINGCHECK: [lindex $checks 1] of [lindex $checks 0] applied"
    }
    foreach {name text} {skipped "constructs skipped" errors "parse errors"} {
      if {[llength [set $name]] == 1 && [set $name] != 0} { fault "SDF: $text: [set $name]" }
    }

    # The simulator sets a negative delay to zero. Up to 1 ps of that moves no result of this check, whose
    # faults are tens of picoseconds, so only a larger one fails it.
    if {[llength $clamped] == 1 && $clamped != 0} {
      if {![string is double -strict $most_negative]} {
        fault "SDF: $clamped negative delays clamped, and no figure for the most negative one"
      } elseif {$most_negative > 1.0} {
        fault "SDF: $clamped negative delays clamped, the most negative -$most_negative ps"
      } else {
        set clamped_note "; $clamped negative delays clamped, none below -$most_negative ps"
      }
    }
    if {[llength $macros] == 2 && ([lindex $macros 0] != [lindex $macros 1] || [lindex $macros 0] == 0)} {
      fault "macros: [lindex $macros 0] of [lindex $macros 1] timed at their pins"
    }
    if {[llength $cells] == 4 && [llength $paths] == 2 && [llength $wires] == 3 && [llength $checks] == 2} {
      set summary "[lindex $cells 1] cells, [lindex $paths 0] paths, [lindex $wires 1] of [lindex $wires 0] wires\
        ($port_wires into output ports), [lindex $checks 0] checks ($infeasible negative-limit conflicts)$clamped_note"
    }
  } elseif {[regexp {^chain [0-9]+ on \S+: .*: ([0-9]+) bits right$} $line]} {
    incr chains_right
  } elseif {[regexp {^chain [0-9]+ } $line]} {
    lappend failing $line
  } elseif {[regexp {^chain [0-9]+: shift } $line] || [regexp {^\s+Time: [0-9]+ } $line]} {
    continue
  } elseif {[regexp {SCAN FAIL: (.*)$} $line -> text]} {
    fault "the testbench fails: $text"
  } elseif {$line eq "SCAN PASS"} {
    set passed 1
  } elseif {[string match {\[tchk\] *} $line]} {
    set checks_seen 1
    if {![string match {*notifier x-injection ON*} $line]} { fault "the timing checks do not act on the flops" }
    if {![regexp {: ([0-9]+) violation\(s\) on ([0-9]+) instance\(s\)$} $line -> violations instances]} {
      fault "line not understood: '$line'"
    } elseif {$violations} {
      fault "$violations timing-check violations on $instances instances"
    }
  } else {
    fault "line not understood: '$line'"
  }
}
if {$annotations != 1} { fault "$annotations annotation reports, expected one" }
if {!$checks_seen} { fault "no timing-check summary" }
if {!$passed} { fault "no SCAN PASS" }
if {[llength $failing]} { fault "chains wrong: [lmap line $failing { lindex $line 1 }]" }

# VIOLATION REPORT
# A header line, then one row a violation: time, instance, cell, check, reference and data times, limit, shortfall.
if {![file exists $report_path]} {
  fault "no violation report $report_path"
} else {
  set file [open $report_path r]
  set rows [lrange [split [string trim [read $file]] "\n"] 1 end]
  close $file
  if {[llength $rows]} {
    lassign [split [lindex $rows 0] "\t"] time instance cell check reference event limit short
    fault "first violation: $check at $instance ($cell), data at $event ps, clock at $reference ps, limit $limit ps"
  }
}

if {[llength $faults]} {
  foreach line $failing { puts "timed shift $corner: $line" }
  foreach text $faults { puts "timed shift $corner: FAIL: $text" }
  exit 1
}
puts "timed shift $corner: $chains_right chains right, no timing-check violation; $summary"
