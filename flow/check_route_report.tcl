# The ECO route stage's reading of the router's report (violation_sources in flow/held_wires.tcl),
# seen on two reports written for it in tests/cases/flow: one whose violations name held clock nets,
# supply nets and cells alone, which the stage lets pass to sign-off, and one with a signal net
# among the sources, which must stop it. Run on the base revision, whose nets the reports name.
source flow/held_wires.tcl
read_db $::env(ROUTE_ODB)
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "CLOCK"} {
    dict set held [$net getName] 1
  }
}
set failures 0
foreach {case want} {route_report_held {0 2} route_report_signal {1 1}} {
  set channel [open tests/cases/flow/$case.rpt]
  set text [read $channel]
  close $channel
  lassign [violation_sources $block $text $held] signal others kinds
  set verdict [expr {[list $signal $others] eq $want ? "as expected" : "WRONG"}]
  puts "check_route_report: $case: $signal at signal nets, $others at held nets alone ($kinds): $verdict"
  if {$verdict ne "as expected"} {
    incr failures
  }
}
if {$failures} {
  puts "check_route_report: FAIL"
  exit 1
}
puts "check_route_report: PASS, the report with a signal net is counted as one that stops the stage"
