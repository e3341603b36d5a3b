# isb_core, functional constraints for the flow
#
# The flow leaves scan_en free, so that the scan paths get hold repair and scan_en its
# buffer tree. Sign-off holds it at 0 in func and at 1 in shift.
source $::env(CORE_FLOW_DIR)/func.sdc
unset_case_analysis [get_ports scan_en]

# scan enable, 0 to 20% of core_clk at the pins, carried through its pad
set_input_delay -clock core_clk -max 2.89 [get_ports scan_en]
set_input_delay -clock core_clk -min -0.02 [get_ports scan_en]
