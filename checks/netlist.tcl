# Structural Verilog reader

# Read the modules of structural netlists into a dict by module name
# Each module holds its ports (name to direction and bit list), its
# instances (name to master and pin bits) and the loads on each net.
# Escaped names lose their backslash and closing space, so a port bit and
# an escaped net of the same text are one net.
proc read_netlists {check files} {
  set modules [dict create]
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel

    # Drop comments and attributes, then cut into statements
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {//[^\n]*} $text " " text
    regsub -all {\(\*.*?\*\)} $text " " text
    regsub -all {\mendmodule\M} $text "endmodule;" text

    set module ""
    foreach statement [split $text ";"] {
      set statement [string trim [regsub -all {\s+} $statement " "]]
      if {$statement eq ""} {
        continue
      }
      if {[regexp {^module (\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $statement -> name]} {
        set module [string trimleft $name \\]
        set current [dict create ports {} widths {} instances {} assigns {}]
        continue
      }
      if {$statement eq "endmodule"} {
        dict set modules $module $current
        set module ""
        continue
      }
      if {$module eq ""} {
        continue
      }
      if {[regexp {^(input|output|inout|wire|reg|supply0|supply1)\M ?(\[ ?(-?[0-9]+) ?: ?(-?[0-9]+) ?\])? ?(.*)$} $statement -> kind range msb lsb names]} {
        foreach name [split $names ","] {
          set name [string trimleft [string trim $name] \\]
          if {$range ne ""} {
            dict set current widths $name [list $msb $lsb]
          }
          if {$kind in {input output inout}} {
            dict set current ports $name $kind
          }
        }
        continue
      }
      if {[regexp {^assign (.+?) ?= ?(.+)$} $statement -> left right]} {
        dict lappend current assigns [list $left $right]
        continue
      }
      if {[regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*) (#\(.*?\) )?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*) ?\((.*)\)$} $statement -> master - name connections]} {
        set pins [dict create]
        foreach {- pin expression} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_]*) ?\(([^()]*)\)} $connections] {
          dict set pins $pin [string trim $expression]
        }
        dict set current instances [string trimleft $name \\] [list [string trimleft $master \\] $pins]
        continue
      }
      fail $check "unparsed statement in $file: [string range $statement 0 120]"
    }
    if {$module ne ""} {
      fail $check "module $module in $file has no endmodule"
    }
  }
  return $modules
}

# Expand a net expression into its bits, most significant first
proc expression_bits {check widths expression} {
  set expression [string trim $expression]
  if {$expression eq ""} {
    return {}
  }
  if {[regexp {^\{(.*)\}$} $expression -> inner]} {
    set bits {}
    foreach part [split $inner ","] {
      lappend bits {*}[expression_bits $check $widths $part]
    }
    return $bits
  }
  if {[regexp {^([0-9]+)'([bBhHdD])([0-9a-fA-FxXzZ_]+)$} $expression -> width base digits]} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits "constant"
    }
    return $bits
  }
  if {[regexp {^\\(\S+)$} $expression -> name]} {
    return [list $name]
  }
  if {[regexp {^([A-Za-z_][A-Za-z0-9_$]*) ?\[ ?(-?[0-9]+) ?: ?(-?[0-9]+) ?\]$} $expression -> name msb lsb]} {
    return [range_bits $name $msb $lsb]
  }
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]* ?\[ ?-?[0-9]+ ?\]$} $expression]} {
    return [list [regsub -all { } $expression ""]]
  }
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $expression]} {
    if {[dict exists $widths $expression]} {
      return [range_bits $expression {*}[dict get $widths $expression]]
    }
    return [list $expression]
  }
  fail $check "unparsed net expression $expression"
}

# List the bits of a range, most significant first
proc range_bits {name msb lsb} {
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Index one module for tracing: pin bits, net loads and joined nets
# A pin of a known module gets one entry per bit, named PIN[BIT].
proc index_module {check modules module_name} {
  set module [dict get $modules $module_name]
  set widths [dict get $module widths]

  # Join the nets of each assign
  set alias [dict create]
  foreach pair [dict get $module assigns] {
    lassign $pair left right
    foreach left_bit [expression_bits $check $widths $left] right_bit [expression_bits $check $widths $right] {
      if {$right_bit ne "constant" && $left_bit ne ""} {
        dict set alias $left_bit $right_bit
      }
    }
  }

  set pins [dict create]
  set loads [dict create]
  dict for {instance entry} [dict get $module instances] {
    lassign $entry master connections
    set instance_pins [dict create]
    dict for {pin expression} $connections {
      set bits [expression_bits $check $widths $expression]
      if {[dict exists $modules $master] && [dict exists $modules $master widths $pin]} {
        lassign [dict get $modules $master widths $pin] msb lsb
        set names [range_bits $pin $msb $lsb]
      } elseif {[llength $bits] == 1} {
        set names [list $pin]
      } else {
        set names [range_bits $pin [expr {[llength $bits] - 1}] 0]
      }
      foreach name $names bit $bits {
        if {$name eq "" || $bit eq ""} {
          continue
        }
        set net [resolve_net $alias $bit]
        dict set instance_pins $name $net
        dict lappend loads $net [list $instance $name]
      }
    }
    dict set pins $instance [list $master $instance_pins]
  }

  # Name every port bit
  set port_bits [dict create]
  dict for {port direction} [dict get $module ports] {
    foreach bit [expression_bits $check $widths $port] {
      dict set port_bits $bit [list $direction [resolve_net $alias $bit]]
    }
  }
  return [dict create pins $pins loads $loads ports $port_bits alias $alias]
}

# Follow assigns to the net's final name
proc resolve_net {alias net} {
  set seen 0
  while {[dict exists $alias $net] && $seen < 64} {
    set net [dict get $alias $net]
    incr seen
  }
  return $net
}
