# SCAN FLOP SWAP
# Every plain flop becomes the mux-scan flop of the same edge, drive and flavour. odb can't
# swap masters with different pins, so each flop is rebuilt under its own name on its own
# nets. SE goes to the scan enable port, SI stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: no net $::env(SCAN_ENABLE_PORT)"
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} $master_name -> edge drive flavour]} {
    if {[$master isSequential]} {
      lappend left "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan_swap.tcl: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates and macros are sequential too. Anything else left plain stays out of the chains.
set plain {}
foreach item $left {
  if {![regexp {\((ICG|fake)} $item]} {
    lappend plain $item
  }
}
puts "Scan flops swapped: $swapped"
puts "Sequential cells left without scan: [llength $plain]"
foreach item $plain {
  puts "  $item"
}
