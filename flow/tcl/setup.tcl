# RELEASED MACROS
# The memory release admits these shapes only. The 256-word 1R1W register
# file was withdrawn, and no other fakeregfile or fakeram shape is released.
set released_macros {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64}
set hardened_blocks {mre_slice}

set refused {}
foreach lef $::env(ADDITIONAL_LEFS) {
  set name [file rootname [file tail $lef]]
  if {[regexp {^fake} $name] && $name ni $released_macros} {
    lappend refused "LEF $lef"
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {$name ni $released_macros && $name ni $hardened_blocks} {
    lappend refused "[$inst getName] ($name)"
  }
}
if {[llength $refused]} {
  utl::error FLW 801 "Not a released macro shape: [join $refused {, }]"
}
