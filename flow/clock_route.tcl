# non-default rule of the clock trunks
# Trunk wires get twice the spacing, so that they need no detour around
# their neighbours, and keep the default width on every layer. A wire of
# twice the minimum width is illegal on M5 (M5.W.3 of the kit's deck, and
# the width table of 0.024 um then 0.12 um), and M6 and M7 allow 0.032 um
# and then 0.16 um only. The default width also keeps the resistance that
# the tree's wire estimate assumes on M5.
set tech [ord::get_db_tech]
set tech_dbu [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach name {M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {double([$layer getWidth]) / $tech_dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $tech_dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

# Every clock net that drives no register is a trunk net. Leaf nets keep
# the default rule, since they are short and many.
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE" &&
        [regexp {^(SDF|DFF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock trunk nets with the non-default rule: $trunk_nets"
