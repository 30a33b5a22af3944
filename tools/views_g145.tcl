# Sourced by the grade's view sessions (VIEW_TIMER_TCL, from tools/flow.mk) before write_timing_model.
# laypnr times the inputs of a gate that carry one signal as switching together by default, which sign-off's
# timer does not: on tile_g145 run 8 that put 4.6 ps on the AO33x2 _31910_ (B1 fall, report_dcalc "Inputs
# that switch together") in the setup arc of rst_n. 0 times them one by one.
set_joint_inputs 0
