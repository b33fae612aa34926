source $::env(NLS_FLOW)nls_util.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value [nls_keepout] { expr {round($value * $dbu)} }] keepout_x1 keepout_y1 keepout_x2 keepout_y2

# PLL keep-out: rows end at its east boundary
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box xMin] >= $keepout_x2} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [expr {[$box xMin] + $site_width * int(ceil(double($keepout_x2 - [$box xMin]) / $site_width))}]
  set sites [expr {([$box xMax] - $start) / $site_width}]
  lassign [$row getOrigin] origin_x origin_y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start $origin_y $orient HORIZONTAL $sites $site_width
  }
  incr cut
}

# no cells and no wires below M6 there
odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}
puts [format "floorplan: keep-out %.2f %.2f %.2f %.2f um, %d rows cut" \
  [expr {double($keepout_x1) / $dbu}] [expr {double($keepout_y1) / $dbu}] \
  [expr {double($keepout_x2) / $dbu}] [expr {double($keepout_y2) / $dbu}] $cut]

# scan flops
# Every plain flop but the synchronizer stages becomes the SDFH of the same
# drive, under the same name. The pin lists differ, so swapMaster refuses the
# pair and each flop is built anew. Scan inputs stay open until the chains are
# stitched after placement.
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}
set swapped 0
foreach inst [$block getInsts] {
  set twin [nls_scan_twin [$inst getMaster]]
  if {$twin eq "" || [nls_is_synchronizer $inst]} {
    continue
  }
  set name [$inst getName]
  set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}
puts "floorplan: $swapped flops swapped for scan flops"

# exceptions that named the old flops went with them
read_sdc $::env(NLS_FLOW)nls_flow.sdc
