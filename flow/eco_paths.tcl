# ------------------------------------------------------------------
# eco_paths.tcl
# Worst paths through the ECO's gates in one mode
# ------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set mode $::env(ECO_PATH_MODE)

read_corner_libraries
read_db $::env(ECO_DB)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_PATH_SDC)
set_propagated_clock [all_clocks]

# spares that the ECO stage took, from its table of gates
set through {}
set channel [open $::env(ECO_SPARES)]
while {[gets $channel line] >= 0} {
  if {[llength $line] < 3 || ![string match spare_* [lindex $line 2]]} {
    continue
  }
  set inst [[ord::get_db_block] findInst [lindex $line 2]]
  if {$inst eq "NULL"} {
    error "eco_paths: no instance [lindex $line 2]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend through [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
close $channel
if {[llength $through] == 0} {
  error "eco_paths: no spare outputs in $::env(ECO_SPARES)"
}

set summary [open $reports/eco_paths_$mode.rpt w]
puts $summary [format "%-6s %-6s %-6s %10s  %s" mode corner check slack_ps endpoint]
foreach corner {ss ff} {
  foreach {check side} {setup max hold min} {
    set file $reports/eco_paths_${mode}_${corner}_$check.rpt
    report_checks -path_delay $side -scene $corner -through $through -group_path_count 5 -digits 1 > $file
    # one path a path group, the worst of them kept; slack is in ps
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scene $corner -through $through -sort_by_slack] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      error "eco_paths: no $check path through the ECO's gates at $corner in $mode"
    }
    puts $summary [format "%-6s %-6s %-6s %10.1f  %s" $mode $corner $check \
      [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  }
}
close $summary
