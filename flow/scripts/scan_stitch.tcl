# SCAN STITCH
# Chains are stitched by location once the cells have a first global placement. Each
# clock domain gets its own chains, in proportion to its flops. A domain's flops are cut
# into vertical strips, one for each chain, and each strip is walked north along its
# west half and back south along its east half, so a chain starts and ends near the
# scan pins on the south edge. The scan flops have only QN, so the chains invert.
set block [ord::get_db_block]
set chain_count [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 4}]

set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { incr placed }
}
if {$placed == 0} {
  global_placement -density $::env(PLACE_DENSITY) -skip_initial_place
}

# CLOCK DOMAINS
# A flop's domain is the port its clock comes from, through clock gates and buffers.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    utl::error FLW 131 "No clock source found for scan flop [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $source [list $x $y $inst]
}
if {[dict size $domains] == 0} {
  utl::error FLW 132 "No scan flops to stitch"
}
if {[dict size $domains] > $chain_count} {
  utl::error FLW 133 "[dict size $domains] clock domains need more than $chain_count chains"
}

# CHAINS PER DOMAIN
set total 0
dict for {source flops} $domains { incr total [llength $flops] }
set shares {}
set given 0
dict for {source flops} $domains {
  set share [expr {max(1, int(floor($chain_count * [llength $flops] / double($total))))}]
  dict set shares $source $share
  incr given $share
}
while {$given < $chain_count} {
  set largest ""
  dict for {source share} $shares {
    set load [expr {[llength [dict get $domains $source]] / double($share)}]
    if {$largest eq "" || $load > $most} { set largest $source; set most $load }
  }
  dict incr shares $largest
  incr given
}

# ORDER
set chains {}
foreach source [lsort [dict keys $domains]] {
  set flops [lsort -integer -index 0 [dict get $domains $source]]
  set strips [dict get $shares $source]
  set size [expr {int(ceil([llength $flops] / double($strips)))}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set half [expr {[llength $members] / 2}]
    set north [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set chain [lmap entry [concat $north $south] { lindex $entry 2 }]

    # A chain must not end on the first stage of a synchronizer.
    if {[string match *first_stage* [[lindex $chain end] getName]] && [llength $chain] > 1} {
      set chain [linsert [lrange $chain 0 end-2] end [lindex $chain end] [lindex $chain end-1]]
    }
    lappend chains [list $source $chain]
  }
}

# STITCH
proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
    $output connect $net
  }
  return $net
}

set index 0
foreach entry $chains {
  lassign $entry source chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 134 "Port scan_in\[$index\] or scan_out\[$index\] is missing"
  }

  set previous [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # The port was tied low in the RTL. It moves to the output of the last flop, and the
  # tie cell goes once it drives nothing else.
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  set loads 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $old_net
  }
  utl::info FLW 135 "Chain $index on $source: [llength $chain] flops"
  incr index
}
