# The stock step after detailed placement repairs setup with every cell of
# the libraries. On engine run 28 it put 1,426 INVxp33, 510 INVxp67 and
# 963 delay cells on setup paths, and one INVxp33 on a scan enable leaf
# gave nine SE pins 390 ps of slew at SS against 320.
set_dont_use $::env(DONT_USE_CELLS)

# Fewer, larger repeaters on the long wires: without the two smallest
# buffers and inverters this step put 18,087 buffers where it put 21,178
# on the placement of engine run 32, for the same slack.
set_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* INVx1_ASAP7_75t_* INVx2_ASAP7_75t_*}

# The scan enable tree is held here and released before the clock tree
# (tree.tcl); the repair of slew and load after the tree takes it with
# scan_en free (cts.tcl). On engine run 29 this step rebuffered a leaf of
# it, and 40 SE pins saw 354 ps of slew at SS.
set_dont_touch [get_nets {scan_en scan_en_*}]
