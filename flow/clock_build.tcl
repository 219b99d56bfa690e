# Procedures of the core clock tree: clusters, gate clones, trunk levels and balance

# Location of a pin, as {x y iterm}
proc pin_items {iterms} {
  set items {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  return $items
}

# Split items at the median of their longer side until each part holds at most
# max_count items within max_span (half perimeter, dbu).
proc bisect {items max_count max_span} {
  if {[llength $items] == 0} { return {} }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $max_count && $width + $height <= $max_span)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 $half-1] $max_count $max_span] \
    [bisect [lrange $sorted $half end] $max_count $max_span]]
}

proc centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# A cell goes to the centre of its loads' bounding box, which keeps the farthest load
# nearest. At the centroid, the built tree's latest register came 18 ps later at SS.
proc place_at {inst items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Move the pins of a cluster onto a new net driven by a new buffer from source_net, and
# return the buffer's input pin.
set ::clock_buffers 0
proc drive_cluster {cluster master prefix source_net} {
  set block [ord::get_db_block]
  set name "${prefix}_[incr ::clock_buffers]"
  set buffer [odb::dbInst_create $block $master $name]
  set net [clock_net "${name}_out"]
  foreach item $cluster {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  place_at $buffer $cluster
  return [$buffer findITerm A]
}

# Split items by count into the given number of parts, each cut at the share of the
# longer side that leaves every part the same number of items, within one.
proc split_parts {items parts} {
  if {$parts <= 1 || [llength $items] < 2} { return [list $items] }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set left [expr {$parts / 2}]
  set cut [expr {int(round([llength $sorted] * $left / double($parts)))}]
  return [concat [split_parts [lrange $sorted 0 $cut-1] $left] \
    [split_parts [lrange $sorted $cut end] [expr {$parts - $left}]]]
}

proc span_of {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Clusters of even load
# A gate's registers are split into as few parts of equal count as max_count allows, and a
# part wider than max_span is halved again. A part of fewer than min_count registers then
# joins the nearest part of the same gate if the two stay within max_count and max_span.
proc even_clusters {items max_count max_span min_count} {
  set parts [expr {([llength $items] + $max_count - 1) / $max_count}]
  set clusters {}
  foreach part [split_parts $items $parts] {
    lappend clusters {*}[bisect $part $max_count $max_span]
  }
  return [merge_small $clusters $max_count $max_span $min_count]
}

proc merge_small {clusters max_count max_span min_count} {
  if {[llength $clusters] < 2} { return $clusters }
  set clusters [lsort -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $clusters]
  set small [lindex $clusters 0]
  if {[llength $small] >= $min_count} { return $clusters }
  lassign [centroid $small] x y
  set best -1
  set best_distance 0
  for {set index 1} {$index < [llength $clusters]} {incr index} {
    set other [lindex $clusters $index]
    set joined [concat $small $other]
    if {[llength $joined] > $max_count || [span_of $joined] > $max_span} { continue }
    lassign [centroid $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    return [concat [list $small] [merge_small [lrange $clusters 1 end] $max_count $max_span $min_count]]
  }
  set clusters [lreplace $clusters $best $best [concat $small [lindex $clusters $best]]]
  return [merge_small [lrange $clusters 1 end] $max_count $max_span $min_count]
}

# Give every cluster of a gate's registers after the first a copy of the gate, with the
# same enables. Returns the number of copies.
proc clone_gate {gate master max_count max_span min_count} {
  set block [ord::get_db_block]
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} { return 0 }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 0} { return 0 }
  set clusters [even_clusters [pin_items $loads] $max_count $max_span $min_count]
  $gate swapMaster $master
  $output setSigType CLOCK
  place_at $gate [lindex $clusters 0]
  set copies 0
  foreach cluster [lrange $clusters 1 end] {
    incr copies
    set copy [odb::dbInst_create $block $master "[$gate getName]_$copies"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [clock_net "[$gate getName]_${copies}_gclk"]
    [$copy findITerm GCLK] connect $net
    foreach item $cluster {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    place_at $copy $cluster
  }
  return $copies
}

# Build buffer levels from the bottom. Each entry of specs is {fanout master prefix}.
# Returns the buffers of each level, the lowest first.
proc build_trunk {pins source_net specs} {
  set levels {}
  foreach spec $specs {
    lassign $spec fanout master_name prefix
    set master [[ord::get_db] findMaster $master_name]
    set buffers {}
    foreach cluster [bisect [pin_items $pins] $fanout 1e12] {
      lappend buffers [[drive_cluster $cluster $master $prefix $source_net] getInst]
    }
    puts "clock: level $prefix, [llength $buffers] x $master_name"
    lappend levels $buffers
    set pins [lmap buffer $buffers {$buffer findITerm A}]
  }
  return $levels
}

# Split items into four by two median cuts, each across the longer side.
proc quarters {items} {
  set parts {}
  foreach half [halves $items] {
    lappend parts {*}[halves $half]
  }
  return $parts
}

proc halves {items} {
  if {[llength $items] < 2} { return [list $items] }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
}

# Tree from the top down: each node splits its pins into four parts by location and
# drives one buffer per part, down to leaves of at most leaf_count pins. The node's
# buffer sits at the centre of its parts, so no branch runs back across its parent's
# region. masters names the buffer of each depth, the root first. Buffers are recorded
# by depth in ::tree_levels. Returns the input pin of the node's buffer.
proc build_tree {items depth leaf_count masters source_net} {
  set master [[ord::get_db] findMaster [lindex $masters $depth]]
  if {[llength $items] <= $leaf_count || $depth == [llength $masters] - 1} {
    set input [drive_cluster $items $master "clktree$depth" $source_net]
  } else {
    set inputs {}
    foreach part [quarters $items] {
      if {[llength $part] == 0} { continue }
      lappend inputs [build_tree $part [expr {$depth + 1}] $leaf_count $masters $source_net]
    }
    set input [drive_cluster [pin_items $inputs] $master "clktree$depth" $source_net]
  }
  dict lappend ::tree_levels $depth [$input getInst]
  return $input
}

# One register or SRAM clock pin below an instance, following the first load down
proc first_sink {inst} {
  while {1} {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output in {"" NULL}} { return "" }
    set next ""
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      if {![regexp {^(BUF|ICG)} [[$load getMaster] getName]]} {
        return "[$load getName]/[[$iterm getMTerm] getName]"
      }
      if {$next eq ""} { set next $load }
    }
    if {$next eq ""} { return "" }
    set inst $next
  }
}

# Register and SRAM clock pins below an instance's output, through buffers and gates
proc subtree_sinks {inst} {
  set sinks {}
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set output ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output in {"" NULL}} { continue }
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        lappend pending $load
      } else {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Late arrival (ps) of a pin at one corner, the clock's rise at a rising-edge register
proc arrival_ps {pin_name corner} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk_core $corner]} { error "clock: no clk_core arrival at $pin_name" }
  return [expr {[dict get $times clk_core $corner] * 1e12}]
}

# The size tries update arrivals only part of the way, so every delay is found again
# before a measurement. A sink's entry in ::arrival_offsets for the corner is added to
# its arrival, so that the balance can aim at the arrivals that another estimate gives.
set ::arrival_offsets [dict create]

proc sink_arrivals {sinks corner} {
  sta::delays_invalid
  sta::worst_slack_cmd max
  set offsets [expr {[dict exists $::arrival_offsets $corner] ? [dict get $::arrival_offsets $corner] : {}}]
  set arrivals [dict create]
  foreach sink $sinks {
    set value [arrival_ps $sink $corner]
    if {[dict exists $offsets $sink]} {
      set value [expr {$value + [dict get $offsets $sink]}]
    }
    dict set arrivals $sink $value
  }
  return $arrivals
}

# The value the given share of the way through the sorted values
proc share_of {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# A new master drops the wire parasitics of the instance's nets. They are estimated
# again at once, before any delay is found with the nets bare.
proc swap_size {inst master} {
  $inst swapMaster $master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
}

# Sizes in the order of strength. Each is tried in SLVT and in LVT, which is slower and
# gives the balance finer steps.
set ::clock_ladder {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}

proc at_top {inst} {
  return [expr {[[$inst getMaster] getName] eq "[lindex $::clock_ladder end]_ASAP7_75t_SL"}]
}

# Mean arrival of the sinks below an instance. SRAM clock pins count sram_lead ps late,
# so that balancing leaves them that much ahead.
proc subtree_mean {inst arrivals} {
  global sram_lead
  set values {}
  foreach sink [subtree_sinks $inst] {
    if {![dict exists $arrivals $sink]} { continue }
    set value [dict get $arrivals $sink]
    if {[string match */clk $sink]} { set value [expr {$value + $sram_lead}] }
    lappend values $value
  }
  if {[llength $values] == 0} { return "" }
  return [mean $values]
}

# Arrival that the given share of the sinks below an instance reach
proc subtree_share {inst arrivals share} {
  set values {}
  foreach sink [subtree_sinks $inst] {
    if {[dict exists $arrivals $sink]} { lappend values [dict get $arrivals $sink] }
  }
  if {[llength $values] == 0} { return "" }
  return [share_of $values $share]
}

# Buffers driven by an instance's output
proc child_buffers {inst} {
  set children {}
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend children [$iterm getInst]
    }
  }
  return $children
}

# Size an instance so that the arrival at one of its loads moves by shift ps, as near as
# the sizes allow. Returns 1 if the size changed.
proc shift_size {inst shift corner} {
  set master [[$inst getMaster] getName]
  if {![regexp {^BUF\S+_ASAP7_75t_(SL|L)$} $master]} { return 0 }
  set probe ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set probe "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      break
    }
  }
  if {$probe eq ""} { return 0 }
  # The probe is one of the instance's own loads, which keeps each timing update small.
  # A size change also changes the slew passed down the subtree, which moves it further
  # in the same direction, so only two thirds of the shift is aimed for. The pin property
  # brings arrivals up to date as far as the pin, which the path iterator behind
  # arrival_ps does not. Its late arrival is the slow corner's.
  set probe [get_pins $probe]
  set shift [expr {$shift * 2.0 / 3.0}]
  set base [get_property $probe arrival_max_rise]
  set best $master
  set best_error [expr {abs($shift)}]
  foreach candidate [concat [lmap size $::clock_ladder {string cat $size _ASAP7_75t_SL}] \
                        [lmap size $::clock_ladder {string cat $size _ASAP7_75t_L}]] {
    swap_size $inst [[ord::get_db] findMaster $candidate]
    set error [expr {abs([get_property $probe arrival_max_rise] - $base - $shift)}]
    if {$error < $best_error - 0.5} {
      set best $candidate
      set best_error $error
    }
  }
  swap_size $inst [[ord::get_db] findMaster $best]
  return [expr {$best ne $master}]
}

# Siblings under each parent are sized so that the arrivals that the given share of their
# subtrees' registers reach (the 99th percentile) meet, at the mean of the siblings or at
# the latest one if that is already at the largest size. Siblings share their parent's
# arrival, so each comparison sees only the difference below the parent. Balanced by
# their mean arrivals, subtrees with a late tail were sized down with the rest, and that
# tail set the tree's insertion: on the placement of commit 54976bf the 99th
# percentile's balance left the tree stage at 322.7 ps at SS against 325.5 ps, and at
# 240.7 ps at FF against 246.1 ps. The gates and lifts below take up the mean offsets.
proc balance_siblings {parents corner {share 0.99} {tolerance 3} {rounds 3}} {
  global core_sinks
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [sink_arrivals $core_sinks $corner]
    set moved 0
    set worst 0
    foreach parent $parents {
      set children {}
      set means {}
      foreach child [child_buffers $parent] {
        set value [subtree_share $child $arrivals $share]
        if {$value eq ""} { continue }
        lappend children $child
        lappend means $value
      }
      if {[llength $children] < 2} { continue }
      set target [mean $means]
      foreach child $children value $means {
        if {[at_top $child] && $value > $target} { set target $value }
      }
      foreach child $children value $means {
        set offset [expr {$value - $target}]
        set worst [expr {max($worst, abs($offset))}]
        if {abs($offset) > $tolerance} {
          incr moved [shift_size $child [expr {-$offset}] $corner]
        }
      }
    }
    puts [format "clock: siblings under %d parents, largest offset %.1f ps, %d resized" \
      [llength $parents] $worst $moved]
    if {$moved == 0} { break }
  }
}

# The buffers in place of gates, for registers without one and for the SRAMs, are sized
# toward the median of the whole tree.
proc balance_stand_ins {insts corner {tolerance 3} {rounds 2} {aim ""} {lift_below ""}} {
  global core_sinks
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [sink_arrivals $core_sinks $corner]
    set target [expr {$aim eq "" ? [median [dict values $arrivals]] : $aim}]
    # A stand-in more than lift_below ps early gets a lift buffer ahead of it first,
    # since no size slows it that far, and a second one in a later round if it is still
    # that early. With one, four stand-ins stayed 7 ps below the tree's first percentile
    # at SS and set its skew.
    if {$lift_below ne ""} {
      set lifts 0
      foreach inst $insts {
        set value [subtree_mean $inst $arrivals]
        if {$value ne "" && $value < $target - $lift_below && [lift_count $inst] < 2} {
          add_lift $inst
          incr lifts
        }
      }
      puts "clock: $lifts stand-in buffers lifted"
      set arrivals [sink_arrivals $core_sinks $corner]
    }
    set moved 0
    foreach inst $insts {
      set value [subtree_mean $inst $arrivals]
      if {$value ne "" && abs($value - $target) > $tolerance} {
        incr moved [shift_size $inst [expr {$target - $value}] $corner]
      }
    }
    puts [format "clock: %d of %d stand-in buffers resized toward %.1f ps" $moved [llength $insts] $target]
    if {$moved == 0} { break }
  }
}

# Latest arrival of the sinks below an instance
proc subtree_latest {inst arrivals} {
  set latest ""
  foreach sink [subtree_sinks $inst] {
    if {![dict exists $arrivals $sink]} { continue }
    set value [dict get $arrivals $sink]
    if {$latest eq "" || $value > $latest} { set latest $value }
  }
  return $latest
}

# Leaf buffers are sized so that the latest register below each meets the median of
# those latest arrivals. The gate clones can then only be slowed toward that edge, and
# no clone is left late for want of a faster gate.
proc balance_leaves {leaves corner {tolerance 3} {rounds 2}} {
  global core_sinks
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [sink_arrivals $core_sinks $corner]
    set latest [dict create]
    foreach leaf $leaves {
      set value [subtree_latest $leaf $arrivals]
      if {$value ne ""} { dict set latest $leaf $value }
    }
    set target [median [dict values $latest]]
    set moved 0
    dict for {leaf value} $latest {
      if {abs($value - $target) > $tolerance} {
        incr moved [shift_size $leaf [expr {$target - $value}] $corner]
      }
    }
    puts [format "clock: %d of %d leaf buffers resized toward a latest arrival of %.1f ps" \
      $moved [llength $leaves] $target]
    if {$moved == 0} { break }
  }
}

# Clock gate sizes in the order of strength, each tried in SLVT and in LVT
set ::gate_ladder {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

# Registers on a gate clone's output and the first of them, by name
proc gate_loads {inst} {
  set pins {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# A buffer ahead of the clock pin of a gate clone or a stand-in lifts one that no size
# can slow enough. It sits between the leaf and the cell, so it drives one pin and tracks
# the trunk's buffers from corner to corner.
set ::gate_lifts [dict create]

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc add_lift {gate} {
  set block [ord::get_db_block]
  set clock_pin [clock_input $gate]
  set net [$clock_pin getNet]
  set name "[$gate getName]_lift[lift_count $gate]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] $name]
  set lift_net [clock_net "${name}_clk"]
  $clock_pin disconnect
  $clock_pin connect $lift_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $lift_net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  foreach lifted [list $net $lift_net] {
    est::estimate_parasitic_net [get_nets [$lifted getName]]
  }
  dict lappend ::gate_lifts $gate $buffer
}

proc lift_count {gate} {
  return [expr {[dict exists $::gate_lifts $gate] ? [llength [dict get $::gate_lifts $gate]] : 0}]
}

proc remove_lift {gate} {
  set buffer [lindex [dict get $::gate_lifts $gate] end]
  set net [[$buffer findITerm A] getNet]
  set lift_net [[$buffer findITerm Y] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  set clock_pin [clock_input $gate]
  $clock_pin disconnect
  $clock_pin connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $lift_net
  est::estimate_parasitic_net [get_nets [$net getName]]
  set rest [lrange [dict get $::gate_lifts $gate] 0 end-1]
  if {[llength $rest]} {
    dict set ::gate_lifts $gate $rest
  } else {
    dict unset ::gate_lifts $gate
  }
}

# Clock gate delays by size and load
# Each size is tried on up to three clones of every register count, and its delay to the
# first register against that of ICGx4 in SLVT is kept with the slew it gives there, both
# at SS. So is the delay of a lift buffer, over all the samples. Trying every size on
# every clone would take half a minute a clone, since each try brings arrivals up to date.
proc gate_delay_table {gates} {
  set reference [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  set candidates [concat [lmap size $::gate_ladder {string cat $size _ASAP7_75t_SL}] \
                    [lmap size $::gate_ladder {string cat $size _ASAP7_75t_L}]]
  set by_count [dict create]
  foreach gate $gates {
    dict lappend by_count [llength [gate_loads $gate]] $gate
  }
  set table [dict create]
  set lift_sum 0.0
  set lift_samples 0
  foreach count [lsort -integer [dict keys $by_count]] {
    if {$count == 0} { continue }
    set sums [dict create]
    set samples [lrange [dict get $by_count $count] 0 2]
    foreach gate $samples {
      set master [$gate getMaster]
      set probe [get_pins [lindex [gate_loads $gate] 0]]
      swap_size $gate $reference
      set base [get_property $probe arrival_max_rise]
      foreach candidate $candidates {
        swap_size $gate [[ord::get_db] findMaster $candidate]
        set delay [expr {[get_property $probe arrival_max_rise] - $base}]
        set slew [get_property $probe slew_max]
        if {[dict exists $sums $candidate]} {
          lassign [dict get $sums $candidate] delay_sum slew_max
          set delay [expr {$delay + $delay_sum}]
          set slew [expr {max($slew, $slew_max)}]
        }
        dict set sums $candidate [list $delay $slew]
      }
      swap_size $gate $reference
      add_lift $gate
      set lift_sum [expr {$lift_sum + [get_property $probe arrival_max_rise] - $base}]
      incr lift_samples
      remove_lift $gate
      swap_size $gate $master
    }
    dict for {candidate entry} $sums {
      lassign $entry delay slew
      dict set table $count $candidate [list [expr {$delay / [llength $samples]}] $slew]
    }
  }
  dict set table lift [expr {$lift_sum / $lift_samples}]
  return $table
}

# Every gate clone is sized, and lifted where a size is not enough, toward one arrival:
# the given share of the way through the tree's sorted arrivals when the first round
# starts. A size whose register clock pin slew at SS exceeded slew_limit in the table
# is never taken, since the smallest gates slow a clone of 16 registers mostly by slew.
# A given aim replaces the share. Returns the aim.
proc balance_gates {gates corner table share slew_limit {tolerance 2} {rounds 2} {aim ""}} {
  global core_sinks
  set lift [dict get $table lift]
  set counts [lsort -integer [lsearch -all -inline -not [dict keys $table] lift]]
  set target $aim
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [sink_arrivals $core_sinks $corner]
    if {$target eq ""} {
      set target [share_of [dict values $arrivals] $share]
    }
    set moved 0
    set worst 0
    foreach gate $gates {
      set value [subtree_mean $gate $arrivals]
      if {$value eq ""} { continue }
      set offset [expr {$value - $target}]
      set worst [expr {max($worst, abs($offset))}]
      if {abs($offset) <= $tolerance} { continue }
      set loads [llength [gate_loads $gate]]
      set count [lindex $counts end]
      foreach known $counts {
        if {$known >= $loads} { set count $known; break }
      }
      set sizes [dict get $table $count]
      set master [[$gate getMaster] getName]
      if {![dict exists $sizes $master]} { continue }
      set lifted [lift_count $gate]
      set now [expr {[lindex [dict get $sizes $master] 0] + $lifted * $lift}]
      # An LVT gate that adds delay at SS adds less at FF, and a lift costs a cell, so
      # each is taken only where it comes nearer by more than the gain.
      set best [list $master $lifted]
      set best_error [expr {abs($offset)}]
      foreach {lifts flavour gain} {0 SL 0.5 0 L 1.5 1 SL 2.0 1 L 3.0 2 SL 4.0 2 L 5.0 3 SL 6.0 3 L 7.0} {
        dict for {candidate entry} $sizes {
          lassign $entry delay slew
          if {![string match *_ASAP7_75t_$flavour $candidate] || $slew > $slew_limit} { continue }
          if {[gate_strength $candidate] < [gate_floor $gate]} { continue }
          set error [expr {abs($delay + $lifts * $lift - $now + $offset)}]
          if {$error < $best_error - $gain} {
            set best [list $candidate $lifts]
            set best_error $error
          }
        }
      }
      lassign $best choice lifts
      if {$choice ne $master} {
        swap_size $gate [[ord::get_db] findMaster $choice]
        # A weaker size that breaks the slew limit on this clone's own registers is
        # undone, and the present size becomes the clone's floor.
        if {[gate_strength $choice] < [gate_strength $master]
            && [gate_slew $gate] > $::gate_slew_limit} {
          swap_size $gate [[ord::get_db] findMaster $master]
          dict set ::gate_floors $gate [gate_strength $master]
          set choice $master
          set lifts $lifted
        }
      }
      while {[lift_count $gate] < $lifts} { add_lift $gate }
      while {[lift_count $gate] > $lifts} { remove_lift $gate }
      if {$choice ne $master || $lifts != $lifted} {
        incr moved
      }
    }
    set lifts 0
    dict for {gate buffers} $::gate_lifts { incr lifts [llength $buffers] }
    puts [format "clock: gate clones up to %.1f ps off %.1f ps, %d of %d changed, %d lift buffers" \
      $worst $target $moved [llength $gates] $lifts]
    if {$moved == 0} { break }
  }
  return $target
}

# Gate sizes from weakest to strongest, LVT below SLVT at each size
proc gate_strength {master} {
  regexp {^ICGx([0-9])_ASAP7_75t_(SL|L)$} $master -> size flavour
  return [expr {2 * $size + ($flavour eq "SL" ? 1 : 0)}]
}

# The weakest size that a clone may take, once its own registers' slew ruled out a weaker
set ::gate_floors [dict create]

proc gate_floor {gate} {
  return [expr {[dict exists $::gate_floors $gate] ? [dict get $::gate_floors $gate] : 0}]
}

# Largest clock pin slew at SS over a clone's registers. A register's entry in
# ::slew_offsets is added to its slew, so that the limit can be held against the slews
# that another estimate gives.
set ::slew_offsets [dict create]

proc gate_slew {gate} {
  set worst 0
  foreach name [gate_loads $gate] {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew eq ""} { continue }
    if {[dict exists $::slew_offsets $name]} {
      set slew [expr {$slew + [dict get $::slew_offsets $name]}]
    }
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

# Clock pin slew of every register of the clones under the present parasitics
proc load_slews {gates} {
  sta::delays_invalid
  sta::worst_slack_cmd max
  set slews [dict create]
  foreach gate $gates {
    foreach name [gate_loads $gate] {
      set slew [get_property [get_pins $name] slew_max]
      if {$slew ne ""} { dict set slews $name $slew }
    }
  }
  return $slews
}

# The size table's slew is measured at one register of a few clones, and clones of the
# same count that spread wider came out far above it: in run r19, ICGx1 clones of two to
# seven registers and ICGx2 LVT clones of twelve reached 61 to 70 ps at TT (sign-off's
# limit is 60 ps). Every clone whose registers exceed limit ps at SS is stepped up a size
# until they do not, and that size becomes its floor for later rounds. On r19's
# registers behind clones, the routed and extracted slew at TT was at most 0.834 times
# the global route's estimate at SS, and at most 0.964 times the placement estimate's:
# 72 ps at SS on the global route's estimate is the limit that keeps 60 ps at TT, and the
# tree stage, on placement estimates alone, steps the clearest cases at the same value
# ahead of the balance stage.
set ::gate_slew_limit 72

proc fix_gate_slews {gates limit} {
  sta::delays_invalid
  sta::worst_slack_cmd max
  set sizes [lsort -command {apply {{a b} {expr {[gate_strength $a] - [gate_strength $b]}}}} \
    [concat [lmap size $::gate_ladder {string cat $size _ASAP7_75t_SL}] \
       [lmap size $::gate_ladder {string cat $size _ASAP7_75t_L}]]]
  set fixed 0
  foreach gate $gates {
    if {[llength [gate_loads $gate]] == 0} { continue }
    while {[gate_slew $gate] > $limit} {
      set now [gate_strength [[$gate getMaster] getName]]
      set next ""
      foreach size $sizes {
        if {[gate_strength $size] > $now} { set next $size; break }
      }
      if {$next eq ""} { break }
      swap_size $gate [[ord::get_db] findMaster $next]
      dict set ::gate_floors $gate [gate_strength $next]
      incr fixed
    }
  }
  puts "clock: $fixed gate clone size steps for clock pin slew over $limit ps at SS"
  return $fixed
}

# Delay buffers ahead of the registers that a net feeds directly, until their latest
# arrival is within half a buffer's delay of the aim, by default the median of the tree.
# One buffer more would put it that much past the aim, where it came to set the latest
# arrival of the tree.
# The first batch assumes 35 ps a buffer, and each later one uses the delay measured in
# the batch before.
proc delay_branch {net corner {aim ""}} {
  global core_sinks
  # SLVT, like the trunk, so that the branch keeps its place in the tree at every corner
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { continue }
    lappend registers $iterm
  }
  if {[llength $registers] == 0} { return }
  set names [lmap iterm $registers {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]

  # The registers lie up to about 120 um apart, and one BUFx2 driving them all gave
  # 107 ps of clock pin slew at TT. Each cluster gets a buffer of its own below the chain.
  set cluster_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
  set inputs {}
  foreach cluster [bisect [pin_items $registers] 12 [ord::microns_to_dbu 30]] {
    lappend inputs [drive_cluster $cluster $cluster_master clkbranch $net]
  }
  set registers $inputs
  estimate_parasitics -placement
  set target [expr {$aim eq "" ? [median [dict values [sink_arrivals $core_sinks $corner]]] : $aim}]
  set now [tcl::mathfunc::max {*}[dict values [sink_arrivals $names $corner]]]
  puts [format "clock: early branch latest at %.1f ps, aim %.1f ps" $now $target]
  set step_delay 35.0
  set added 0
  while {$now < $target - max(5.0, $step_delay / 2) && $added < 30} {
    set count [expr {max(1, int(($target - $now) / $step_delay))}]
    for {set index 0} {$index < $count} {incr index} {
      # Each buffer goes in below the last one.
      drive_cluster [pin_items $registers] $master clkdelay [[lindex $registers 0] getNet]
    }
    incr added $count
    estimate_parasitics -placement
    set before $now
    set now [tcl::mathfunc::max {*}[dict values [sink_arrivals $names $corner]]]
    set step_delay [expr {max(5.0, ($now - $before) / $count)}]
  }
  puts [format "clock: %d delay buffers ahead of %d registers, latest at %.1f ps" $added [llength $names] $now]

  # The chain stops with its latest register near the aim, and each cluster's buffer is
  # then sized toward the aim.
  balance_branch [lmap input $inputs {$input getInst}] $corner $target
}

# The branch's cluster buffers all hang on the last buffer of the delay chain, so each
# larger size also slows its siblings, and sized in one round they can all overshoot
# (19 ps past the aim at SS with five clusters on the placement of commit 54976bf). Sizes
# that leave the branch more than 5 ps late are taken back.
proc balance_branch {insts corner aim} {
  global core_sinks
  set masters [lmap inst $insts {$inst getMaster}]
  balance_stand_ins $insts $corner 3 2 $aim
  set sinks [concat {*}[lmap inst $insts {subtree_sinks $inst}]]
  set latest [branch_latest $sinks $corner]
  if {$latest > $aim + 5.0} {
    foreach inst $insts master $masters {
      swap_size $inst $master
    }
    set undone $latest
    set latest [branch_latest $sinks $corner]
    puts [format "clock: early branch sizes taken back, latest %.1f ps, then %.1f ps" $undone $latest]
  }
}

proc branch_latest {sinks corner} {
  set arrivals [sink_arrivals $sinks $corner]
  return [tcl::mathfunc::max {*}[dict values $arrivals]]
}

# Insertion and spread of the core clock's registers and SRAMs at both corners
proc tree_report {label} {
  global core_sinks flow_corners
  foreach corner $flow_corners {
    set values [lsort -real [dict values [sink_arrivals $core_sinks $corner]]]
    set count [llength $values]
    set percentiles [lmap share {0.01 0.05 0.5 0.95 0.99} {
      format %.1f [lindex $values [expr {int($share * ($count - 1))}]]
    }]
    puts [format "clock %s: %s insertion %.1f to %.1f ps, spread %.1f ps over %d sinks, percentiles 1/5/50/95/99 %s" \
      $label $corner [lindex $values 0] [lindex $values end] \
      [expr {[lindex $values end] - [lindex $values 0]}] $count [join $percentiles /]]
  }
}

# The earliest and latest sinks at one corner, with the buffer or gate that drives each
proc tree_extremes {corner {count 5}} {
  global core_sinks
  set block [ord::get_db_block]
  set sorted [lsort -real -stride 2 -index 1 [sink_arrivals $core_sinks $corner]]
  set pairs [concat [lrange $sorted 0 [expr {2 * $count - 1}]] [lrange $sorted end-[expr {2 * $count - 1}] end]]
  foreach {sink value} $pairs {
    set split [string last / $sink]
    set inst [$block findInst [string range $sink 0 [expr {$split - 1}]]]
    set driver_name "-"
    if {$inst ne "NULL"} {
      set driver [[[$inst findITerm [string range $sink [expr {$split + 1}] end]] getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        set driver_name "[[$driver getInst] getName] [[[$driver getInst] getMaster] getName]"
      }
    }
    puts [format "clock extreme: %s %.1f ps %s, driven by %s" $corner $value $sink $driver_name]
  }
}

# Parts of the core tree in a database written by the tree stage, found by name: the
# levels of the trunk, the gate clones below it, the stand-ins, the early branch's
# cluster buffers and the lift buffers of each clone or stand-in
proc recover_tree {} {
  global core_sinks
  set block [ord::get_db_block]
  set levels [dict create]
  set stand_ins {}
  set branch {}
  set lifts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(.*)_lift([0-9]+)$} $name -> owner index]} {
      lappend lifts [list $owner $index $inst]
    } elseif {[regexp {^clktree([0-9]+)_[0-9]+$} $name -> level]} {
      dict lappend levels $level $inst
    } elseif {[regexp {^clk(reg|sram)_[0-9]+$} $name]} {
      lappend stand_ins $inst
    } elseif {[regexp {^clkbranch_[0-9]+$} $name]} {
      lappend branch $inst
    }
  }
  if {[dict size $levels] == 0} { error "clock: no trunk buffers in the database" }

  set ::gate_lifts [dict create]
  foreach entry [lsort -integer -index 1 $lifts] {
    lassign $entry owner index buffer
    set owner_inst [$block findInst $owner]
    if {$owner_inst eq "NULL"} { error "clock: lift buffer [$buffer getName] has no owner" }
    dict lappend ::gate_lifts $owner_inst $buffer
  }

  # Clones are the gates below the trunk's root, through leaves and lift buffers.
  set root [lindex [dict get $levels 0] 0]
  set gates {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set output [[$current findITerm Y] getNet]
    if {$output eq "NULL"} { continue }
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match ICG* $master]} {
        lappend gates $load
      } elseif {[string match BUF* $master]} {
        lappend pending $load
      }
    }
  }

  set port_buffer [$block findInst clkport_0]
  set early [$block findInst clkearly]
  if {$port_buffer eq "NULL" || $early eq "NULL"} { error "clock: no port line or early branch" }
  set core_sinks [concat [subtree_sinks $port_buffer] [subtree_sinks $early]]
  set depth [tcl::mathfunc::max {*}[dict keys $levels]]
  return [dict create levels $levels depth $depth gates $gates stand_ins $stand_ins branch $branch]
}
