# SCAN SWAP
if {$::env(SCAN_INSERT)} {
  if {![file exists flow/scan_swap.tcl]} {
    error "SCAN_INSERT is 1 but flow/scan_swap.tcl is missing"
  }
  source flow/scan_swap.tcl
}
