# ============================================================================
# scan_swap.tcl : scan flops in place of functional flops
# ============================================================================

source flow/$::env(DESIGN).tcl

set out $::env(OUT)
read_db -hier $out/1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------

# DFFHQN and DFFLQN keep their QN polarity in SDFH and SDFL. DFFHQx4 and
# DFFLQx4 drive Q, so their twin gets an inverter on QN.
set twins {
  {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} SDFHx  0
  {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} SDFLx  0
  {^DFFHQx(4)_ASAP7_75t_(R|L|SL)$}      SDFHx  1
  {^DFFLQx(4)_ASAP7_75t_(R|L|SL)$}      SDFLx  1
}

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------

source flow/synchronizers.tcl
set synchronizer_stages [synchronizer_stages $block $first_stage_register]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped   0
set inverted  0
set unswapped {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name] || [dict exists $synchronizer_stages [$inst getName]]} {
    continue
  }

  set twin ""
  foreach {pattern family invert} $twins {
    if {[regexp $pattern $master_name -> drive flavour]} {
      set twin [$db findMaster ${family}${drive}_ASAP7_75t_${flavour}]
      break
    }
  }
  if {$twin eq "" || $twin eq "NULL"} {
    lappend unswapped "[$inst getName] ($master_name)"
    continue
  }

  set name     [$inst getName]
  set module   [$inst getModule]
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set clock    [[$inst findITerm CLK] getNet]
  set data     [[$inst findITerm D] getNet]
  set output   [expr {$invert ? [[$inst findITerm Q] getNet] : [[$inst findITerm QN] getNet]}]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name 0 $module]
  $scan setOrient $orient
  $scan setLocation [lindex $location 0] [lindex $location 1]
  $scan setPlacementStatus PLACED
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D]   connect $data
  [$scan findITerm SE]  connect $scan_enable

  if {$invert} {
    set inverter_master [$db findMaster INVx2_ASAP7_75t_[regsub {^.*_75t_} [$twin getName] {}]]
    set qn [odb::dbNet_create $block ${name}_qn]
    set inverter [odb::dbInst_create $block $inverter_master ${name}_qinv 0 $module]
    $inverter setLocation [lindex $location 0] [lindex $location 1]
    $inverter setPlacementStatus PLACED
    [$scan findITerm QN]    connect $qn
    [$inverter findITerm A] connect $qn
    [$inverter findITerm Y] connect $output
    [$scan findITerm SI]    connect $qn
    incr inverted
  } else {
    [$scan findITerm QN] connect $output
    # Each flop shifts its own output until the chains are stitched
    [$scan findITerm SI] connect $output
  }
  incr swapped
}

puts "scan swap: $swapped flops swapped ($inverted with an output inverter),\
 [dict size $synchronizer_stages] synchronizer stages kept"
foreach name [lsort [dict keys $synchronizer_stages]] {
  puts "  kept $name"
}
if {[llength $unswapped] > 0} {
  puts "flops without a scan twin:"
  foreach entry $unswapped {
    puts "  $entry"
  }
  error "[llength $unswapped] functional flops have no scan twin"
}

global_connect
write_db  $out/1_scan.odb
write_def $out/1_scan.def
