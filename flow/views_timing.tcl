# The settings are taken before the flow's variables are sourced, as in
# views.tcl.
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set database $::env(VIEWS_DB)
set spef $::env(VIEWS_SPEF)
set constraints $::env(VIEWS_SDC)
set output $::env(VIEWS_OUT)/timing
set work $::env(VIEWS_OUT)/work
set resolved $::env(VIEWS_OUT)/fcrsp_sched_${mode}_resolved.sdc
source $::env(FLOW_VARS)

source [file join [file dirname [info script]] views_load.tcl]

# SCAN SHIFT CLOCK GATES
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1, so in shift the registers behind the gates would go untimed, and the
# SDC's mean clock arrival would be taken over the ungated registers alone. The
# shift SDC is therefore read with its case analysis on scan_en moved from the
# port to every load of its buffer tree but the gates, which then pass the
# clock. The paths from scan_en into the gates are false, because the port is
# as static in shift as the case analysis had it.
proc scan_enable_loads {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[regexp {^(BUF|HB)} $master]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set loads [concat $loads [scan_enable_loads [get_nets -of_objects $output]]]
    } elseif {[string match INV* $master]} {
      error "scan_en passes through the inverter [get_full_name $cell]"
    } elseif {![string match ICG* $master]} {
      lappend loads $pin
    }
  }
  return $loads
}

set session_constraints $constraints
set case_note ""
if {$mode eq "shift"} {
  set file [open $constraints]
  set text [read $file]
  close $file
  set held {^set_case_analysis 1 \[get_ports scan_en\]$}
  if {[regsub -line $held $text {set_false_path -from [get_ports scan_en]} text] != 1} {
    error "$constraints holds no single case analysis of 1 on the scan_en port"
  }
  set session_constraints $work/fcrsp_sched_shift_${corner}_timing.sdc
  set file [open $session_constraints w]
  puts -nonewline $file $text
  close $file
  set loads [scan_enable_loads [get_nets scan_en]]
  set_case_analysis 1 $loads
  set case_note "scan_en held at 1 on its [llength $loads] loads but the clock gates, and false from the port"
}

# PARASITICS AND CONSTRAINTS
# The SPEF is read before the SDC, whose port delays measure the built tree.
read_spef $spef
set ::clock_tree_built 1
read_sdc $session_constraints
set_propagated_clock [all_clocks]

# RESOLVED SDC
# The mode's SDC with its port budgets resolved, for a chip that reads the
# block's constraints where the sign-off command's sdc.tcl is not installed.
# The SDC references each port budget to the register nearest the mean clock
# arrival (at_mean_arrival), which needs the built tree and that file. The copy
# names the register clock pin chosen here instead, and leaves the rest of the
# file as it is. The typical session writes it, so the pin is the one nearest
# the mean at TT; in shift the gated registers count too, as above.
proc resolved_sdc {source target} {
  set file [open $source]
  set text [read $file]
  close $file
  set note "# Port budgets resolved by flow/views_timing.tcl at TT on this layout."
  if {[regsub -line {^source \S*/sdc\.tcl$} $text $note text] != 1} {
    error "$source sources no single sdc.tcl"
  }
  foreach {variable clock} {core_clock clk apb_clock pclk} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
      error "at_mean_arrival $clock gave no reference pin: $words"
    }
    set pin [sta::get_full_name [lindex $words 3]]
    set line "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    set line [string map {\\ \\\\ & \\&} $line]
    if {[regsub -line "^set $variable \\\[at_mean_arrival $clock\\\]\$" $text $line text] != 1} {
      error "$source sets $variable from at_mean_arrival $clock not once"
    }
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival::} $text]} {
    error "$source still calls the sign-off command's procedures"
  }
  set file [open $target w]
  puts -nonewline $file $text
  close $file
  puts "VIEWS resolved SDC $target"
}

if {$corner eq "typical"} {
  resolved_sdc $constraints $resolved
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Each report opens with its inputs and its figures, and the tool's report
# follows.
proc report_file {check figures} {
  set path $::output/${::mode}_${::corner}_$check.rpt
  set file [open $path w]
  set root "[pwd]/"
  puts $file "fcrsp_sched $check, mode $::mode, corner $::corner"
  puts $file "database     [string map [list $root {}] $::database]"
  puts $file "parasitics   [string map [list $root {}] $::spef]"
  puts $file "constraints  [string map [list $root {}] $::constraints]"
  foreach library $::libraries {
    puts $file "library      [file tail $library]"
  }
  if {$::case_note ne ""} {
    puts $file "case         $::case_note"
  }
  puts $file ""
  foreach {name value} $figures {
    puts $file [format "%-22s %s" $name $value]
  }
  puts $file ""
  close $file
  sta::redirect_file_append_begin $path
}

proc summary {check worst total count} {
  puts [format "TIMING %-6s %-8s %-9s %10s %12s %8d" $::mode $::corner $check $worst $total $count]
}

# SETUP AND HOLD
proc slack_report {check delay} {
  set worst [picoseconds [sta::worst_slack_cmd $delay]]
  set total [picoseconds [sta::total_negative_slack_cmd $delay]]
  set count [sta::endpoint_violation_count $delay]
  report_file $check [list "worst slack (ps)" $worst "TNS (ps)" $total "violating endpoints" $count]
  report_checks -path_delay $delay -sort_by_slack -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
  summary $check $worst $total $count
}

slack_report setup max
slack_report hold min

# TRANSITION
# Without violators the report names the worst pin instead.
set worst [format %.1f [sta::max_slew_check_slack]]
set count [sta::max_slew_violation_count]
report_file transition [list "worst slack (ps)" $worst "pins over the limit" $count]
if {$count > 0} {
  report_check_types -max_slew -violators -digits 1
} else {
  report_check_types -max_slew -digits 1
}
sta::redirect_file_end
summary max_slew $worst - $count
