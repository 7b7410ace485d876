# Stage runner
# Usage: tclsh flow/stage.tcl HASH_FILE "INPUTS" "OUTPUTS" COMMAND [WORD..]
# Runs COMMAND unless HASH_FILE matches the contents of INPUTS (files, folders or globs) and the command, and every OUTPUT exists.

package require sha256

lassign $argv hash_file inputs outputs
set command [lrange $argv 3 end]
set stage [file rootname [file tail $hash_file]]

# List the input files, folders walked in name order
set files {}
set pending [lsort [concat {*}[lmap pattern $inputs {
  set found [glob -nocomplain -- $pattern]
  if {![llength $found]} {
    puts stderr "stage $stage: input $pattern is missing"
    exit 1
  }
  set found
}]]]
while {[llength $pending]} {
  set pending [lassign $pending path]
  if {[file isdirectory $path]} {
    set pending [concat [lsort [glob -nocomplain -directory $path *]] $pending]
  } else {
    lappend files $path
  }
}

# Hash the names and contents of the inputs, and the command
set digest [list $command]
foreach path $files {
  lappend digest $path [sha2::sha256 -hex -file $path]
}
set hash [sha2::sha256 -hex [join $digest \n]]

# Skip the stage if nothing changed
set old ""
if {[file exists $hash_file]} {
  set channel [open $hash_file]
  set old [string trim [read $channel]]
  close $channel
}
set missing [lmap path $outputs { if {[file exists $path]} continue; set path }]
if {$old eq $hash && ![llength $missing]} {
  puts "stage $stage: up to date ([llength $files] inputs)"
  exit 0
}

# Run the stage, and record the hash only on success
puts "stage $stage: running"
file delete $hash_file
if {[catch {exec {*}$command >@ stdout 2>@ stderr} message options]} {
  set code 1
  if {[lindex [dict get $options -errorcode] 0] eq "CHILDSTATUS"} {
    set code [lindex [dict get $options -errorcode] 2]
  }
  puts stderr "stage $stage: failed ($message)"
  exit $code
}
foreach path $outputs {
  if {![file exists $path]} {
    puts stderr "stage $stage: output $path was not written"
    exit 1
  }
}
file mkdir [file dirname $hash_file]
set channel [open $hash_file w]
puts $channel $hash
close $channel
puts "stage $stage: done"
