# Scan flops before placement: every DFFHQN and DFFLQN becomes its SDFH or
# SDFL twin, with SE on scan_en. The twins have two more pins, so odb cannot
# swap the master in place; each flop is rebuilt under its own name. SI is tied
# to the flop's own QN until the chains are stitched, which keeps one short net
# per flop, much like a chain. The reset synchronizers' DFFASRHQN flops have no
# twin and stay off the chains.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 1 "scan_en has no net in $design"
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge strength vt]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${strength}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 2 "[$master getName] has no scan twin"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {[dict exists $nets QN]} {
    [$scan_flop findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}

set left [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
utl::info FLW 3 "Scan: $swapped flops swapped to their scan twins, $left flops without a twin left as they are."
