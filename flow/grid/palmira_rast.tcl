source flow/common.tcl

open_stage 3_scan_swap

# SUPPLY NETS
# The SRAMs' array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 carries the supply pins. The rails reach TopMetal1 by stacks
# between the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 15.0
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 15.0
# Each rail joins a stripe by a stack of vias four cuts wide. Stacks as
# wide as the stripe took ten Metal2 and ten Metal4 tracks out of every
# 30 um under the stripes, and the west region's densest logic overflowed
# there (trial fp-a). Sign-off's drop analysis puts at most 43 uA on one
# stack at 160 MHz (trial fp-j), 11 uA a cut, within the technology LEF's
# limit of 0.4 for Via1 to Via4 whether it counts per cut (mA) or per
# square micron of cut (14 uA a cut).
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMS
# The SRAM supply pins run upright on Metal4. Metal5 stripes cross them and
# are joined up to TopMetal1.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -orient {R0 MX} \
  -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The upright queue SRAM's pins run across on Metal4, under the core grid's
# TopMetal1 stripes, which join them by stacked vias.
define_pdn_grid -name sram_upright -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -orient {R90} \
  -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid sram_upright -layers {Metal4 TopMetal1}

# TILES
# A tile's supply pins are its Metal5 stripes, fed from TopMetal1 above.
define_pdn_grid -name tile -macro -cells raster_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

pdngen
check_supply_pins
check_grid 1

# MACRO SUPPLY PORTS
# Each supply port of an SRAM must hold a via of the grid. The grid does not
# reach a port that no stripe crosses, such as one beside a stripe of the
# other net, and the checks above pass such a port, since the macro joins
# its ports inside.
set port_vias {}
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        set via_box [$sbox getBox]
        dict lappend port_vias [$net getName] [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]]
      }
    }
  }
}
set bare {}
set ports 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set vias [expr {[dict exists $port_vias [$net getName]] ? [dict get $port_vias [$net getName]] : {}}]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      incr ports
      set joined 0
      foreach via $vias {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend bare [format "%s/%s (%.2f %.2f)" [$inst getName] [[$iterm getMTerm] getName] \
          [microns [$box xMin]] [microns [$box yMin]]]
      }
    }
  }
}
if {[llength $bare] > 0} {
  error "grid: [llength $bare] of $ports SRAM supply ports hold no via: [lrange $bare 0 9]"
}
puts "grid: every one of $ports SRAM supply ports holds a via"

report_stage
save_stage
