# Scan enable in the layout flow

# Free scan_en, which the functional mode holds at 0. The optimizer would
# otherwise take the scan inputs for unused and move loads between registers
# that differ only there, which breaks the chains.
unset_case_analysis [get_ports scan_en]
