# SCAN FLOP SWAP
# Each plain flop takes its scan twin of the same drive and threshold (DFFHQNxN to
# SDFHxN), with its scan enable on the scan_en port. Scan inputs stay open until the
# chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 121 "No scan twin for $master_name"
  }

  # The scan twin has two pins more, which swapMaster refuses, so the flop is built anew
  # under its own name with the same connections.
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# Flops without a scan twin would break a chain.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    utl::error FLW 123 "[$inst getName] is a $master_name, which has no scan twin"
  }
}
utl::info FLW 124 "Swapped $swapped flops to scan flops"
