# Common steps of the checks

package require json

# Stop with a FAIL line
proc fail {check message} {
  puts "$check: FAIL, $message"
  exit 1
}

# Take --name value pairs into a dict of defaults
proc parse_options {check arguments defaults} {
  set options $defaults
  foreach {name value} $arguments {
    set key [string trimleft $name -]
    if {![string match --* $name] || ![dict exists $defaults $key]} {
      fail $check "unknown option $name"
    }
    if {$value eq ""} {
      fail $check "option $name has no value"
    }
    dict set options $key $value
  }
  return $options
}

# Need every file to exist
proc require_files {check files} {
  foreach file $files {
    if {![file isfile $file]} {
      fail $check "missing input $file"
    }
  }
}

# List the sources of a design description under a root folder
proc design_files {check design_file root} {
  require_files $check [list $design_file]
  set channel [open $design_file]
  set design [json::json2dict [read $channel]]
  close $channel
  set files {}
  foreach pattern [dict get $design files] {
    set matches [lsort [glob -nocomplain -directory $root $pattern]]
    if {![llength $matches]} {
      fail $check "no file matches $pattern under $root"
    }
    lappend files {*}$matches
  }
  return $files
}

# Write the kit's cell models once for each threshold flavour
# The kit ships its models for RVT names only. The flavours share their
# function, so each model is copied under the LVT and SLVT names, and the
# primitives' own include guards keep them from being defined twice.
proc write_cell_models {check file} {
  set kit_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
  set sources [lsort [glob -nocomplain $kit_dir/asap7sc7p5t_*.v]]
  lappend sources $kit_dir/empty.v
  if {[llength $sources] < 6} {
    fail $check "cell models missing in $kit_dir"
  }
  file mkdir [file dirname $file]
  set output [open $file w]
  foreach flavour {R L SL} {
    foreach source $sources {
      set channel [open $source]
      set text [read $channel]
      close $channel
      puts $output [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavour]
    }
  }
  close $output
  return $file
}

# Run a command, echo and log its output, and return its exit code
proc run_logged {command log_file} {
  set log [open $log_file w]
  set channel [open "|[list {*}$command 2>@1]"]
  while {[gets $channel line] >= 0} {
    puts $line
    puts $log $line
  }
  set code 0
  if {[catch {close $channel} message options]} {
    set status [lindex [dict get $options -errorcode] 0]
    if {$status eq "CHILDSTATUS"} {
      set code [lindex [dict get $options -errorcode] 2]
    } else {
      puts $log $message
      set code 1
    }
  }
  close $log
  return $code
}
