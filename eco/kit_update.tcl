set usage "usage: tclsh eco/kit_update.tcl OUT_DIR"
if {[llength $argv] != 1} {
  puts stderr $usage
  exit 2
}
set out_dir [lindex $argv 0]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# CAPACITANCE FACTORS
# The update raises wire capacitance by 10% on M1 to M3 and by 8% on M4 to M7, and leaves resistance as it is.
proc metal_factor {metal} {
  if {$metal >= 1 && $metal <= 3} { return 1.10 }
  if {$metal >= 4 && $metal <= 7} { return 1.08 }
  return 1.0
}

# A set_wire_rc value stands for wires on every signal or clock layer at once and can't be split by layer, so it
# takes the larger factor. Estimates before routing then err on the slow side.
set wire_factor 1.10

proc read_lines {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [split [string trimright $text "\n"] "\n"]
}

# Writes through a temporary file, so that a failed run leaves no half-written view behind.
proc write_lines {path lines} {
  set channel [open $path.new w]
  puts $channel [join $lines "\n"]
  close $channel
  file rename -force $path.new $path
}

proc scaled {value factor format} {
  if {$value == 0} { return $value }
  return [format $format [expr {$value * $factor}]]
}

# BANNED CELLS
# Nine-input AO, AOI, OA and OAI cells in every Vt, and the SLVT full-adder, half-adder and majority cells, taken by
# name from the kit's standard-cell LEFs.
proc banned_cells {platform_dir} {
  set lefs [glob -nocomplain $platform_dir/lef/asap7sc7p5t_28_*_1x_*.lef]
  if {![llength $lefs]} { error "no standard-cell LEF under $platform_dir/lef" }
  set cells {}
  foreach lef $lefs {
    foreach line [read_lines $lef] {
      if {[regexp {^MACRO\s+(\S+)} $line -> cell]} { lappend cells $cell }
    }
  }
  set nine_input {}
  set adders {}
  foreach cell [lsort -unique $cells] {
    if {[regexp {^(AOI|OAI|AO|OA)([0-9]+)x} $cell -> family groups] && [tcl::mathop::+ {*}[split $groups {}]] == 9} {
      lappend nine_input $cell
    } elseif {[regexp {^(FA|HA|MAJI?)x[0-9p]+_ASAP7_75t_SL$} $cell]} {
      lappend adders $cell
    }
  }
  if {![llength $nine_input] || ![llength $adders]} {
    error "the LEFs name [llength $nine_input] nine-input and [llength $adders] SLVT adder cells; expected both"
  }
  puts "kit_update: banned cells: [llength $nine_input] nine-input AO/AOI/OA/OAI, [llength $adders] SLVT adder cells"
  puts "kit_update:   [join $adders { }]"
  return [concat $nine_input $adders]
}

# PRE-ROUTE LAYER RC
# Every command line must be a set_layer_rc or set_wire_rc that this script knows; anything else stops it.
proc update_set_rc {source} {
  set lines {}
  set number 0
  set seen {}
  foreach line [read_lines $source] {
    incr number
    set where "$source:$number"
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} {
      lappend lines $line
      continue
    }
    if {[catch {llength $text}] || [llength $text] < 2} { error "$where: can't read '$line'" }
    set command [lindex $text 0]
    set options [dict create]
    set flags {}
    set words [lrange $text 1 end]
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      switch -- $word {
        -signal - -clock { lappend flags $word }
        -layer - -via - -resistance - -capacitance {
          incr index
          if {$index >= [llength $words]} { error "$where: $word has no value" }
          dict set options $word [lindex $words $index]
        }
        default { error "$where: unknown word '$word'" }
      }
    }
    foreach key {-resistance -capacitance} {
      if {[dict exists $options $key] && ![string is double -strict [dict get $options $key]]} {
        error "$where: $key is not a number"
      }
    }
    set factor ""
    if {$command eq "set_layer_rc" && [dict exists $options -layer] && ![dict exists $options -via] && ![llength $flags]} {
      if {![regexp {^M([0-9]+)$} [dict get $options -layer] -> metal]} { error "$where: unknown layer" }
      set factor [metal_factor $metal]
      set name M$metal
    } elseif {$command eq "set_layer_rc" && [dict exists $options -via] && ![dict exists $options -layer]} {
      if {[dict exists $options -capacitance] || [llength $flags]} { error "$where: a via line holds only a resistance" }
      lappend lines $line
      continue
    } elseif {$command eq "set_wire_rc" && [llength $flags] == 1 && ![dict exists $options -layer]} {
      set factor $::wire_factor
      set name "wire[lindex $flags 0]"
    } else {
      error "$where: can't read '$line'"
    }
    if {![dict exists $options -capacitance]} { error "$where: no capacitance" }
    if {$name in $seen} { error "$where: $name is set twice" }
    lappend seen $name
    set old [dict get $options -capacitance]
    set new [scaled $old $factor %.5E]
    set index [expr {[lsearch -exact $text -capacitance] + 1}]
    lappend lines [join [lreplace $text $index $index $new] " "]
    puts [format "kit_update: setRC %-12s capacitance %s -> %s (x%.2f)" $name $old $new $factor]
  }
  foreach name {M1 M2 M3 M4 M5 M6 M7 wire-signal wire-clock} {
    if {$name ni $seen} { error "$source: no capacitance for $name" }
  }
  return $lines
}

# EXTRACTION RULES
# A RESOVER row holds two distances, an unused column and the resistance, and stays as it is. An OVER, UNDER,
# DIAGUNDER or OVER-UNDER row holds the spacing, the coupling and fringe capacitances and the resistance, and its two
# capacitances take the factor of the section's metal.
proc update_rules {source} {
  set lines {}
  set number 0
  set layers 0
  set metal 0
  set section ""
  set context ""
  set rows_left -1
  set proof {}
  set scaled_rows {}
  foreach line [read_lines $source] {
    incr number
    set where "$source:$number"
    set text [string trim $line]
    if {$rows_left > 0} {
      if {[llength $text] != 4 || [lsearch -not -exact [lmap word $text { string is double -strict $word }] 1] >= 0} {
        error "$where: expected a row of four numbers, read '$line'"
      }
      incr rows_left -1
      lassign $text spacing coupling fringe resistance
      if {$section eq "RESOVER" || [metal_factor $metal] == 1.0} {
        lappend lines $line
        continue
      }
      set factor [metal_factor $metal]
      set row [list $spacing [scaled $coupling $factor %.6g] [scaled $fringe $factor %.6g] $resistance]
      lappend lines [join $row " "]
      dict incr scaled_rows $metal
      if {![dict exists $proof $metal] && $coupling != 0 && $fringe != 0} {
        dict set proof $metal "Metal $metal $context, spacing $spacing: coupling $coupling -> [lindex $row 1],\
          fringe $fringe -> [lindex $row 2], resistance $resistance kept (x$factor)"
      }
      continue
    }
    if {$rows_left == 0} {
      if {$text ne "END DIST"} { error "$where: expected END DIST, read '$line'" }
      set rows_left -1
      lappend lines $line
      continue
    }
    if {$text eq "" || $text in {"Extraction Rules for OpenRCX" "DIAGMODEL ON" "DIAGMODEL OFF"}
        || [regexp {^(END )?DensityModel [0-9]+$} $text] || [regexp {^DensityRate [0-9.]+ +[0-9.]+$} $text]} {
      lappend lines $line
      continue
    }
    if {[regexp {^LayerCount ([0-9]+)$} $text -> layers]} {
      lappend lines $line
      continue
    }
    if {[regexp {^Metal ([0-9]+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)$} $text -> metal section]} {
      if {$metal < 1 || $metal > $layers} { error "$where: metal $metal outside LayerCount $layers" }
      lappend lines $line
      continue
    }
    if {[regexp {^WIDTH Table ([0-9]+) entries:(.*)$} $text -> count widths]} {
      if {$section eq "" || [llength $widths] != $count} { error "$where: can't read '$line'" }
      lappend lines $line
      continue
    }
    if {[regexp {^Metal ([0-9]+) (RESOVER|OVER|UNDER|DIAGUNDER) ([0-9]+)$} $text -> context_metal kind level]
        || [regexp {^Metal ([0-9]+) (OVER) ([0-9]+) UNDER ([0-9]+)$} $text -> context_metal kind level]} {
      set expected [expr {[regexp {UNDER [0-9]+$} $text] && $kind eq "OVER" ? "OVERUNDER" : $kind}]
      if {$context_metal != $metal || $expected ne $section} {
        error "$where: '$line' lies in section Metal $metal $section"
      }
      set context [lrange $text 2 end]
      lappend lines $line
      continue
    }
    if {[regexp {^DIST count ([0-9]+) width [0-9.]+$} $text -> rows_left]} {
      if {$context eq ""} { error "$where: DIST outside a section" }
      lappend lines $line
      continue
    }
    error "$where: can't read '$line'"
  }
  if {$rows_left >= 0} { error "$source: the last DIST table is not closed" }
  foreach metal {1 2 3 4 5 6 7} {
    if {![dict exists $proof $metal]} { error "$source: no capacitance row scaled on Metal $metal" }
    puts "kit_update: rules [dict get $proof $metal]"
    puts "kit_update: rules Metal $metal: [dict get $scaled_rows $metal] rows scaled"
  }
  return $lines
}

# VIEWS
if {[catch {
  file mkdir $out_dir
  set banned [banned_cells $platform_dir]
  set rc_lines [update_set_rc $platform_dir/setRC.tcl]
  set rule_lines [update_rules $platform_dir/rcx_patterns.rules]
  write_lines $out_dir/dont_use.txt $banned
  write_lines $out_dir/setRC.tcl $rc_lines
  write_lines $out_dir/rcx_patterns.rules $rule_lines
} message]} {
  puts "kit_update: FAIL: $message"
  exit 1
}
puts "kit_update: wrote $out_dir/dont_use.txt, $out_dir/setRC.tcl and $out_dir/rcx_patterns.rules"
