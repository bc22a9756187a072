# TEST CONTROL NETS
# Case analysis holds test_mode and scan_en constant in functional mode, and the resizer neither
# buffers a port under case analysis nor repairs a constant net, while scan_en reaches every scan
# flop and clock gate. The hold is lifted in the placement sessions that buffer ports and repair
# nets, so that both nets get their buffer trees; later stages read the constraints again.
unset_case_analysis [get_ports {test_mode scan_en}]
