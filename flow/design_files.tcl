# Source files of a design

package require json

set channel [open [lindex $argv 0]]
set design [json::json2dict [read $channel]]
close $channel
puts [join [dict get $design files] " "]
