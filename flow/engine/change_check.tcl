# The change's check: the spliced DEF read with every net regular, so that the router's rule check sees
# the rerouted nets against their held neighbours as sign-off's routing check does, over the box of every
# cell that a rerouted net reaches. scripts/change_route.py counts the violations that name a rerouted net.

foreach lef $::env(CHANGE_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set file [open $::env(CHANGE_TOUCHED)]
set names [split [string trim [read $file]] \n]
close $file
set x0 ""
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "change check: no net $name"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
if {$x0 eq ""} {
  error "change check: the rerouted nets reach no cell"
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "change check: box $area"
drt::check_drc -box $area -output_file $::env(CHECK_OUT)
puts "change check: done"
