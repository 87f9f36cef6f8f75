lassign $argv work_dir netlist stages
set libraries [lrange $argv 3 end]
if {$libraries eq "" || ![file isdirectory $work_dir/in] || ![file exists $work_dir/in/ref.v]} {
  puts stderr "usage: tclsh tools/eqcheck/job.tcl WORK_DIR NETLIST STAGES_DIR LIBERTY.. (after ref.v in WORK_DIR/in)"
  exit 2
}

# CANDIDATE
# The scan outputs are taken off the reference by the reference writer, and off this copy of the netlist here.
set source [open $netlist r]
set text [read $source]
close $source
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
set stripped [regsub {,\s*scan_out\s*([,)])} $header {\1}]
if {$stripped eq $header} {
  puts stderr "job.tcl: no scan_out port in the header of $netlist"
  exit 1
}
set declarations [regsub -all -line {^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)} $body {\1wire\2}]
if {$declarations eq $body} {
  puts stderr "job.tcl: no scan_out output declaration in $netlist"
  exit 1
}
set target [open $work_dir/in/lis.v w]
puts -nonewline $target "$stripped$declarations"
close $target

file delete -force $work_dir/in/stages
file copy $stages $work_dir/in/stages

# UNKNOWN VALUES
# Where the reference holds x or undriven nets, the reference writer asks for dont_care.
set golden_x free
if {[file exists $work_dir/in/ref.findings]} {
  set findings [open $work_dir/in/ref.findings r]
  foreach line [split [read $findings] "\n"] {
    if {[lindex [split [string trim $line]] 0] in {x undriven full_case parallel_case}} {
      set golden_x dont_care
    }
  }
  close $findings
}

# JOB
set quoted [lmap library $libraries { format '%s' $library }]
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/lis.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'lis'"
puts $job "verilog_design2_top: 'lis'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'ring_clk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
# Well taps of the placed netlist have no Liberty view and no pins.
puts $job "ignored_cells: \['TAPCELL_ASAP7_75t_R'\]"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 1800"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
