read_db $::env(EQ_DATABASE)

# fill, taps and decaps have no function and no timing view
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(EQ_NETLIST)
