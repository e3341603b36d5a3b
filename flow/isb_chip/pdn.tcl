# isb_chip power grid
#
# A TopMetal1/TopMetal2 core ring in the gap between isb_core and the pads, fed by the
# VDD and VSS pads, TopMetal2 straps across isb_core that land on its TopMetal1 supply
# pins, and Metal1 rails for the antenna diodes' rows.

# core ring, VDD outside VSS
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 4.5
source $::env(CHIP_FLOW_DIR)/diode_rows.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Every pad cell carries vdd and vss, so the ring is joined to all of them. The VSS
# stubs cross the outer VDD ring on TopMetal2 and stop some VDD straps short of the
# ring, so those straps are fed only through isb_core's TopMetal1 pins.
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_ring -grid chip -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads

# straps across isb_core
add_pdn_stripe -grid chip -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 30.0 -spacing 5.0 \
    -extend_to_core_ring
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

# diode rails, joined where they pass under the TopMetal1 sides of the ring
add_pdn_stripe -grid chip -layer Metal1 -width 0.44 -followpins -allow_out_of_core
add_pdn_connect -grid chip -layers {Metal1 TopMetal1}

# isb_core's TopMetal1 pins
define_pdn_grid -name core_block -macro -instances u_core -voltage_domains CORE
add_pdn_connect -grid core_block -layers {TopMetal1 TopMetal2}
