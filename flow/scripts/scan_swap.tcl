# SCAN FLOP SWAP
# Synthesis maps every flop to DFFHQN, which has the same drive strengths as
# the SDFH scan flop. Each one is rebuilt as SDFH under its own name, with
# scan_en on SE. SI stays open until the chains are stitched after the first
# global placement. This is done on the database because the stock scan
# replacement stops on this platform.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "The netlist has no scan_en net."
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "No scan flop SDFH${drive}_ASAP7_75t_$vt for $master_name."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 923 "Swapped $swapped flops for scan flops."
