# A copy of the final database with one spare input taken off its tie, which the spare check must reject.
# A spare that an ECO uses (SPARES_USED) is left alone, since the check holds it to other rules.
read_db $::env(CHECK_SOURCE_DB)
set used {}
if { [info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne "" } {
  set in [open $::env(SPARES_USED)]
  set used [lmap line [split [read $in] "\n"] {lindex $line 0}]
  close $in
}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_*_nand_* [$inst getName]] && [$inst getName] ni $used } {
    $inst setDoNotTouch 0
    set iterm [$inst findITerm A]
    $iterm disconnect
    puts "[$inst getName]/A untied"
    break
  }
}
write_db $::env(CHECK_BAD_DB)
