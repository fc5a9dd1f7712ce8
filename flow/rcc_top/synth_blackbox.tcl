# Slice black box without parameters

# slang hands the black box the slice's generate variables as parameters,
# which OpenROAD's netlist reader rejects, so they are dropped from the
# slice instances
set listing [tee -q -s result.string dump =rcc_slice]
foreach line [split $listing "\n"] {
  if {[regexp {^\s+parameter \\(\S+)} $line -> name]} {
    setparam -unset $name t:rcc_slice
  }
}
