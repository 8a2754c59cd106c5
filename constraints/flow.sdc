# Didim-PBR constraints for the layout flow

source constraints/func.sdc

# Leave scan_en free so that shift paths are timed and repaired with the functional ones.
unset_case_analysis [get_ports scan_en]
