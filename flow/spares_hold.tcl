# Legalized once, the spare cells stay where they are, so that a later
# change finds its clusters as the plan placed them.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}
