[tasks]
frame_check order rtl first
frame_room room rtl first
frame_actions actions rtl first
lane_a lane_a rtl first
frame_check_real real rtl first
port_wait order rtl wait
release_1_1 order control first
release_1_1_actions actions control first
check_before_commit order hazard first
lane_a_release_1_1 lane_a control first
lane_a_check_late lane_a late first
lane_a_request_lost lane_a lost first

[options]
wait: mode cover
~wait: mode bmc
room: multiclock on
frame_check: depth 28
frame_room: depth 70
frame_actions: depth 28
lane_a: depth 48
frame_check_real: depth 24
port_wait: depth 40
release_1_1: depth 16
release_1_1_actions: depth 16
check_before_commit: depth 18
lane_a_release_1_1: depth 16
lane_a_check_late: depth 12
lane_a_request_lost: depth 12

[engines]
wait: smtbmc yices
first: abc bmc3

[script]
order: read_verilog -formal -DORDER cells.v ghost.v harness.v
actions: read_verilog -formal -DACTIONS cells.v ghost.v harness.v
real: read_verilog -formal -DORDER -DREAL_LANE_A cells.v ghost.v harness.v
lane_a: read_verilog -formal -DLANE_A cells.v ghost.v harness.v
room: read_verilog -formal -DROOM -DGATED_CLOCKS cells.v ghost.v harness.v
read_slang --ignore-assertions --top ssp_frame_assembly ssp_pkg.sv ssp_frame_assembly.sv ssp_clock_gate.sv bind.sv
hierarchy -top frame_check
~room: cutpoint -blackbox
prep -flatten -top frame_check
lost: chformal -assert -remove frame_check/u_lane_a_rules.* frame_check/u_lane_a_rules.lane_a_kept %d
hazard: chformal -assert -remove frame_check/u_assembly.u_ghost.* frame_check/u_assembly.u_ghost.check_after_commit %d

[files]
cells.v
ghost.v
harness.v
bind.sv
../../../rtl/ssp_pkg.sv
../../../rtl/ssp_clock_gate.sv
rtl: ../../../rtl/ssp_frame_assembly.sv
control: ssp_frame_assembly.sv ${FRAME_CHECK_RELEASE_1_1}
hazard: ssp_frame_assembly.sv ${FRAME_CHECK_HAZARD}
late: ssp_frame_assembly.sv ${FRAME_CHECK_LATE}
lost: ssp_frame_assembly.sv ${FRAME_CHECK_LOST}
