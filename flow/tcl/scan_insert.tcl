# SCAN FLIP-FLOPS
# Every flip-flop but a synchronizer's is swapped for its scan twin in
# place. SDFH has the pins of DFFHQN plus SE and SI, and QN only, so the
# chains invert from one stage to the next. SI stays open until the chains
# are stitched after global placement. OpenROAD's scan_replace crashes on
# this platform, which is why the swap is done in the database.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Two-flop synchronizers keep plain flip-flops: both stages of every
# instance of mre_sync, found by its first stage (meta).
set synchronizer_stages {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*/)?meta\$_DFF} [$inst getName] -> path]} {
    lappend synchronizer_stages [$inst getName]
    foreach second [$block getInsts] {
      if {[string match "${path}q\$_DFF*" [$second getName]]} {
        lappend synchronizer_stages [$second getName]
      }
    }
  }
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {$name in $synchronizer_stages} {
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
utl::info FLW 803 "Scan flip-flops: $swapped swapped, [llength $synchronizer_stages] synchronizer stages kept plain."
