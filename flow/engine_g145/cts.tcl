# CLOCK GATES
# tree.tcl makes every clock gate and gate copy an ICGx4 RVT, and the tree builder then sizes the gates by
# load: each drives one leaf buffer of 32 registers or fewer, yet all 332 came out as ICGx8DC SLVT (engine
# run 2 of the grade). Its clock pin has 6.39 fF against the x4's 2.19 fF, and its internal energy is about
# twice the x4's. At sign-off's TT the 332 gates drew 1.84 mW of internal power, and the clock nets that
# feed them carry 1.4 pF more. They go back to the x4 here, before cts.tcl balances the branches, and keep
# it (dont_touch). On run 2's placement and tile that gave 243.19 mW against 244.91 (engine run 5).
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gate_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    lappend gate_names [$inst getName]
  }
}
if {[llength $gate_names]} {
  set_dont_touch [get_cells $gate_names]
}
puts "cts: [llength $gate_names] clock gates back to [$gate_master getName]"

# The 1.35 GHz top's steps after the tree
source [file join [file dirname [info script]] .. engine cts.tcl]
