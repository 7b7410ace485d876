# Hand-off README
# Usage: tclsh flow/handoff/readme.tcl HANDOFF_DIR TOP_DB TILE_DB RELEASE [ECO]

lassign $argv handoff top_db tile_db release eco base
set corners {ss tt ff}
set modes {func capture shift}

proc fail {message} {
  puts "readme: FAIL, $message"
  exit 1
}

proc read_text {file} {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Name the layouts that the views came from
foreach database [list $top_db $tile_db] {
  if {![file isfile $database]} {
    fail "missing layout $database"
  }
}
if {$release eq ""} {
  fail "no release named"
}
proc digest {file} {
  return [lindex [exec sha256sum $file] 0]
}
proc wrap {text} {
  set lines {}
  set line ""
  foreach word $text {
    if {$line ne "" && [string length "$line $word"] > 78} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines \n]
}
if {$eco eq ""} {
  set top_source "release $release"
  set origin "These views are written by ``make handoff`` from the routed top and the\
    routed tile of release $release."
} else {
  if {$base eq ""} {
    set base $release
  }
  set top_source "release $release, ECO $eco on release $base"
  set origin "These views of release $release are written by ``make handoff ECO=$eco``\
    from the routed top of the ECO ``$eco``, which was made on the routed top of\
    release $base, and from the routed tile of release $base, which the ECO\
    leaves as it was."
}
set origin [wrap $origin]
set sources [list [list saf_top $top_source $top_db] [list saf_tile "release [expr {$eco eq "" ? $release : $base}]" $tile_db]]
puts "readme: saf_top from $top_db ($top_source), saf_tile from $tile_db"

# Take the outline, the supply ports and each corner's conditions from the views
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} [read_text $handoff/saf_top.lef] -> width height]} {
  fail "no SIZE in $handoff/saf_top.lef"
}
set lef [read_text $handoff/saf_top.lef]
set bumps {}
foreach net {VDD VSS} {
  if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $lef -> body]} {
    fail "no pin $net in $handoff/saf_top.lef"
  }
  lappend bumps [regexp -all {\n    PORT} $body]
}
set conditions {}
foreach corner $corners {
  set lib [read_text $handoff/saf_top_$corner.lib]
  if {![regexp {nom_voltage : ([0-9.]+);} $lib -> voltage] || ![regexp {nom_temperature : ([-0-9.]+);} $lib -> temperature]} {
    fail "no operating conditions in $handoff/saf_top_$corner.lib"
  }
  lappend conditions [format "%s (%.2f V, %.0f C)" [string toupper $corner] $voltage $temperature]
}

# Take the mean derated arrival at the port registers from the latency report
set latency {}
foreach line [split [read_text $handoff/saf_top_clock_latency.rpt] \n] {
  if {[regexp {^(SS|TT|FF)\s+(clk|pclk)\s+(lanes in|trig|sums out|APB in|APB out)\s+\d+\s+\S+\s+(\S+)} $line -> corner clock group mean]} {
    dict set latency "$clock $group" $corner $mean
  }
}
if {[dict size $latency] != 5} {
  fail "the latency report gave [dict size $latency] port groups in place of 5"
}

# Describe each file
set rows {}
proc row {name level contents} {
  upvar rows rows
  lappend rows [list $name $level $contents]
}
foreach level {saf_top saf_tile} {
  row $level.gds $level [expr {$level eq "saf_top" ? "Merged layout with the 16 tiles and the kit's cells. The 15 SRAMs are black boxes, because the kit has no layout of them" : "Merged layout with the kit's cells"}]
  row $level.lef $level [expr {$level eq "saf_top" ? "Abstract with the outline, the signal pins and their layers, obstructions on M1 to M9, and the supply pins on M9 at the bumps" : "Abstract with the outline, the signal pins, obstructions on M1 to M6 and the supply pins on M6"}]
  foreach corner $corners condition $conditions {
    row ${level}_$corner.lib $level "Timing view at $condition"
  }
  row $level.v $level "Routed netlist, without fill cells"
  foreach corner $corners {
    row ${level}_$corner.spef $level "Parasitics for the [string toupper $corner] corner"
  }
  foreach mode $modes {
    row ${level}_$mode.sdc $level "Constraints of the $mode mode, self-contained"
  }
  row ${level}_clock_latency.rpt $level [expr {$level eq "saf_top" ? "Clock latency of clk and pclk at every corner, flat over the tiles, derated and plain, by register group" : "Clock latency of the tile from its clk pin at every corner, without derate"}]
}
foreach row $rows {
  if {![file isfile $handoff/[lindex $row 0]]} {
    fail "missing view $handoff/[lindex $row 0]"
  }
}

set text [subst {Dinghy-SAF hand-off views
=========================

\`\`saf_top\`\` is the Dinghy-SAF block, an ASAP7 hard macro of $width x $height um
that holds 16 hardened tiles (\`\`saf_tile\`\`) and 15 SRAMs (\`\`fakeram_256x64\`\`).
$origin
The tile's views stand beside the top's for reference, because the top's
netlist instantiates the tile as a module of its own.

.. list-table:: Layouts that the views were written from
   :header-rows: 1

   * - Level
     - Source
     - Database
     - SHA-256
[join [lmap source $sources {
  lassign $source level label database
  format "   * - %s\n     - %s\n     - \`\`%s\`\`\n     - \`\`%s\`\`" $level $label $database [digest $database]
}] \n]

Timing views
------------

Each corner's view is written in a session that has only that corner loaded,
from the top's placement and repair constraints without their port drivers,
because the view writer would otherwise count the driving cell into every arc.
Those constraints hold \`\`test_mode\`\` low and leave \`\`scan_en\`\` free, so each
view holds the \`\`func\`\` mode's arcs and the scan ports' arcs of the \`\`shift\`\`
mode. The \`\`capture\`\` mode's reset bypass (\`\`test_mode\`\` high) is not
covered. The views of the top time the tiles by the tile's views and the
SRAMs by the kit's typical view, so figures through an SRAM are estimates.

The arcs carry the constraints' on-chip derate of 5% (10% on the SRAMs), so
you should not derate \`\`saf_top\`\` again in the chip's timing. Clock arcs
count from the \`\`clk\`\` and \`\`pclk\`\` pins, with the block's clock tree
inside them.

Parasitics
----------

ASAP7 has one set of extraction rules, so every corner's SPEF is the same
extraction. The top's SPEF covers the top's own nets, and the tile's is read
once for every tile instance (\`\`read_spef -path\`\`) for flat timing.

Constraints
-----------

Each SDC holds one mode with every sourced file resolved. The port budgets
count from the mean clock arrival at the registers, which stands in each file
as a reference pin on the register nearest that mean at SS and FF. The
header of each file names the mode and gives the mean arrivals.

Clock latency
-------------

The link receiver and the serializer share \`\`clk\`\` with the block without
synchronizers, so you should balance them against the block's clock latency.
The port budgets count from the mean arrival at the registers that face the
ports. The table gives that mean, derated, from the latency report, which
also holds the minimum and maximum, the plain figures, the scan ports and the
SRAM clock pins.

.. list-table:: Mean derated clock arrival at the port registers, in ps
   :header-rows: 1

   * - Clock
     - Ports
     - SS
     - TT
     - FF
[join [dict values [dict map {key corners} $latency {
  format "   * - \`\`%s\`\`\n     - %s\n     - %s\n     - %s\n     - %s" [lindex $key 0] [lrange $key 1 end] \
    [dict get $corners SS] [dict get $corners TT] [dict get $corners FF]
}]] \n]

Abstract
--------

The abstract of \`\`saf_top\`\` blocks M1 to M9 over the whole outline, because
the block routes signals up to M7 and uses M8 and M9 for its supply straps.
The supply pins \`\`VDD\`\` and \`\`VSS\`\` are the M9 straps under each bump's
16 um pad, one port for each bump ([lindex $bumps 0] for \`\`VDD\`\` and
[lindex $bumps 1] for \`\`VSS\`\`), and the rest of M9 is obstructed.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Contents
}]
foreach row $rows {
  lassign $row name level contents
  append text "   * - ``$name``\n     - $level\n     - $contents\n"
}
set channel [open $handoff/README.rst w]
puts -nonewline $channel $text
close $channel
puts "readme: wrote $handoff/README.rst, [llength $rows] files"
