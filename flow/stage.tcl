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

# Hash the names and contents of the inputs, and the command. The checkout's
# own path is left out of both, so that a build folder serves the same
# commit in any folder. The files are hashed by sha256sum, many times faster
# than in Tcl on large databases, in batches that keep the command line
# short; it gives the same digests.
set root [pwd]
proc relative {text} {
  set text [string map [list $::root/ <checkout>/] $text]
  regsub -all "(^|\[^\\w./-\])[string map {. \\.} $::root](?=\[^\\w./-\]|$)" $text {\1<checkout>} text
  return $text
}
set digest [list [relative $command]]
for {set first 0} {$first < [llength $files]} {incr first 200} {
  set batch [lrange $files $first [expr {$first + 199}]]
  set sums [split [string trim [exec sha256sum -- {*}$batch]] \n]
  if {[llength $sums] != [llength $batch]} {
    puts stderr "stage $stage: sha256sum gave [llength $sums] digests for [llength $batch] files"
    exit 1
  }
  foreach path $batch line $sums {
    set sum [lindex [split $line] 0]
    if {![regexp {^[0-9a-f]{64}$} $sum]} {
      puts stderr "stage $stage: sha256sum gave no digest for $path: $line"
      exit 1
    }
    lappend digest [relative $path] $sum
  }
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
