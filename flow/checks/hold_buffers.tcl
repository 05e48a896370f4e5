# Hold buffers by load

source [file join [file dirname [info script]] .. stages common.tcl]
read_views
read_db $layout_dir/$::env(HOLD_STAGE).odb
set block [ord::get_db_block]

# Name each hold buffer by the kinds of pin that its way through repeaters reaches
set counts [dict create]
set classes [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set kinds {}
  set output [[$inst findITerm Y] getNet]
  foreach sink [expr {$output eq "NULL" ? {} : [sinks_of $output]}] {
    if {[string match *dbBTerm $sink]} {
      lappend kinds port
      continue
    }
    set pin [[$sink getMTerm] getName]
    set master [[[$sink getInst] getMaster] getName]
    if {[[[$sink getInst] getMaster] isBlock]} {
      lappend kinds macro
    } elseif {$pin in {SI D}} {
      lappend kinds "flip-flop $pin"
    } else {
      lappend kinds "gate input"
    }
  }
  set kinds [lsort -unique $kinds]
  dict incr counts [join $kinds " + "]

  # Class a buffer that reaches several kinds by the first of SRAM input, port, D pin or gate input, scan link
  if {"macro" in $kinds} {
    dict incr classes "SRAM input"
  } elseif {"port" in $kinds} {
    dict incr classes port
  } elseif {[llength [lsearch -all -inline -not -exact $kinds "flip-flop SI"]]} {
    dict incr classes "D pin or gate input"
  } elseif {[llength $kinds]} {
    dict incr classes "scan link"
  } else {
    error "hold buffers: [$inst getName] reaches no pin"
  }
}
puts "hold buffers: $total in $::env(HOLD_STAGE).odb"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "hold buffers: %6d reach %s" $count $kind]
}

# Count each buffer once in the classes of the hold paths
foreach class {"scan link" "SRAM input" "D pin or gate input" port} {
  set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
  puts [format "hold buffers: %6d in class %s" $count $class]
}
puts [format "hold buffers: %6d in all classes" $total]

# Count the hold buffers in series ahead of each scan input
set strings [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set depth 0
  set net [$si getNet]
  while {1} {
    lassign [net_driver $net] kind driver
    if {$kind ne "pin" || ![string match hold* [[$driver getInst] getName]]} {
      break
    }
    incr depth
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict incr strings $depth
}
foreach depth [lsort -integer [dict keys $strings]] {
  puts [format "hold buffers: %6d scan inputs behind %d in series" [dict get $strings $depth] $depth]
}
