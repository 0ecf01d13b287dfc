# ==============================================================================
# flow.sdc : layout constraints of fuzhou_mmse, both modes at once
# ==============================================================================

source constraints/func.sdc

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Layout repairs hold on the shift paths too, which the functional case
# analysis hides, so scan_en is left free. Shift hold is the same at any
# period, and its setup is easy at the functional one.
unset_case_analysis [get_ports scan_en]

# scan_en itself is constant in both modes that sign-off times, so its own
# paths to the scan and clock gate enables are never checked there
set_false_path -from [get_ports scan_en]
