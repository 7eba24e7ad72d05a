proc clock_slack {clock} {
  set paths [find_timing_paths -path_group $clock -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $paths]]
}

proc report_clocks {file stage} {
  set handle [open $file w]
  puts $handle "stage clock wns_ps tns_ps failing endpoints"
  foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
    lassign [clock_slack $clock] worst total failing endpoints
    if {$worst eq ""} {
      set line "$stage $clock none 0 0 0"
    } else {
      set line [format "%s %s %.1f %.1f %d %d" $stage $clock \
        [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing $endpoints]
    }
    puts $handle $line
    puts "timing: $line"
  }
  close $handle
}

# constraint faults stop the flow: unclocked or unconstrained endpoints, ports
# without delays, loops; each comes as a count line followed by its objects
proc check_constraints {file} {
  check_setup -verbose > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set faults [regexp -all -line -inline {^Warning: There (?:is|are) .*$} $text]
  if {[llength $faults] > 0} {
    puts $text
    error "constraints: [join $faults { }] (see $file)"
  }
}

# every supply pin of every instance on its net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$open > 0} {
    error "supply: $open supply pins unconnected"
  }
}
