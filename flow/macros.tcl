# The macro of a bank and macro column, by either naming of the line buffer
# (u_sram_b0_m1 or gen_column[1].u_bank0).
proc find_macro {bank column} {
  set found {}
  foreach inst [macros] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {u_sram_b(\d)_m(\d)\.u_macro$} $name -> b m] ||
        [regexp {gen_column\[(\d)\]\.u_bank(\d)\.u_macro$} $name -> m b]} {
      if {$b == $bank && $m == $column} {
        lappend found $inst
      }
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros for bank $bank, column $column"
  }
  return [lindex $found 0]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend found $inst
    }
  }
  return $found
}
