# Hand-off views
set timed 0
set checkpoint final.odb
source [file dirname [info script]]/open.tcl

set design $::env(DESIGN_TOP)
set handoff $::env(HANDOFF_DIR)

# start from an empty folder
file delete -force $handoff
file mkdir $handoff

# Copy with cp -L, because a results folder made of links must still give real files.
proc copy_view {source target} {
  exec cp -L $source $target
  puts "Copied $source to $target"
}

# layout, abstract and timing views of the final stages
copy_view $results/final.gds $handoff/$design.gds
copy_view $results/final.lef $handoff/$design.lef
foreach corner {ss tt ff} {
  copy_view $results/${design}_$corner.lib $handoff/${design}_$corner.lib
}

# Constraints of every mode, each port budget as a plain delay against its clock. The SDC in
# constraints/ counts a budget from the mean clock arrival at the registers through the sign-off
# command's sdc.tcl, which the chip team lacks, so the mean that flow/handoff_sdc.tcl measured is
# written in instead. It is added to input delays and taken from output delays, because an output
# budget is the time that the block leaves outside it.
foreach mode {func shift capture} {
  set source_sdc constraints/${design}_$mode.sdc
  set target_sdc $handoff/${design}_$mode.sdc

  # read the measured arrivals
  array unset arrival
  foreach corner {ss ff} {
    set record $reports/handoff_arrival_${mode}_$corner.txt
    if {![file isfile $record] || [file mtime $record] < [file mtime $results/final.spef]} {
      error "No arrival record newer than $results/final.spef at $record: run flow/handoff_sdc.tcl first"
    }
    set file [open $record]
    set fields [dict create]
    foreach line [split [read $file] \n] {
      if {[lindex $line 0] eq "arrival"} {
        set arrival($corner,[lindex $line 1]) [lindex $line 2]
      } elseif {[llength $line] == 2} {
        dict set fields {*}$line
      }
    }
    close $file
    if {[dict get $fields database] ne "$results/final.odb" || [dict get $fields parasitics] ne "$results/final.spef"} {
      error "$record was measured on [dict get $fields database], not on $results/final.odb"
    }
  }

  # rewrite the budgets, drop the helper and propagate the clocks without condition
  set file [open $source_sdc]
  set source_lines [split [string trimright [read $file]] \n]
  close $file
  set lines {}
  set rows {}
  set outside [dict create]
  set in_condition 0
  foreach line [lrange $source_lines 1 end] {
    if {[regexp {^source /opt/signoff/} $line]} {
      if {[string match "#*" [lindex $lines end]]} {
        set lines [lrange $lines 0 end-1]
      }
      lappend lines "# Port budgets include the mean clock arrival at the registers."
    } elseif {[regexp {^set (\w+) \[at_mean_arrival (\S+)\]$} $line -> name clock]} {
      dict set outside $name $clock
    } elseif {[regexp {^(set_(input|output)_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.+)$} $line \
        -> command direction name side budget ports]} {
      set clock [dict get $outside $name]
      set corner [expr {$side eq "max" ? "ss" : "ff"}]
      set mean $arrival($corner,$clock)
      set delay [expr {$direction eq "input" ? $budget + $mean : $budget - $mean}]
      lappend lines [format "%s -clock %s -%s %.1f %s" $command $clock $side $delay $ports]
      regsub -all {\[get_ports |\]|\$|[{}]} $ports "" group
      lappend rows [format "#   %-12s %-7s %-9s %-4s %7s %6s %7.1f %7.1f" $group $direction $clock $side $budget \
        [string toupper $corner] $mean $delay]
    } elseif {[regexp {^if .*clock_tree_built.*\{$} $line]} {
      set in_condition 1
    } elseif {$in_condition && $line eq "\}"} {
      set in_condition 0
    } elseif {$in_condition} {
      lappend lines [string trim $line]
    } else {
      lappend lines $line
    }
  }
  set body [join $lines \n]
  if {[regexp -line {^\s*source\s} $body]} {
    error "$source_sdc: a source command is left in the hand-off constraints"
  }
  foreach word {at_mean_arrival mean_clock_arrival clock_tree_built /opt/signoff -reference_pin "\{*\}"} {
    if {[string first $word $body] >= 0} {
      error "$source_sdc: '$word' is left in the hand-off constraints, so the rewrite missed a line"
    }
  }

  # title and resolution header
  set header [list "[lindex $source_lines 0], hand-off" "#" \
    "# Written by flow/handoff.tcl from $source_sdc." \
    "# Each port budget there counts from the mean arrival of its clock at the clock's registers. Here" \
    "# that mean is added to every input delay and taken from every output delay, so each delay is a" \
    "# plain number against the clock at its port, for the routed netlist with propagated clocks." \
    "# The means were measured by flow/handoff_sdc.tcl, one corner in each session, at SS for the -max" \
    "# delays and at FF for the -min delays, on" \
    "#   database    $results/final.odb" \
    "#   parasitics  $results/final.spef" "#"]
  if {[llength $rows]} {
    lappend header [format "#   %-12s %-7s %-9s %-4s %7s %6s %7s %7s" ports kind clock side budget corner mean delay]
    lappend header {*}$rows "#"
  }
  lappend header "# Every other constraint is as in $source_sdc."
  set file [open $target_sdc w]
  puts $file [join [concat $header $lines] \n]
  close $file
  puts "Wrote $target_sdc with [llength $rows] resolved port delays"
}

# The kit ships one density model of RC rules, so the final stage's extraction is the SPEF of every
# corner. A kit with a model for each corner would need an extraction per corner here.
set rules_file [open $kit_dir/rcx_patterns.rules]
set models [regexp -all -line {^DensityModel [0-9]+$} [read $rules_file]]
close $rules_file
if {$models != 1} {
  error "The kit's RC rules hold $models density models, so each corner needs its own extraction"
}
foreach corner {ss tt ff} {
  copy_view $results/final.spef $handoff/${design}_$corner.spef
}

# find the physical-only masters, which have supply pins alone
set block [ord::get_db_block]
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set physical {}
dict for {name count} $counts {
  set signals 0
  foreach term [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical $name
    puts "Physical-only master $name: $count instances"
  }
}
if {[llength $physical] == 0} {
  error "The final database holds no fill or tap cells"
}

# write the netlist without them, and with them and their supply pins
write_verilog -remove_cells $physical $handoff/$design.v
write_verilog -include_pwr_gnd $handoff/${design}_physical.v
puts "Wrote $handoff/$design.v and $handoff/${design}_physical.v"
